module lane_syndrome (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         fold_valid,
  input  wire [65:0]  fold_bits,
  input  wire [3:0]   fold_row,
  input  wire         fold_last,
  input  wire [16:0]  fold_tag,
  output reg          write_enable,
  output reg  [16:0]  write_tag,
  output wire [139:0] write_syndromes
);

  reg         block_valid;
  reg         block_last;
  reg  [65:0] block_bits;
  reg  [3:0]  block_row;
  reg  [16:0] block_tag;
  reg  [7:0]  carry_bits;
  reg [139:0] syndrome;

  // multiply by a constant power of alpha, x^10 = x^3 + 1
  function [9:0] times_alpha;
    input [9:0] value;
    input integer power;
    integer k;
    begin
      times_alpha = value;
      for (k = 0; k < power; k = k + 1) begin
        times_alpha = {times_alpha[8:0], 1'b0} ^ (times_alpha[9] ? 10'h009 : 10'h000);
      end
    end
  endfunction

  // first line bit of a symbol is its most significant bit
  function [9:0] symbol;
    input [9:0] bits;
    integer k;
    begin
      for (k = 0; k < 10; k = k + 1) begin
        symbol[9-k] = bits[k];
      end
    end
  endfunction

  // input register
  always @(posedge clk) begin
    if (!rst_n) begin
      block_valid <= 1'b0;
      block_last <= 1'b0;
    end else begin
      block_valid <= fold_valid;
      block_last <= fold_last;
    end
  end

  always @(posedge clk) begin
    if (fold_valid) begin
      block_bits <= fold_bits;
      block_row <= fold_row;
      block_tag <= fold_tag;
    end
  end

  // rows r and r + 5 share a layout: 0, 6, 2, 8 or 4 bits carried in, 6 or 7 symbols out
  wire [2:0] phase = (block_row >= 4'd5) ? block_row[2:0] - 3'd5 : block_row[2:0];
  reg  [79:0] stream;
  reg         seven;

  always @(*) begin
    case (phase)
      3'd1: begin
        stream = {8'd0, block_bits, carry_bits[5:0]};
        seven = 1'b1;
      end
      3'd2: begin
        stream = {12'd0, block_bits, carry_bits[1:0]};
        seven = 1'b0;
      end
      3'd3: begin
        stream = {6'd0, block_bits, carry_bits[7:0]};
        seven = 1'b1;
      end
      3'd4: begin
        stream = {10'd0, block_bits, carry_bits[3:0]};
        seven = 1'b1;
      end
      default: begin
        stream = {14'd0, block_bits};
        seven = 1'b0;
      end
    endcase
  end

  // six symbols sit in slots 1 to 6, so the newest symbol always takes alpha^0
  wire [69:0] slots = seven ? stream[69:0] : {stream[59:0], 10'd0};
  wire [7:0]  carry_next = seven ? stream[77:70] : stream[67:60];
  wire        first = block_row == 4'd0;

  always @(posedge clk) begin
    if (block_valid) begin
      carry_bits <= carry_next;
    end
  end

  // horner step per syndrome
  genvar i;
  generate
    for (i = 0; i < 14; i = i + 1) begin : g_fold
      wire [9:0] previous = syndrome[10*i +: 10];
      wire [9:0] shifted = first ? 10'd0 : (seven ? times_alpha(previous, 7 * i) : times_alpha(previous, 6 * i));
      wire [9:0] folded = shifted
                        ^ times_alpha(symbol(slots[9:0]), 6 * i)
                        ^ times_alpha(symbol(slots[19:10]), 5 * i)
                        ^ times_alpha(symbol(slots[29:20]), 4 * i)
                        ^ times_alpha(symbol(slots[39:30]), 3 * i)
                        ^ times_alpha(symbol(slots[49:40]), 2 * i)
                        ^ times_alpha(symbol(slots[59:50]), i)
                        ^ symbol(slots[69:60]);

      always @(posedge clk) begin
        if (block_valid) begin
          syndrome[10*i +: 10] <= folded;
        end
      end
    end
  endgenerate

  // the fifo takes the registered result while the next chunk starts folding
  always @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= block_valid & block_last;
    end
  end

  always @(posedge clk) begin
    if (block_valid && block_last) begin
      write_tag <= block_tag;
    end
  end

  assign write_syndromes = syndrome;

endmodule
