`timescale 1ns/1ps
module fourstate_tb;

  localparam RESET_NS = 200;
  localparam RING_RESET_NS = 500;
  localparam CHECK_NS = 1000;
  localparam FRAMES = 25;

  reg  [7:0]   rxclk = 8'd0;
  reg          core_clk = 1'b0;
  reg          ring_clk = 1'b0;
  reg  [7:0]   rst_rx_n = 8'd0;
  reg          rst_core_n = 1'b0;
  reg          rst_ring_n = 1'b0;
  reg  [511:0] pma_data = 512'd0;
  reg          ring_in_valid = 1'b0;
  reg  [7:0]   ring_in_data = 8'd0;

  wire         ll_pay_valid;
  wire [3:0]   ll_pay_keep;
  wire [255:0] ll_pay_data;
  wire         ll_ctl_valid;
  wire [3:0]   ll_ctl_keep;
  wire [255:0] ll_ctl_data;
  wire         ll_cw_end;
  wire         ll_cw_bad;
  wire         ll_aligned;
  wire         ring_out_valid;
  wire [7:0]   ring_out_data;
  wire [28:0]  scan_out;

  // clocks: each lane at its own phase, so the crossings see every alignment
  genvar l;
  generate
    for (l = 0; l < 8; l = l + 1) begin : g_lane
      initial begin
        #(0.31 * l);
        forever #1.241 rxclk[l] = ~rxclk[l];
      end

      always @(negedge rxclk[l]) begin
        pma_data[64*l +: 64] <= {$random, $random};
      end
    end
  endgenerate

  always #0.5 core_clk = ~core_clk;
  always #5 ring_clk = ~ring_clk;

  rxpcs dut (
    .rxclk0         (rxclk[0]),
    .rxclk1         (rxclk[1]),
    .rxclk2         (rxclk[2]),
    .rxclk3         (rxclk[3]),
    .rxclk4         (rxclk[4]),
    .rxclk5         (rxclk[5]),
    .rxclk6         (rxclk[6]),
    .rxclk7         (rxclk[7]),
    .rst_rx0_n      (rst_rx_n[0]),
    .rst_rx1_n      (rst_rx_n[1]),
    .rst_rx2_n      (rst_rx_n[2]),
    .rst_rx3_n      (rst_rx_n[3]),
    .rst_rx4_n      (rst_rx_n[4]),
    .rst_rx5_n      (rst_rx_n[5]),
    .rst_rx6_n      (rst_rx_n[6]),
    .rst_rx7_n      (rst_rx_n[7]),
    .pma_data0      (pma_data[63:0]),
    .pma_data1      (pma_data[127:64]),
    .pma_data2      (pma_data[191:128]),
    .pma_data3      (pma_data[255:192]),
    .pma_data4      (pma_data[319:256]),
    .pma_data5      (pma_data[383:320]),
    .pma_data6      (pma_data[447:384]),
    .pma_data7      (pma_data[511:448]),
    .core_clk       (core_clk),
    .rst_core_n     (rst_core_n),
    .ll_pay_valid   (ll_pay_valid),
    .ll_pay_keep    (ll_pay_keep),
    .ll_pay_data    (ll_pay_data),
    .ll_ctl_valid   (ll_ctl_valid),
    .ll_ctl_keep    (ll_ctl_keep),
    .ll_ctl_data    (ll_ctl_data),
    .ll_cw_end      (ll_cw_end),
    .ll_cw_bad      (ll_cw_bad),
    .ll_aligned     (ll_aligned),
    .ring_clk       (ring_clk),
    .rst_ring_n     (rst_ring_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (29'd0),
    .scan_out       (scan_out)
  );


  reg     checking = 1'b0;
  integer core_samples = 0;
  integer ring_samples = 0;
  integer unknown = 0;

  task report_unknown;
    input [8*16-1:0] name;
    input            value;
    begin
      if (value === 1'bx || value === 1'bz) begin
        if (unknown < 10) begin
          $display("%t  %0s is %b", $time, name, value);
        end
        unknown = unknown + 1;
      end
    end
  endtask

  always @(negedge core_clk) begin
    if (checking) begin
      core_samples = core_samples + 1;
      report_unknown("ll_pay_valid", ll_pay_valid);
      report_unknown("ll_pay_keep[0]", ll_pay_keep[0]);
      report_unknown("ll_pay_keep[1]", ll_pay_keep[1]);
      report_unknown("ll_pay_keep[2]", ll_pay_keep[2]);
      report_unknown("ll_pay_keep[3]", ll_pay_keep[3]);
      report_unknown("ll_ctl_valid", ll_ctl_valid);
      report_unknown("ll_ctl_keep[0]", ll_ctl_keep[0]);
      report_unknown("ll_ctl_keep[1]", ll_ctl_keep[1]);
      report_unknown("ll_ctl_keep[2]", ll_ctl_keep[2]);
      report_unknown("ll_ctl_keep[3]", ll_ctl_keep[3]);
      report_unknown("ll_cw_end", ll_cw_end);
      report_unknown("ll_cw_bad", ll_cw_bad);
      report_unknown("ll_aligned", ll_aligned);
    end
  end

  reg ring_checking = 1'b0;

  always @(negedge ring_clk) begin
    if (ring_checking) begin
      ring_samples = ring_samples + 1;
      report_unknown("ring_out_valid", ring_out_valid);
    end
  end

  // ring frames, each byte of a valid cycle known
  reg [7:0] out_bytes [0:6*FRAMES-1];
  integer   out_count = 0;
  integer   bit_index;

  always @(negedge ring_clk) begin
    if (ring_checking && ring_out_valid === 1'b1) begin
      for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin
        report_unknown("ring_out_data", ring_out_data[bit_index]);
      end
      if (out_count < 6 * FRAMES) begin
        out_bytes[out_count] = ring_out_data;
      end
      out_count = out_count + 1;
    end
  end

  task send_frame;
    input [1:0]  op;
    input [3:0]  node;
    input [7:0]  address;
    integer      i;
    begin
      for (i = 0; i < 7; i = i + 1) begin
        @(negedge ring_clk);
        ring_in_valid = i < 6;
        case (i)
          0: ring_in_data = {op, 2'b00, node};
          1: ring_in_data = address;
          default: ring_in_data = 8'd0;
        endcase
      end
    end
  endtask

  // frame f out of the ring: served, and its data as expected where check is set
  integer frame_errors = 0;

  task check_frame;
    input integer f;
    input [3:0]   node;
    input         check;
    input [31:0]  expected;
    reg   [31:0]  value;
    begin
      value = {out_bytes[6*f+2], out_bytes[6*f+3], out_bytes[6*f+4], out_bytes[6*f+5]};
      if (out_bytes[6*f][5:4] !== 2'b01 || out_bytes[6*f][3:0] !== node - 4'd9 || (check && value !== expected)) begin
        $display("frame %0d to node %0d address %h: header %b, data %h, expected %h", f, node, out_bytes[6*f+1],
                 out_bytes[6*f], value, expected);
        frame_errors = frame_errors + 1;
      end
    end
  endtask

  // snapshots of the top node and of lane 0, then every counter read back. Nothing is aligned or
  // locked on random line data, so each counter reads 0 except the slips of lane 0.
  integer address;
  reg [31:0] slips_before;
  reg [31:0] slips_after;

  task read_counters;
    begin
      send_frame(2'b01, 4'd0, 8'h04);
      send_frame(2'b01, 4'd1, 8'h04);
      repeat (12) @(negedge ring_clk);
      send_frame(2'b00, 4'd0, 8'h05);
      for (address = 8'h08; address <= 8'h0E; address = address + 1) begin
        send_frame(2'b00, 4'd0, address);
      end
      send_frame(2'b00, 4'd1, 8'h05);
      for (address = 8'h08; address <= 8'h0D; address = address + 1) begin
        send_frame(2'b00, 4'd1, address);
      end
    end
  endtask

  // the slips keep counting, so after a clear the next snapshot must read fewer than before it
  task clear_counters;
    begin
      send_frame(2'b01, 4'd0, 8'h06);
      send_frame(2'b01, 4'd1, 8'h06);
      send_frame(2'b01, 4'd0, 8'h04);
      send_frame(2'b01, 4'd1, 8'h04);
      repeat (12) @(negedge ring_clk);
      send_frame(2'b00, 4'd0, 8'h05);
      send_frame(2'b00, 4'd0, 8'h08);
      send_frame(2'b00, 4'd1, 8'h05);
      send_frame(2'b00, 4'd1, 8'h09);
      repeat (24) @(negedge ring_clk);
    end
  endtask

  task check_frames;
    begin
      if (out_count != 6 * FRAMES) begin
        $display("%0d bytes out of the ring, expected %0d", out_count, 6 * FRAMES);
        frame_errors = frame_errors + 1;
      end else begin
        check_frame(0, 4'd0, 1'b0, 32'd0);
        check_frame(1, 4'd1, 1'b0, 32'd0);
        check_frame(2, 4'd0, 1'b1, 32'd2);
        for (address = 0; address < 7; address = address + 1) begin
          check_frame(3 + address, 4'd0, 1'b1, 32'd0);
        end
        check_frame(10, 4'd1, 1'b1, 32'd2);
        for (address = 0; address < 6; address = address + 1) begin
          check_frame(11 + address, 4'd1, address != 1, 32'd0);
        end
        for (address = 17; address < 21; address = address + 1) begin
          check_frame(address, address[0] ? 4'd0 : 4'd1, 1'b0, 32'd0);
        end
        check_frame(21, 4'd0, 1'b1, 32'd2);
        check_frame(22, 4'd0, 1'b1, 32'd0);
        check_frame(23, 4'd1, 1'b1, 32'd2);
        check_frame(24, 4'd1, 1'b0, 32'd0);
        slips_before = {out_bytes[12*6+2], out_bytes[12*6+3], out_bytes[12*6+4], out_bytes[12*6+5]};
        slips_after = {out_bytes[24*6+2], out_bytes[24*6+3], out_bytes[24*6+4], out_bytes[24*6+5]};
        $display("lane 0 slips %0d before the clear, %0d after it", slips_before, slips_after);
        if ((slips_after < slips_before) !== 1'b1) begin
          $display("lane 0 counters not cleared");
          frame_errors = frame_errors + 1;
        end
      end
    end
  endtask

  // every reset at once, longer than the longest minimum, the ring reset released last
  initial begin
    if ($test$plusargs("skip_core_reset")) begin
      rst_core_n = 1'b1;
    end
    #(RESET_NS);
    rst_rx_n = 8'hff;
    rst_core_n = 1'b1;
    checking = 1'b1;
    #(RING_RESET_NS - RESET_NS);
    rst_ring_n = 1'b1;
    ring_checking = 1'b1;
    repeat (8) @(negedge ring_clk);
    read_counters;
    clear_counters;
    check_frames;
    while ($time < RESET_NS + CHECK_NS) @(negedge ring_clk);
    $display("checked %0d core cycles and %0d ring cycles after reset: %0d unknown control bits", core_samples, ring_samples, unknown);
    $display("checked %0d frames of counter snapshots through the ring: %0d wrong", FRAMES, frame_errors);
    if (unknown == 0 && frame_errors == 0 && core_samples > 0 && ring_samples > 0) begin
      $display("FOURSTATE PASS");
    end else begin
      $display("FOURSTATE FAIL");
    end
    $finish;
  end

endmodule
