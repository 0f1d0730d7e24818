module top_extract (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          scan_en,

  input  wire          beat_valid,
  input  wire [255:0]  beat_data,
  input  wire [3:0]    beat_type,
  input  wire [3:0]    beat_keepable,
  input  wire          beat_end,
  input  wire          beat_bad,
  input  wire [3:0]    beat_corrected_symbols,
  input  wire          aligned,

  output reg           ll_pay_valid,
  output reg  [3:0]    ll_pay_keep,
  output wire [255:0]  ll_pay_data,
  output reg           ll_ctl_valid,
  output reg  [3:0]    ll_ctl_keep,
  output wire [255:0]  ll_ctl_data,
  output reg           ll_cw_end,
  output reg           ll_cw_bad,
  output reg           ll_aligned,

  input  wire          counter_clear,
  output reg  [31:0]   codewords,
  output reg  [31:0]   corrected_codewords,
  output reg  [31:0]   bad_codewords,
  output reg  [31:0]   corrected_symbols,
  output reg  [31:0]   align_losses
);

  // slot split
  wire [3:0] pay_keep;
  wire [3:0] ctl_keep;

  genvar i;
  generate
    for (i = 0; i < 4; i = i + 1) begin : g_slot
      wire kept = beat_valid && beat_keepable[i];
      wire idle = (beat_data[64*i +: 8] == 8'h00);
      assign pay_keep[i] = kept && !beat_type[i];
      assign ctl_keep[i] = kept && beat_type[i] && !idle;
    end
  endgenerate

  // output registers
  reg  [3:0] symbols;

  always @(posedge clk) begin
    if (!rst_n) begin
      ll_pay_valid <= 1'b0;
      ll_pay_keep <= 4'd0;
      ll_ctl_valid <= 1'b0;
      ll_ctl_keep <= 4'd0;
      ll_cw_end <= 1'b0;
      ll_cw_bad <= 1'b0;
      ll_aligned <= 1'b0;
      symbols <= 4'd0;
    end else begin
      ll_pay_valid <= |pay_keep;
      ll_pay_keep <= pay_keep;
      ll_ctl_valid <= |ctl_keep;
      ll_ctl_keep <= ctl_keep;
      ll_cw_end <= beat_end;
      ll_cw_bad <= beat_bad;
      ll_aligned <= aligned;
      symbols <= beat_end ? beat_corrected_symbols : 4'd0;
    end
  end

  // both buses carry the beat, and the keep bits tell which slot belongs to which
  wire        data_clock;
  reg [255:0] data;

  rxpcs_clock_gate u_gate_data (
    .clk         (clk),
    .enable      (beat_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (data_clock)
  );

  always @(posedge data_clock) begin
    if (!rst_n) begin
      data <= 256'd0;
    end else begin
      data <= beat_data;
    end
  end

  assign ll_pay_data = data;
  assign ll_ctl_data = data;

  // codeword counters
  wire        good_end = ll_cw_end && !ll_cw_bad;
  wire [32:0] symbols_sum = {1'b0, corrected_symbols} + {29'd0, symbols};

  always @(posedge clk) begin
    if (!rst_n || counter_clear) begin
      codewords <= 32'd0;
      corrected_codewords <= 32'd0;
      bad_codewords <= 32'd0;
      corrected_symbols <= 32'd0;
      align_losses <= 32'd0;
    end else begin
      if (ll_cw_end && !(&codewords)) begin
        codewords <= codewords + 32'd1;
      end
      if (good_end && symbols != 4'd0 && !(&corrected_codewords)) begin
        corrected_codewords <= corrected_codewords + 32'd1;
      end
      if (ll_cw_bad && !(&bad_codewords)) begin
        bad_codewords <= bad_codewords + 32'd1;
      end
      if (good_end) begin
        corrected_symbols <= symbols_sum[32] ? 32'hFFFFFFFF : symbols_sum[31:0];
      end
      if (ll_aligned && !aligned && !(&align_losses)) begin
        align_losses <= align_losses + 32'd1;
      end
    end
  end

endmodule
