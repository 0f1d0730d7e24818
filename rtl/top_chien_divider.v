module top_chien_divider (
  input  wire       clk,
  input  wire [9:0] numerator,
  input  wire [9:0] denominator,
  output wire [9:0] quotient
);

  // tower field over gf(2^5) with w^5 = w^2 + 1 and y^2 = y + 1, where w and y are the
  // elements 10'h263 and 10'h0ec of the polynomial basis
  localparam [99:0] TO_TOWER = {10'h15a, 10'h12a, 10'h3bc, 10'h06c, 10'h1aa, 10'h212, 10'h0a2, 10'h238, 10'h0c0, 10'h395};
  localparam [99:0] FROM_TOWER = {10'h31a, 10'h114, 10'h120, 10'h122, 10'h0ee, 10'h2cc, 10'h13c, 10'h0b0, 10'h1c6, 10'h153};

  function [9:0] convert;
    input [99:0] matrix;
    input [9:0] value;
    integer r;
    begin
      for (r = 0; r < 10; r = r + 1)
        convert[r] = ^(value & matrix[10*r +: 10]);
    end
  endfunction

  function [4:0] small_product;
    input [4:0] a;
    input [4:0] b;
    integer i;
    reg [8:0] full;
    begin
      full = 9'd0;
      for (i = 0; i < 5; i = i + 1) begin
        if (b[i])
          full = full ^ ({4'd0, a} << i);
      end
      for (i = 8; i > 4; i = i - 1) begin
        if (full[i])
          full = full ^ (9'b000100101 << (i - 5));
      end
      small_product = full[4:0];
    end
  endfunction

  // inverse in GF(2^5) as x^30
  function [4:0] small_inverse;
    input [4:0] a;
    reg [4:0] square;
    integer i;
    begin
      small_inverse = 5'd1;
      square = a;
      for (i = 1; i < 5; i = i + 1) begin
        square = small_product(square, square);
        small_inverse = small_product(small_inverse, square);
      end
    end
  endfunction

  function [159:0] inverse_table;
    input integer unused;
    integer x;
    begin
      inverse_table = 160'd0;
      for (x = 0; x < 32; x = x + 1)
        inverse_table[5*x +: 5] = small_inverse(x[4:0]);
    end
  endfunction

  localparam [159:0] INVERSE = inverse_table(0);

  // numerator times the conjugate of the denominator, and the norm
  wire [9:0] n = convert(TO_TOWER, numerator);
  wire [9:0] m = convert(TO_TOWER, denominator);
  wire [4:0] conjugate_low = m[4:0] ^ m[9:5];
  wire [4:0] product_low = small_product(n[4:0], conjugate_low);
  wire [4:0] product_high = small_product(n[9:5], m[9:5]);
  wire [4:0] product_cross = small_product(n[4:0] ^ n[9:5], conjugate_low ^ m[9:5]);
  wire [4:0] norm = small_product(m[4:0], conjugate_low) ^ small_product(m[9:5], m[9:5]);

  reg [9:0] scaled;
  reg [4:0] norm_inverse;

  always @(posedge clk) begin
    scaled <= {product_cross ^ product_low, product_low ^ product_high};
    norm_inverse <= INVERSE[5*norm +: 5];
  end

  wire [9:0] tower_quotient = {small_product(scaled[9:5], norm_inverse), small_product(scaled[4:0], norm_inverse)};

  assign quotient = convert(FROM_TOWER, tower_quotient);

endmodule
