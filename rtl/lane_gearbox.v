module lane_gearbox (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [63:0] pma_data,
  input  wire        relock,
  output reg         block_valid,
  output reg  [66:0] block,
  output reg         header_lock,
  output wire        block_locked,
  output reg         header_error,
  output reg         slip_event
);

  reg  [63:0] word;
  reg  [63:0] previous;
  reg  [1:0]  older;
  reg  [6:0]  leftover;
  reg  [5:0]  good_count;
  reg  [5:0]  window_count;
  reg  [3:0]  error_count;

  // input register
  always @(posedge clk) begin
    word <= pma_data;
    previous <= word;
    older <= previous[63:62];
  end

  // header check
  wire legal = block[1] ^ block[2];
  wire checked = block_valid;
  wire window_end = window_count == 6'd63;
  wire unlock = header_lock & checked & ~legal & (error_count == 4'd15);
  wire slip = checked & ~legal & (~header_lock | (error_count == 4'd15));

  // the block that ends lock is already outside it
  assign block_locked = header_lock & ~unlock;

  // the unused bits end at the top of the previous word, so a block starts at 66 - leftover,
  // and a slip drops the first of them from the block being cut now
  wire [129:0] window = {word, previous, older};
  wire [7:0]   available = {1'b0, leftover} + 8'd64 - {7'd0, slip};
  wire         emit = available >= 8'd67;
  wire [5:0]   offset = 6'd2 - leftover[5:0];
  wire [129:0] aligned = window >> offset;

  always @(posedge clk) begin
    block <= slip ? aligned[67:1] : aligned[66:0];
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      block_valid <= 1'b0;
      leftover <= 7'd0;
    end else begin
      block_valid <= emit;
      leftover <= emit ? available[6:0] - 7'd67 : available[6:0];
    end
  end

  always @(posedge clk) begin
    if (!rst_n || relock) begin
      header_lock <= 1'b0;
      good_count <= 6'd0;
    end else if (unlock) begin
      header_lock <= 1'b0;
      good_count <= 6'd0;
    end else if (checked && !header_lock) begin
      if (!legal) begin
        good_count <= 6'd0;
      end else if (good_count == 6'd63) begin
        header_lock <= 1'b1;
      end else begin
        good_count <= good_count + 6'd1;
      end
    end
  end

  // error window in lock
  always @(posedge clk) begin
    if (!rst_n || !header_lock) begin
      window_count <= 6'd0;
      error_count <= 4'd0;
    end else if (checked) begin
      window_count <= window_count + 6'd1;
      if (window_end) begin
        error_count <= 4'd0;
      end else if (!legal) begin
        error_count <= error_count + 4'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      header_error <= 1'b0;
      slip_event <= 1'b0;
    end else begin
      header_error <= header_lock & checked & ~legal;
      slip_event <= slip;
    end
  end

endmodule
