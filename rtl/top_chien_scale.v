module top_chien_scale #(
  parameter integer SYMBOLS = 1
) (
  input  wire [139:0] terms,
  output wire [139:0] scaled
);

  // terms 0..6 are lambda_1..7 z^j, terms 7..13 are omega_0..6 z^(j+14)
  genvar t;
  generate
    for (t = 0; t < 14; t = t + 1) begin : g_term
      localparam integer POWER = (t < 7) ? t + 1 : t + 7;

      top_gf_const_mult #(
        .EXPONENT (POWER * SYMBOLS)
      ) u_mult (
        .value   (terms[10*t +: 10]),
        .product (scaled[10*t +: 10])
      );
    end
  endgenerate

endmodule
