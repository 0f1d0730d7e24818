module top_gf_mult_half (
  input  wire [4:0] a,
  input  wire [4:0] b,
  output wire [8:0] product
);

  wire [4:0] row0 = b[0] ? a : 5'd0;
  wire [4:0] row1 = b[1] ? a : 5'd0;
  wire [4:0] row2 = b[2] ? a : 5'd0;
  wire [4:0] row3 = b[3] ? a : 5'd0;
  wire [4:0] row4 = b[4] ? a : 5'd0;

  assign product = {4'd0, row0} ^ {3'd0, row1, 1'b0} ^ {2'd0, row2, 2'd0} ^ {1'd0, row3, 3'd0} ^ {row4, 4'd0};

endmodule
