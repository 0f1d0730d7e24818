module top_chien (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         clear,
  input  wire         scan_en,
  input  wire [1:0]   width,

  input  wire         load,
  input  wire         result_settled,
  input  wire [79:0]  result_locator,
  input  wire [69:0]  result_evaluator,
  input  wire         result_fail,
  input  wire [2:0]   result_length,

  input  wire         beat_valid,
  input  wire [4:0]   beat_index,

  output reg          mask_valid,
  output reg  [263:0] mask,
  output reg          codeword_bad,
  output reg  [3:0]   corrected_symbols
);

  wire mode_x8 = width[1];
  wire mode_x1 = (width == 2'b00);

  // the row of a block mod 5 sets its bit offset (66 * row mod 10) and the symbols it owns
  function [2:0] residue;
    input [1:0] width_code;
    input [4:0] beat;
    input [1:0] slot;
    reg [6:0] row;
    reg [6:0] remainder;
    begin
      if (width_code[1])
        row = {3'd0, beat[4:1]};
      else if (width_code == 2'b01)
        row = {2'd0, beat};
      else
        row = {beat, slot};
      remainder = row % 7'd5;
      residue = remainder[2:0];
    end
  endfunction

  // residues 0, 1 and 3 own a seventh symbol, and the next row starts 7 symbols on
  function owns_seven;
    input [2:0] row_residue;
    begin
      owns_seven = (row_residue == 3'd0) || (row_residue == 3'd1) || (row_residue == 3'd3);
    end
  endfunction

  // references, primed from the key equation result and stepped by each evaluation
  reg  [139:0] current;
  reg  [139:0] other;
  reg  [9:0]   lambda_zero;
  reg  [2:0]   length_next;
  reg          fail_next;
  reg  [2:0]   locator_length;
  reg          fail;
  reg          primed;
  reg  [4:0]   evaluate_beat;
  reg          evaluated_valid;

  wire [139:0] result_terms = {result_evaluator, result_locator[79:10]};
  wire [139:0] chunk0_start;
  wire [139:0] chunk4_start;

  top_chien_scale #(
    .SYMBOLS (-527)
  ) u_chunk0_start (
    .terms  (result_terms),
    .scaled (chunk0_start)
  );

  top_chien_scale #(
    .SYMBOLS (-263)
  ) u_chunk4_start (
    .terms  (result_terms),
    .scaled (chunk4_start)
  );

  wire references_free = (evaluate_beat == 5'd20);
  wire prime = result_settled && !primed && references_free;
  wire evaluate = !references_free && (!evaluated_valid || beat_valid);
  wire [4:0] evaluate_beat_next = prime ? 5'd0 : (evaluate_beat + {4'd0, evaluate});

  // a result withdrawn before its load (key equation cleared) frees the references again, and the
  // evaluation of its first beat is dropped unless that slot still holds the last beat before it
  wire withdrawn = primed && !result_settled;
  wire keep_evaluated = (evaluate_beat == 5'd0) && !evaluate && !beat_valid && evaluated_valid;

  always @(posedge clk) begin
    if (!rst_n || clear) begin
      primed <= 1'b0;
      evaluate_beat <= 5'd20;
      evaluated_valid <= 1'b0;
    end else if (withdrawn) begin
      primed <= 1'b0;
      evaluate_beat <= 5'd20;
      evaluated_valid <= keep_evaluated;
    end else begin
      if (prime)
        primed <= 1'b1;
      else if (load)
        primed <= 1'b0;
      evaluate_beat <= evaluate_beat_next;
      if (evaluate)
        evaluated_valid <= 1'b1;
      else if (beat_valid)
        evaluated_valid <= 1'b0;
    end
  end

  // controls of the next evaluation, registered one beat ahead
  reg [3:0] plan_seven;
  reg [3:1] plan_adjust;

  wire [2:0] next_residue0 = residue(width, evaluate_beat_next, 2'd0);
  wire [2:0] next_residue1 = residue(width, evaluate_beat_next, 2'd1);
  wire [2:0] next_residue2 = residue(width, evaluate_beat_next, 2'd2);
  wire [2:0] next_residue3 = residue(width, evaluate_beat_next, 2'd3);

  always @(posedge clk) begin
    plan_seven <= {owns_seven(next_residue3), owns_seven(next_residue2), owns_seven(next_residue1), owns_seven(next_residue0)};
    // at x1 block s starts 6.6 s symbols after block 0, 6, 13 and 19 rounded up by these
    plan_adjust <= {next_residue0 != 3'd2, next_residue0 == 3'd0, owns_seven(next_residue0)};
  end

  // evaluation of the next beat at 7 points per slot
  wire [559:0] bases;
  wire [27:0]  zero;
  wire [279:0] odd;
  wire [279:0] omega;
  wire [139:0] six [0:3];
  wire [139:0] seven [0:3];

  assign bases[139:0] = current;

  genvar s;
  generate
    for (s = 1; s < 4; s = s + 1) begin : g_base
      localparam integer X1_OFFSET = (s == 1) ? 6 : ((s == 2) ? 13 : 19);
      wire [139:0] chunk_base;
      wire [139:0] block_base;
      wire [139:0] block_base_next;

      top_chien_scale #(
        .SYMBOLS (66 * s)
      ) u_chunk (
        .terms  (current),
        .scaled (chunk_base)
      );

      top_chien_scale #(
        .SYMBOLS (X1_OFFSET)
      ) u_block (
        .terms  (current),
        .scaled (block_base)
      );

      top_chien_scale #(
        .SYMBOLS (1)
      ) u_adjust (
        .terms  (block_base),
        .scaled (block_base_next)
      );

      assign bases[140*s +: 140] = mode_x1 ? (plan_adjust[s] ? block_base_next : block_base) : chunk_base;
    end

    for (s = 0; s < 4; s = s + 1) begin : g_eval
      wire [6:0] point_zero;

      top_chien_eval u_eval (
        .base        (bases[140*s +: 140]),
        .lambda_zero (lambda_zero),
        .zero        (point_zero),
        .odd         (odd[70*s +: 70]),
        .omega       (omega[70*s +: 70]),
        .six         (six[s]),
        .seven       (seven[s])
      );

      // roots count only at the symbols that start in the block
      assign zero[7*s +: 7] = {point_zero[6] && plan_seven[s], point_zero[5:0]};
    end
  endgenerate

  // the next row or block starts where this one ends; evaluator terms carry z^14, which the chain leaves out
  wire         step_seven = mode_x1 ? plan_seven[3] : plan_seven[0];
  wire [139:0] step_six = mode_x1 ? six[3] : six[0];
  wire [139:0] step_seven_terms = mode_x1 ? seven[3] : seven[0];
  wire [69:0]  evaluator_six;
  wire [69:0]  evaluator_seven;

  genvar t;
  generate
    for (t = 0; t < 7; t = t + 1) begin : g_step
      top_gf_const_mult #(
        .EXPONENT (84)
      ) u_six (
        .value   (step_six[70+10*t +: 10]),
        .product (evaluator_six[10*t +: 10])
      );

      top_gf_const_mult #(
        .EXPONENT (98)
      ) u_seven (
        .value   (step_seven_terms[70+10*t +: 10]),
        .product (evaluator_seven[10*t +: 10])
      );
    end
  endgenerate

  wire [139:0] stepped = step_seven ? {evaluator_seven, step_seven_terms[69:0]} : {evaluator_six, step_six[69:0]};

  // x8 alternates chunks 0-3 and 4-7 row by row, x4 moves to chunks 4-7 after beat 9
  wire swap_chunks = mode_x8 || (!mode_x1 && evaluate_beat == 5'd9);
  wire current_clock;
  wire other_clock;

  rxpcs_clock_gate u_gate_current (
    .clk         (clk),
    .enable      (prime || evaluate),
    .test_enable (scan_en),
    .gated_clk   (current_clock)
  );

  rxpcs_clock_gate u_gate_other (
    .clk         (clk),
    .enable      (prime || (evaluate && mode_x8)),
    .test_enable (scan_en),
    .gated_clk   (other_clock)
  );

  always @(posedge current_clock) begin
    if (prime)
      current <= chunk0_start;
    else if (swap_chunks)
      current <= other;
    else
      current <= stepped;
  end

  always @(posedge other_clock) begin
    other <= prime ? chunk4_start : stepped;
  end

  always @(posedge clk) begin
    if (prime) begin
      lambda_zero <= result_locator[9:0];
      length_next <= result_length;
      fail_next <= result_fail;
    end
    if (load) begin
      locator_length <= length_next;
      fail <= fail_next;
    end
  end

  reg [27:0]  root;
  reg [279:0] root_odd;
  reg [279:0] root_omega;
  wire        evaluated_clock;

  rxpcs_clock_gate u_gate_evaluated (
    .clk         (clk),
    .enable      (evaluate),
    .test_enable (scan_en),
    .gated_clk   (evaluated_clock)
  );

  always @(posedge evaluated_clock) begin
    root <= zero;
    root_odd <= odd;
    root_omega <= omega;
  end

  // stage 1: slots 0 and 1 give their roots to dividers 0 upwards, slots 3 and 2 to dividers 6 downwards
  reg [7:0] rank [0:27];
  reg [2:0] slot_roots [0:3];
  integer   p;
  integer   u;

  always @* begin
    for (u = 0; u < 4; u = u + 1) begin
      slot_roots[u] = 3'd0;
      for (p = 0; p < 7; p = p + 1)
        slot_roots[u] = slot_roots[u] + {2'd0, root[7*u+p]};
    end
    rank[0] = 8'h01;
    rank[7] = (slot_roots[0] == 3'd7) ? 8'h80 : (8'h01 << slot_roots[0]);
    rank[21] = 8'h40;
    rank[14] = 8'h40 >> slot_roots[3];
    for (p = 0; p < 6; p = p + 1) begin
      rank[p+1] = root[p] ? {rank[p][7] | rank[p][6], rank[p][5:0], 1'b0} : rank[p];
      rank[p+8] = root[p+7] ? {rank[p+7][7] | rank[p+7][6], rank[p+7][5:0], 1'b0} : rank[p+7];
      rank[p+15] = root[p+14] ? {1'b0, rank[p+14][7:1]} : rank[p+14];
      rank[p+22] = root[p+21] ? {1'b0, rank[p+21][7:1]} : rank[p+21];
    end
  end

  reg [69:0] unit_numerator;
  reg [69:0] unit_denominator;
  reg [6:0]  unit_valid;
  reg [34:0] unit_point;

  always @* begin
    unit_numerator = 70'd0;
    unit_denominator = 70'd0;
    unit_valid = 7'd0;
    unit_point = 35'd0;
    for (u = 0; u < 7; u = u + 1) begin
      for (p = 0; p < 28; p = p + 1) begin
        if (root[p] && rank[p][u]) begin
          unit_numerator[10*u +: 10] = unit_numerator[10*u +: 10] | root_omega[10*p +: 10];
          unit_denominator[10*u +: 10] = unit_denominator[10*u +: 10] | root_odd[10*p +: 10];
          unit_valid[u] = 1'b1;
          unit_point[5*u +: 5] = unit_point[5*u +: 5] | p[4:0];
        end
      end
    end
  end

  // root count for the verdict, saturating at 15
  reg  [3:0] roots_found;
  wire [4:0] beat_roots = {2'd0, slot_roots[0]} + {2'd0, slot_roots[1]} + {2'd0, slot_roots[2]} + {2'd0, slot_roots[3]};
  wire [5:0] roots_sum = {2'd0, (beat_index == 5'd0) ? 4'd0 : roots_found} + {1'd0, beat_roots};
  wire [3:0] roots_total = (roots_sum > 6'd15) ? 4'd15 : roots_sum[3:0];

  reg [4:0]  stage1_beat;
  reg [11:0] stage1_residue;
  reg [69:0] stage1_numerator;
  reg [69:0] stage1_denominator;
  reg [6:0]  stage1_unit_valid;
  reg [34:0] stage1_point;
  reg [3:0]  stage1_count;
  reg        stage1_valid;
  wire       stage1_clock;

  rxpcs_clock_gate u_gate_stage1 (
    .clk         (clk),
    .enable      (beat_valid),
    .test_enable (scan_en),
    .gated_clk   (stage1_clock)
  );

  always @(posedge stage1_clock) begin
    roots_found <= roots_total;
    stage1_beat <= beat_index;
    stage1_residue <= {residue(width, beat_index, 2'd3), residue(width, beat_index, 2'd2), residue(width, beat_index, 2'd1), residue(width, beat_index, 2'd0)};
    stage1_numerator <= unit_numerator;
    stage1_denominator <= unit_denominator;
    stage1_unit_valid <= unit_valid;
    stage1_point <= unit_point;
    stage1_count <= roots_total;
  end

  // stage 2: dividers, which finish in stage 3
  reg [4:0]  stage2_beat;
  reg [11:0] stage2_residue;
  reg [6:0]  stage2_unit_valid;
  reg [34:0] stage2_point;
  reg        stage2_bad;
  reg [3:0]  stage2_count;
  reg        stage2_valid;
  wire       stage2_clock;
  wire [69:0] quotient;

  rxpcs_clock_gate u_gate_stage2 (
    .clk         (clk),
    .enable      (stage1_valid),
    .test_enable (scan_en),
    .gated_clk   (stage2_clock)
  );

  genvar k;
  generate
    for (k = 0; k < 7; k = k + 1) begin : g_divider
      top_chien_divider u_divider (
        .clk         (stage2_clock),
        .numerator   (stage1_numerator[10*k +: 10]),
        .denominator (stage1_denominator[10*k +: 10]),
        .quotient    (quotient[10*k +: 10])
      );
    end
  endgenerate

  // the root count is held against L, not the degree of Lambda, which can be below L with all its roots in range.
  // the compare waits for this stage to stay off the count's adder path, and reads fail and L directly since a
  // load never comes with a beat
  always @(posedge stage2_clock) begin
    stage2_beat <= stage1_beat;
    stage2_residue <= stage1_residue;
    stage2_unit_valid <= stage1_unit_valid;
    stage2_point <= stage1_point;
    stage2_bad <= fail || (stage1_count != {1'b0, locator_length});
    stage2_count <= stage1_count;
  end

  // stage 3: error values back to their points, then bit-aligned to each block
  reg [9:0] value [0:27];

  always @* begin
    for (p = 0; p < 28; p = p + 1) begin
      value[p] = 10'd0;
      for (u = 0; u < 7; u = u + 1) begin
        if (stage2_unit_valid[u] && stage2_point[5*u +: 5] == p[4:0])
          value[p] = value[p] | quotient[10*u +: 10];
      end
    end
  end

  // a symbol that straddles two blocks is found in the block it starts in and carried to the next
  reg  [9:0]   carry [0:7];
  wire [9:0]   carry_out [0:3];
  wire [9:0]   carry_in [0:3];
  wire [263:0] mask_next;

  generate
    for (s = 0; s < 4; s = s + 1) begin : g_mask
      wire [2:0]  output_residue = stage2_residue[3*s +: 3];
      wire [79:0] symbols;
      wire [79:0] shifted;
      wire [3:0]  shift = (output_residue == 3'd0) ? 4'd10 :
                          (output_residue == 3'd1) ? 4'd6 :
                          (output_residue == 3'd2) ? 4'd2 :
                          (output_residue == 3'd3) ? 4'd8 : 4'd4;

      assign carry_out[s] = (output_residue == 3'd2) ? value[7*s+5] : value[7*s+6];

      if (s == 0) begin : g_first
        assign carry_in[s] = mode_x8 ? carry[{stage2_beat[0], 2'd0}] : carry[0];
      end else begin : g_next
        assign carry_in[s] = mode_x1 ? carry_out[s-1] : (mode_x8 ? carry[{stage2_beat[0], s[1:0]}] : carry[s]);
      end

      // symbol bits most significant first, as on the line
      genvar b;
      for (b = 0; b < 10; b = b + 1) begin : g_bit
        assign symbols[b] = carry_in[s][9-b];
        assign symbols[10+b] = value[7*s][9-b];
        assign symbols[20+b] = value[7*s+1][9-b];
        assign symbols[30+b] = value[7*s+2][9-b];
        assign symbols[40+b] = value[7*s+3][9-b];
        assign symbols[50+b] = value[7*s+4][9-b];
        assign symbols[60+b] = value[7*s+5][9-b];
        assign symbols[70+b] = value[7*s+6][9-b];
      end

      assign shifted = symbols >> shift;
      assign mask_next[66*s +: 66] = shifted[65:0];
    end
  endgenerate

  wire output_clock;

  rxpcs_clock_gate u_gate_output (
    .clk         (clk),
    .enable      (stage2_valid),
    .test_enable (scan_en),
    .gated_clk   (output_clock)
  );

  always @(posedge output_clock) begin
    mask <= mask_next;
    if (mode_x1) begin
      carry[0] <= carry_out[3];
    end else if (mode_x8) begin
      carry[{stage2_beat[0], 2'd0}] <= carry_out[0];
      carry[{stage2_beat[0], 2'd1}] <= carry_out[1];
      carry[{stage2_beat[0], 2'd2}] <= carry_out[2];
      carry[{stage2_beat[0], 2'd3}] <= carry_out[3];
    end else begin
      carry[0] <= carry_out[0];
      carry[1] <= carry_out[1];
      carry[2] <= carry_out[2];
      carry[3] <= carry_out[3];
    end
    if (stage2_beat == 5'd19) begin
      codeword_bad <= stage2_bad;
      corrected_symbols <= stage2_count;
    end
  end

  always @(posedge clk) begin
    if (!rst_n || clear) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      mask_valid <= 1'b0;
    end else begin
      stage1_valid <= beat_valid;
      stage2_valid <= stage1_valid;
      mask_valid <= stage2_valid;
    end
  end

endmodule
