module rxpcs_reset_sync (
  input  wire clk,
  input  wire rst_async_n,
  input  wire scan_mode,
  output wire rst_sync_n
);

  reg [1:0] stage;

  always @(posedge clk) begin
    stage <= {stage[0], rst_async_n};
  end

  // released during scan so that shift sees no reset from the chain
  assign rst_sync_n = stage[1] | scan_mode;

endmodule
