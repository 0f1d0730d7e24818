module top_synsum_weight #(
  parameter integer POWER = 1
) (
  input  wire         skip,
  input  wire [139:0] syndromes,
  output wire [139:0] weighted
);

  // s_i times alpha^(i*66*POWER), or unchanged when skipped
  assign weighted[9:0] = syndromes[9:0];

  genvar i;
  generate
    for (i = 1; i < 14; i = i + 1) begin : g_syndrome
      wire [9:0] product;

      top_gf_const_mult #(
        .EXPONENT (i * 66 * POWER)
      ) u_mult (
        .value   (syndromes[10*i +: 10]),
        .product (product)
      );

      assign weighted[10*i +: 10] = skip ? syndromes[10*i +: 10] : product;
    end
  endgenerate

endmodule
