module rxpcs_snapshot #(
  parameter WIDTH = 32
) (
  input  wire             ring_clk,
  input  wire             ring_rst_n,
  input  wire             snapshot_request,
  input  wire             clear_request,
  output reg  [1:0]       snapshot_status,
  output reg  [WIDTH-1:0] snapshot_data,
  input  wire             count_clk,
  input  wire             count_rst_n,
  input  wire [WIDTH-1:0] count_value,
  output reg              count_clear
);

  localparam IDLE    = 2'd0;
  localparam BUSY    = 2'd1;
  localparam DONE    = 2'd2;
  localparam TIMEOUT = 2'd3;

  reg  [1:0] request_sequence;
  reg  [7:0] timer;
  reg  [1:0] acknowledge_last;
  reg        clear_sent;
  reg        clear_waiting;
  wire [1:0] acknowledge_ring;
  wire       clear_seen_ring;

  reg  [1:0] seen_sequence;
  reg  [1:0] acknowledge_sequence;
  reg        clear_seen;
  wire [1:0] request_count;
  wire       clear_count;

  // ring side
  rxpcs_sync #(.STAGES(2), .WIDTH(2)) u_acknowledge_sync (
    .clk (ring_clk),
    .d   (acknowledge_sequence),
    .q   (acknowledge_ring)
  );

  rxpcs_sync #(.STAGES(2), .WIDTH(1)) u_clear_seen_sync (
    .clk (ring_clk),
    .d   (clear_seen),
    .q   (clear_seen_ring)
  );

  // a request is sent only while the last one is acknowledged, so an old acknowledge can never
  // match a later number, also with the counter clock stopped
  wire acknowledged = acknowledge_ring == request_sequence && acknowledge_last == request_sequence;
  wire request_sent = snapshot_request && snapshot_status != BUSY && acknowledged;
  wire request_refused = snapshot_request && snapshot_status != BUSY && !acknowledged;

  // the request number steps in gray code, so a change of one bit is the request itself
  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      request_sequence <= 2'b00;
    end else if (request_sent) begin
      request_sequence <= {request_sequence[0], ~request_sequence[1]};
    end
  end

  // two equal samples, because the acknowledge can change two bits at once
  always @(posedge ring_clk) begin
    acknowledge_last <= acknowledge_ring;
  end

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      snapshot_status <= IDLE;
    end else if (request_sent) begin
      snapshot_status <= BUSY;
    end else if (request_refused) begin
      snapshot_status <= TIMEOUT;
    end else if (snapshot_status == BUSY) begin
      if (acknowledged) begin
        snapshot_status <= DONE;
      end else if (timer == 8'd255) begin
        snapshot_status <= TIMEOUT;
      end
    end
  end

  always @(posedge ring_clk) begin
    if (snapshot_status != BUSY) begin
      timer <= 8'd0;
    end else begin
      timer <= timer + 8'd1;
    end
  end

  // clear handshake in four phases. The request level is held at 0 in a ring reset, so nothing
  // can circulate through the two synchronizers, and a write during a handshake waits for its end
  wire clear_idle = !clear_sent && !clear_seen_ring;

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      clear_sent <= 1'b0;
      clear_waiting <= 1'b0;
    end else if (clear_idle) begin
      clear_sent <= clear_request || clear_waiting;
      clear_waiting <= 1'b0;
    end else begin
      if (clear_seen_ring) begin
        clear_sent <= 1'b0;
      end
      if (clear_request) begin
        clear_waiting <= 1'b1;
      end
    end
  end

  // counter side
  rxpcs_sync #(.STAGES(2), .WIDTH(2)) u_request_sync (
    .clk (count_clk),
    .d   (request_sequence),
    .q   (request_count)
  );

  rxpcs_sync #(.STAGES(2), .WIDTH(1)) u_clear_sync (
    .clk (count_clk),
    .d   (clear_sent),
    .q   (clear_count)
  );

  // a request that arrives in reset is absorbed, and the first cycle out of reset acknowledges
  // the current number without new values, which releases a ring side that timed out
  always @(posedge count_clk) begin
    if (!count_rst_n) begin
      seen_sequence <= request_count;
      acknowledge_sequence <= ~request_count;
    end else begin
      seen_sequence <= request_count;
      acknowledge_sequence <= request_count;
    end
  end

  always @(posedge count_clk) begin
    if (!count_rst_n) begin
      snapshot_data <= {WIDTH{1'b0}};
    end else if (request_count != seen_sequence) begin
      snapshot_data <= count_value;
    end
  end

  // a rising request level clears, and in reset the acknowledge follows it, so the reset of
  // this domain causes no clear
  always @(posedge count_clk) begin
    if (!count_rst_n) begin
      clear_seen <= clear_count;
      count_clear <= 1'b0;
    end else begin
      clear_seen <= clear_count;
      count_clear <= clear_count && !clear_seen;
    end
  end

endmodule
