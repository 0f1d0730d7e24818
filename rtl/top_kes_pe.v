module top_kes_pe (
  input  wire       delta_clock,
  input  wire       theta_clock,
  input  wire       load,
  input  wire [9:0] initial_value,
  input  wire [9:0] gamma,
  input  wire [9:0] delta_zero,
  input  wire [9:0] delta_above,
  output reg  [9:0] delta
);

  reg  [9:0] theta;
  wire [9:0] scaled_above;
  wire [9:0] scaled_theta;

  top_gf_mult u_above (
    .a       (gamma),
    .b       (delta_above),
    .product (scaled_above)
  );

  top_gf_mult u_theta (
    .a       (delta_zero),
    .b       (theta),
    .product (scaled_theta)
  );

  always @(posedge delta_clock) begin
    delta <= load ? initial_value : scaled_above ^ scaled_theta;
  end

  always @(posedge theta_clock) begin
    theta <= load ? initial_value : delta_above;
  end

endmodule
