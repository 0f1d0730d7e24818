module lane_clock_monitor (
  input  wire rx_clk,
  input  wire rx_rst_n,
  input  wire core_clk,
  input  wire core_rst_n,
  output reg  clock_ok
);

  reg [1:0] divider;
  reg       toggle;
  wire      toggle_core;
  reg       toggle_last;
  reg [4:0] silence;
  reg [1:0] edges;

  // toggles every 4 rxclk cycles, held while the rx side is in reset
  always @(posedge rx_clk) begin
    if (!rx_rst_n) begin
      divider <= 2'd0;
      toggle <= 1'b0;
    end else begin
      divider <= divider + 2'd1;
      if (divider == 2'd3) begin
        toggle <= ~toggle;
      end
    end
  end

  rxpcs_sync #(.STAGES(2), .WIDTH(1)) u_toggle_sync (
    .clk (core_clk),
    .d   (toggle),
    .q   (toggle_core)
  );

  wire seen = toggle_core ^ toggle_last;

  always @(posedge core_clk) begin
    toggle_last <= toggle_core;
  end

  // 32 core cycles without an edge drop the flag, 4 edges raise it again
  always @(posedge core_clk) begin
    if (!core_rst_n || seen) begin
      silence <= 5'd0;
    end else if (silence != 5'd31) begin
      silence <= silence + 5'd1;
    end
  end

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      clock_ok <= 1'b0;
      edges <= 2'd0;
    end else if (clock_ok) begin
      if (!seen && silence == 5'd31) begin
        clock_ok <= 1'b0;
        edges <= 2'd0;
      end
    end else if (seen) begin
      edges <= edges + 2'd1;
      if (edges == 2'd3) begin
        clock_ok <= 1'b1;
      end
    end
  end

endmodule
