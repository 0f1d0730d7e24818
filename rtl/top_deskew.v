module top_deskew (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          scan_en,

  input  wire          enable,
  input  wire [1:0]    width,
  input  wire [7:0]    lane_mask,
  input  wire [11:0]   marker_period,

  input  wire [7:0]    blk_valid,
  input  wire [511:0]  blk_data,
  input  wire [7:0]    blk_type,
  input  wire [7:0]    blk_marker,
  input  wire [7:0]    blk_lock_lost,
  input  wire [7:0]    syn_valid,
  input  wire [135:0]  syn_tag,
  input  wire [7:0]    lane_locked,
  input  wire [7:0]    lane_clock_ok,

  output wire [7:0]    synsum_valid,
  output wire [23:0]   synsum_position,
  output wire [23:0]   synsum_slot,
  output reg           decoder_clear,

  input  wire [5:0]    hold_row,
  input  wire          reading,
  input  wire          free,
  output reg           lanes_ready,
  output reg           aligned,
  output reg  [1:0]    run_width,
  output wire          loss,

  input  wire          type_read_enable,
  input  wire          type_read_group,
  input  wire [5:0]    type_read_row,
  output reg  [3:0]    type_read_data,

  output reg  [7:0]    sram_write_enable,
  output wire [47:0]   sram_write_address,
  output wire [511:0]  sram_write_data,

  input  wire          counter_clear,
  output reg  [31:0]   skew_refusals,
  output reg  [31:0]   overruns
);

  // configuration decode
  reg         mode_x8;
  reg         mode_x4;
  reg         mode_x1;
  reg  [7:0]  active;
  reg         enable_ok;
  reg  [18:0] marker_spacing;
  reg  [14:0] last_chunk;
  reg  [6:0]  skew_limit;
  reg  [6:0]  skew_limit_reading;

  reg  [11:0] period;
  wire [1:0]  next_width;
  wire        next_x8 = next_width[1];
  wire        next_x4 = (next_width == 2'b01);
  wire [7:0]  next_active = next_x8 ? 8'hFF : (next_x4 ? 8'h0F : 8'h01);
  wire [18:0] spacing_x8 = {4'd0, period, 3'd0} + {6'd0, period, 1'b0};
  wire [14:0] chunks_x8 = {3'd0, period};
  wire [14:0] chunks_x4 = {2'd0, period, 1'b0};
  wire [14:0] chunks_x1 = {period, 3'd0};

  always @(posedge clk) begin
    if (!rst_n) begin
      mode_x8 <= 1'b1;
      mode_x4 <= 1'b0;
      mode_x1 <= 1'b0;
      run_width <= 2'b10;
      period <= 12'd1024;
      active <= 8'hFF;
      enable_ok <= 1'b0;
      marker_spacing <= 19'd0;
      last_chunk <= 15'd0;
      skew_limit <= 7'd32;
      skew_limit_reading <= 7'd42;
    end else begin
      mode_x8 <= next_x8;
      mode_x4 <= next_x4;
      mode_x1 <= !next_width[1] && !next_width[0];
      run_width <= next_width;

      // the period is registered before the spacing arithmetic, which is too deep for one cycle after the synchronizer
      period <= (marker_period[11:1] == 11'd0) ? 12'd2 : marker_period;

      // under half a marker period of 10M rows, so a lane that starts a period late is refused
      if (period < 12'd7) begin
        skew_limit <= {2'b00, period[2:0], 2'b00} + {4'd0, period[2:0]} - 7'd1;
        skew_limit_reading <= {2'b00, period[2:0], 2'b00} + {4'd0, period[2:0]} + 7'd9;
      end else begin
        skew_limit <= 7'd32;
        skew_limit_reading <= 7'd42;
      end

      active <= next_active;
      enable_ok <= enable && ((lane_mask | ~next_active) == 8'hFF);
      if (next_x8) begin
        marker_spacing <= spacing_x8;
        last_chunk <= chunks_x8 - 15'd1;
      end else if (next_x4) begin
        marker_spacing <= {spacing_x8[17:0], 1'b0};
        last_chunk <= chunks_x4 - 15'd1;
      end else begin
        marker_spacing <= {spacing_x8[15:0], 3'b000};
        last_chunk <= chunks_x1 - 15'd1;
      end
    end
  end

  // per lane tracking
  reg  [7:0]  error_seen;
  reg  [3:0]  overrun_count;
  reg         refusal_seen;
  reg  [7:0]  locked_last;
  reg  [7:0]  clock_ok_last;

  wire [7:0]  lane_start;
  wire [7:0]  lane_started;
  wire [7:0]  lane_write;
  wire [7:0]  lane_overrun;
  wire [7:0]  lane_refusal;
  wire [7:0]  lane_error;
  wire [7:0]  lane_ready_next;
  wire [23:0] lane_sub_row;
  wire [47:0] lane_row;

  wire restart = (|error_seen) || (!enable_ok && (|lane_started));
  wire lanes_ok = (((lane_locked & lane_clock_ok) | ~active) == 8'hFF);
  wire [7:0] lane_fall = (locked_last & ~lane_locked) | (clock_ok_last & ~lane_clock_ok);
  wire all_started = ((lane_started | ~active) == 8'hFF);

  // the width in use follows the register only while no lane has started, so the blocks of
  // every codeword are mapped, decoded and read out at the width they were sent with
  assign next_width = ((|lane_started) || (|lane_start)) ? run_width : width;
  wire all_starting = ((lane_started | lane_start | ~active) == 8'hFF);
  wire [5:0] start_row = reading ? hold_row + 6'd10 : hold_row;
  wire [6:0] start_ahead = (reading && !free) ? 7'd10 : 7'd0;
  wire [6:0] refusal_ahead = reading ? skew_limit_reading : skew_limit;

  assign loss = restart && aligned;

  genvar l;
  generate
    for (l = 0; l < 8; l = l + 1) begin : g_lane
      reg         started;
      reg         fresh;
      reg  [6:0]  ahead;
      reg  [5:0]  row;
      reg  [18:0] marker_countdown;
      reg         at_marker;
      reg         syn_tracking;
      reg  [1:0]  syn_epoch;
      reg  [14:0] syn_chunk;
      reg  [5:0]  syn_count;
      wire [2:0]  sub_row;
      wire        row_done;

      wire        entry = blk_valid[l];
      wire        lane_ok = lane_locked[l] && lane_clock_ok[l];
      wire [16:0] tag = syn_tag[17*l +: 17];
      wire        data_entry = started && entry && !blk_marker[l] && !blk_lock_lost[l];
      wire        tag_match = (tag == {syn_epoch, syn_chunk});
      wire        tag_first = (tag[14:0] == 15'd0);
      wire        forward = started && syn_valid[l] && !restart && (syn_tracking ? tag_match : tag_first);
      wire        chunk_wrap = (syn_chunk == last_chunk);
      wire [6:0]  ahead_step = ahead + {6'd0, data_entry && !ahead[6] && row_done};
      wire [6:0]  ahead_next = lane_start[l] ? start_ahead : (free ? ahead_step - 7'd10 : ahead_step);

      wire        marker_entry = entry && blk_marker[l];

      // only a marker whose AM0 matched and whose seed agreed starts a lane, because a lane still
      // locked to an old spacing puts marker entries on data blocks and runs a stale scrambler
      wire        marker_found = marker_entry && blk_data[64*l+3] && blk_data[64*l+4];

      // a marker entry shows marker lock before lane_locked does, so a first start waits only for
      // lane_clock_ok: an entry left in the rx pipeline by a stopped rxclk reaches the top before
      // that level rises again. in a restart, a locked lane that has seen no block since its
      // marker restarts from it
      assign lane_start[l] = active[l] && enable_ok && (restart ? (lane_ok && (marker_found || (fresh && !entry))) : (!started && marker_found && lane_clock_ok[l]));
      assign lane_started[l] = started;
      assign lane_overrun[l] = data_entry && ahead[6];
      assign lane_write[l] = data_entry && !ahead[6];
      assign lane_refusal[l] = data_entry && !all_started && (ahead >= refusal_ahead);
      assign lane_error[l] = started && !restart && (lane_fall[l] || (entry && blk_lock_lost[l]) || (marker_entry && !at_marker) || (data_entry && at_marker) || (syn_valid[l] && syn_tracking && !tag_match) || lane_overrun[l] || lane_refusal[l]);
      assign lane_ready_next[l] = (ahead_next >= 7'd10);
      assign lane_row[6*l +: 6] = row;
      assign synsum_valid[l] = forward;

      // block index within a row
      if (l == 0) begin : g_sub_x1
        reg [2:0] sub;
        assign sub_row = sub;
        assign row_done = mode_x8 || (mode_x4 && sub[0]) || (mode_x1 && (sub == 3'd7));
        always @(posedge clk) begin
          if (lane_start[l]) begin
            sub <= 3'd0;
          end else if (lane_write[l]) begin
            sub <= row_done ? 3'd0 : sub + 3'd1;
          end
        end
      end else if (l < 4) begin : g_sub_x4
        reg sub;
        assign sub_row = {2'b00, sub};
        assign row_done = mode_x8 || sub;
        always @(posedge clk) begin
          if (lane_start[l]) begin
            sub <= 1'b0;
          end else if (lane_write[l]) begin
            sub <= !row_done;
          end
        end
      end else begin : g_sub_x8
        assign sub_row = 3'd0;
        assign row_done = 1'b1;
      end

      assign lane_sub_row[3*l +: 3] = sub_row;

      // chunk position and codeword slot
      if (l == 0) begin : g_place_x1
        assign synsum_position[2:0] = mode_x1 ? syn_count[2:0] : (mode_x4 ? {syn_count[0], 2'b00} : 3'd0);
        assign synsum_slot[2:0] = mode_x1 ? syn_count[5:3] : (mode_x4 ? syn_count[3:1] : syn_count[2:0]);
      end else if (l < 4) begin : g_place_x4
        assign synsum_position[3*l +: 3] = (mode_x4 ? {syn_count[0], 2'b00} : 3'd0) | l;
        assign synsum_slot[3*l +: 3] = mode_x4 ? syn_count[3:1] : syn_count[2:0];
      end else begin : g_place_x8
        assign synsum_position[3*l +: 3] = l;
        assign synsum_slot[3*l +: 3] = syn_count[2:0];
      end

      always @(posedge clk) begin
        if (!rst_n) begin
          started <= 1'b0;
        end else if (lane_start[l]) begin
          started <= 1'b1;
        end else if (restart) begin
          started <= 1'b0;
        end
      end

      always @(posedge clk) begin
        if (!rst_n) begin
          fresh <= 1'b0;
        end else if (lane_start[l]) begin
          fresh <= 1'b1;
        end else if (restart || entry) begin
          fresh <= started && !restart && marker_found;
        end
      end

      always @(posedge clk) begin
        if (!rst_n) begin
          ahead <= 7'd0;
        end else begin
          ahead <= ahead_next;
        end
      end

      always @(posedge clk) begin
        if (lane_start[l]) begin
          row <= start_row;
        end else if (lane_write[l] && row_done) begin
          row <= row + 6'd1;
        end
      end

      // marker spacing, with the zero count kept as a flag
      always @(posedge clk) begin
        if (lane_start[l] || (started && marker_entry)) begin
          marker_countdown <= marker_spacing;
          at_marker <= 1'b0;
        end else if (data_entry && !at_marker) begin
          marker_countdown <= marker_countdown - 19'd1;
          at_marker <= (marker_countdown == 19'd1);
        end
      end

      // syndrome tags, learned from the first chunk 0 after the marker
      always @(posedge clk) begin
        if (lane_start[l]) begin
          syn_tracking <= 1'b0;
          syn_count <= 6'd0;
        end else if (forward) begin
          syn_tracking <= 1'b1;
          syn_count <= syn_count + 6'd1;
          if (!syn_tracking) begin
            syn_epoch <= tag[16:15];
            syn_chunk <= 15'd1;
          end else if (chunk_wrap) begin
            syn_epoch <= syn_epoch + 2'd1;
            syn_chunk <= 15'd0;
          end else begin
            syn_chunk <= syn_chunk + 15'd1;
          end
        end
      end
    end
  endgenerate

  // refused writes of one cycle, counted a cycle later, since a lane's lock-lost flag reaches
  // the count through the whole entry decode
  reg [7:0] overrun_seen;
  reg [3:0] overrun_lanes;
  integer c;

  always @* begin
    overrun_lanes = 4'd0;
    for (c = 0; c < 8; c = c + 1) begin
      overrun_lanes = overrun_lanes + {3'd0, overrun_seen[c]};
    end
  end

  // alignment state
  always @(posedge clk) begin
    if (!rst_n) begin
      aligned <= 1'b0;
      lanes_ready <= 1'b0;
      decoder_clear <= 1'b0;
      error_seen <= 8'd0;
      overrun_seen <= 8'd0;
      overrun_count <= 4'd0;
      refusal_seen <= 1'b0;
      locked_last <= 8'd0;
      clock_ok_last <= 8'd0;
    end else begin
      aligned <= !restart && enable_ok && all_starting;
      lanes_ready <= ((lane_ready_next | ~active) == 8'hFF);
      decoder_clear <= restart;
      error_seen <= lane_error & active;
      overrun_seen <= restart ? 8'd0 : (lane_overrun & active);
      overrun_count <= overrun_lanes;
      refusal_seen <= (|(lane_refusal & active)) && lanes_ok && !restart;
      locked_last <= lane_locked;
      clock_ok_last <= lane_clock_ok;
    end
  end

  // sram write selection
  reg  [63:0] write_data_next [0:7];
  reg  [5:0]  write_row_next [0:7];
  reg  [7:0]  write_enable_next;
  reg  [7:0]  write_type_next;
  wire [7:0]  type_column;
  integer s;

  always @* begin
    for (s = 0; s < 8; s = s + 1) begin
      if (mode_x8) begin
        write_enable_next[s] = lane_write[s];
        write_data_next[s] = blk_data[64*s +: 64];
        write_row_next[s] = lane_row[6*s +: 6];
        write_type_next[s] = blk_type[s];
      end else if (mode_x4) begin
        write_enable_next[s] = lane_write[s % 4] && (lane_sub_row[3*(s % 4)] == (s >= 4));
        write_data_next[s] = blk_data[64*(s % 4) +: 64];
        write_row_next[s] = lane_row[6*(s % 4) +: 6];
        write_type_next[s] = blk_type[s % 4];
      end else begin
        write_enable_next[s] = lane_write[0] && (lane_sub_row[2:0] == s[2:0]);
        write_data_next[s] = blk_data[63:0];
        write_row_next[s] = lane_row[5:0];
        write_type_next[s] = blk_type[0];
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      sram_write_enable <= 8'd0;
    end else begin
      sram_write_enable <= write_enable_next;
    end
  end

  genvar m;
  generate
    for (m = 0; m < 8; m = m + 1) begin : g_sram
      wire        write_clock;
      wire        type_clock;
      reg  [5:0]  address;
      reg  [63:0] data;
      reg         block_type;
      reg  [63:0] types;
      integer r;

      rxpcs_clock_gate u_gate_write (
        .clk         (clk),
        .enable      (write_enable_next[m]),
        .test_enable (scan_en),
        .gated_clk   (write_clock)
      );

      always @(posedge write_clock) begin
        address <= write_row_next[m];
        data <= write_data_next[m];
        block_type <= write_type_next[m];
      end

      assign sram_write_address[6*m +: 6] = address;
      assign sram_write_data[64*m +: 64] = data;

      // block types beside the sram, written in the same cycle as its row
      rxpcs_clock_gate u_gate_type (
        .clk         (clk),
        .enable      (sram_write_enable[m]),
        .test_enable (scan_en),
        .gated_clk   (type_clock)
      );

      always @(posedge type_clock) begin
        for (r = 0; r < 64; r = r + 1) begin
          if (address == r[5:0]) begin
            types[r] <= block_type;
          end
        end
      end

      assign type_column[m] = types[type_read_row];
    end
  endgenerate

  // type read for one readout beat
  always @(posedge clk) begin
    if (type_read_enable) begin
      type_read_data <= type_read_group ? type_column[7:4] : type_column[3:0];
    end
  end

  // alignment counters
  wire [4:0]  overruns_low = {1'b0, overruns[3:0]} + {1'b0, overrun_count};
  wire [27:0] overruns_high = overruns[31:4] + 28'd1;
  wire        overruns_full = overruns_low[4] && (&overruns[31:4]);

  always @(posedge clk) begin
    if (!rst_n || counter_clear) begin
      skew_refusals <= 32'd0;
      overruns <= 32'd0;
    end else begin
      if (refusal_seen && !(&skew_refusals)) begin
        skew_refusals <= skew_refusals + 32'd1;
      end
      if (overruns_full) begin
        overruns <= 32'hFFFFFFFF;
      end else if (overruns_low[4]) begin
        overruns <= {overruns_high, overruns_low[3:0]};
      end else begin
        overruns[3:0] <= overruns_low[3:0];
      end
    end
  end

endmodule
