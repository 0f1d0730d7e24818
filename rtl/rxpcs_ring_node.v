module rxpcs_ring_node (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        ring_in_valid,
  input  wire [7:0]  ring_in_data,
  output reg         ring_out_valid,
  output reg  [7:0]  ring_out_data,
  output wire        reg_write,
  output wire        reg_read,
  output wire [7:0]  reg_address,
  output wire [31:0] reg_write_data,
  input  wire [31:0] reg_read_data,
  input  wire        reg_error
);

  reg        armed;
  reg        hold_valid;
  reg [7:0]  hold_data;
  reg [2:0]  position;
  reg        serve;
  reg        serve_read;
  reg        serve_write;
  reg [7:0]  address;
  reg [31:0] shift;

  wire [1:0] op = hold_data[7:6];
  wire [1:0] status = hold_data[5:4];
  wire [3:0] node = hold_data[3:0];

  wire accept = ring_in_valid & armed;
  wire first_byte = accept & ~hold_valid;
  wire header_held = hold_valid & (position == 3'd0);
  wire data_held = hold_valid & (position >= 3'd2) & (position <= 3'd5);

  // the address byte is on the input while the header is held
  assign reg_address = header_held ? ring_in_data : address;
  assign reg_read = rst_n & header_held & serve & (op == 2'b00);
  assign reg_write = rst_n & hold_valid & (position == 3'd5) & serve_write;
  assign reg_write_data = {shift[23:0], hold_data};

  // a frame already running when reset ends is dropped whole
  always @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (!ring_in_valid) begin
      armed <= 1'b1;
    end
  end

  // input stage
  always @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= accept;
    end
  end

  always @(posedge clk) begin
    hold_data <= ring_in_data;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      position <= 3'd0;
    end else if (first_byte) begin
      position <= 3'd0;
    end else if (hold_valid && position != 3'd7) begin
      position <= position + 3'd1;
    end
  end

  // frames arriving with node 0 are this node's
  always @(posedge clk) begin
    if (!rst_n) begin
      serve <= 1'b0;
    end else if (first_byte) begin
      serve <= (ring_in_data[3:0] == 4'd0) & (ring_in_data[5:4] == 2'b00);
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      serve_read <= 1'b0;
      serve_write <= 1'b0;
    end else if (header_held) begin
      serve_read <= serve & (op == 2'b00) & ~reg_error;
      serve_write <= serve & (op == 2'b01) & ~reg_error;
    end
  end

  always @(posedge clk) begin
    if (header_held) begin
      address <= ring_in_data;
    end
  end

  // read data goes out through the same register that gathers write data
  always @(posedge clk) begin
    if (reg_read) begin
      shift <= reg_read_data;
    end else if (data_held) begin
      shift <= {shift[23:0], hold_data};
    end
  end

  // output stage
  always @(posedge clk) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= hold_valid;
    end
  end

  always @(posedge clk) begin
    if (header_held && serve) begin
      ring_out_data <= {op, (op[1] | reg_error) ? 2'b11 : 2'b01, node - 4'd1};
    end else if (header_held) begin
      ring_out_data <= {op, status, node - 4'd1};
    end else if (data_held && serve_read) begin
      ring_out_data <= shift[31:24];
    end else begin
      ring_out_data <= hold_data;
    end
  end

endmodule
