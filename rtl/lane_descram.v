module lane_descram (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        enable,
  input  wire        relock,
  input  wire        block_valid,
  input  wire [66:0] block,
  input  wire        header_lock,
  output wire        fold_valid,
  output wire [65:0] fold_bits,
  output wire [3:0]  fold_row,
  output wire        fold_last,
  output wire [16:0] fold_tag,
  output reg         write_enable,
  output reg  [67:0] write_data,
  output wire        marker_lock,
  output reg  [2:0]  lane_number,
  output reg         seed_mismatch,
  output reg         marker_miss,
  output reg         reload,
  output reg         lock_loss
);

  localparam HUNT   = 2'd0;
  localparam VERIFY = 2'd1;
  localparam LOCK   = 2'd2;

  localparam [63:0] MARKER_PATTERN = 64'hC1A5_96F0_2D3B_E780;

  reg  [1:0]  state;
  reg  [57:0] running;
  reg  [57:0] candidate;
  reg  [18:0] count;
  reg  [18:0] spacing;
  reg         second_slot;
  reg         marker_matched;
  reg  [2:0]  first_lane;
  reg  [2:0]  kept_lane;
  reg  [1:0]  bad_run;
  reg  [1:0]  agree_run;
  reg  [3:0]  row;
  reg  [14:0] chunk;
  reg  [1:0]  epoch;
  reg         lost_pending;

  wire        inversion = block[0];
  wire        control = block[1];
  wire [63:0] payload = block[66:3];
  wire [57:0] seed = payload[57:0];

  function [3:0] ones8;
    input [7:0] value;
    integer k;
    begin
      ones8 = 4'd0;
      for (k = 0; k < 8; k = k + 1) begin
        ones8 = ones8 + {3'd0, value[k]};
      end
    end
  endfunction

  // side-stream key for one block and the state after it
  function [63:0] key_bits;
    input [57:0] state_bits;
    integer j;
    reg [121:0] sequence_bits;
    begin
      sequence_bits = {64'd0, state_bits};
      for (j = 58; j < 122; j = j + 1) begin
        sequence_bits[j] = sequence_bits[j-39] ^ sequence_bits[j-58];
      end
      key_bits = sequence_bits[121:58];
    end
  endfunction

  // first marker block, at most three bits off the pattern
  wire [63:0] difference = {payload[63:3] ^ MARKER_PATTERN[63:3], 3'b000};
  wire [3:0]  ones_0 = ones8(difference[7:0]);
  wire [3:0]  ones_1 = ones8(difference[15:8]);
  wire [3:0]  ones_2 = ones8(difference[23:16]);
  wire [3:0]  ones_3 = ones8(difference[31:24]);
  wire [3:0]  ones_4 = ones8(difference[39:32]);
  wire [3:0]  ones_5 = ones8(difference[47:40]);
  wire [3:0]  ones_6 = ones8(difference[55:48]);
  wire [3:0]  ones_7 = ones8(difference[63:56]);
  wire [6:0]  distance = ({3'd0, ones_0} + {3'd0, ones_1}) + ({3'd0, ones_2} + {3'd0, ones_3})
                       + ({3'd0, ones_4} + {3'd0, ones_5}) + ({3'd0, ones_6} + {3'd0, ones_7});
  wire        marker_match = control & ~block[2] & (distance <= 7'd3);

  wire        locked = state == LOCK;
  wire        hold = header_lock & enable & ~relock;
  wire        keep_lock = locked & hold;
  wire        first_slot = ~second_slot & (locked ? count == spacing : marker_match);
  wire        data_block = block_valid & ~first_slot & ~second_slot;
  wire        marker_end = block_valid & second_slot;
  wire        seed_ok = seed == running;
  wire        candidate_ok = seed == candidate;
  wire [63:0] key = key_bits(running);
  wire [63:0] candidate_key = key_bits(candidate);

  // outcome of an expected marker in lock
  wire        agree_full = marker_matched & ~seed_ok & candidate_ok & (agree_run == 2'd2);
  wire [1:0]  bad_next = (marker_matched & (seed_ok | candidate_ok)) ? 2'd0 : bad_run + 2'd1;
  wire        run_out = bad_next == 2'd3;

  assign marker_lock = locked;

  // to the syndrome unit
  assign fold_valid = data_block;
  assign fold_bits = {payload, control, inversion};
  assign fold_row = row;
  assign fold_last = data_block & keep_lock & (row == 4'd9);
  assign fold_tag = {epoch, chunk};

  always @(posedge clk) begin
    if (!rst_n) begin
      state <= HUNT;
    end else if (!hold) begin
      state <= HUNT;
    end else if (marker_end) begin
      case (state)
        HUNT: begin
          state <= VERIFY;
        end
        VERIFY: begin
          if (seed_ok && first_lane == kept_lane) begin
            state <= LOCK;
          end
        end
        default: begin
          if (run_out) begin
            state <= HUNT;
          end
        end
      endcase
    end else if (data_block && state == VERIFY && count == 19'h7FFFF) begin
      state <= HUNT;
    end
  end

  always @(posedge clk) begin
    if (block_valid && second_slot) begin
      if (!locked) begin
        spacing <= count;
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      second_slot <= 1'b0;
    end else if (block_valid) begin
      second_slot <= first_slot & hold;
    end
  end

  always @(posedge clk) begin
    if (block_valid && first_slot) begin
      marker_matched <= marker_match;
      first_lane <= (marker_match || !locked) ? payload[2:0] : kept_lane;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      kept_lane <= 3'd0;
      lane_number <= 3'd0;
    end else if (marker_end && !locked) begin
      kept_lane <= first_lane;
      lane_number <= first_lane;
    end else if (marker_end && marker_matched) begin
      lane_number <= first_lane;
    end
  end

  // running and candidate scramblers
  always @(posedge clk) begin
    if (marker_end && (!locked || agree_full)) begin
      running <= seed;
    end else if (data_block) begin
      running <= key[63:6];
    end
  end

  always @(posedge clk) begin
    if (marker_end && state == VERIFY) begin
      candidate <= running;
    end else if (marker_end && locked && marker_matched && !seed_ok && !candidate_ok) begin
      candidate <= seed;
    end else if (data_block) begin
      candidate <= candidate_key[63:6];
    end
  end

  always @(posedge clk) begin
    if (!rst_n || !keep_lock) begin
      bad_run <= 2'd0;
      agree_run <= 2'd0;
    end else if (marker_end) begin
      bad_run <= bad_next;
      if (!marker_matched || seed_ok || agree_full) begin
        agree_run <= 2'd0;
      end else if (candidate_ok) begin
        agree_run <= agree_run + 2'd1;
      end else begin
        agree_run <= 2'd1;
      end
    end
  end

  // positions since the last marker
  always @(posedge clk) begin
    if (marker_end) begin
      count <= 19'd0;
    end else if (data_block) begin
      count <= count + 19'd1;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      row <= 4'd0;
      chunk <= 15'd0;
    end else if (marker_end) begin
      row <= 4'd0;
      chunk <= 15'd0;
    end else if (data_block) begin
      if (row == 4'd9) begin
        row <= 4'd0;
        chunk <= chunk + 15'd1;
      end else begin
        row <= row + 4'd1;
      end
    end
  end

  // elastic buffer entries
  wire marker_entry = marker_end & hold & (locked | (state == VERIFY && seed_ok && first_lane == kept_lane));

  always @(posedge clk) begin
    if (!rst_n) begin
      epoch <= 2'd0;
    end else if (marker_entry) begin
      epoch <= epoch + 2'd1;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      lost_pending <= 1'b0;
    end else begin
      lost_pending <= (locked & ~hold) | (marker_end & keep_lock & run_out);
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= lost_pending | marker_entry | (data_block & keep_lock);
    end
  end

  always @(posedge clk) begin
    if (lost_pending) begin
      write_data <= {1'b1, 67'd0};
    end else if (marker_end) begin
      write_data <= {4'b0101, payload[63:5], seed_ok, marker_matched, first_lane};
    end else begin
      write_data <= {2'b00, row == 4'd0, control, payload ^ {64{inversion}} ^ key};
    end
  end

  // event pulses
  always @(posedge clk) begin
    if (!rst_n) begin
      seed_mismatch <= 1'b0;
      marker_miss <= 1'b0;
      reload <= 1'b0;
      lock_loss <= 1'b0;
    end else begin
      seed_mismatch <= marker_end & keep_lock & marker_matched & ~seed_ok;
      marker_miss <= marker_end & keep_lock & ~marker_matched;
      reload <= marker_end & keep_lock & agree_full;
      lock_loss <= (locked & ~hold) | (marker_end & keep_lock & run_out);
    end
  end

endmodule
