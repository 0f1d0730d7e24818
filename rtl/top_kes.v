module top_kes (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         clear,
  input  wire         scan_en,

  input  wire         start,
  input  wire [139:0] syndromes,
  output wire         ready,

  output reg          result_valid,
  input  wire         result_taken,
  output wire         result_settled,
  output wire [79:0]  result_locator,
  output wire [69:0]  result_evaluator,
  output wire         result_fail,
  output wire [2:0]   result_length
);

  localparam integer PE_COUNT = 22;

  reg        busy;
  reg  [3:0] iteration;
  reg        settled;
  reg  [9:0] gamma;
  reg  [4:0] k;

  wire [10*PE_COUNT+9:0] delta_bus;
  wire [9:0] delta_zero = delta_bus[9:0];

  wire load = start && ready;
  wire swap = (delta_zero != 10'd0) && !k[4];
  wire taken = result_valid && result_taken;

  // ready is a register function only, so a new start waits one cycle after the result is taken
  assign ready = !busy && !settled;

  // control
  always @(posedge clk) begin
    if (!rst_n || clear) begin
      busy <= 1'b0;
      iteration <= 4'd0;
      settled <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      if (load) begin
        busy <= 1'b1;
        iteration <= 4'd0;
      end else if (busy) begin
        iteration <= iteration + 4'd1;
        if (iteration == 4'd13)
          busy <= 1'b0;
      end
      if (busy && iteration == 4'd13)
        settled <= 1'b1;
      else if (taken)
        settled <= 1'b0;
      if (taken)
        result_valid <= 1'b0;
      else if (settled)
        result_valid <= 1'b1;
    end
  end

  // k is kept in two's complement, where -k-1 is ~k
  always @(posedge clk) begin
    if (load) begin
      gamma <= 10'd1;
      k <= 5'd0;
    end else if (busy) begin
      if (swap) begin
        gamma <= delta_zero;
        k <= ~k;
      end else begin
        k <= k + 5'd1;
      end
    end
  end

  // processing elements, delta(x) = S(x) + x^21 at load
  wire delta_clock;
  wire theta_clock;

  rxpcs_clock_gate u_gate_delta (
    .clk         (clk),
    .enable      (load || busy),
    .test_enable (scan_en),
    .gated_clk   (delta_clock)
  );

  rxpcs_clock_gate u_gate_theta (
    .clk         (clk),
    .enable      (load || (busy && swap)),
    .test_enable (scan_en),
    .gated_clk   (theta_clock)
  );

  genvar i;
  generate
    for (i = 0; i < PE_COUNT; i = i + 1) begin : g_pe
      wire [9:0] initial_value;
      if (i < 14) begin : g_syndrome
        assign initial_value = syndromes[10*i +: 10];
      end else if (i == PE_COUNT - 1) begin : g_one
        assign initial_value = 10'd1;
      end else begin : g_zero
        assign initial_value = 10'd0;
      end

      top_kes_pe u_pe (
        .delta_clock   (delta_clock),
        .theta_clock   (theta_clock),
        .load          (load),
        .initial_value (initial_value),
        .gamma         (gamma),
        .delta_zero    (delta_zero),
        .delta_above   (delta_bus[10*i+10 +: 10]),
        .delta         (delta_bus[10*i +: 10])
      );
    end
  endgenerate

  assign delta_bus[10*PE_COUNT +: 10] = 10'd0;

  assign result_settled = settled;
  assign result_evaluator = delta_bus[69:0];
  assign result_locator = delta_bus[149:70];
  assign result_fail = k[4];

  // k ends at 14 - 2L, which is even, so L = 7 - k/2 while k is not negative
  assign result_length = ~k[3:1];

endmodule
