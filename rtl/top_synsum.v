module top_synsum (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          clear,
  input  wire          scan_en,
  input  wire [1:0]    width,

  input  wire [7:0]    lane_valid,
  input  wire [1119:0] lane_syndromes,
  input  wire [23:0]   lane_position,
  input  wire [23:0]   lane_slot,

  output reg           kes_start,
  output reg  [139:0]  kes_syndromes,
  input  wire          kes_ready
);

  wire flush = !rst_n || clear;

  reg  [7:0]    pending;
  reg           selected_valid;
  reg  [63:0]   sum_mask;
  reg  [7:0]    out_slot;
  wire [1119:0] hold_syndromes;
  wire [23:0]   hold_position;
  wire [23:0]   hold_slot;
  wire [1119:0] sum_slot;

  // lane holds
  genvar l;
  generate
    for (l = 0; l < 8; l = l + 1) begin : g_hold
      wire        hold_clock;
      reg [139:0] syndromes;
      reg [2:0]   position;
      reg [2:0]   slot;

      rxpcs_clock_gate u_gate (
        .clk         (clk),
        .enable      (lane_valid[l]),
        .test_enable (scan_en),
        .gated_clk   (hold_clock)
      );

      always @(posedge hold_clock) begin
        syndromes <= lane_syndromes[140*l +: 140];
        position <= lane_position[3*l +: 3];
        slot <= lane_slot[3*l +: 3];
      end

      assign hold_syndromes[140*l +: 140] = syndromes;
      assign hold_position[3*l +: 3] = position;
      assign hold_slot[3*l +: 3] = slot;
    end
  endgenerate

  // grants are taken one cycle ahead, lowest lane first. a lane delivers at most once a chunk
  // (over 20 core cycles at any width), so a held chunk waits for at most seven other grants and
  // its hold is always empty before its lane delivers again
  reg  [7:0] grant;
  reg        grant_skip;
  wire [7:0] waiting = (pending & ~grant) | lane_valid;
  wire [7:0] grant_next = waiting & (~waiting + 8'd1);
  wire       granted = (grant != 8'd0);
  reg        skip_next;
  integer    j;

  always @* begin
    skip_next = 1'b0;
    for (j = 0; j < 8; j = j + 1) begin
      if (grant_next[j])
        skip_next = skip_next | (lane_valid[j] ? lane_position[3*j+2] : hold_position[3*j+2]);
    end
  end

  always @(posedge clk) begin
    if (flush) begin
      pending <= 8'd0;
      grant <= 8'd0;
    end else begin
      pending <= waiting;
      grant <= grant_next;
    end
  end

  always @(posedge clk) begin
    grant_skip <= skip_next;
  end

  // granted chunk
  reg [139:0] grant_syndromes;
  reg [2:0]   grant_position;
  reg [2:0]   grant_slot;
  integer     k;

  always @* begin
    grant_syndromes = 140'd0;
    grant_position = 3'd0;
    grant_slot = 3'd0;
    for (k = 0; k < 8; k = k + 1) begin
      if (grant[k]) begin
        grant_syndromes = grant_syndromes | hold_syndromes[140*k +: 140];
        grant_position = grant_position | hold_position[3*k +: 3];
        grant_slot = grant_slot | hold_slot[3*k +: 3];
      end
    end
  end

  // position weight alpha^(i*66*(7-p)) in three steps, one for each clear bit of p
  wire [139:0] weighted_four;

  top_synsum_weight #(
    .POWER (4)
  ) u_weight_four (
    .skip      (grant_skip),
    .syndromes (grant_syndromes),
    .weighted  (weighted_four)
  );

  // selected chunk. the register also loads the zeros of an empty grant in the cycle after a
  // chunk and in the cycle after a flush, so it holds zeros whenever no chunk is selected and an
  // idle cycle adds nothing to the slot that it reads
  wire        selected_clock;
  reg         flushed;
  reg [139:0] selected_syndromes;
  reg [1:0]   selected_position;
  reg [7:0]   position_bit;

  always @(posedge clk) begin
    flushed <= flush;
  end

  rxpcs_clock_gate u_selected_gate (
    .clk         (clk),
    .enable      (granted || selected_valid || flushed),
    .test_enable (scan_en),
    .gated_clk   (selected_clock)
  );

  always @(posedge selected_clock) begin
    selected_syndromes <= weighted_four;
    selected_position <= grant_position[1:0];
    position_bit <= 8'd1 << grant_position;
  end

  always @(posedge clk) begin
    if (flush)
      selected_valid <= 1'b0;
    else
      selected_valid <= granted;
  end

  wire [139:0] weighted_two;
  wire [139:0] weighted;

  top_synsum_weight #(
    .POWER (2)
  ) u_weight_two (
    .skip      (selected_position[1]),
    .syndromes (selected_syndromes),
    .weighted  (weighted_two)
  );

  top_synsum_weight #(
    .POWER (1)
  ) u_weight_one (
    .skip      (selected_position[0]),
    .syndromes (weighted_two),
    .weighted  (weighted)
  );

  // one read port: the selected chunk's slot, or the output slot when no chunk is selected.
  // an empty slot reads as zero, so a handed-off or cleared sum needs no clearing
  reg  [7:0]   read_slot;
  reg  [7:0]   read_mask;
  reg  [139:0] slot_read;
  integer      s;

  always @* begin
    read_mask = 8'd0;
    slot_read = 140'd0;
    for (s = 0; s < 8; s = s + 1) begin
      if (read_slot[s])
        read_mask = read_mask | sum_mask[8*s +: 8];
      if (read_slot[s] && (sum_mask[8*s +: 8] != 8'd0))
        slot_read = slot_read | sum_slot[140*s +: 140];
    end
  end

  wire [7:0]   write_mask = read_mask | (position_bit & {8{selected_valid}});
  wire [139:0] slot_write = slot_read ^ weighted;

  // hand-off in codeword order, from the update that completes the output slot or, when the
  // key equation was busy then, from a later idle read of it
  wire take = ((read_slot & out_slot) != 8'd0) && (write_mask == 8'hff) && (!kes_start || kes_ready);

  always @(posedge clk) begin
    if (flush)
      kes_start <= 1'b0;
    else if (take)
      kes_start <= 1'b1;
    else if (kes_ready)
      kes_start <= 1'b0;
  end

  wire output_clock;

  rxpcs_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (output_clock)
  );

  always @(posedge output_clock) begin
    kes_syndromes <= slot_write;
  end

  wire [7:0] out_slot_next = take ? {out_slot[6:0], out_slot[7]} : out_slot;

  always @(posedge clk) begin
    if (flush) begin
      out_slot <= 8'd1;
      read_slot <= 8'd1;
    end else begin
      out_slot <= out_slot_next;
      read_slot <= granted ? (8'd1 << grant_slot) : out_slot_next;
    end
  end

  // slot sums
  generate
    for (l = 0; l < 8; l = l + 1) begin : g_slot
      wire        update = selected_valid && read_slot[l];
      wire        slot_clock;
      reg [139:0] sum;

      rxpcs_clock_gate u_gate (
        .clk         (clk),
        .enable      (update),
        .test_enable (scan_en),
        .gated_clk   (slot_clock)
      );

      always @(posedge slot_clock) begin
        sum <= slot_write;
      end

      assign sum_slot[140*l +: 140] = sum;

      always @(posedge clk) begin
        if (flush)
          sum_mask[8*l +: 8] <= 8'd0;
        else if (take && out_slot[l])
          sum_mask[8*l +: 8] <= 8'd0;
        else if (update)
          sum_mask[8*l +: 8] <= write_mask;
      end
    end
  endgenerate

endmodule
