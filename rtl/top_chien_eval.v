module top_chien_eval (
  input  wire [139:0] base,
  input  wire [9:0]   lambda_zero,
  output wire [6:0]   zero,
  output wire [69:0]  odd,
  output wire [69:0]  omega,
  output wire [139:0] six,
  output wire [139:0] seven
);

  // chain of products, point d holds each term times alpha^(j*d)
  wire [139:0] chain [0:7];

  assign chain[0] = base;

  genvar d;
  genvar t;
  generate
    for (d = 1; d < 8; d = d + 1) begin : g_point
      for (t = 0; t < 14; t = t + 1) begin : g_term
        localparam integer POWER = (t < 7) ? t + 1 : t - 7;

        top_gf_const_mult #(
          .EXPONENT (POWER)
        ) u_mult (
          .value   (chain[d-1][10*t +: 10]),
          .product (chain[d][10*t +: 10])
        );
      end
    end

    // locator, its odd part and the evaluator at the first seven points
    for (d = 0; d < 7; d = d + 1) begin : g_sum
      wire [139:0] c = chain[d];
      wire [9:0]   odd_sum = c[9:0] ^ c[29:20] ^ c[49:40] ^ c[69:60];
      wire [9:0]   even_sum = lambda_zero ^ c[19:10] ^ c[39:30] ^ c[59:50];
      wire [9:0]   omega_sum = c[79:70] ^ c[89:80] ^ c[99:90] ^ c[109:100] ^ c[119:110] ^ c[129:120] ^ c[139:130];

      assign zero[d] = (odd_sum == even_sum);
      assign odd[10*d +: 10] = odd_sum;

      top_gf_const_mult #(
        .EXPONENT (14 * d)
      ) u_omega (
        .value   (omega_sum),
        .product (omega[10*d +: 10])
      );
    end
  endgenerate

  assign six = chain[6];
  assign seven = chain[7];

endmodule
