module top_readout (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          scan_en,
  input  wire [1:0]    width,

  input  wire          aligned,
  input  wire          loss,
  input  wire          lanes_ready,
  input  wire          decoder_clear,
  output wire [5:0]    hold_row,
  output wire          reading,
  output wire          free,

  input  wire          kes_result_valid,
  output wire          chien_load,
  output wire          chien_clear,
  output wire [1:0]    chien_width,
  output wire          chien_beat_valid,
  output wire [4:0]    chien_beat_index,
  input  wire [263:0]  chien_mask,
  input  wire          chien_codeword_bad,
  input  wire [3:0]    chien_corrected_symbols,

  output reg  [7:0]    sram_read_enable,
  output wire [11:0]   sram_read_address,
  input  wire [511:0]  sram_read_data,

  output wire          type_read_enable,
  output wire          type_read_group,
  output wire [5:0]    type_read_row,
  input  wire [3:0]    type_read_data,

  output wire          beat_valid,
  output wire [255:0]  beat_data,
  output wire [3:0]    beat_type,
  output wire [3:0]    beat_keepable,
  output wire          beat_end,
  output wire          beat_bad,
  output wire [3:0]    beat_corrected_symbols,
  output wire          link_aligned
);

  reg        busy;
  reg        shown_aligned;
  reg        cut_1;
  reg        cut_2;
  reg        cut_3;
  reg  [4:0] beat;
  reg        loss_pending;
  reg  [5:0] row_base;
  reg  [1:0] codeword_width;

  // a loss adds a break beat only after the link has seen the alignment, and not while the
  // last loss is still being ended
  wire hold = loss_pending || cut_1 || cut_2 || cut_3;
  wire new_loss = loss && !hold && shown_aligned;
  wire start = !busy && !hold && !loss && aligned && lanes_ready && kes_result_valid;
  wire end_of_loss = !busy && (loss_pending || new_loss);
  wire last_beat = busy && (beat == 5'd19);
  wire [5:0] row = row_base + {2'b00, beat[4:1]};

  // codeword sequence
  always @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      beat <= 5'd0;
      loss_pending <= 1'b0;
      row_base <= 6'd0;
      codeword_width <= 2'b10;
    end else begin
      if (start) begin
        busy <= 1'b1;
        beat <= 5'd0;
        codeword_width <= width;
      end else if (last_beat) begin
        busy <= 1'b0;
      end else if (busy) begin
        beat <= beat + 5'd1;
      end
      if (end_of_loss) begin
        loss_pending <= 1'b0;
      end else if (new_loss) begin
        loss_pending <= 1'b1;
      end
      if (last_beat) begin
        row_base <= row_base + 6'd10;
      end
    end
  end

  assign hold_row = row_base;
  assign reading = busy;
  assign free = last_beat;
  assign chien_load = start;
  assign chien_beat_valid = busy;
  assign chien_beat_index = beat;

  // beat pipeline
  reg        valid_1;
  reg        valid_2;
  reg        valid_3;
  reg  [4:0] index_1;
  reg  [4:0] index_2;
  reg  [4:0] index_3;
  reg  [5:0] address_low;
  reg  [5:0] address_high;

  always @(posedge clk) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      cut_1 <= 1'b0;
      cut_2 <= 1'b0;
      cut_3 <= 1'b0;
      sram_read_enable <= 8'd0;
    end else begin
      valid_1 <= busy;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
      cut_1 <= end_of_loss;
      cut_2 <= cut_1;
      cut_3 <= cut_2;
      sram_read_enable <= {{4{busy && beat[0]}}, {4{busy && !beat[0]}}};
    end
  end

  always @(posedge clk) begin
    index_1 <= beat;
    index_2 <= index_1;
    index_3 <= index_2;
  end

  always @(posedge clk) begin
    if (busy && !beat[0]) begin
      address_low <= row;
    end
    if (busy && beat[0]) begin
      address_high <= row;
    end
  end

  assign sram_read_address = {address_high, address_low};
  assign type_read_enable = valid_1;
  assign type_read_group = index_1[0];
  assign type_read_row = index_1[0] ? address_high : address_low;

  // sram output register
  wire        data_clock;
  reg [255:0] data_3;
  reg [3:0]   type_3;

  rxpcs_clock_gate u_gate_data (
    .clk         (clk),
    .enable      (valid_2),
    .test_enable (scan_en),
    .gated_clk   (data_clock)
  );

  always @(posedge data_clock) begin
    data_3 <= index_2[0] ? sram_read_data[511:256] : sram_read_data[255:0];
    type_3 <= type_read_data;
  end

  // correction with the chien masks of the same beat
  genvar i;
  generate
    for (i = 0; i < 4; i = i + 1) begin : g_slot
      wire [65:0] mask = chien_mask[66*i +: 66];
      assign beat_data[64*i +: 64] = data_3[64*i +: 64] ^ mask[65:2] ^ {64{mask[0]}};
      assign beat_type[i] = type_3[i] ^ mask[1];
    end
  endgenerate

  // a codeword keeps the width it was started with, also when a change of width ends the alignment
  wire in_use = busy || valid_1 || valid_2 || valid_3;

  assign chien_width = in_use ? codeword_width : width;

  // fec blocks by position in the codeword
  wire mode_x8 = codeword_width[1];
  wire mode_x4 = (codeword_width == 2'b01);
  wire fec_slot_3 = mode_x8 ? (index_3 == 5'd15 || index_3 == 5'd17 || index_3 == 5'd19) : (mode_x4 ? (index_3 >= 5'd17) : (index_3 == 5'd19));
  wire fec_slots_12 = !mode_x8 && !mode_x4 && (index_3 == 5'd19);
  wire codeword_end = valid_3 && (index_3 == 5'd19);

  assign beat_valid = valid_3 || cut_3;
  assign beat_keepable = valid_3 ? {!fec_slot_3, !fec_slots_12, !fec_slots_12, 1'b1} : 4'b0000;
  assign beat_end = codeword_end || cut_3;
  assign beat_bad = (codeword_end && chien_codeword_bad) || cut_3;
  assign beat_corrected_symbols = chien_corrected_symbols;

  // the link sees the fall with the break beat, after the last beat of a codeword already begun,
  // and never sees an alignment that is lost in the cycle it would rise
  assign link_aligned = (hold || new_loss) ? (shown_aligned && !cut_3) : (aligned && !loss);

  always @(posedge clk) begin
    if (!rst_n) begin
      shown_aligned <= 1'b0;
    end else begin
      shown_aligned <= link_aligned;
    end
  end

  // the chien search is cleared only when no beat of it is in flight
  assign chien_clear = decoder_clear && !busy && !valid_1 && !valid_2 && !valid_3;

endmodule
