module top_gf_mult (
  input  wire [9:0] a,
  input  wire [9:0] b,
  output wire [9:0] product
);

  // one level of karatsuba on 5-bit halves
  wire [8:0] low;
  wire [8:0] high;
  wire [8:0] middle;

  top_gf_mult_half u_low (
    .a       (a[4:0]),
    .b       (b[4:0]),
    .product (low)
  );

  top_gf_mult_half u_high (
    .a       (a[9:5]),
    .b       (b[9:5]),
    .product (high)
  );

  top_gf_mult_half u_middle (
    .a       (a[4:0] ^ a[9:5]),
    .b       (b[4:0] ^ b[9:5]),
    .product (middle)
  );

  wire [18:0] full = {high, 10'd0} ^ {5'd0, middle ^ low ^ high, 5'd0} ^ {10'd0, low};

  // x^10 = x^3 + 1, and degrees 17 and 18 fold twice
  wire [8:0] upper = full[18:10] ^ {7'd0, full[18:17]};

  assign product = full[9:0] ^ {upper[6:0], 3'd0} ^ {1'b0, upper};

endmodule
