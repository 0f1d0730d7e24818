`timescale 1ns/1ps

module readout_tb;

  reg clk = 1'b0;
  always #0.5 clk = ~clk;

  reg          rst_n;
  reg  [1:0]   width;
  reg          aligned;
  reg          loss;
  reg          lanes_ready;
  reg          decoder_clear;
  wire [5:0]   hold_row;
  wire         reading;
  wire         free;
  reg          kes_result_valid;
  wire         chien_load;
  wire         chien_clear;
  wire         chien_beat_valid;
  wire [4:0]   chien_beat_index;
  reg  [263:0] chien_mask;
  reg          chien_codeword_bad;
  reg  [3:0]   chien_corrected_symbols;
  wire [7:0]   sram_read_enable;
  wire [11:0]  sram_read_address;
  wire [511:0] sram_read_data;
  wire         type_read_enable;
  wire         type_read_group;
  wire [5:0]   type_read_row;
  reg  [3:0]   type_read_data;
  wire         beat_valid;
  wire [255:0] beat_data;
  wire [3:0]   beat_type;
  wire [3:0]   beat_keepable;
  wire         beat_end;
  wire         beat_bad;
  wire [3:0]   beat_corrected_symbols;
  wire         link_aligned;
  wire [1:0]   chien_width;

  wire         ll_pay_valid;
  wire [3:0]   ll_pay_keep;
  wire [255:0] ll_pay_data;
  wire         ll_ctl_valid;
  wire [3:0]   ll_ctl_keep;
  wire [255:0] ll_ctl_data;
  wire         ll_cw_end;
  wire         ll_cw_bad;
  wire         ll_aligned;
  reg          counter_clear;
  wire [31:0]  codewords;
  wire [31:0]  corrected_codewords;
  wire [31:0]  bad_codewords;
  wire [31:0]  corrected_symbols;
  wire [31:0]  align_losses;

  top_readout dut_readout (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .scan_en                 (1'b0),
    .width                   (width),
    .aligned                 (aligned),
    .loss                    (loss),
    .lanes_ready             (lanes_ready),
    .decoder_clear           (decoder_clear),
    .hold_row                (hold_row),
    .reading                 (reading),
    .free                    (free),
    .kes_result_valid        (kes_result_valid),
    .chien_load              (chien_load),
    .chien_clear             (chien_clear),
    .chien_width             (chien_width),
    .chien_beat_valid        (chien_beat_valid),
    .chien_beat_index        (chien_beat_index),
    .chien_mask              (chien_mask),
    .chien_codeword_bad      (chien_codeword_bad),
    .chien_corrected_symbols (chien_corrected_symbols),
    .sram_read_enable        (sram_read_enable),
    .sram_read_address       (sram_read_address),
    .sram_read_data          (sram_read_data),
    .type_read_enable        (type_read_enable),
    .type_read_group         (type_read_group),
    .type_read_row           (type_read_row),
    .type_read_data          (type_read_data),
    .beat_valid              (beat_valid),
    .beat_data               (beat_data),
    .beat_type               (beat_type),
    .beat_keepable           (beat_keepable),
    .beat_end                (beat_end),
    .beat_bad                (beat_bad),
    .beat_corrected_symbols  (beat_corrected_symbols),
    .link_aligned            (link_aligned)
  );

  top_extract dut_extract (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .scan_en                (1'b0),
    .beat_valid             (beat_valid),
    .beat_data              (beat_data),
    .beat_type              (beat_type),
    .beat_keepable          (beat_keepable),
    .beat_end               (beat_end),
    .beat_bad               (beat_bad),
    .beat_corrected_symbols (beat_corrected_symbols),
    .aligned                (link_aligned),
    .ll_pay_valid           (ll_pay_valid),
    .ll_pay_keep            (ll_pay_keep),
    .ll_pay_data            (ll_pay_data),
    .ll_ctl_valid           (ll_ctl_valid),
    .ll_ctl_keep            (ll_ctl_keep),
    .ll_ctl_data            (ll_ctl_data),
    .ll_cw_end              (ll_cw_end),
    .ll_cw_bad              (ll_cw_bad),
    .ll_aligned             (ll_aligned),
    .counter_clear          (counter_clear),
    .codewords              (codewords),
    .corrected_codewords    (corrected_codewords),
    .bad_codewords          (bad_codewords),
    .corrected_symbols      (corrected_symbols),
    .align_losses           (align_losses)
  );

  // srams, written by the bench
  reg         write_enable [0:7];
  reg  [5:0]  write_address [0:7];
  reg  [63:0] write_data [0:7];

  genvar m;
  generate
    for (m = 0; m < 8; m = m + 1) begin : g_sram
      rxpcs_sram_64x64 u_sram (
        .clk           (clk),
        .write_enable  (write_enable[m]),
        .write_address (write_address[m]),
        .write_data    (write_data[m]),
        .read_enable   (sram_read_enable[m]),
        .read_address  (sram_read_address[6*(m/4) +: 6]),
        .read_data     (sram_read_data[64*m +: 64])
      );
    end
  endgenerate

  integer errors = 0;
  integer cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string text);
    errors = errors + 1;
    $display("ERROR %0d: %s", cycle, text);
  endtask

  // codewords: true blocks, error masks and the decoder's verdict
  localparam integer CODEWORDS = 24;
  reg [63:0] true_payload [0:CODEWORDS-1][0:79];
  reg        true_type [0:CODEWORDS-1][0:79];
  reg [65:0] error_mask [0:CODEWORDS-1][0:79];
  reg        verdict_bad [0:CODEWORDS-1];
  reg [3:0]  verdict_symbols [0:CODEWORDS-1];
  reg        stored_type [0:7][0:63];

  task automatic make_codeword(input integer n);
    integer b;
    integer kind;
    for (b = 0; b < 80; b = b + 1) begin
      kind = $urandom % 4;
      true_payload[n][b] = {$urandom, $urandom};
      true_type[n][b] = (kind != 0);
      if (kind == 1) begin
        true_payload[n][b][7:0] = 8'h00;
      end
      error_mask[n][b] = 66'd0;
      if (($urandom % 16) == 0) begin
        error_mask[n][b][$urandom % 66] = 1'b1;
      end
    end
    verdict_bad[n] = (($urandom % 5) == 0);
    verdict_symbols[n] = $urandom % 8;
  endtask

  // store a codeword as received, with the errors that the masks undo
  task automatic store_codeword(input integer n);
    integer b;
    integer s;
    integer r;
    reg [63:0] received;
    for (b = 0; b < 80; b = b + 8) begin
      for (s = 0; s < 8; s = s + 1) begin
        r = (10 * n + (b + s) / 8) % 64;
        received = true_payload[n][b + s] ^ error_mask[n][b + s][65:2] ^ {64{error_mask[n][b + s][0]}};
        write_enable[s] <= 1'b1;
        write_address[s] <= r;
        write_data[s] <= received;
        stored_type[s][r] = true_type[n][b + s] ^ error_mask[n][b + s][1];
      end
      @(posedge clk);
      for (s = 0; s < 8; s = s + 1) begin
        write_enable[s] <= 1'b0;
      end
    end
  endtask

  // type flops beside the srams
  always @(posedge clk) begin
    if (type_read_enable) begin
      type_read_data <= {stored_type[4 * type_read_group + 3][type_read_row], stored_type[4 * type_read_group + 2][type_read_row], stored_type[4 * type_read_group + 1][type_read_row], stored_type[4 * type_read_group][type_read_row]};
    end
  end

  // chien stand-in: masks three cycles after each beat
  integer chien_codeword;
  integer loaded;
  reg     mask_pipe_valid [0:1];
  integer mask_pipe_beat [0:1];
  integer mask_pipe_codeword [0:1];

  always @(posedge clk) begin
    integer i;
    if (chien_load) begin
      chien_codeword = loaded;
      loaded = loaded + 1;
    end
    mask_pipe_valid[0] <= chien_beat_valid;
    mask_pipe_beat[0] <= chien_beat_index;
    mask_pipe_codeword[0] <= chien_codeword;
    for (i = 1; i < 2; i = i + 1) begin
      mask_pipe_valid[i] <= mask_pipe_valid[i - 1];
      mask_pipe_beat[i] <= mask_pipe_beat[i - 1];
      mask_pipe_codeword[i] <= mask_pipe_codeword[i - 1];
    end
    if (mask_pipe_valid[1]) begin
      for (i = 0; i < 4; i = i + 1) begin
        chien_mask[66*i +: 66] <= error_mask[mask_pipe_codeword[1]][4 * mask_pipe_beat[1] + i];
      end
      chien_codeword_bad <= (mask_pipe_beat[1] == 19) ? verdict_bad[mask_pipe_codeword[1]] : 1'bx;
      chien_corrected_symbols <= (mask_pipe_beat[1] == 19) ? verdict_symbols[mask_pipe_codeword[1]] : 4'bx;
    end else begin
      chien_mask <= {264{1'bx}};
      chien_codeword_bad <= 1'bx;
      chien_corrected_symbols <= 4'bx;
    end
  end

  // expected beats at the link-layer ports
  reg [3:0]   expected_pay_keep [$];
  reg [3:0]   expected_ctl_keep [$];
  reg [255:0] expected_data [$];
  reg         expected_end [$];
  reg         expected_bad [$];

  function automatic bit is_fec(input integer b);
    if (width[1]) begin
      is_fec = (b == 63 || b == 71 || b == 79);
    end else if (width[0]) begin
      is_fec = (b == 71 || b == 75 || b == 79);
    end else begin
      is_fec = (b >= 77);
    end
  endfunction

  task automatic expect_codeword(input integer n);
    integer g;
    integer i;
    integer b;
    reg [3:0] pay;
    reg [3:0] ctl;
    reg [255:0] data;
    for (g = 0; g < 20; g = g + 1) begin
      pay = 4'd0;
      ctl = 4'd0;
      for (i = 0; i < 4; i = i + 1) begin
        b = 4 * g + i;
        data[64*i +: 64] = true_payload[n][b];
        if (!is_fec(b)) begin
          if (!true_type[n][b]) begin
            pay[i] = 1'b1;
          end else if (true_payload[n][b][7:0] != 8'h00) begin
            ctl[i] = 1'b1;
          end
        end
      end
      if (pay != 0 || ctl != 0 || g == 19) begin
        expected_pay_keep.push_back(pay);
        expected_ctl_keep.push_back(ctl);
        expected_data.push_back(data);
        expected_end.push_back(g == 19);
        expected_bad.push_back(g == 19 && verdict_bad[n]);
      end
    end
  endtask

  task automatic expect_cut();
    expected_pay_keep.push_back(4'd0);
    expected_ctl_keep.push_back(4'd0);
    expected_data.push_back(256'd0);
    expected_end.push_back(1'b1);
    expected_bad.push_back(1'b1);
  endtask

  integer delivered;
  integer load_cycle;
  integer first_beat_latency;
  bit     waiting_first;

  always @(posedge clk) begin
    integer i;
    reg [255:0] data;
    if (chien_load && waiting_first) begin
      load_cycle = cycle;
    end
    if (rst_n && (ll_pay_valid || ll_ctl_valid || ll_cw_end)) begin
      if (waiting_first) begin
        first_beat_latency = cycle - load_cycle;
        waiting_first = 0;
      end
      if (expected_end.size() == 0) begin
        fail("unexpected beat");
      end else begin
        if (ll_pay_keep != expected_pay_keep[0] || ll_ctl_keep != expected_ctl_keep[0] || ll_cw_end != expected_end[0] || ll_cw_bad != expected_bad[0]) begin
          fail($sformatf("beat %0d: pay %b ctl %b end %b bad %b, expected %b %b %b %b", delivered, ll_pay_keep, ll_ctl_keep, ll_cw_end, ll_cw_bad, expected_pay_keep[0], expected_ctl_keep[0], expected_end[0], expected_bad[0]));
        end
        if (ll_pay_valid != (|ll_pay_keep) || ll_ctl_valid != (|ll_ctl_keep)) begin
          fail("valid does not follow keep");
        end
        // the link sees the fall of ll_aligned with the break beat, not before
        if (ll_aligned !== !(expected_bad[0] && expected_end[0] && expected_pay_keep[0] == 0 && expected_ctl_keep[0] == 0 && expected_data[0] == 256'd0)) begin
          fail($sformatf("beat %0d: ll_aligned %b", delivered, ll_aligned));
        end
        data = expected_data[0];
        for (i = 0; i < 4; i = i + 1) begin
          if (ll_pay_keep[i] && ll_pay_data[64*i +: 64] !== data[64*i +: 64]) begin
            fail($sformatf("beat %0d slot %0d payload %h, expected %h", delivered, i, ll_pay_data[64*i +: 64], data[64*i +: 64]));
          end
          if (ll_ctl_keep[i] && ll_ctl_data[64*i +: 64] !== data[64*i +: 64]) begin
            fail($sformatf("beat %0d slot %0d control %h, expected %h", delivered, i, ll_ctl_data[64*i +: 64], data[64*i +: 64]));
          end
        end
        void'(expected_pay_keep.pop_front());
        void'(expected_ctl_keep.pop_front());
        void'(expected_data.pop_front());
        void'(expected_end.pop_front());
        void'(expected_bad.pop_front());
      end
      delivered = delivered + 1;
    end
    if (rst_n && (ll_pay_keep != 0 || ll_ctl_keep != 0) && !(ll_pay_valid || ll_ctl_valid)) begin
      fail("keep without valid");
    end
  end

  // decoder results: one per codeword, taken with the chien load
  integer decoded;
  integer taken;

  always @(posedge clk) begin
    if (chien_load) begin
      if (!kes_result_valid) fail("load without a result");
      taken = taken + 1;
      kes_result_valid <= 1'b0;
    end else if (!kes_result_valid && taken < decoded) begin
      kes_result_valid <= 1'b1;
    end
  end

  // latency and order of the beat pipeline
  integer g_seen;

  always @(posedge clk) begin
    if (chien_beat_valid && reading !== 1'b1) fail("beat outside a codeword");
  end

  task automatic reset_bench(input [1:0] new_width);
    integer s;
    rst_n = 0;
    width = new_width;
    aligned = 0;
    loss = 0;
    lanes_ready = 0;
    decoder_clear = 0;
    counter_clear = 0;
    kes_result_valid = 0;
    decoded = 0;
    taken = 0;
    loaded = 0;
    delivered = 0;
    waiting_first = 1;
    for (s = 0; s < 8; s = s + 1) begin
      write_enable[s] = 0;
    end
    expected_pay_keep.delete();
    expected_ctl_keep.delete();
    expected_data.delete();
    expected_end.delete();
    expected_bad.delete();
    repeat (4) @(posedge clk);
    rst_n = 1;
    @(posedge clk);
  endtask

  task automatic wait_drained(input integer limit);
    integer t;
    t = 0;
    while ((expected_end.size() != 0 || reading || taken < decoded) && t < limit) begin
      @(posedge clk);
      t = t + 1;
    end
    repeat (8) @(posedge clk);
    if (expected_end.size() != 0) fail($sformatf("%0d beats not delivered", expected_end.size()));
  endtask

  integer n;
  integer w;
  integer good;
  integer bad;
  integer symbols;
  integer ends;
  integer hold_at_loss;

  initial begin
    rst_n = 0;
    for (n = 0; n < CODEWORDS; n = n + 1) begin
      make_codeword(n);
    end

    // every width: five codewords stored, then decoded one by one
    for (w = 0; w < 3; w = w + 1) begin
      reset_bench(w == 0 ? 2'b10 : (w == 1 ? 2'b01 : 2'b00));
      aligned = 1;
      for (n = 0; n < 5; n = n + 1) begin
        store_codeword(n);
        expect_codeword(n);
      end
      lanes_ready = 1;
      for (n = 0; n < 5; n = n + 1) begin
        decoded = decoded + 1;
        repeat ($urandom % 30) @(posedge clk);
      end
      wait_drained(400);
      if (hold_row != 50) fail($sformatf("hold row %0d after five codewords", hold_row));
      if (first_beat_latency != 5) fail($sformatf("first beat %0d cycles after the load", first_beat_latency));
      if (!ll_aligned) fail("not aligned");
      good = 0;
      bad = 0;
      symbols = 0;
      for (n = 0; n < 5; n = n + 1) begin
        if (verdict_bad[n]) begin
          bad = bad + 1;
        end else if (verdict_symbols[n] != 0) begin
          good = good + 1;
          symbols = symbols + verdict_symbols[n];
        end
      end
      if (codewords != 5 || bad_codewords != bad || corrected_codewords != good || corrected_symbols != symbols) begin
        fail($sformatf("counters %0d %0d %0d %0d, expected 5 %0d %0d %0d", codewords, corrected_codewords, bad_codewords, corrected_symbols, good, bad, symbols));
      end
      $display("width %b: %0d beats, first beat %0d cycles after the load", width, delivered, first_beat_latency);
    end

    // readout waits for the lanes as well as the decoder
    reset_bench(2'b10);
    aligned = 1;
    store_codeword(0);
    expect_codeword(0);
    decoded = 1;
    repeat (40) @(posedge clk);
    if (taken != 0) fail("started before the lanes were ready");
    lanes_ready = 1;
    wait_drained(100);

    // loss in the middle of a codeword: it completes, then one cut beat
    reset_bench(2'b10);
    aligned = 1;
    lanes_ready = 1;
    for (n = 0; n < 3; n = n + 1) begin
      store_codeword(n);
    end
    expect_codeword(0);
    expect_cut();
    decoded = 2;
    while (!reading) @(posedge clk);
    repeat (7) @(posedge clk);
    loss <= 1;
    aligned <= 0;
    width <= 2'b00;
    @(posedge clk);
    loss <= 0;
    decoder_clear <= 1;
    @(posedge clk);
    decoder_clear <= 0;
    if (chien_clear) fail("chien cleared while busy");
    wait_drained(100);
    if (taken != 1) fail($sformatf("%0d codewords taken across the loss", taken));
    if (ll_aligned) fail("aligned after the loss");
    if (codewords != 2 || bad_codewords != 1 + verdict_bad[0] || align_losses != 1) fail($sformatf("counters %0d %0d %0d across the loss", codewords, bad_codewords, align_losses));

    // loss while idle: the cut beat comes at once, and realignment restarts reading
    reset_bench(2'b01);
    aligned = 1;
    repeat (5) @(posedge clk);
    hold_at_loss = hold_row;
    expect_cut();
    loss <= 1;
    aligned <= 0;
    @(posedge clk);
    loss <= 0;
    decoder_clear <= 1;
    @(posedge clk);
    decoder_clear <= 0;
    if (!chien_clear) fail("chien not cleared while idle");
    wait_drained(40);
    store_codeword(0);
    expect_codeword(0);
    aligned = 1;
    lanes_ready = 1;
    decoded = 1;
    repeat (3) @(posedge clk);
    if (!ll_aligned) fail("not aligned again");
    wait_drained(100);
    if (codewords != 2 || bad_codewords < 1 || align_losses != 1) fail($sformatf("counters %0d %0d %0d after the cut", codewords, bad_codewords, align_losses));

    // an alignment lost in its first cycle is never shown and needs no break beat
    reset_bench(2'b10);
    repeat (3) @(posedge clk);
    aligned <= 1;
    loss <= 1;
    @(posedge clk);
    aligned <= 0;
    loss <= 0;
    decoder_clear <= 1;
    @(posedge clk);
    decoder_clear <= 0;
    repeat (10) begin
      @(posedge clk);
      if (ll_aligned || ll_cw_end) fail("alignment lost at once was shown");
    end
    if (align_losses != 0) fail("alignment lost at once was counted");

    counter_clear = 1;
    @(posedge clk);
    counter_clear = 0;
    @(posedge clk);
    if (codewords != 0 || bad_codewords != 0 || corrected_codewords != 0 || corrected_symbols != 0 || align_losses != 0) fail("counters not cleared");

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
