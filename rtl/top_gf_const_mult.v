module top_gf_const_mult #(
  parameter integer EXPONENT = 1
) (
  input  wire [9:0] value,
  output wire [9:0] product
);

  function [9:0] times_alpha;
    input [9:0] a;
    begin
      times_alpha = {a[8:0], 1'b0} ^ {6'd0, a[9], 2'd0, a[9]};
    end
  endfunction

  function [9:0] field_product;
    input [9:0] a;
    input [9:0] b;
    integer i;
    reg [9:0] shifted;
    begin
      field_product = 10'd0;
      shifted = a;
      for (i = 0; i < 10; i = i + 1) begin
        if (b[i])
          field_product = field_product ^ shifted;
        shifted = times_alpha(shifted);
      end
    end
  endfunction

  function [9:0] alpha_power;
    input integer exponent;
    integer n;
    integer i;
    reg [9:0] square;
    begin
      n = exponent % 1023;
      if (n < 0)
        n = n + 1023;
      alpha_power = 10'd1;
      square = 10'd2;
      for (i = 0; i < 10; i = i + 1) begin
        if (n[i])
          alpha_power = field_product(alpha_power, square);
        square = field_product(square, square);
      end
    end
  endfunction

  // row r selects the input bits that sum into product bit r
  function [9:0] matrix_row;
    input integer exponent;
    input integer r;
    integer c;
    reg [9:0] column;
    begin
      matrix_row = 10'd0;
      column = alpha_power(exponent);
      for (c = 0; c < 10; c = c + 1) begin
        matrix_row[c] = column[r];
        column = times_alpha(column);
      end
    end
  endfunction

  genvar r;
  generate
    for (r = 0; r < 10; r = r + 1) begin : g_row
      localparam [9:0] ROW = matrix_row(EXPONENT, r);
      assign product[r] = ^(value & ROW);
    end
  endgenerate

endmodule
