module rxpcs_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int LANES = 8;
  localparam int LANE_WORDS = 20480;
  localparam int MAX_CODEWORDS = 4096;
  localparam int BEATS = 20;
  localparam int PARAM_WORDS = 256;

  localparam logic [23:0] INDEX_TAG = 24'h1D0C5E;
  localparam logic [7:0] INDEX_END = 8'hA5;

  // case parameters
  localparam int P_WIDTH = 0;
  localparam int P_MARKER_PERIOD = 1;
  localparam int P_WORDS = 2;
  localparam int P_BASE = 3;
  localparam int P_COUNT = 4;
  localparam int P_WIDTH_B = 5;
  localparam int P_MARKER_PERIOD_B = 6;
  localparam int P_SWITCH_WORD = 7;
  localparam int P_CODEWORDS = 8;
  localparam int P_EVENT = 9;
  localparam int P_LANE_A = 16;
  localparam int P_LANE_B = 24;
  localparam int P_LANE_C = 32;
  localparam int P_LANE_D = 40;
  localparam int P_LANE_E = 48;
  localparam int P_LIST_COUNT = 63;
  localparam int P_LIST = 64;

  // ring
  localparam logic [1:0] OP_READ = 2'b00;
  localparam logic [1:0] OP_WRITE = 2'b01;
  localparam logic [1:0] ST_FREE = 2'b00;
  localparam logic [1:0] ST_DONE = 2'b01;
  localparam logic [1:0] ST_ERROR = 2'b11;

  localparam logic [7:0] TOP_ID = 8'h00;
  localparam logic [7:0] TOP_CONTROL = 8'h01;
  localparam logic [7:0] TOP_MARKER_PERIOD = 8'h02;
  localparam logic [7:0] TOP_STATUS = 8'h03;
  localparam logic [7:0] SNAPSHOT = 8'h04;
  localparam logic [7:0] SNAP_STATUS = 8'h05;
  localparam logic [7:0] COUNTER_CLEAR = 8'h06;
  localparam logic [7:0] TOP_SKEW_REFUSALS = 8'h0D;
  localparam logic [7:0] LANE_CONTROL = 8'h00;
  localparam logic [7:0] LANE_STATUS = 8'h01;
  localparam logic [7:0] LANE_HEADER_ERRORS = 8'h08;
  localparam logic [7:0] LANE_SLIPS = 8'h09;
  localparam logic [7:0] LANE_SEED_MISMATCHES = 8'h0A;
  localparam logic [7:0] LANE_MARKER_MISSES = 8'h0B;
  localparam logic [7:0] LANE_RELOADS = 8'h0C;
  localparam logic [7:0] LANE_LOCK_LOSSES = 8'h0D;

  localparam logic [31:0] ID_VALUE = 32'h52585038;
  localparam logic [31:0] CONTROL_RESET = 32'h0000FF05;
  localparam logic [1:0] WIDTH_X1 = 2'b00;
  localparam logic [1:0] WIDTH_X4 = 2'b01;
  localparam logic [1:0] WIDTH_X8 = 2'b10;

  localparam int SNAP_IDLE = 0;
  localparam int SNAP_BUSY = 1;
  localparam int SNAP_DONE = 2;
  localparam int SNAP_TIMEOUT = 3;

  // clocks, resets and stimulus
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_ring_n = 1'b0;
  logic [LANES-1:0] rst_rx_n = '0;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = 8'h00;

  int core_period_ps = 1000;
  int ring_period_ps = 10000;
  int ring_phase_ps = 3300;
  int lane_period_ps [LANES];
  int lane_phase_ps [LANES];
  bit lane_stopped [LANES];
  int lane_burst [LANES];
  int lane_skip [LANES];
  longint lane_edge_ps [LANES];
  int lane_index [LANES];
  bit clocks_go = 1'b0;
  bit stream_started = 1'b0;
  bit hold_when_stopped = 1'b0;
  longint core_posedges = 0;

  logic [63:0] line_mem [LANES*LANE_WORDS];
  longint capture_ps [LANES*LANE_WORDS];
  bit disturbed [LANES*LANE_WORDS];
  int disturb_until [LANES];
  logic [267:0] beat_mem [MAX_CODEWORDS*BEATS];
  logic [287:0] codeword_mem [MAX_CODEWORDS];
  logic [31:0] params [PARAM_WORDS];

  // outputs
  logic ll_pay_valid;
  logic [3:0] ll_pay_keep;
  logic [255:0] ll_pay_data;
  logic ll_ctl_valid;
  logic [3:0] ll_ctl_keep;
  logic [255:0] ll_ctl_data;
  logic ll_cw_end;
  logic ll_cw_bad;
  logic ll_aligned;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic [28:0] scan_out;

  // run state
  string test_name = "";
  string case_folder = "";
  int unsigned seed = 1;
  int unsigned random_state = 1;
  int errors = 0;
  bit finishing = 1'b0;
  int width = 8;
  int marker_period = 4;
  int words_per_lane = 0;
  int codeword_base = 0;
  int codeword_count = 0;

  // design
  wire rxclk0 = g_lane[0].clock;
  wire rxclk1 = g_lane[1].clock;
  wire rxclk2 = g_lane[2].clock;
  wire rxclk3 = g_lane[3].clock;
  wire rxclk4 = g_lane[4].clock;
  wire rxclk5 = g_lane[5].clock;
  wire rxclk6 = g_lane[6].clock;
  wire rxclk7 = g_lane[7].clock;

  rxpcs dut (
    .rxclk0         (rxclk0),
    .rxclk1         (rxclk1),
    .rxclk2         (rxclk2),
    .rxclk3         (rxclk3),
    .rxclk4         (rxclk4),
    .rxclk5         (rxclk5),
    .rxclk6         (rxclk6),
    .rxclk7         (rxclk7),
    .rst_rx0_n      (rst_rx_n[0]),
    .rst_rx1_n      (rst_rx_n[1]),
    .rst_rx2_n      (rst_rx_n[2]),
    .rst_rx3_n      (rst_rx_n[3]),
    .rst_rx4_n      (rst_rx_n[4]),
    .rst_rx5_n      (rst_rx_n[5]),
    .rst_rx6_n      (rst_rx_n[6]),
    .rst_rx7_n      (rst_rx_n[7]),
    .pma_data0      (g_lane[0].word),
    .pma_data1      (g_lane[1].word),
    .pma_data2      (g_lane[2].word),
    .pma_data3      (g_lane[3].word),
    .pma_data4      (g_lane[4].word),
    .pma_data5      (g_lane[5].word),
    .pma_data6      (g_lane[6].word),
    .pma_data7      (g_lane[7].word),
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

  // reporting
  function automatic void fail(string message);
    errors++;
    if (errors <= 40) begin
      $display("ERROR %0t ps: %s", $time, message);
    end
  endfunction

  function automatic void note(string message);
    $display("%0t ps: %s", $time, message);
  endfunction

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(next_random() % limit);
  endfunction

  // clock generators
  initial begin
    wait (clocks_go);
    forever begin
      #(core_period_ps / 2);
      core_clk = 1'b1;
      core_posedges++;
      #(core_period_ps - core_period_ps / 2);
      core_clk = 1'b0;
    end
  end

  initial begin
    wait (clocks_go);
    #(ring_phase_ps);
    forever begin
      ring_clk = 1'b1;
      #(ring_period_ps / 2);
      ring_clk = 1'b0;
      #(ring_period_ps - ring_period_ps / 2);
    end
  end

  // the vectors start when the rx resets are first released, so their length does not depend on
  // how long the ring set-up takes. The word index runs on while a clock is stopped, so the lane
  // resumes where the line is by then and the words in the gap are lost, as at a real PMA, unless
  // a run holds the vectors with the clock. A stopped lane can be given a burst of rising edges,
  // and a running one can skip edges with its vectors held.
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic clock = 1'b0;
    logic [63:0] word = 64'd0;
    bit rose = 1'b0;
    bit advance = 1'b0;
    bit skipped = 1'b0;

    function automatic logic [63:0] line_word(int index);
      if (index < words_per_lane) begin
        return line_mem[l*LANE_WORDS + index];
      end
      return 64'd0;
    endfunction

    initial begin
      wait (clocks_go);
      word = line_word(0);
      #(lane_phase_ps[l]);
      forever begin
        if (lane_index[l] >= LANE_WORDS) begin
          lane_index[l] = LANE_WORDS - 1;
        end
        skipped = lane_skip[l] > 0;
        if (skipped) begin
          lane_skip[l]--;
        end
        rose = !skipped && (!lane_stopped[l] || lane_burst[l] > 0);
        if (rose && lane_stopped[l]) begin
          lane_burst[l]--;
        end
        advance = rose || (!hold_when_stopped && !skipped);
        if (rose) begin
          clock = 1'b1;
          lane_edge_ps[l] = $time;
          capture_ps[l*LANE_WORDS + lane_index[l]] = $time;
        end else begin
          capture_ps[l*LANE_WORDS + lane_index[l]] = 0;
        end
        if (lane_stopped[l] || !rst_rx_n[l]) begin
          disturb_until[l] = lane_index[l] + 200;
        end
        if (lane_index[l] <= disturb_until[l]) begin
          disturbed[l*LANE_WORDS + lane_index[l]] = 1'b1;
        end
        #(lane_period_ps[l] / 2);
        clock = 1'b0;
        if (stream_started && advance) begin
          lane_index[l]++;
        end
        word = line_word(lane_index[l]);
        #(lane_period_ps[l] - lane_period_ps[l] / 2);
      end
    end
  end

  // marks the words just before a lane event, which may still sit in the lane's pipeline
  function automatic void disturb_recent(int lane);
    for (int i = lane_index[lane] - 24; i <= lane_index[lane]; i++) begin
      if (i >= 0) begin
        disturbed[lane*LANE_WORDS + i] = 1'b1;
      end
    end
  endfunction

  task automatic wait_ps(longint delay);
    #(delay);
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_ring(int cycles);
    repeat (cycles) @(posedge ring_clk);
  endtask

  task automatic wait_lane_word(int lane, int index, string what);
    if (lane_index[lane] > index) begin
      fail($sformatf("%s: lane %0d is already at word %0d, past %0d", what, lane, lane_index[lane], index));
    end
    while (lane_index[lane] < index) begin
      @(posedge core_clk);
    end
  endtask

  // time at which the pins of a running lane take a word, counted from its last rising edge
  function automatic longint capture_time(int lane, int index);
    int sampled;
    sampled = capture_ps[lane*LANE_WORDS + lane_index[lane]] == lane_edge_ps[lane] ? lane_index[lane] : lane_index[lane] - 1;
    return lane_edge_ps[lane] + longint'(index - sampled) * lane_period_ps[lane];
  endfunction

  // monitor tallies since the last core reset
  typedef struct {
    int codewords;
    int bad;
    int breaks;
    int corrected_codewords;
    int corrected_symbols;
    int falls;
    int slack;
  } tally_t;

  // output monitor
  bit monitor_on = 1'b0;
  int core_reset_negedges = 0;
  bit aligned_previous = 1'b0;
  int pending_breaks = 0;
  bit allow_loss = 1'b0;
  bit expect_quiet_start = 1'b0;
  bit in_codeword = 1'b0;
  bit need_sync = 1'b1;
  bit rose_since_sync = 1'b0;
  int last_codeword = -1;
  int current_codeword = 0;
  bit current_tainted = 1'b0;
  bit current_bad = 1'b0;
  bit current_unknown = 1'b0;
  logic [63:0] current_first_block = 64'd0;
  int unknown_since_sync = 0;
  bit current_mismatch = 1'b0;
  string current_message = "";
  int current_kept = 0;
  int expected_beats [$];
  int delivered_codewords = 0;
  int bad_codewords_seen = 0;
  int break_beats = 0;
  int aligned_falls = 0;
  int aligned_rises = 0;
  int run_length = 0;
  int sync_codeword = -1;
  longint first_beat_cycle [MAX_CODEWORDS];
  int kept_blocks [MAX_CODEWORDS];
  bit delivered [MAX_CODEWORDS];
  bit never_good [MAX_CODEWORDS];
  int worst_latency = -1;
  int worst_latency_codeword = -1;
  int latency_samples = 0;
  longint fall_cycle = 0;
  int starts_since_fall = 0;
  bit trace = 1'b0;
  int corrected_codewords_seen = 0;
  int corrected_symbols_seen = 0;
  int tally_slack = 0;
  tally_t core_base = '{default: 0};
  bit clean_line = 1'b0;
  bit clean_rose = 1'b0;

  function automatic bit codeword_tainted(int n);
    logic [287:0] place;
    if (beat_mem[(n - codeword_base)*BEATS][266]) begin
      return 1'b1;
    end
    place = codeword_mem[n - codeword_base];
    for (int l = 0; l < LANES; l++) begin
      int first_word;
      int last_word;
      first_word = int'(place[32*l+16 +: 16]);
      last_word = int'(place[32*l +: 16]);
      if (last_word != 16'hFFFF) begin
        for (int i = first_word; i <= last_word; i++) begin
          if (disturbed[l*LANE_WORDS + i] || i >= lane_index[l]) begin
            return 1'b1;
          end
        end
      end
    end
    return 1'b0;
  endfunction

  // latency from the rxclk edge that samples the codeword's last word (latest lane) to the core edge
  // that launches its first beat, in core cycles rounded up
  function automatic void measure_latency(int n);
    logic [287:0] place;
    longint reference;
    longint launch_time;
    int latency;
    place = codeword_mem[n - codeword_base];
    reference = 0;
    for (int l = 0; l < LANES; l++) begin
      int last_word;
      last_word = int'(place[32*l +: 16]);
      if (last_word != 16'hFFFF) begin
        if (capture_ps[l*LANE_WORDS + last_word] <= 0) begin
          return;
        end
        if (capture_ps[l*LANE_WORDS + last_word] > reference) begin
          reference = capture_ps[l*LANE_WORDS + last_word];
        end
      end
    end
    launch_time = longint'(core_period_ps / 2) + (core_posedges - 1) * longint'(core_period_ps);
    latency = int'((launch_time - reference + core_period_ps - 1) / core_period_ps);
    latency_samples++;
    if (latency > worst_latency) begin
      worst_latency = latency;
      worst_latency_codeword = n;
    end
  endfunction

  function automatic string compare_beat(int address);
    logic [267:0] expected;
    logic [3:0] pay_keep;
    logic [3:0] ctl_keep;
    expected = beat_mem[address];
    pay_keep = expected[259:256];
    ctl_keep = expected[263:260];
    if (ll_pay_keep != pay_keep || ll_ctl_keep != ctl_keep || ll_cw_end != expected[264]) begin
      return $sformatf("beat %0d: pay_keep %b ctl_keep %b end %b, expected %b %b %b",
                       address % BEATS, ll_pay_keep, ll_ctl_keep, ll_cw_end, pay_keep, ctl_keep, expected[264]);
    end
    for (int i = 0; i < 4; i++) begin
      if (pay_keep[i] && ll_pay_data[64*i +: 64] != expected[64*i +: 64]) begin
        return $sformatf("beat %0d slot %0d: payload %h, expected %h",
                         address % BEATS, i, ll_pay_data[64*i +: 64], expected[64*i +: 64]);
      end
      if (ctl_keep[i] && ll_ctl_data[64*i +: 64] != expected[64*i +: 64]) begin
        return $sformatf("beat %0d slot %0d: control %h, expected %h",
                         address % BEATS, i, ll_ctl_data[64*i +: 64], expected[64*i +: 64]);
      end
    end
    return "";
  endfunction

  function automatic void start_codeword();
    logic [63:0] first_block;
    int tag_index;
    int n;
    if (!ll_pay_keep[0] && !ll_ctl_keep[0]) begin
      fail($sformatf("codeword beat without its first block (pay_keep %b ctl_keep %b)", ll_pay_keep, ll_ctl_keep));
    end
    first_block = ll_pay_keep[0] ? ll_pay_data[63:0] : ll_ctl_data[63:0];
    tag_index = (first_block[63:40] == INDEX_TAG && first_block[7:0] == INDEX_END) ? int'(first_block[39:8]) : -1;
    if (need_sync) begin
      if (!rose_since_sync) begin
        fail("codeword delivered before ll_aligned was asserted");
      end
      n = tag_index;

      // a codeword that cannot be identified passes only if it ends bad, as its data is then free
      if (n < 0) begin
        current_unknown = 1'b1;
        current_first_block = first_block;
        current_kept = 0;
        in_codeword = 1'b1;
        return;
      end
    end else begin
      n = last_codeword + 1;
    end
    if (n < codeword_base || n >= codeword_base + codeword_count) begin
      fail($sformatf("codeword %0d is outside the generated range %0d..%0d", n, codeword_base, codeword_base + codeword_count - 1));
      n = codeword_base;
    end
    if (n <= last_codeword) begin
      fail($sformatf("codeword %0d delivered after codeword %0d", n, last_codeword));
    end
    current_codeword = n;
    current_bad = beat_mem[(n - codeword_base)*BEATS][265];
    current_tainted = codeword_tainted(n);
    if (need_sync && n - unknown_since_sync >= codeword_base
        && !beat_mem[(n - unknown_since_sync - codeword_base)*BEATS][267]) begin
      fail($sformatf("codeword %0d delivered first after alignment, but no marker precedes codeword %0d", n,
                     n - unknown_since_sync));
    end
    if (!need_sync && !current_bad && !current_tainted && tag_index != n) begin
      fail($sformatf("expected codeword %0d, its first block is %h (codeword lost or out of order)", n, first_block));
    end
    if (need_sync) begin
      sync_codeword = n;
      unknown_since_sync = 0;
      run_length = 0;
    end
    expected_beats.delete();
    for (int g = 0; g < BEATS; g++) begin
      logic [267:0] entry;
      entry = beat_mem[(n - codeword_base)*BEATS + g];
      if (entry[263:256] != 8'd0 || entry[264]) begin
        expected_beats.push_back((n - codeword_base)*BEATS + g);
      end
    end
    current_mismatch = 1'b0;
    current_message = "";
    current_kept = 0;
    in_codeword = 1'b1;
    need_sync = 1'b0;
    first_beat_cycle[n - codeword_base] = core_posedges - 1;
    if (!current_tainted) begin
      measure_latency(n);
    end
  endfunction

  function automatic void codeword_beat();
    string difference;
    current_kept += $countones({ll_pay_keep, ll_ctl_keep});
    if (current_unknown) begin
      if (ll_cw_end) begin
        if (!ll_cw_bad) begin
          fail($sformatf("a codeword after alignment ended with ll_cw_bad 0, but its first block %h carries no codeword index",
                         current_first_block));
        end
        bad_codewords_seen++;
        delivered_codewords++;
        unknown_since_sync++;
        current_unknown = 1'b0;
        in_codeword = 1'b0;
      end
      return;
    end
    if (!current_bad) begin
      if (expected_beats.size() == 0) begin
        difference = "beat after the expected end of the codeword";
      end else begin
        difference = compare_beat(expected_beats.pop_front());
      end
      if (difference != "" && !current_mismatch) begin
        current_mismatch = 1'b1;
        current_message = difference;
      end
    end
    if (ll_cw_end) begin
      bit good;
      in_codeword = 1'b0;
      last_codeword = current_codeword;
      if (current_tainted) begin
        good = ll_cw_bad || (!current_mismatch && !current_bad);
      end else begin
        good = (ll_cw_bad == current_bad) && !current_mismatch;
      end
      if (clean_line && clean_rose && ll_cw_bad) begin
        fail($sformatf("codeword %0d ended with ll_cw_bad after the realignment on a clean line", current_codeword));
      end
      if (never_good[current_codeword - codeword_base] && !ll_cw_bad) begin
        fail($sformatf("codeword %0d delivered without ll_cw_bad, although a lane reset cut off the syndromes of one of its chunks",
                       current_codeword));
      end
      if (!good) begin
        string detail;
        detail = current_mismatch ? current_message : "data matched";
        if (current_tainted) begin
          detail = {"disturbed codeword, ", detail};
        end
        fail($sformatf("codeword %0d: ll_cw_bad %b, expected %b; %s", current_codeword, ll_cw_bad, current_bad, detail));
      end
      // a disturbed codeword that ends good may hold corrections the model does not know of
      if (ll_cw_bad) begin
        bad_codewords_seen++;
      end else if (current_tainted) begin
        tally_slack++;
      end else begin
        corrected_symbols_seen += int'(codeword_mem[current_codeword - codeword_base][271:256]);
        corrected_codewords_seen += codeword_mem[current_codeword - codeword_base][271:256] != 0 ? 1 : 0;
      end
      delivered[current_codeword - codeword_base] = 1'b1;
      kept_blocks[current_codeword - codeword_base] = current_kept;
      delivered_codewords++;
      if (good && !current_tainted) begin
        run_length++;
      end
    end
  endfunction

  function automatic void monitor_step();
    bit beat;
    if (!rst_core_n) begin
      core_reset_negedges++;
      in_codeword = 1'b0;
      current_unknown = 1'b0;
      unknown_since_sync = 0;
      need_sync = 1'b1;
      rose_since_sync = 1'b0;
      pending_breaks = 0;
      aligned_previous = 1'b0;
      core_base.codewords = delivered_codewords;
      core_base.bad = bad_codewords_seen;
      core_base.breaks = break_beats;
      core_base.corrected_codewords = corrected_codewords_seen;
      core_base.corrected_symbols = corrected_symbols_seen;
      core_base.falls = aligned_falls;
      core_base.slack = tally_slack;
      if (core_reset_negedges >= 4) begin
        if (ll_pay_valid || ll_ctl_valid || ll_cw_end || ll_cw_bad || ll_aligned || ll_pay_keep != 0 || ll_ctl_keep != 0) begin
          fail($sformatf("outputs active while rst_core_n is asserted (valid %b%b keep %h%h end %b bad %b aligned %b)",
                         ll_pay_valid, ll_ctl_valid, ll_pay_keep, ll_ctl_keep, ll_cw_end, ll_cw_bad, ll_aligned));
        end
      end
      return;
    end
    core_reset_negedges = 0;

    if ($isunknown({ll_pay_valid, ll_ctl_valid, ll_cw_end, ll_aligned})) begin
      fail("unknown value on a valid, ll_cw_end or ll_aligned");
      return;
    end

    // alignment level
    if (aligned_previous && !ll_aligned) begin
      aligned_falls++;
      pending_breaks++;
      fall_cycle = core_posedges;
      starts_since_fall = 0;
      if (!allow_loss) begin
        fail("ll_aligned fell with no disturbance on the link");
      end
    end
    if (!aligned_previous && ll_aligned) begin
      aligned_rises++;
      if (pending_breaks != 0) begin
        fail("ll_aligned rose again before the break beat of the last loss");
      end
      rose_since_sync = 1'b1;
      clean_rose = clean_line;
    end
    aligned_previous = ll_aligned;

    // beat structure
    if (ll_pay_valid != |ll_pay_keep || ll_ctl_valid != |ll_ctl_keep) begin
      fail($sformatf("valid and keep disagree (pay %b/%b ctl %b/%b)", ll_pay_valid, ll_pay_keep, ll_ctl_valid, ll_ctl_keep));
    end
    if ((ll_pay_keep & ll_ctl_keep) != 4'd0) begin
      fail($sformatf("slot both payload and control (pay_keep %b ctl_keep %b)", ll_pay_keep, ll_ctl_keep));
    end
    if (ll_cw_bad && !ll_cw_end) begin
      fail("ll_cw_bad without ll_cw_end");
    end
    beat = ll_pay_valid || ll_ctl_valid || ll_cw_end;
    if (!beat) begin
      return;
    end
    if (trace) begin
      note($sformatf("beat pay %b ctl %b end %b bad %b aligned %b slot0 %h", ll_pay_keep, ll_ctl_keep, ll_cw_end, ll_cw_bad,
                     ll_aligned, ll_pay_keep[0] ? ll_pay_data[63:0] : ll_ctl_data[63:0]));
    end

    if (!in_codeword && ll_cw_end && ll_pay_keep == 4'd0 && ll_ctl_keep == 4'd0) begin
      break_beats++;
      if (!ll_cw_bad) begin
        fail("empty beat with ll_cw_end between codewords but without ll_cw_bad");
      end
      if (ll_aligned) begin
        fail("break beat while ll_aligned is asserted");
      end
      if (pending_breaks == 0) begin
        fail("break beat with no loss of alignment before it");
      end else begin
        pending_breaks--;
      end
      need_sync = 1'b1;
      unknown_since_sync = 0;
      rose_since_sync = 1'b0;
      return;
    end

    // ll_aligned and the beats leave through pipelines of their own, so the codeword whose readout
    // had begun when alignment was lost may show its first beat a few cycles after the fall
    if (!in_codeword) begin
      if (pending_breaks != 0) begin
        starts_since_fall++;
        if (starts_since_fall > 1 || core_posedges - fall_cycle > 8) begin
          fail($sformatf("a codeword started %0d cycles after ll_aligned fell, before the break beat", core_posedges - fall_cycle));
        end
      end
      start_codeword();
    end
    codeword_beat();
  endfunction

  always @(negedge core_clk) begin
    if (monitor_on) begin
      monitor_step();
    end
  end

  always @(rst_core_n or rst_ring_n or rst_rx_n or ll_aligned) begin
    if (trace && clocks_go) begin
      note($sformatf("rst_core_n %b rst_ring_n %b rst_rx_n %b ll_aligned %b", rst_core_n, rst_ring_n, rst_rx_n, ll_aligned));
    end
  end

  // ring master
  logic [47:0] ring_replies [$];
  logic [47:0] ring_partial = 48'd0;
  int ring_bytes = 0;
  int ring_reset_cycles = 0;
  bit ring_monitor_on = 1'b0;

  always @(negedge ring_clk) begin
    if (!rst_ring_n) begin
      ring_reset_cycles++;
    end else begin
      ring_reset_cycles = 0;
    end
    if (ring_monitor_on && ring_reset_cycles >= 4 && ring_out_valid !== 1'b0) begin
      fail("ring_out_valid asserted while rst_ring_n is asserted");
    end
    if (ring_monitor_on && ring_out_valid === 1'b1) begin
      ring_partial = {ring_partial[39:0], ring_out_data};
      ring_bytes++;
    end else if (ring_bytes != 0) begin
      if (ring_bytes != 6) begin
        fail($sformatf("ring frame of %0d bytes leaves ring_out", ring_bytes));
      end else begin
        ring_replies.push_back(ring_partial);
      end
      ring_bytes = 0;
    end
  end

  function automatic logic [47:0] ring_frame(logic [1:0] op, int node, logic [7:0] address, logic [31:0] data);
    return {op, 2'b00, 4'(node), address, data};
  endfunction

  task automatic ring_send(logic [47:0] frame);
    for (int i = 0; i < 6; i++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = frame[47 - 8*i -: 8];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
  endtask

  // frames are sent back to back and their replies come back in the same order
  task automatic ring_burst(input logic [47:0] frames [$], output logic [47:0] replies [$]);
    int waited;
    replies.delete();
    if (ring_replies.size() != 0) begin
      fail($sformatf("unrequested frame %h came out of the ring", ring_replies[0]));
      ring_replies.delete();
    end
    foreach (frames[i]) begin
      ring_send(frames[i]);
    end
    waited = 0;
    while (ring_replies.size() < frames.size() && waited < 40) begin
      @(negedge ring_clk);
      waited++;
    end
    if (ring_replies.size() < frames.size()) begin
      fail($sformatf("%0d of %0d ring frames came back", ring_replies.size(), frames.size()));
    end
    while (ring_replies.size() != 0) begin
      replies.push_back(ring_replies.pop_front());
    end
    foreach (replies[i]) begin
      if (i < frames.size() && (replies[i][47:46] != frames[i][47:46] || replies[i][43:40] != frames[i][43:40] - 4'd9
                                || replies[i][39:32] != frames[i][39:32])) begin
        fail($sformatf("ring frame %h came back as %h", frames[i], replies[i]));
      end
    end
  endtask

  task automatic ring_access(input logic [1:0] op, input int node, input logic [7:0] address, input logic [31:0] data,
                             output logic [1:0] status, output logic [31:0] result);
    logic [47:0] frames [$];
    logic [47:0] replies [$];
    frames.push_back(ring_frame(op, node, address, data));
    ring_burst(frames, replies);
    if (replies.size() == 0) begin
      status = 2'bxx;
      result = 32'hxxxxxxxx;
    end else begin
      status = replies[0][45:44];
      result = replies[0][31:0];
    end
  endtask

  task automatic ring_write(int node, logic [7:0] address, logic [31:0] data);
    logic [1:0] status;
    logic [31:0] result;
    if (trace) begin
      note($sformatf("ring write node %0d address %h data %h", node, address, data));
    end
    ring_access(OP_WRITE, node, address, data, status, result);
    if (status !== ST_DONE) begin
      fail($sformatf("ring write node %0d address %h: status %b", node, address, status));
    end
  endtask

  task automatic ring_read(input int node, input logic [7:0] address, output logic [31:0] value);
    logic [1:0] status;
    ring_access(OP_READ, node, address, 32'hDEADBEEF, status, value);
    if (status !== ST_DONE) begin
      fail($sformatf("ring read node %0d address %h: status %b", node, address, status));
    end
  endtask

  task automatic ring_expect(int node, logic [7:0] address, logic [31:0] mask, logic [31:0] expected, string what);
    logic [31:0] value;
    ring_read(node, address, value);
    if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("%s: node %0d register %h reads %h, expected %h under mask %h", what, node, address, value, expected, mask));
    end
  endtask

  task automatic snapshot(input int node, input int limit_cycles, output int status);
    logic [31:0] value;
    longint deadline;
    ring_write(node, SNAPSHOT, 32'd0);
    deadline = $time + longint'(limit_cycles) * ring_period_ps;
    status = SNAP_BUSY;
    while (status == SNAP_BUSY && $time < deadline) begin
      ring_read(node, SNAP_STATUS, value);
      status = int'(value[1:0]);
      if (trace) begin
        note($sformatf("node %0d SNAP_STATUS %h", node, value));
      end
    end
  endtask

  task automatic snapshot_result(input int node, input longint requested, output int status);
    logic [31:0] value;
    status = SNAP_BUSY;
    while (status == SNAP_BUSY && $time < requested + 400 * longint'(ring_period_ps)) begin
      ring_read(node, SNAP_STATUS, value);
      status = int'(value[1:0]);
    end
  endtask

  // a SNAPSHOT that must not be sent: it reads 3 at once and the register read after it is unchanged
  task automatic snapshot_refused(int node, logic [7:0] address, logic [31:0] expected, string what);
    logic [47:0] frames [$];
    logic [47:0] replies [$];
    frames.push_back(ring_frame(OP_WRITE, node, SNAPSHOT, 32'd0));
    frames.push_back(ring_frame(OP_READ, node, SNAP_STATUS, 32'd0));
    frames.push_back(ring_frame(OP_READ, node, address, 32'd0));
    ring_burst(frames, replies);
    if (replies.size() == 3) begin
      if (replies[1][45:44] != ST_DONE || replies[1][31:0] != 32'(SNAP_TIMEOUT)) begin
        fail($sformatf("%s: SNAP_STATUS reads %h with status %b right after the write, expected 3", what, replies[1][31:0],
                       replies[1][45:44]));
      end
      if (replies[2][45:44] != ST_DONE || replies[2][31:0] != expected) begin
        fail($sformatf("%s: register %h reads %h, expected %h", what, address, replies[2][31:0], expected));
      end
    end
  endtask

  task automatic read_counters(input int node, output logic [31:0] values [8]);
    logic [47:0] frames [$];
    logic [47:0] replies [$];
    for (int i = 0; i < 8; i++) begin
      values[i] = 32'd0;
    end
    for (int address = 8; address <= (node == 0 ? 14 : 13); address++) begin
      frames.push_back(ring_frame(OP_READ, node, 8'(address), 32'd0));
    end
    ring_burst(frames, replies);
    foreach (replies[i]) begin
      if (replies[i][45:44] != ST_DONE) begin
        fail($sformatf("counter read node %0d address %h: status %b", node, replies[i][39:32], replies[i][45:44]));
      end
      values[i] = replies[i][31:0];
    end
  endtask

  // bring-up and checks shared by the runs
  function automatic logic [1:0] width_code(int lanes);
    return lanes == 8 ? WIDTH_X8 : lanes == 4 ? WIDTH_X4 : WIDTH_X1;
  endfunction

  task automatic set_width(int lanes, int period);
    ring_write(0, TOP_CONTROL, {16'd0, 8'hFF, 5'd0, width_code(lanes), 1'b0});
    ring_write(0, TOP_MARKER_PERIOD, 32'(period));
    ring_write(0, TOP_CONTROL, {16'd0, 8'hFF, 5'd0, width_code(lanes), 1'b1});
    width = lanes;
    marker_period = period;
  endtask

  task automatic bring_up();
    rst_rx_n = '0;
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    wait_ps(100_000);
    monitor_on = 1'b1;
    ring_monitor_on = 1'b1;
    wait_ps(100_000);
    rst_ring_n = 1'b1;
    rst_core_n = 1'b1;
    wait_ring(3);
    if (width == 8) begin
      ring_write(0, TOP_MARKER_PERIOD, 32'(marker_period));
    end else begin
      set_width(width, marker_period);
    end
    rst_rx_n = '1;
    stream_started = 1'b1;
  endtask

  task automatic wait_aligned(longint limit, string what);
    longint deadline;
    deadline = $time + limit;
    while (!(ll_aligned === 1'b1 && rst_core_n) && $time < deadline) begin
      @(negedge core_clk);
    end
    if (ll_aligned !== 1'b1) begin
      fail($sformatf("%s: not aligned after %0d ns", what, limit / 1000));
    end
  endtask

  // waits until count codewords in a row have been delivered and checked since the last realignment
  task automatic wait_codewords(int count, longint limit, string what);
    longint deadline;
    deadline = $time + limit;
    while (!(run_length >= count && !need_sync) && $time < deadline && errors == 0) begin
      @(negedge core_clk);
    end
    if (errors == 0 && run_length < count) begin
      fail($sformatf("%s: %0d good codewords in a row after %0d ns, expected %0d", what, run_length, limit / 1000, count));
    end
  endtask

  task automatic disturb_begin(output int breaks_before);
    if (trace) begin
      note("disturbance begins");
    end
    allow_loss = 1'b1;
    breaks_before = break_beats;
  endtask

  task automatic disturb_end(int breaks_before, bit break_needed, int count, longint limit, string what);
    longint deadline;
    deadline = $time + limit;
    while ((break_needed && break_beats == breaks_before) && $time < deadline) begin
      @(negedge core_clk);
    end
    if (break_needed && break_beats == breaks_before) begin
      fail($sformatf("%s: no break beat", what));
    end
    run_length = 0;
    wait_codewords(count, deadline - $time, what);
    if (pending_breaks != 0 || ll_aligned !== 1'b1) begin
      fail($sformatf("%s: not aligned at the end of the recovery", what));
    end
    allow_loss = 1'b0;
    note($sformatf("%s: recovered, %0d codewords checked since", what, run_length));
  endtask

  task automatic stop_lanes(logic [7:0] lanes);
    for (int l = 0; l < LANES; l++) begin
      if (lanes[l]) begin
        disturb_recent(l);
        lane_stopped[l] = 1'b1;
      end
    end
  endtask

  task automatic start_lanes(logic [7:0] lanes);
    for (int l = 0; l < LANES; l++) begin
      if (lanes[l]) begin
        lane_stopped[l] = 1'b0;
      end
    end
  endtask

  // gives every stopped lane count rising edges and returns 12 ns after the last of them, so that a
  // ring frame started now samples the live status between 7 and 17 ns after that edge
  task automatic burst_lanes(int count);
    longint last;
    for (int l = 0; l < LANES; l++) begin
      lane_burst[l] = count;
    end
    for (int l = 0; l < LANES; l++) begin
      while (lane_burst[l] != 0) begin
        @(negedge core_clk);
      end
    end
    last = 0;
    for (int l = 0; l < LANES; l++) begin
      last = lane_edge_ps[l] > last ? lane_edge_ps[l] : last;
    end
    wait_ps(last + 12_000 - $time);
  endtask

  task automatic pulse_rx_reset(int lane, longint length);
    disturb_recent(lane);
    rst_rx_n[lane] = 1'b0;
    wait_ps(length);
    rst_rx_n[lane] = 1'b1;
  endtask

  // rst_core_n at its minimum length, asserted at a given time
  task automatic pulse_core_reset(longint asserted);
    if (asserted < $time) begin
      fail($sformatf("rst_core_n due at %0d ps, already past", asserted));
    end else begin
      wait_ps(asserted - $time);
    end
    rst_core_n = 1'b0;
    wait_ps(16 * longint'(core_period_ps));
    rst_core_n = 1'b1;
  endtask

  // every lane's rx reset asserted together for 50 ns; all lanes but late leave it together, and
  // late delay ps after them
  task automatic staggered_rx_reset(int late, longint delay);
    for (int l = 0; l < LANES; l++) begin
      disturb_recent(l);
    end
    rst_rx_n = '0;
    wait_ps(50_000);
    rst_rx_n = ~(LANES'(1) << late);
    wait_ps(delay);
    rst_rx_n = '1;
  endtask

  task automatic pulse_rx_resets(longint length);
    for (int l = 0; l < LANES; l++) begin
      disturb_recent(l);
    end
    rst_rx_n = '0;
    wait_ps(length);
    rst_rx_n = '1;
  endtask

  // minimum lengths: 16 cycles of every clock the reset clears
  function automatic longint rx_reset_length(int lane);
    longint rx_length;
    rx_length = 16 * longint'(lane_period_ps[lane]);
    return rx_length > 16 * core_period_ps ? rx_length : 16 * longint'(core_period_ps);
  endfunction


  function automatic tally_t tally_now();
    tally_t tally;
    tally.codewords = delivered_codewords - core_base.codewords;
    tally.bad = bad_codewords_seen - core_base.bad;
    tally.breaks = break_beats - core_base.breaks;
    tally.corrected_codewords = corrected_codewords_seen - core_base.corrected_codewords;
    tally.corrected_symbols = corrected_symbols_seen - core_base.corrected_symbols;
    tally.falls = aligned_falls - core_base.falls;
    tally.slack = tally_slack - core_base.slack;
    return tally;
  endfunction

  function automatic bit in_range(logic [31:0] value, int low, int high);
    return !$isunknown(value) && int'(value) >= low && int'(value) <= high;
  endfunction

  function automatic void check_range(string what, logic [31:0] value, int low, int high);
    if (!in_range(value, low, high)) begin
      fail($sformatf("%s reads %0d, expected %0d..%0d", what, value, low, high));
    end
  endfunction

  // the top counters against the tallies at the snapshot's request and done, for a clear that took
  // effect between clear_low and clear_high; returns the number of counters out of range
  function automatic int core_counter_misses(string what, logic [31:0] values [8], tally_t at_request, tally_t at_done,
                                             tally_t clear_low, tally_t clear_high, int refusals_low, int refusals_high,
                                             int overruns, bit report);
    string names [7] = '{"CODEWORDS", "CORRECTED_CODEWORDS", "BAD_CODEWORDS", "CORRECTED_SYMBOLS", "ALIGN_LOSSES",
                         "SKEW_REFUSALS", "OVERRUNS"};
    int low [7];
    int high [7];
    int misses;
    low[0] = at_request.codewords + at_request.breaks - clear_high.codewords - clear_high.breaks;
    high[0] = at_done.codewords + at_done.breaks - clear_low.codewords - clear_low.breaks;
    low[1] = at_request.corrected_codewords - clear_high.corrected_codewords;
    high[1] = at_done.corrected_codewords - clear_low.corrected_codewords + at_done.slack - clear_low.slack;
    low[2] = at_request.bad + at_request.breaks - clear_high.bad - clear_high.breaks;
    high[2] = at_done.bad + at_done.breaks - clear_low.bad - clear_low.breaks;
    low[3] = at_request.corrected_symbols - clear_high.corrected_symbols;
    high[3] = at_done.corrected_symbols - clear_low.corrected_symbols + 7 * (at_done.slack - clear_low.slack);
    low[4] = at_request.falls - clear_high.falls;
    high[4] = at_done.falls - clear_low.falls;
    low[5] = refusals_low;
    high[5] = refusals_high;
    low[6] = overruns;
    high[6] = overruns;
    misses = 0;
    for (int i = 0; i < 7; i++) begin
      if (!in_range(values[i], low[i], high[i])) begin
        misses++;
        if (report) begin
          check_range({what, ": ", names[i]}, values[i], low[i], high[i]);
        end
      end
    end
    return misses;
  endfunction

  // clear_low and clear_high bracket the moment a clear took effect (the tallies at those times)
  task automatic check_core_counters(string what, tally_t clear_low, tally_t clear_high, int refusals_low, int refusals_high,
                                     int overruns);
    tally_t at_request;
    tally_t at_done;
    logic [31:0] values [8];
    int status;
    at_request = tally_now();
    snapshot(0, 300, status);
    at_done = tally_now();
    if (status != SNAP_DONE) begin
      fail($sformatf("%s: core snapshot ends with status %0d", what, status));
      return;
    end
    read_counters(0, values);
    void'(core_counter_misses(what, values, at_request, at_done, clear_low, clear_high, refusals_low, refusals_high,
                              overruns, 1'b1));
  endtask

  function automatic tally_t zero_tally();
    tally_t tally;
    tally = '{default: 0};
    return tally;
  endfunction

  // snapshots of several lane nodes at once; returns when all are done
  task automatic snapshot_lanes(logic [7:0] lanes, string what);
    logic [47:0] frames [$];
    logic [47:0] replies [$];
    logic [7:0] pending;
    longint deadline;
    for (int l = 0; l < LANES; l++) begin
      if (lanes[l]) begin
        frames.push_back(ring_frame(OP_WRITE, l + 1, SNAPSHOT, 32'd0));
      end
    end
    ring_burst(frames, replies);
    pending = lanes;
    deadline = $time + 300 * longint'(ring_period_ps);
    while (pending != 0 && $time < deadline) begin
      frames.delete();
      for (int l = 0; l < LANES; l++) begin
        if (pending[l]) begin
          frames.push_back(ring_frame(OP_READ, l + 1, SNAP_STATUS, 32'd0));
        end
      end
      ring_burst(frames, replies);
      foreach (replies[i]) begin
        int node;
        node = int'(4'(replies[i][43:40] + 4'd9));
        if (node >= 1 && node <= 8 && replies[i][1:0] != 2'(SNAP_BUSY)) begin
          pending[node - 1] = 1'b0;
          if (replies[i][1:0] != 2'(SNAP_DONE)) begin
            fail($sformatf("%s: snapshot of lane %0d ends with status %0d", what, node - 1, replies[i][1:0]));
          end
        end
      end
    end
    if (pending != 0) begin
      fail($sformatf("%s: snapshots of lanes %b still busy", what, pending));
    end
  endtask

  task automatic read_lane_registers(input logic [7:0] lanes, input logic [7:0] address, output logic [31:0] values [8]);
    logic [47:0] frames [$];
    logic [47:0] replies [$];
    for (int l = 0; l < LANES; l++) begin
      values[l] = 32'hFFFFFFFF;
      if (lanes[l]) begin
        frames.push_back(ring_frame(OP_READ, l + 1, address, 32'd0));
      end
    end
    ring_burst(frames, replies);
    foreach (replies[i]) begin
      int node;
      node = int'(4'(replies[i][43:40] + 4'd9));
      if (replies[i][45:44] != ST_DONE) begin
        fail($sformatf("lane %0d register %h: status %b", node - 1, address, replies[i][45:44]));
      end
      if (node >= 1 && node <= 8) begin
        values[node - 1] = replies[i][31:0];
      end
    end
  endtask

  task automatic expect_lane_counters(logic [7:0] lanes, logic [7:0] address, int base_index, string name);
    logic [31:0] values [8];
    read_lane_registers(lanes, address, values);
    for (int l = 0; l < LANES; l++) begin
      if (lanes[l]) begin
        int expected;
        expected = base_index < 0 ? 0 : int'(params[base_index + l]);
        check_range($sformatf("lane %0d %s", l, name), values[l], expected, expected);
      end
    end
  endtask

  task automatic expect_lane_value(logic [7:0] lanes, logic [7:0] address, int expected, string name);
    logic [31:0] values [8];
    read_lane_registers(lanes, address, values);
    for (int l = 0; l < LANES; l++) begin
      if (lanes[l]) begin
        check_range($sformatf("lane %0d %s", l, name), values[l], expected, expected);
      end
    end
  endtask

  // a frame whose first byte is sampled on the fourth ring edge after rst_ring_n rises must be served.
  // One sampled from the first edge loses its first bytes to the reset synchronizers, and a short
  // frame has no specified effect, so only the ring's recovery is checked after it.
  task automatic release_ring(int access_edge, bit release_others, string what);
    logic [47:0] frame;
    int waited;
    @(posedge ring_clk);
    #(ring_period_ps / 4);
    rst_ring_n = 1'b1;
    if (release_others) begin
      rst_rx_n = '1;
      rst_core_n = 1'b1;
    end
    frame = ring_frame(OP_WRITE, 0, TOP_MARKER_PERIOD, 32'(marker_period));
    repeat (access_edge - 1) @(negedge ring_clk);
    for (int i = 0; i < 6; i++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = frame[47 - 8*i -: 8];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
    waited = 0;
    while (ring_replies.size() == 0 && waited < 40) begin
      @(negedge ring_clk);
      waited++;
    end
    if (access_edge >= 4) begin
      if (ring_replies.size() == 0) begin
        fail($sformatf("%s: frame on the fourth ring edge after reset not served", what));
      end else if (ring_replies[0] != {frame[47:46], ST_DONE, frame[43:40] - 4'd9, frame[39:0]}) begin
        fail($sformatf("%s: frame %h on the fourth ring edge after reset came back as %h", what, frame, ring_replies[0]));
      end
      if (ring_replies.size() > 1) begin
        fail($sformatf("%s: extra frame %h after reset", what, ring_replies[1]));
      end
    end else begin
      wait_ring(20);
      ring_write(0, TOP_CONTROL, CONTROL_RESET);
      ring_write(0, TOP_MARKER_PERIOD, 32'(marker_period));
    end
    ring_replies.delete();
    ring_expect(0, TOP_MARKER_PERIOD, 32'hFFFFFFFF, 32'(marker_period), what);
    ring_expect(0, TOP_CONTROL, 32'hFFFFFFFF, CONTROL_RESET, what);
  endtask

  typedef struct {
    logic [1:0] op;
    int node;
    logic [7:0] address;
    logic [31:0] data;
    logic [1:0] status;
    logic [31:0] mask;
    logic [31:0] expected;
    string what;
  } ring_check_t;

  function automatic void add_check(ref ring_check_t checks [$], input logic [1:0] op, input int node,
                                    input logic [7:0] address, input logic [31:0] data, input logic [1:0] status,
                                    input logic [31:0] mask, input logic [31:0] expected, input string what);
    ring_check_t check;
    check.op = op;
    check.node = node;
    check.address = address;
    check.data = data;
    check.status = status;
    check.mask = mask;
    check.expected = expected;
    check.what = what;
    checks.push_back(check);
  endfunction

  // one burst of frames, each reply checked for its status and its data under a mask
  task automatic run_checks(ring_check_t checks [$]);
    logic [47:0] frames [$];
    logic [47:0] replies [$];
    foreach (checks[i]) begin
      frames.push_back(ring_frame(checks[i].op, checks[i].node, checks[i].address, checks[i].data));
    end
    ring_burst(frames, replies);
    foreach (checks[i]) begin
      if (i >= replies.size()) begin
        break;
      end
      if (replies[i][45:44] !== checks[i].status || (replies[i][31:0] & checks[i].mask) !== (checks[i].expected & checks[i].mask)) begin
        fail($sformatf("%s: node %0d address %h gives status %b data %h, expected status %b data %h under %h", checks[i].what,
                       checks[i].node, checks[i].address, replies[i][45:44], replies[i][31:0], checks[i].status,
                       checks[i].expected, checks[i].mask));
      end
    end
  endtask

  // waits until the next ring negedge falls offset ps (within 0.5 ns) after the end beat of a codeword,
  // so that a frame sent now starts there
  task automatic start_frame_after_codeword(longint offset);
    int seen;
    longint ended;
    longint ring_edge;
    for (int tries = 0; tries < 40; tries++) begin
      seen = delivered_codewords;
      while (delivered_codewords == seen) begin
        @(negedge core_clk);
      end
      ended = $time;
      ring_edge = ring_phase_ps + ring_period_ps / 2;
      if (ended + offset - 500 > ring_edge) begin
        ring_edge += ((ended + offset - 500 - ring_edge + ring_period_ps - 1) / ring_period_ps) * ring_period_ps;
      end
      if (ring_edge < ended + offset + 500) begin
        wait_ps(ring_edge - $time - 100);
        return;
      end
    end
    note($sformatf("no codeword end found %0d ps before a ring edge", offset));
  endtask

  function automatic void report_latency();
    if (latency_samples == 0) begin
      fail("no codeword gave a latency sample");
      return;
    end
    note($sformatf("latency over %0d codewords: worst %0d core cycles (codeword %0d)",
                   latency_samples, worst_latency, worst_latency_codeword));
    $display("FIGURE latency_cycles %0d", worst_latency);
  endfunction

  // payload blocks a core cycle over one marker period of codewords delivered in a row. The period
  // holds its share of markers, and its ends are the mean first-beat cycles of eight codewords, so
  // that the gearbox and synchronizer jitter of single beats (a few cycles) averages out.
  function automatic void report_throughput();
    int first;
    int last;
    longint blocks;
    real start_cycle;
    real end_cycle;
    first = sync_codeword + 4;
    last = first + marker_period;
    if (sync_codeword < 0 || last + 8 > last_codeword + 1) begin
      fail($sformatf("fewer than %0d codewords delivered in a row after codeword %0d", marker_period + 8, first));
      return;
    end
    blocks = 0;
    for (int n = first; n < last + 8; n++) begin
      if (!delivered[n - codeword_base]) begin
        fail($sformatf("codeword %0d missing from the throughput window", n));
      end
      if (n < last) begin
        blocks += kept_blocks[n - codeword_base];
      end
    end
    start_cycle = 0.0;
    end_cycle = 0.0;
    for (int i = 0; i < 8; i++) begin
      start_cycle += real'(first_beat_cycle[first + i - codeword_base]) / 8.0;
      end_cycle += real'(first_beat_cycle[last + i - codeword_base]) / 8.0;
    end
    note($sformatf("throughput: %0d payload blocks of codewords %0d..%0d in %.2f core cycles", blocks, first, last - 1,
                   end_cycle - start_cycle));
    $display("FIGURE payload_blocks_per_cycle %.4f", real'(blocks) / (end_cycle - start_cycle));
  endfunction

  // runs
  task automatic setup_run();
    case (test_name)
      "workload": begin
        // the stated period, so the figure is neither helped nor hurt by the offsets
        for (int l = 0; l < LANES; l++) begin
          lane_period_ps[l] = 2482;
        end
        watchdog_ps = 20_000_000;
      end
      "latency_x8_skew": begin
        for (int l = 0; l < LANES; l++) begin
          lane_period_ps[l] = 2482;
        end
        watchdog_ps = 12_000_000;
      end
      "skew_limit": begin
        for (int l = 0; l < LANES; l++) begin
          lane_period_ps[l] = 2482;
        end
        watchdog_ps = 40_000_000;
      end
      "ring": begin
        for (int l = 0; l < LANES; l++) begin
          lane_period_ps[l] = 2482;
        end
        watchdog_ps = 80_000_000;
      end
      "control_mix", "bad_codewords", "latency_x4", "latency_x1": begin
        for (int l = 0; l < LANES; l++) begin
          lane_period_ps[l] = 2481 + random_below(3);
        end
        watchdog_ps = test_name == "latency_x1" ? 45_000_000 : 30_000_000;
      end
      "resets": begin
        for (int l = 0; l < LANES; l++) begin
          lane_period_ps[l] = 2482;
        end
        watchdog_ps = 60_000_000;
      end
      "lane_loss": begin
        for (int l = 0; l < LANES; l++) begin
          lane_period_ps[l] = 2482;
        end
        watchdog_ps = 80_000_000;
      end
      // equal periods where a long run at a short marker spacing would let the lanes drift apart
      default: begin
        for (int l = 0; l < LANES; l++) begin
          lane_period_ps[l] = 2482;
        end
        watchdog_ps = 30_000_000;
      end
    endcase
  endtask

  task automatic run_test();
    case (test_name)
      "workload": run_workload();
      "latency_x8_skew", "latency_x4", "latency_x1": run_latency();
      "control_mix": run_control_mix();
      "marker_errors": run_marker_errors();
      "bad_codewords": run_bad_codewords();
      "skew_limit": run_skew_limit();
      "lane_loss": run_lane_loss();
      "resets": run_resets();
      "ring": run_ring();
      "fallback": run_fallback();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
  endtask

  task automatic run_workload();
    bring_up();
    wait_aligned(10_000_000, "workload");
    wait_codewords(int'(params[P_CODEWORDS]), 8_000_000, "workload");
    report_throughput();
    report_latency();
    check_core_counters("workload", zero_tally(), zero_tally(), 0, 0, 0);
  endtask

  task automatic run_latency();
    bring_up();
    wait_aligned(6_000_000, test_name);
    wait_codewords(int'(params[P_CODEWORDS]), 8_000_000, test_name);
    report_latency();

    // lane 1 lies outside the x1 link and counts marker misses past 2048 meanwhile
    if (test_name == "latency_x1") begin
      while (lane_index[1] < int'(params[P_EVENT])) begin
        @(posedge core_clk);
      end
      snapshot_lanes(8'h02, "lane 1 marker misses");
      expect_lane_counters(8'h02, LANE_MARKER_MISSES, P_LANE_B, "MARKER_MISSES");
      expect_lane_counters(8'h02, LANE_SEED_MISMATCHES, -1, "SEED_MISMATCHES");
      expect_lane_counters(8'h02, LANE_RELOADS, -1, "RELOADS");
      expect_lane_counters(8'h02, LANE_LOCK_LOSSES, -1, "LOCK_LOSSES");
    end
  endtask

  task automatic run_control_mix();
    bring_up();
    wait_aligned(4_000_000, "control_mix");
    wait_codewords(int'(params[P_CODEWORDS]), 3_000_000, "control_mix");
  endtask

  task automatic run_marker_errors();
    int breaks;
    logic [31:0] values [8];
    ring_check_t checks [$];
    bring_up();
    wait_aligned(4_000_000, "marker_errors");
    wait_codewords(6, 2_000_000, "marker_errors");
    wait_lane_word(0, int'(params[P_EVENT]), "marker errors");
    if (ll_aligned !== 1'b1 || run_length == 0) begin
      fail("not aligned before the first marker error");
    end

    // seed, code and header errors in markers, marker-like blocks and a new seed: no loss of lock
    wait_lane_word(0, int'(params[P_EVENT + 1]), "marker errors");
    wait_codewords(run_length + 4, 1_000_000, "after the marker errors");
    snapshot_lanes(8'hFF, "marker errors");
    expect_lane_counters(8'hFF, LANE_SEED_MISMATCHES, P_LANE_A, "SEED_MISMATCHES");
    expect_lane_counters(8'hFF, LANE_MARKER_MISSES, P_LANE_B, "MARKER_MISSES");
    expect_lane_counters(8'hFF, LANE_RELOADS, P_LANE_C, "RELOADS");
    expect_lane_counters(8'h40, LANE_HEADER_ERRORS, P_LANE_D, "HEADER_ERRORS");
    expect_lane_counters(8'hFF, LANE_LOCK_LOSSES, -1, "LOCK_LOSSES");

    // three markers missed in a row on every lane: each lane hunts again
    wait_lane_word(0, int'(params[P_EVENT + 3]), "three missed markers");
    disturb_begin(breaks);
    disturb_end(breaks, 1'b1, int'(params[P_CODEWORDS]), 4_000_000, "three missed markers on every lane");
    snapshot_lanes(8'hFF, "three missed markers");
    expect_lane_counters(8'hFF, LANE_MARKER_MISSES, P_LANE_E, "MARKER_MISSES after three in a row");
    expect_lane_value(8'hFF, LANE_LOCK_LOSSES, 1, "LOCK_LOSSES after three missed markers");

    // relock every lane on a link of control blocks only; only true markers may align it
    wait_lane_word(0, int'(params[P_EVENT + 2]) + 40, "idle link");
    disturb_begin(breaks);
    checks.delete();
    for (int l = 0; l < LANES; l++) begin
      add_check(checks, OP_WRITE, l + 1, LANE_CONTROL, 32'h3, ST_DONE, 32'h0, 32'h0, "relock");
    end
    run_checks(checks);
    disturb_end(breaks, 1'b1, int'(params[P_CODEWORDS]), 4_000_000, "relock on an idle link");
    ring_expect(1, LANE_CONTROL, 32'h3, 32'h1, "relock bit reads 0");
    read_lane_registers(8'h01, LANE_STATUS, values);
    check_range("lane 0 LANE_STATUS locks", values[0] & 32'h3F, 32'h07, 32'h07);
    snapshot_lanes(8'hFF, "relock on an idle link");
    expect_lane_value(8'hFF, LANE_LOCK_LOSSES, 2, "LOCK_LOSSES after the relock");
  endtask

  task automatic run_bad_codewords();
    int last;
    longint deadline;
    bring_up();
    wait_aligned(4_000_000, "bad_codewords");
    wait_codewords(6, 2_000_000, "bad_codewords");
    wait_lane_word(0, int'(params[P_EVENT]), "bad codewords");
    if (ll_aligned !== 1'b1 || run_length == 0) begin
      fail("not aligned before the first damaged codeword");
    end
    last = int'(params[P_EVENT + 1]);
    deadline = $time + 3_000_000;
    while (last_codeword < last && $time < deadline && errors == 0) begin
      @(negedge core_clk);
    end
    if (last_codeword < last) begin
      fail($sformatf("codeword %0d not delivered", last));
    end
    check_core_counters("bad_codewords", zero_tally(), zero_tally(), 0, 0, 0);
    snapshot_lanes(8'hFF, "bad_codewords");
    expect_lane_counters(8'hFF, LANE_HEADER_ERRORS, P_LANE_A, "HEADER_ERRORS");
    expect_lane_counters(8'hFF, LANE_LOCK_LOSSES, -1, "LOCK_LOSSES");
  endtask

  task automatic run_skew_limit();
    int breaks;
    int lane;
    longint deadline;
    lane = int'(params[P_EVENT + 2]);
    bring_up();
    wait_aligned(4_000_000, "skew_limit");
    wait_codewords(int'(params[P_CODEWORDS]), 2_000_000, "skew at the limit");
    check_core_counters("skew at the limit", zero_tally(), zero_tally(), 0, 0, 0);

    // lane falls further behind: the break, then every alignment is refused
    wait_lane_word(lane, int'(params[P_EVENT]) - 8, "skew over the limit");
    disturb_begin(breaks);
    deadline = $time + 1_500_000;
    while (break_beats == breaks && $time < deadline) begin
      @(negedge core_clk);
    end
    if (break_beats == breaks) begin
      fail("no break beat after the lane fell behind");
    end
    while (lane_index[lane] < int'(params[P_EVENT + 1]) - 300) begin
      @(negedge core_clk);
      if (ll_aligned === 1'b1) begin
        fail("aligned with the skew over the limit");
        break;
      end
    end
    check_core_counters("skew over the limit", zero_tally(), zero_tally(), 1, 1 << 30, 0);
    while (lane_index[lane] < int'(params[P_EVENT + 1])) begin
      @(negedge core_clk);
      if (ll_aligned === 1'b1) begin
        fail("aligned with the skew over the limit");
        break;
      end
    end

    // back within the limit
    disturb_end(breaks, 1'b0, int'(params[P_CODEWORDS]), 4_000_000, "skew back within the limit");

    run_period_change();
    run_late_lanes(2, '{7, 0, 4, 2, 5}, '{13_000, 40_000, 75_000, 150_000, 300_000});
    run_late_lanes(3, '{1, 3, 0, 2}, '{13_000, 60_000, 120_000, 250_000});
  endtask

  // word, width and marker period of each segment after the first
  function automatic int stage_word(int stage);
    return int'(params[P_LIST + 3 * stage]);
  endfunction

  // the receiver is disabled and set to the next segment's width and period, every lane is reset
  // where the segment begins, and the receiver is enabled again
  task automatic start_stage(int stage, string what);
    int breaks;
    logic [1:0] code;
    width = int'(params[P_LIST + 3 * stage + 1]);
    marker_period = int'(params[P_LIST + 3 * stage + 2]);
    code = width == 8 ? WIDTH_X8 : WIDTH_X4;
    wait_lane_word(0, stage_word(stage) - 300, what);
    disturb_begin(breaks);
    ring_write(0, TOP_CONTROL, {16'd0, 8'hFF, 5'd0, code, 1'b0});
    ring_write(0, TOP_MARKER_PERIOD, 32'(marker_period));
    wait_lane_word(0, stage_word(stage), what);
    pulse_rx_resets(rx_reset_length(0));
    ring_write(0, TOP_CONTROL, {16'd0, 8'hFF, 5'd0, code, 1'b1});
    disturb_end(breaks, 1'b1, 20, 4_000_000, what);
  endtask

  // x8 at M = 25. With the receiver disabled the period is set to 8, and the transmitter then
  // starts markers every 80 blocks a lane one codeword after one of its markers, its scrambler
  // running on. Each lane, still locked to the old spacing, meets a new marker whose seed is stale
  // at its second old place; the top must not start on it, and aligns once the lane has relocked.
  task automatic run_period_change();
    int breaks;
    start_stage(0, "x8 at M = 25");

    wait_lane_word(0, stage_word(1) - 400, "period change");
    disturb_begin(breaks);
    clean_line = 1'b1;
    clean_rose = 1'b0;
    ring_write(0, TOP_CONTROL, {16'd0, 8'hFF, 5'd0, WIDTH_X8, 1'b0});
    marker_period = int'(params[P_LIST + 5]);
    ring_write(0, TOP_MARKER_PERIOD, 32'(marker_period));
    wait_lane_word(0, stage_word(1) + 20, "period change");
    ring_write(0, TOP_CONTROL, CONTROL_RESET);
    wait_aligned(4_000_000, "period change off the marker schedule");
    disturb_end(breaks, 1'b1, int'(params[P_CODEWORDS]), 2_000_000, "period change off the marker schedule");
    clean_line = 1'b0;
    snapshot_lanes(8'h81, "period change");
    expect_lane_counters(8'h81, LANE_SEED_MISMATCHES, P_LANE_A, "SEED_MISMATCHES after the period change");
    expect_lane_counters(8'h81, LANE_MARKER_MISSES, P_LANE_B, "MARKER_MISSES after the period change");
    expect_lane_counters(8'h81, LANE_LOCK_LOSSES, P_LANE_C, "LOCK_LOSSES after the period change");
  endtask

  // at a small marker period every lane is reset together and one leaves the reset later, so that
  // it can lock a marker after the others. The top must align on one marker, and every codeword
  // after it must be good.
  task automatic run_late_lanes(int stage, int late [], longint delays []);
    int breaks;
    longint released;
    string what;
    start_stage(stage, $sformatf("x%0d at M = %0d", int'(params[P_LIST + 3 * stage + 1]), int'(params[P_LIST + 3 * stage + 2])));
    foreach (late[k]) begin
      what = $sformatf("x%0d M = %0d, rst_rx%0d_n released %0d ns after the others", width, marker_period, late[k], delays[k] / 1000);
      disturb_begin(breaks);
      wait_ps(random_below(2500));
      clean_line = 1'b1;
      clean_rose = 1'b0;
      staggered_rx_reset(late[k], delays[k]);
      released = $time;
      wait_aligned(3_000_000, what);
      note($sformatf("%s: aligned %0d ns after the last release", what, ($time - released) / 1000));
      disturb_end(breaks, 1'b1, int'(params[P_CODEWORDS]), 2_000_000, what);
      clean_line = 1'b0;
    end
  endtask

  // the receiver is disabled, given the width and marker period of the next segment of the
  // vectors, and enabled where that segment begins, with no reset
  task automatic change_width(int stage, string what);
    int breaks;
    int lanes;
    int period;
    lanes = int'(params[P_LIST + 3 * stage + 1]);
    period = int'(params[P_LIST + 3 * stage + 2]);
    wait_lane_word(0, stage_word(stage) - 400, what);
    disturb_begin(breaks);
    ring_write(0, TOP_CONTROL, {16'd0, 8'hFF, 5'd0, width_code(width), 1'b0});
    ring_write(0, TOP_CONTROL, {16'd0, 8'hFF, 5'd0, width_code(lanes), 1'b0});
    ring_write(0, TOP_MARKER_PERIOD, 32'(period));
    wait_lane_word(0, stage_word(stage), what);
    ring_write(0, TOP_CONTROL, {16'd0, 8'hFF, 5'd0, width_code(lanes), 1'b1});
    width = lanes;
    marker_period = period;
    disturb_end(breaks, 1'b1, 3, 6_000_000, what);
  endtask

  function automatic bit line_bit(int lane, longint position);
    return line_mem[lane*LANE_WORDS + int'(position / 64)][position % 64];
  endfunction

  function automatic logic [66:0] line_block_at(int lane, longint start);
    logic [66:0] block;
    for (int i = 0; i < 67; i++) begin
      block[i] = line_bit(lane, start + i);
    end
    return block;
  endfunction

  // SEED_MISMATCHES, RELOADS and LOCK_LOSSES of one lane, from a new snapshot
  task automatic read_seed_counters(input int lane, input string what, output logic [31:0] values [3]);
    logic [47:0] frames [$];
    logic [47:0] replies [$];
    snapshot_lanes(8'(1 << lane), what);
    frames.push_back(ring_frame(OP_READ, lane + 1, LANE_SEED_MISMATCHES, 32'd0));
    frames.push_back(ring_frame(OP_READ, lane + 1, LANE_RELOADS, 32'd0));
    frames.push_back(ring_frame(OP_READ, lane + 1, LANE_LOCK_LOSSES, 32'd0));
    ring_burst(frames, replies);
    for (int i = 0; i < 3; i++) begin
      values[i] = 32'hFFFFFFFF;
      if (i < replies.size()) begin
        if (replies[i][45:44] != ST_DONE) begin
          fail($sformatf("%s: lane %0d register %h: status %b", what, lane, replies[i][39:32], replies[i][45:44]));
        end
        values[i] = replies[i][31:0];
      end
    end
  endtask

  // the rxclk of one lane stops on the falling edge after its pins took the last bit of an AM1 block,
  // while the marker entry is still in the lane's rx pipeline, and runs again after the fewest whole
  // marker periods that are whole words. The lane resumes framed and in LOCK with its scrambler
  // those periods behind the line, so the top must not start it on the entry left in the pipeline,
  // but on a later marker once three seed mismatches have reloaded the scrambler.
  task automatic stop_after_marker(int stage, string what, bit core_resets);
    int lane;
    int blocks;
    int periods;
    int words;
    int last_word;
    int breaks;
    longint period_bits;
    longint first_end;
    longint end_bit;
    longint limit;
    longint stopped;
    longint restart;
    longint released;
    logic [66:0] am0;
    logic [66:0] am1;
    logic [31:0] counts_before [3];
    logic [31:0] counts_after [3];
    lane = int'(params[P_EVENT + 2 * stage + 1]);
    first_end = longint'(params[P_EVENT + 2 * stage + 2]);
    what = $sformatf("%s M = %0d, rxclk%0d stopped after a marker%s", what, marker_period, lane,
                     core_resets ? ", rst_core_n pulsed in the stop" : "");

    // 67 is odd, so only a multiple of 64 blocks is a whole number of words
    blocks = 80 * marker_period / width + 2;
    periods = 1;
    while ((blocks * periods) % 64 != 0) begin
      periods *= 2;
    end
    period_bits = longint'(blocks) * 67;
    words = int'(periods * period_bits / 64);
    note($sformatf("%s: %0d marker periods of %0d blocks, %0d words", what, periods, blocks, words));

    read_seed_counters(lane, what, counts_before);

    // the next marker of the lane that the bench can still meet
    end_bit = first_end;
    if (end_bit < longint'(lane_index[lane] + 4) * 64) begin
      end_bit += ((longint'(lane_index[lane] + 4) * 64 - end_bit + period_bits - 1) / period_bits) * period_bits;
    end
    last_word = int'((end_bit - 1) / 64);
    if (last_word + words + 12 * period_bits / 64 >= words_per_lane) begin
      fail($sformatf("%s: the marker ending at bit %0d leaves too few words", what, end_bit));
      return;
    end
    am0 = line_block_at(lane, end_bit - 134);
    am1 = line_block_at(lane, end_bit - 67);
    if (am0 != {64'hC1A5_96F0_2D3B_E780 | 64'(lane), 3'b010} || am1[66:61] != {3'(lane), ~3'(lane)}
        || am1[2:0] != 3'b010) begin
      fail($sformatf("%s: no marker ends at line bit %0d (AM0 %h, AM1 %h)", what, end_bit, am0, am1));
      return;
    end

    disturb_begin(breaks);
    wait (lane_index[lane] > last_word);
    stop_lanes(8'(1 << lane));
    if (lane_index[lane] != last_word + 1 || capture_ps[lane*LANE_WORDS + last_word] == 0) begin
      fail($sformatf("%s: stopped at word %0d, not right after word %0d", what, lane_index[lane], last_word));
    end

    // core resets early in the stop, in its middle and just before rxclk runs again. The first
    // can come before lane_clock_ok falls and so pre-empt the break beat.
    if (core_resets) begin
      stopped = capture_ps[lane*LANE_WORDS + last_word] + lane_period_ps[lane];
      restart = stopped + longint'(words) * lane_period_ps[lane];
      pulse_core_reset(stopped + random_below(16_000));
      pulse_core_reset((stopped + restart) / 2 - 8 * longint'(core_period_ps));
      released = restart - 1_000 - random_below(19_000);
      pulse_core_reset(released - 16 * longint'(core_period_ps));
      note($sformatf("%s: rst_core_n released %0d ps before rxclk%0d runs again", what, restart - released, lane));
    end

    wait (lane_index[lane] >= last_word + 1 + words);
    start_lanes(8'(1 << lane));
    limit = 16 * period_bits * lane_period_ps[lane] / 64 + 2_000_000;
    disturb_end(breaks, !core_resets, int'(params[P_CODEWORDS]), limit, what);
    if (capture_ps[lane*LANE_WORDS + last_word + 1 + words] == 0) begin
      fail($sformatf("%s: word %0d, the first after the lost periods, was not sampled", what, last_word + 1 + words));
    end else if (core_resets && capture_ps[lane*LANE_WORDS + last_word + 1 + words] != restart) begin
      fail($sformatf("%s: rxclk%0d ran again at %0d ps, not at %0d ps", what, lane,
                     capture_ps[lane*LANE_WORDS + last_word + 1 + words], restart));
    end

    // the stop lost no lock; three seeds disagreed with the stale scrambler and reloaded it
    read_seed_counters(lane, what, counts_after);
    check_range($sformatf("%s: lane %0d SEED_MISMATCHES added", what, lane), counts_after[0] - counts_before[0], 3, 3);
    check_range($sformatf("%s: lane %0d RELOADS added", what, lane), counts_after[1] - counts_before[1], 1, 1);
    check_range($sformatf("%s: lane %0d LOCK_LOSSES added", what, lane), counts_after[2] - counts_before[2], 0, 0);
  endtask

  task automatic run_lane_loss();
    int breaks;
    logic [31:0] slips [8];
    logic [31:0] header_errors [8];
    logic [31:0] values [8];
    bring_up();
    wait_aligned(4_000_000, "lane_loss");
    wait_codewords(int'(params[P_CODEWORDS]), 2_000_000, "lane_loss");

    // bit slip in lane 3's vectors: the lane loses header lock and slips back onto the blocks
    snapshot_lanes(8'h08, "lane 3 before its bit slip");
    read_lane_registers(8'h08, LANE_SLIPS, slips);
    read_lane_registers(8'h08, LANE_HEADER_ERRORS, header_errors);
    wait_lane_word(3, int'(params[P_EVENT]) - 8, "bit slip");
    disturb_begin(breaks);
    disturb_end(breaks, 1'b1, int'(params[P_CODEWORDS]), 4_000_000, "bit slip on lane 3");
    snapshot_lanes(8'h08, "lane 3 after its bit slip");
    read_lane_registers(8'h08, LANE_SLIPS, values);
    // one bit lost: 66 slips one way round, 1 the other
    if (values[3] - slips[3] != 1 && values[3] - slips[3] != 66) begin
      fail($sformatf("lane 3 SLIPS went from %0d to %0d over a one-bit slip", slips[3], values[3]));
    end
    read_lane_registers(8'h08, LANE_HEADER_ERRORS, values);
    check_range("lane 3 HEADER_ERRORS added before the lock was lost", values[3] - header_errors[3], 16, 31);
    read_lane_registers(8'h08, LANE_LOCK_LOSSES, values);
    check_range("lane 3 LOCK_LOSSES after the bit slip", values[3], 1, 1);

    // one clock stopped
    disturb_begin(breaks);
    stop_lanes(8'h20);
    wait_ps(200_000);
    start_lanes(8'h20);
    disturb_end(breaks, 1'b1, int'(params[P_CODEWORDS]), 4_000_000, "rxclk5 stopped");

    // every clock stopped
    disturb_begin(breaks);
    stop_lanes(8'hFF);
    wait_ps(200_000);
    start_lanes(8'hFF);
    disturb_end(breaks, 1'b1, int'(params[P_CODEWORDS]), 4_000_000, "all rxclks stopped");

    // pauses of five rxclk cycles with the vectors held stay within the clock monitor's margin
    for (int k = 0; k < 2; k++) begin
      wait_core(37 + 50 * k);
      for (int l = 0; l < LANES; l++) begin
        lane_skip[l] = 5;
      end
      wait_ps(40_000);
    end
    ring_expect(0, TOP_STATUS, 32'h00FFFF01, 32'h00FFFF01, "STATUS after rxclk pauses of five cycles");
    wait_codewords(run_length + 4, 1_000_000, "after rxclk pauses");

    // every rxclk stopped with its vectors held: lane_clock_ok falls, and returns after exactly four
    // toggle edges. Twelve rxclk edges give three toggle edges whatever the divider held, and four
    // more give the fourth.
    disturb_begin(breaks);
    hold_when_stopped = 1'b1;
    stop_lanes(8'hFF);
    wait_ps(80_000);
    ring_expect(0, TOP_STATUS, 32'h00FF0000, 32'h00000000, "lane_clock_ok with every rxclk stopped");
    read_lane_registers(8'hFF, LANE_STATUS, values);
    for (int l = 0; l < LANES; l++) begin
      check_range($sformatf("lane %0d LANE_STATUS clock bit with rxclk stopped", l), values[l] & 32'h4, 0, 0);
    end
    burst_lanes(12);
    ring_expect(0, TOP_STATUS, 32'h00FF0000, 32'h00000000, "lane_clock_ok after three toggle edges");
    burst_lanes(4);
    ring_expect(0, TOP_STATUS, 32'h00FF0000, 32'h00FF0000, "lane_clock_ok after four toggle edges");
    start_lanes(8'hFF);
    hold_when_stopped = 1'b0;
    disturb_end(breaks, 1'b1, int'(params[P_CODEWORDS]), 4_000_000, "rxclks back after toggle bursts");

    // one rxclk stopped for a marker period right after a marker
    stop_after_marker(0, "x8", 1'b1);

    // x4 at M = 2, one rxclk stopped for whole marker periods after a marker
    change_width(0, "x4 after the width change");
    stop_after_marker(1, "x4", 1'b1);

    // x1 at M = 2, its only lane's clock stopped briefly, then for whole marker periods
    change_width(1, "x1 after the width change");

    disturb_begin(breaks);
    stop_lanes(8'h01);
    wait_ps(200_000);
    start_lanes(8'h01);
    disturb_end(breaks, 1'b1, 3, 5_000_000, "x1 with rxclk0 stopped");

    stop_after_marker(2, "x1", 1'b0);
  endtask

  task automatic run_resets();
    int breaks;
    int lanes [2] = '{3, 6};
    longint released;
    longint requested;
    int status;
    logic [31:0] slips;
    logic [31:0] values [8];
    longint chunk_offsets [7] = '{0, 6_000, 10_000, 11_000, 11_500, 12_000, 12_500};

    // power-up with rst_ring_n released last. The data path runs meanwhile at the ring's reset
    // values (M = 1024), so each alignment ends at the line's next marker, and every codeword and
    // break beat must be counted through to the snapshot after the release.
    rst_rx_n = '0;
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    wait_ps(100_000);
    monitor_on = 1'b1;
    ring_monitor_on = 1'b1;
    wait_ps(100_000);
    disturb_begin(breaks);
    rst_core_n = 1'b1;
    wait_ps(random_below(1_000_000));
    rst_rx_n = '1;
    stream_started = 1'b1;
    while (tally_now().codewords < 30 && $time < 6_000_000) begin
      @(negedge core_clk);
    end
    release_ring(5, 1'b0, "rst_ring_n released last");
    check_core_counters("counters after rst_ring_n released last", zero_tally(), zero_tally(), 0, 1 << 30, 0);
    snapshot_lanes(8'hFF, "rst_ring_n released last");
    expect_lane_value(8'hFF, LANE_LOCK_LOSSES, 0, "LOCK_LOSSES after rst_ring_n released last");
    disturb_end(breaks, 1'b0, int'(params[P_CODEWORDS]), 4_000_000, "rst_ring_n released last");

    // one lane's rx reset at its minimum length; the ring stays up
    foreach (lanes[i]) begin
      disturb_begin(breaks);
      wait_ps(random_below(2500));
      pulse_rx_reset(lanes[i], rx_reset_length(lanes[i]));
      ring_expect(0, TOP_MARKER_PERIOD, 32'h00000FFF, 32'(marker_period), "ring after an rx reset");
      disturb_end(breaks, 1'b1, int'(params[P_CODEWORDS]), 4_000_000, $sformatf("rst_rx%0d_n alone", lanes[i]));
    end

    // core reset: outputs quiet, lanes keep their lock, the ring keeps its registers
    disturb_begin(breaks);
    wait_ps(random_below(1000));
    rst_core_n = 1'b0;
    wait_ps(16 * longint'(core_period_ps));
    rst_core_n = 1'b1;
    released = $time;
    wait_aligned(1_000_000, "after rst_core_n");
    if ($time - released > 600_000) begin
      fail($sformatf("realigned %0d ns after rst_core_n; lanes should have kept their lock", ($time - released) / 1000));
    end
    disturb_end(breaks, 1'b0, int'(params[P_CODEWORDS]), 2_000_000, "rst_core_n alone");
    ring_expect(0, TOP_MARKER_PERIOD, 32'h00000FFF, 32'(marker_period), "ring registers after rst_core_n");
    check_core_counters("counters after rst_core_n", zero_tally(), zero_tally(), 0, 0, 0);
    core_reset_before_marker();

    // every rxclk stopped and every rx reset held: only the core side can clear lane_locked
    disturb_begin(breaks);
    stop_lanes(8'hFF);
    wait_ps(20_000);
    rst_rx_n = '0;
    wait_ps(50_000);
    ring_expect(0, TOP_STATUS, 32'h0000FF00, 32'h00000000, "lane_locked with every rxclk stopped and its rx reset held");
    rst_rx_n = '1;
    start_lanes(8'hFF);
    disturb_end(breaks, 1'b1, int'(params[P_CODEWORDS]), 4_000_000, "all rxclks stopped with their rx resets held");

    // a core reset held over ring frames. A top SNAPSHOT during it reads 3 at once, the holding
    // registers return to 0, and the first SNAPSHOT after it is sent.
    disturb_begin(breaks);
    rst_core_n = 1'b0;
    wait_ring(4);

    // lane_locked is held low with each lane's core side, while the rx side keeps its lock
    ring_expect(0, TOP_STATUS, 32'h0000FF01, 32'h00000000, "STATUS during rst_core_n");
    read_lane_registers(8'hFF, LANE_STATUS, values);
    for (int l = 0; l < LANES; l++) begin
      check_range($sformatf("lane %0d LANE_STATUS locks during rst_core_n", l), values[l] & 32'h3, 3, 3);
    end

    snapshot_refused(0, 8'h08, 32'd0, "top snapshot during rst_core_n");
    rst_core_n = 1'b1;
    wait_ring(10);
    ring_expect(0, SNAP_STATUS, 32'hFFFFFFFF, SNAP_TIMEOUT, "top SNAP_STATUS after rst_core_n");
    read_counters(0, values);
    for (int i = 0; i < 7; i++) begin
      check_range($sformatf("top holding register %0d after rst_core_n", 8 + i), values[i], 0, 0);
    end
    disturb_end(breaks, 1'b0, int'(params[P_CODEWORDS]), 2_000_000, "rst_core_n over ring frames");
    check_core_counters("counters after a long rst_core_n", zero_tally(), zero_tally(), 0, 0, 0);

    // ring resets clear no counter. Lane 0's SLIPS is above 0 from its hunt at bring-up.
    snapshot(1, 300, status);
    if (status != SNAP_DONE) begin
      fail($sformatf("lane 0 snapshot before rst_ring_n ends with status %0d", status));
    end
    ring_read(1, LANE_SLIPS, slips);
    if (slips == 32'd0) begin
      fail("lane 0 SLIPS reads 0 before rst_ring_n, so a clear by the ring reset cannot be seen");
    end

    // ring reset: a frame during it is lost, and one on the first and on the fourth edge after it
    for (int access_edge = 1; access_edge <= 4; access_edge += 3) begin
      disturb_begin(breaks);
      @(posedge ring_clk);
      wait_ps(random_below(ring_period_ps));
      rst_ring_n = 1'b0;
      wait_ring(4);
      ring_send(ring_frame(OP_WRITE, 0, TOP_MARKER_PERIOD, 32'd9));
      wait_ring(5);
      if (ring_replies.size() != 0) begin
        fail($sformatf("frame %h came out of the ring during rst_ring_n", ring_replies[0]));
        ring_replies.delete();
      end
      release_ring(access_edge, 1'b0, $sformatf("rst_ring_n alone, access on edge %0d", access_edge));
      disturb_end(breaks, 1'b0, int'(params[P_CODEWORDS]), 4_000_000, "rst_ring_n alone");
    end
    snapshot(1, 300, status);
    if (status != SNAP_DONE) begin
      fail($sformatf("lane 0 snapshot after rst_ring_n ends with status %0d", status));
    end
    ring_expect(1, LANE_SLIPS, 32'hFFFFFFFF, slips, "lane 0 SLIPS after two rst_ring_n");

    // ring resets with every rxclk stopped and the vectors held. Lane 0 last acknowledged 1, the
    // snapshot above, so after a ring reset its node sends no SNAPSHOT until the lane has answered
    // the returned number 0. A ring reset that meets acknowledge 0 leaves the next SNAPSHOT to be
    // sent, and it times out.
    disturb_begin(breaks);
    hold_when_stopped = 1'b1;
    stop_lanes(8'hFF);
    wait_ps(100_000);
    rst_ring_n = 1'b0;
    wait_ring(16);
    release_ring(5, 1'b0, "rst_ring_n with the rxclks stopped");
    snapshot_refused(1, LANE_SLIPS, slips, "lane 0 snapshot after rst_ring_n, rxclk0 stopped");
    wait_ring(60);
    snapshot_refused(1, LANE_SLIPS, slips, "second lane 0 snapshot after rst_ring_n, rxclk0 stopped");
    burst_lanes(16);
    wait_ring(10);
    ring_expect(1, SNAP_STATUS, 32'hFFFFFFFF, SNAP_TIMEOUT, "lane 0 SNAP_STATUS once the lane has answered 0");
    ring_expect(1, LANE_SLIPS, 32'hFFFFFFFF, slips, "lane 0 SLIPS taken when the lane answered 0");
    rst_ring_n = 1'b0;
    wait_ring(16);
    release_ring(5, 1'b0, "second rst_ring_n with the rxclks stopped");
    ring_write(1, SNAPSHOT, 32'd0);
    requested = $time;
    ring_expect(1, SNAP_STATUS, 32'hFFFFFFFF, SNAP_BUSY, "lane 0 snapshot after a ring reset that met acknowledge 0");
    snapshot_result(1, requested, status);
    if (status != SNAP_TIMEOUT) begin
      fail($sformatf("lane 0 snapshot after a ring reset, rxclk0 stopped, ends with status %0d", status));
    end
    start_lanes(8'hFF);
    hold_when_stopped = 1'b0;
    wait_ps(300_000);
    snapshot(1, 300, status);
    if (status != SNAP_DONE) begin
      fail($sformatf("lane 0 snapshot after its clock returned ends with status %0d", status));
    end
    ring_expect(1, LANE_SLIPS, 32'hFFFFFFFF, slips, "lane 0 SLIPS after ring resets with rxclk0 stopped");
    disturb_end(breaks, 1'b1, int'(params[P_CODEWORDS]), 4_000_000, "ring resets with the rxclks stopped");

    // every reset together from wherever the design is
    disturb_begin(breaks);
    wait_ps(random_below(50_000));
    rst_rx_n = '0;
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      disturb_recent(l);
    end
    wait_ps(16 * longint'(ring_period_ps));
    release_ring(4, 1'b1, "all resets together");
    disturb_end(breaks, 1'b0, int'(params[P_CODEWORDS]), 5_000_000, "all resets together");

    // rx reset released at eight points of the core clock period
    for (int k = 0; k < 8; k++) begin
      int lane;
      lane = k % 2 == 0 ? 2 : 5;
      disturb_begin(breaks);
      @(posedge core_clk);
      disturb_recent(lane);
      rst_rx_n[lane] = 1'b0;
      wait_ps(rx_reset_length(lane));
      @(posedge core_clk);
      wait_ps(k * core_period_ps / 8);
      rst_rx_n[lane] = 1'b1;
      disturb_end(breaks, 1'b1, 4, 4_000_000, $sformatf("rst_rx%0d_n released %0d ps after core_clk", lane, k * core_period_ps / 8));
    end

    // rx resets up to 12.5 ns after the sample of a chunk's last word. The last beat of the chunk's
    // syndrome entry leaves the lane at least 15.93 ns after that sample (4 rxclk, 2 ns of pointer
    // crossing and 4 beats) and the reset acts within three core edges, so the entry never reaches
    // the top whole and its codeword must not be delivered good. The later offsets cut the entry
    // between its beats. Lane 1 has its assembler in the leg, lane 5 in the lane pipeline.
    foreach (chunk_offsets[k]) begin
      int lane;
      int n;
      int last_word;
      lane = k % 2 == 0 ? 1 : 5;
      n = last_codeword + 1;
      last_word = int'(codeword_mem[n - codeword_base][32*lane +: 16]);
      while (last_word < lane_index[lane] + 8) begin
        n++;
        last_word = int'(codeword_mem[n - codeword_base][32*lane +: 16]);
      end
      disturb_begin(breaks);
      while (capture_ps[lane*LANE_WORDS + last_word] == 0) begin
        wait_ps(100);
      end
      if (capture_ps[lane*LANE_WORDS + last_word] + chunk_offsets[k] > $time) begin
        wait_ps(capture_ps[lane*LANE_WORDS + last_word] + chunk_offsets[k] - $time);
      end
      never_good[n - codeword_base] = 1'b1;
      pulse_rx_reset(lane, rx_reset_length(lane));
      disturb_end(breaks, 1'b1, 4, 4_000_000, $sformatf("rst_rx%0d_n %0d ps after the last word of codeword %0d", lane,
                                                       chunk_offsets[k], n));
    end

    clear_meets_ring_reset();
  endtask

  // rst_core_n alone at its minimum length, released 11 to 29 ns before the pins take the AM1
  // blocks of the lanes' next marker, over six steps. The lanes keep their lock and their clocks,
  // so the top must start every lane on that marker and count no skew refusal. The block path
  // brings a marker entry from the pins to ll_aligned in at most 15.5 ns (3 rxclk cycles to the
  // elastic buffer, 4 core edges of crossing, 2 of lane pipeline, the start and the output
  // register), and a lane refused there starts a marker period (109 ns) later.
  task automatic core_reset_before_marker();
    int breaks;
    int status;
    int marker;
    longint period_bits;
    longint first;
    longint last;
    longint lead;
    longint released;
    longint rose;
    string what;
    period_bits = longint'(80 * marker_period / width + 2) * 67;
    for (int k = 0; k < 6; k++) begin
      disturb_begin(breaks);

      // the first marker whose AM1 blocks all reach the pins at least 60 ns from now
      marker = 0;
      first = 0;
      while (first < $time + 60_000) begin
        first = 64'h7FFF_FFFF_FFFF_FFFF;
        last = 0;
        for (int l = 0; l < LANES; l++) begin
          longint taken;
          taken = capture_time(l, int'((longint'(params[P_LANE_A + l]) + marker * period_bits - 1) / 64));
          first = taken < first ? taken : first;
          last = taken > last ? taken : last;
        end
        marker++;
      end
      if (last - first > 18_000) begin
        fail($sformatf("the AM1 blocks of marker %0d reach the pins over %0d ps, more than 18 ns", marker - 1, last - first));
      end

      // the earliest lane's lead steps from 11 ns to where the latest lane's reaches 29 ns
      lead = 11_000 + (18_000 - (last - first)) * k / 5;
      released = first - lead;
      what = $sformatf("rst_core_n released %0d to %0d ps before the AM1 blocks of marker %0d", lead, lead + last - first,
                       marker - 1);
      pulse_core_reset(released - 16 * longint'(core_period_ps));
      while (ll_aligned !== 1'b1 && $time < last + 20_000 + core_period_ps) begin
        @(negedge core_clk);
      end
      rose = $time - core_period_ps / 2;
      if (ll_aligned !== 1'b1 || rose > last + 20_000) begin
        fail($sformatf("%s: ll_aligned not asserted within 20 ns of the last of them", what));
      end else begin
        note($sformatf("%s: ll_aligned %0d ps after the last of them", what, rose - last));
      end
      disturb_end(breaks, 1'b0, 4, 2_000_000, what);

      snapshot(0, 300, status);
      if (status != SNAP_DONE) begin
        fail($sformatf("%s: core snapshot ends with status %0d", what, status));
      end
      ring_expect(0, TOP_SKEW_REFUSALS, 32'hFFFFFFFF, 32'd0, {what, ", SKEW_REFUSALS"});
    end
  endtask

  // a top snapshot whose tallies bracket the copy of the counters closely. at_request is taken as
  // the frame's last byte is driven and at_done 55 ns later, by when the copy has been made.
  task automatic close_snapshot(output tally_t at_request, output tally_t at_done, output int status);
    logic [47:0] frame;
    logic [31:0] value;
    longint deadline;
    frame = ring_frame(OP_WRITE, 0, SNAPSHOT, 32'd0);
    for (int i = 0; i < 6; i++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = frame[47 - 8*i -: 8];
      if (i == 5) begin
        at_request = tally_now();
      end
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
    wait_ps(45_000);
    at_done = tally_now();
    wait_ring(20);
    if (ring_replies.size() != 1 || ring_replies[0][45:44] != ST_DONE) begin
      fail("close snapshot: the SNAPSHOT write was not served");
    end
    ring_replies.delete();
    deadline = $time + 300 * longint'(ring_period_ps);
    status = SNAP_BUSY;
    while (status == SNAP_BUSY && $time < deadline) begin
      ring_read(0, SNAP_STATUS, value);
      status = int'(value[1:0]);
    end
  endtask

  // COUNTER_CLEAR to the top node with rst_ring_n asserted on the falling ring edge that drives
  // byte 3, 4 or 5 of the frame, or on the edge after byte 5, and held 160 to 200 ns. The top
  // counters must show one clear at the write, or none where the reset came first, and must count
  // the traffic through the reset.
  task automatic clear_meets_ring_reset();
    int breaks;
    int status;
    logic [47:0] frame;
    logic [31:0] values [8];
    longint asserted;
    tally_t previous_low;
    tally_t previous_high;
    tally_t clear_low;
    tally_t clear_high;
    tally_t at_request;
    tally_t at_done;
    string what;
    previous_low = tally_now();
    ring_write(0, COUNTER_CLEAR, 32'd0);
    wait_ps(100_000);
    previous_high = tally_now();

    // far enough from the last clear that the counts with and without the next one do not overlap
    wait_ps(1_200_000);
    for (int edge_index = 3; edge_index <= 6; edge_index++) begin
      what = $sformatf("COUNTER_CLEAR with rst_ring_n from ring edge %0d of its frame", edge_index);
      disturb_begin(breaks);
      frame = ring_frame(OP_WRITE, 0, COUNTER_CLEAR, 32'd0);
      for (int i = 0; i < 10; i++) begin
        @(negedge ring_clk);
        ring_in_valid = i < 6;
        ring_in_data = i < 6 ? frame[47 - 8*i -: 8] : 8'h00;
        if (i == 5) begin
          clear_low = tally_now();
        end
        if (i == edge_index) begin
          rst_ring_n = 1'b0;
          asserted = $time;
        end
      end
      clear_high = tally_now();
      wait_ps(asserted + 160_000 + random_below(40_000) - $time);
      rst_ring_n = 1'b1;
      wait_ring(5);
      ring_write(0, TOP_MARKER_PERIOD, 32'(marker_period));
      close_snapshot(at_request, at_done, status);
      if (status != SNAP_DONE) begin
        fail($sformatf("%s: core snapshot ends with status %0d", what, status));
      end
      read_counters(0, values);
      if (core_counter_misses(what, values, at_request, at_done, clear_low, clear_high, 0, 1 << 30, 0, 1'b0) == 0) begin
        note($sformatf("%s: one clear, CODEWORDS %0d", what, values[0]));
        previous_low = clear_low;
        previous_high = clear_high;
      end else if (core_counter_misses(what, values, at_request, at_done, previous_low, previous_high, 0, 1 << 30, 0, 1'b0) == 0) begin
        note($sformatf("%s: no clear, CODEWORDS %0d", what, values[0]));
      end else begin
        note($sformatf("%s: CODEWORDS with no clear would be %0d..%0d", what,
                       at_request.codewords + at_request.breaks - previous_high.codewords - previous_high.breaks,
                       at_done.codewords + at_done.breaks - previous_low.codewords - previous_low.breaks));
        void'(core_counter_misses({what, ", one clear"}, values, at_request, at_done, clear_low, clear_high, 0, 1 << 30, 0, 1'b1));
      end
      disturb_end(breaks, 1'b1, 4, 4_000_000, what);
    end
  endtask

  task automatic run_ring();
    int breaks;
    int status;
    logic [1:0] frame_status;
    logic [31:0] value;
    logic [31:0] values [8];
    logic [31:0] held_values [8];
    logic [31:0] lane7_values [8];
    logic [31:0] held;
    longint snap_start;
    longint snap_end;
    longint requested;
    ring_check_t checks [$];
    tally_t clear_low;
    tally_t clear_high;

    // reset values, before any lane runs
    rst_rx_n = '0;
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    wait_ps(100_000);
    monitor_on = 1'b1;
    ring_monitor_on = 1'b1;
    wait_ps(100_000);
    rst_ring_n = 1'b1;
    rst_core_n = 1'b1;
    wait_ring(3);
    checks.delete();
    add_check(checks, OP_READ, 0, TOP_ID, 32'h0, ST_DONE, 32'hFFFFFFFF, ID_VALUE, "ID");
    add_check(checks, OP_READ, 0, TOP_CONTROL, 32'h0, ST_DONE, 32'hFFFFFFFF, CONTROL_RESET, "CONTROL reset value");
    add_check(checks, OP_READ, 0, TOP_MARKER_PERIOD, 32'h0, ST_DONE, 32'hFFFFFFFF, 32'd1024, "MARKER_PERIOD reset value");
    add_check(checks, OP_READ, 0, TOP_STATUS, 32'h0, ST_DONE, 32'hFFFFFFFF, 32'd0, "STATUS with the lanes in reset");
    add_check(checks, OP_READ, 0, SNAP_STATUS, 32'h0, ST_DONE, 32'hFFFFFFFF, SNAP_IDLE, "SNAP_STATUS reset value");
    add_check(checks, OP_READ, 0, SNAPSHOT, 32'h0, ST_DONE, 32'hFFFFFFFF, 32'd0, "read of write-only SNAPSHOT");
    add_check(checks, OP_READ, 0, COUNTER_CLEAR, 32'h0, ST_DONE, 32'hFFFFFFFF, 32'd0, "read of write-only COUNTER_CLEAR");
    for (int address = 8; address <= 14; address++) begin
      add_check(checks, OP_READ, 0, 8'(address), 32'h0, ST_DONE, 32'hFFFFFFFF, 32'd0, "top holding register after reset");
    end
    for (int l = 0; l < LANES; l++) begin
      add_check(checks, OP_READ, l + 1, LANE_CONTROL, 32'h0, ST_DONE, 32'hFFFFFFFF, 32'h1, "LANE_CONTROL reset value");
    end
    add_check(checks, OP_READ, 6, LANE_STATUS, 32'h0, ST_DONE, 32'hFFFFFFFF, 32'd0, "LANE_STATUS with the lane in reset");
    add_check(checks, OP_READ, 6, SNAP_STATUS, 32'h0, ST_DONE, 32'hFFFFFFFF, SNAP_IDLE, "lane SNAP_STATUS reset value");
    add_check(checks, OP_READ, 6, SNAPSHOT, 32'h0, ST_DONE, 32'hFFFFFFFF, 32'd0, "read of a lane's write-only SNAPSHOT");
    for (int address = 8; address <= 13; address++) begin
      add_check(checks, OP_READ, 6, 8'(address), 32'h0, ST_DONE, 32'hFFFFFFFF, 32'd0, "lane holding register after reset");
    end
    run_checks(checks);

    // frames no node serves, and writes that change nothing
    checks.delete();
    add_check(checks, OP_READ, 0, 8'h07, 32'h12345678, ST_ERROR, 32'hFFFFFFFF, 32'h12345678, "read of an unknown address");
    add_check(checks, OP_WRITE, 3, 8'h40, 32'hCAFEF00D, ST_ERROR, 32'hFFFFFFFF, 32'hCAFEF00D, "write to an unknown address");
    add_check(checks, 2'b10, 0, TOP_CONTROL, 32'h0, ST_ERROR, 32'hFFFFFFFF, 32'h0, "reserved op 10");
    add_check(checks, 2'b11, 5, LANE_CONTROL, 32'h0, ST_ERROR, 32'hFFFFFFFF, 32'h0, "reserved op 11");
    add_check(checks, OP_READ, 9, 8'h00, 32'h0BADCAFE, ST_FREE, 32'hFFFFFFFF, 32'h0BADCAFE, "frame for node 9");
    add_check(checks, OP_WRITE, 15, TOP_CONTROL, 32'h0, ST_FREE, 32'hFFFFFFFF, 32'h0, "frame for node 15");
    add_check(checks, OP_WRITE, 0, TOP_ID, 32'h0, ST_DONE, 32'hFFFFFFFF, 32'h0, "write to ID");
    add_check(checks, OP_WRITE, 5, LANE_STATUS, 32'hFFFFFFFF, ST_DONE, 32'hFFFFFFFF, 32'hFFFFFFFF, "write to LANE_STATUS");
    run_checks(checks);
    begin
      logic [47:0] frames [$];
      logic [47:0] replies [$];
      frames.push_back({OP_WRITE, ST_DONE, 4'd0, TOP_CONTROL, 32'h00000000});
      ring_burst(frames, replies);
      if (replies.size() != 1 || replies[0] != {frames[0][47:44], frames[0][43:40] - 4'd9, frames[0][39:0]}) begin
        fail("a frame that is already served must pass unchanged");
      end
    end
    checks.delete();
    add_check(checks, OP_READ, 0, TOP_ID, 32'h0, ST_DONE, 32'hFFFFFFFF, ID_VALUE, "ID after a write");
    add_check(checks, OP_READ, 5, LANE_STATUS, 32'h0, ST_DONE, 32'hFFFFFFFF, 32'd0, "LANE_STATUS after a write");
    add_check(checks, OP_READ, 0, TOP_CONTROL, 32'h0, ST_DONE, 32'hFFFFFFFF, CONTROL_RESET, "CONTROL after frames that change nothing");
    add_check(checks, OP_READ, 5, LANE_CONTROL, 32'h0, ST_DONE, 32'hFFFFFFFF, 32'h1, "LANE_CONTROL after a reserved op");
    run_checks(checks);

    // lane enables written off and on again
    checks.delete();
    for (int l = 0; l < LANES; l++) begin
      add_check(checks, OP_WRITE, l + 1, LANE_CONTROL, 32'h0, ST_DONE, 32'h0, 32'h0, "LANE_CONTROL enable off");
      add_check(checks, OP_READ, l + 1, LANE_CONTROL, 32'h0, ST_DONE, 32'hFFFFFFFF, 32'h0, "LANE_CONTROL with the enable off");
      add_check(checks, OP_WRITE, l + 1, LANE_CONTROL, 32'h1, ST_DONE, 32'h0, 32'h0, "LANE_CONTROL enable on");
    end
    run_checks(checks);
    ring_write(0, TOP_MARKER_PERIOD, 32'hFFFFFABC);
    ring_expect(0, TOP_MARKER_PERIOD, 32'hFFFFFFFF, 32'h00000ABC, "MARKER_PERIOD field");
    ring_write(0, TOP_CONTROL, 32'hFFFF0AF6);
    ring_expect(0, TOP_CONTROL, 32'hFFFFFFFF, 32'h00000A06, "CONTROL with the reserved width, disabled");
    ring_write(0, TOP_CONTROL, CONTROL_RESET);
    ring_expect(0, TOP_CONTROL, 32'hFFFFFFFF, CONTROL_RESET, "CONTROL back to its reset value");
    ring_write(0, TOP_MARKER_PERIOD, 32'(marker_period));
    rst_rx_n = '1;
    stream_started = 1'b1;
    wait_aligned(4_000_000, "ring");
    wait_codewords(int'(params[P_CODEWORDS]), 2_000_000, "ring");

    // live status
    ring_expect(0, TOP_STATUS, 32'h00FFFF01, 32'h00FFFF01, "STATUS while aligned");
    read_lane_registers(8'hFF, LANE_STATUS, values);
    for (int l = 0; l < LANES; l++) begin
      check_range($sformatf("lane %0d LANE_STATUS", l), values[l] & 32'h3F, 32'h07 | (l << 3), 32'h07 | (l << 3));
    end


    // counter clear racing header errors on lane 2, at two phases
    if (lane_index[2] > int'(params[P_LIST + int'(params[P_LIST_COUNT]) - 1]) - 600) begin
      fail($sformatf("clear race: lane 2 at word %0d is past its header errors", lane_index[2]));
    end
    while (lane_index[2] < int'(params[P_LIST]) + 4) begin
      @(posedge core_clk);
    end
    for (int k = 0; k < 2; k++) begin
      longint clear_time;
      int low;
      int high;
      wait_ps(random_below(80_000) + k * 37_000);
      clear_time = $time;
      ring_write(3, COUNTER_CLEAR, 32'd0);
      wait_ps(150_000);
      snap_start = $time;
      snapshot(3, 300, status);
      snap_end = $time;
      if (status != SNAP_DONE) begin
        fail($sformatf("lane 2 snapshot ends with status %0d", status));
      end
      ring_read(3, LANE_HEADER_ERRORS, value);
      low = 0;
      high = 0;
      for (int i = 0; i < int'(params[P_LIST_COUNT]); i++) begin
        longint captured;
        captured = capture_ps[2*LANE_WORDS + int'(params[P_LIST + i])];
        if (captured > clear_time + 250_000 && captured < snap_start) begin
          low++;
        end
        if (captured > clear_time - 50_000 && captured < snap_end) begin
          high++;
        end
      end
      check_range($sformatf("lane 2 HEADER_ERRORS after clear %0d", k), value, low, high);
    end

    // core counter clear racing delivered codewords
    begin
      clear_low = tally_now();
      ring_write(0, COUNTER_CLEAR, 32'd0);
      wait_ps(400_000);
      clear_high = tally_now();
      check_core_counters("core counters after clear", clear_low, clear_high, 0, 0, 0);
    end

    // snapshots to stopped clocks. Every rxclk is held and the vectors wait with them, so the lanes
    // keep their framing and the run needs no vectors for the time-outs. Lane 4 takes the late
    // acknowledge and lane 2 the exit through a reset of its rx side. Lane 7 takes a clear alone.
    snapshot_lanes(8'h80, "lane 7 before its clear");
    read_counters(8, lane7_values);
    if (lane7_values[0] == 32'd0 && lane7_values[1] == 32'd0) begin
      fail("lane 7 HEADER_ERRORS and SLIPS read 0 before its clear, so the clear cannot be seen");
    end
    wait_lane_word(4, int'(params[P_EVENT]) - 200, "held values");
    snapshot_lanes(8'h14, "lanes 2 and 4 before the clocks stop");
    ring_read(5, LANE_HEADER_ERRORS, held);
    wait_lane_word(4, int'(params[P_EVENT + 1]) + 16, "held values");
    disturb_begin(breaks);
    hold_when_stopped = 1'b1;
    stop_lanes(8'hFF);
    read_counters(3, held_values);
    if (held_values[0] == 32'd0) begin
      fail("lane 2 HEADER_ERRORS reads 0 before its reset, so the reset of its holding registers cannot be seen");
    end
    checks.delete();
    add_check(checks, OP_WRITE, 5, SNAPSHOT, 32'd0, ST_DONE, 32'h0, 32'h0, "lane 4 snapshot to a stopped rxclk");
    add_check(checks, OP_WRITE, 3, SNAPSHOT, 32'd0, ST_DONE, 32'h0, 32'h0, "lane 2 snapshot to a stopped rxclk");
    run_checks(checks);
    requested = $time;
    wait_ps(200 * longint'(ring_period_ps));
    // a second write to lane 4 while busy is ignored and does not move its time-out
    checks.delete();
    add_check(checks, OP_WRITE, 5, SNAPSHOT, 32'd0, ST_DONE, 32'h0, 32'h0, "lane 4 snapshot written while busy");
    add_check(checks, OP_READ, 5, SNAP_STATUS, 32'h0, ST_DONE, 32'hFFFFFFFF, SNAP_BUSY, "lane 4 200 ring cycles into a stalled snapshot");
    add_check(checks, OP_READ, 3, SNAP_STATUS, 32'h0, ST_DONE, 32'hFFFFFFFF, SNAP_BUSY, "lane 2 200 ring cycles into a stalled snapshot");
    run_checks(checks);
    wait_ps(requested + 300 * longint'(ring_period_ps) - $time);
    checks.delete();
    add_check(checks, OP_READ, 5, SNAP_STATUS, 32'h0, ST_DONE, 32'hFFFFFFFF, SNAP_TIMEOUT, "lane 4 snapshot to a stopped rxclk, 300 ring cycles on");
    add_check(checks, OP_READ, 3, SNAP_STATUS, 32'h0, ST_DONE, 32'hFFFFFFFF, SNAP_TIMEOUT, "lane 2 snapshot to a stopped rxclk, 300 ring cycles on");
    run_checks(checks);
    ring_expect(5, LANE_HEADER_ERRORS, 32'hFFFFFFFF, held, "HEADER_ERRORS held over a time-out");

    // with the timed-out request unanswered, each later SNAPSHOT reads 3 at once and is not sent.
    // Five of them over more than a time-out cover the fourth after the last answered request,
    // which a wrapping request number would complete with the old values.
    for (int k = 0; k < 5; k++) begin
      snapshot_refused(5, LANE_HEADER_ERRORS, held, $sformatf("lane 4 snapshot %0d after a time-out", k + 1));
      snapshot_refused(3, LANE_HEADER_ERRORS, held_values[0], $sformatf("lane 2 snapshot %0d after a time-out", k + 1));
      wait_ring(60);
    end
    checks.delete();
    add_check(checks, OP_READ, 5, SNAP_STATUS, 32'h0, ST_DONE, 32'hFFFFFFFF, SNAP_TIMEOUT, "lane 4 status after refused snapshots");
    add_check(checks, OP_READ, 5, LANE_HEADER_ERRORS, 32'h0, ST_DONE, 32'hFFFFFFFF, held, "lane 4 HEADER_ERRORS after refused snapshots");
    add_check(checks, OP_READ, 3, SNAP_STATUS, 32'h0, ST_DONE, 32'hFFFFFFFF, SNAP_TIMEOUT, "lane 2 status after refused snapshots");
    run_checks(checks);

    // rst_rx2_n at its minimum length with rxclk2 running. Every lane gets the same edges, so
    // lane 4 answers its timed-out request at the same time and the lanes keep their skew.
    disturb_recent(2);
    rst_rx_n[2] = 1'b0;
    burst_lanes(20);
    snapshot_refused(3, SNAP_STATUS, SNAP_TIMEOUT, "lane 2 snapshot during its rx reset");
    rst_rx_n[2] = 1'b1;
    burst_lanes(8);
    wait_ring(10);

    // the late acknowledge leaves SNAP_STATUS at 3 and fills the holding registers, and the reset
    // leaves them at 0
    ring_expect(5, SNAP_STATUS, 32'hFFFFFFFF, SNAP_TIMEOUT, "lane 4 status after its late acknowledge");
    ring_expect(5, LANE_HEADER_ERRORS, 32'hFFFFFFFF, held + params[P_EVENT + 2], "HEADER_ERRORS taken by the late acknowledge");
    ring_expect(3, SNAP_STATUS, 32'hFFFFFFFF, SNAP_TIMEOUT, "lane 2 status after its rx reset");
    read_counters(3, values);
    for (int i = 0; i < 6; i++) begin
      check_range($sformatf("lane 2 holding register %0d after its rx reset", 8 + i), values[i], 0, 0);
    end

    // both nodes send again. Lane 4's snapshot and clear wait for the stopped clock and take effect
    // in the order written. Lane 2's request is absorbed by a second rx reset and is done when the
    // reset ends, within the time-out. Lane 7's clear must be held until rxclk7 runs again, here
    // many ring cycles later in the burst below.
    checks.delete();
    add_check(checks, OP_WRITE, 5, SNAPSHOT, 32'd0, ST_DONE, 32'h0, 32'h0, "lane 4 snapshot after its late acknowledge");
    add_check(checks, OP_WRITE, 5, COUNTER_CLEAR, 32'd0, ST_DONE, 32'h0, 32'h0, "lane 4 clear behind a waiting snapshot");
    add_check(checks, OP_WRITE, 8, COUNTER_CLEAR, 32'd0, ST_DONE, 32'h0, 32'h0, "lane 7 clear to a stopped rxclk");
    add_check(checks, OP_WRITE, 3, SNAPSHOT, 32'd0, ST_DONE, 32'h0, 32'h0, "lane 2 snapshot after its rx reset");
    add_check(checks, OP_READ, 5, SNAP_STATUS, 32'h0, ST_DONE, 32'hFFFFFFFF, SNAP_BUSY, "lane 4 snapshot sent after its late acknowledge");
    add_check(checks, OP_READ, 3, SNAP_STATUS, 32'h0, ST_DONE, 32'hFFFFFFFF, SNAP_BUSY, "lane 2 snapshot sent after its rx reset");
    run_checks(checks);
    disturb_recent(2);
    rst_rx_n[2] = 1'b0;
    burst_lanes(20);
    ring_expect(3, SNAP_STATUS, 32'hFFFFFFFF, SNAP_BUSY, "lane 2 snapshot absorbed by its rx reset");
    rst_rx_n[2] = 1'b1;
    start_lanes(8'hFF);
    hold_when_stopped = 1'b0;
    wait_ps(300_000);
    ring_expect(5, SNAP_STATUS, 32'hFFFFFFFF, SNAP_DONE, "snapshot written before a clear, clock back");
    ring_expect(5, LANE_HEADER_ERRORS, 32'hFFFFFFFF, held + params[P_EVENT + 2], "HEADER_ERRORS of the snapshot before the clear");
    ring_expect(3, SNAP_STATUS, 32'hFFFFFFFF, SNAP_DONE, "snapshot absorbed by an rx reset, reset over");
    ring_expect(3, LANE_HEADER_ERRORS, 32'hFFFFFFFF, 32'd0, "HEADER_ERRORS of a snapshot absorbed by an rx reset");
    snapshot_lanes(8'h90, "lanes 4 and 7 after the clocks returned");
    read_counters(8, values);
    for (int i = 0; i < 6; i++) begin
      if (lane7_values[i] != 32'd0) begin
        check_range($sformatf("lane 7 holding register %0d after a clear to its stopped rxclk", 8 + i), values[i], 0, 0);
      end
    end
    ring_expect(5, LANE_HEADER_ERRORS, 32'hFFFFFFFF, 32'd0, "HEADER_ERRORS after the clear");
    disturb_end(breaks, 1'b1, int'(params[P_CODEWORDS]), 4_000_000, "clocks back");

    // width and mask writes are ignored while enabled
    ring_write(0, TOP_CONTROL, 32'h00000F03);
    ring_expect(0, TOP_CONTROL, 32'h0000FFFF, CONTROL_RESET, "CONTROL after a width write while enabled");
    wait_codewords(run_length + 4, 1_000_000, "after an ignored width write");

    // disable with a new width and mask in one write, then enable at x8 again. A codeword in readout
    // when the change reaches the core must still end with its own FEC blocks dropped. The frame start
    // is stepped by 1 ns against the end of the codeword before it, over one codeword period, so the
    // change lands near each cycle of the readout in turn, including the cycle in which one starts.
    begin
      logic [31:0] narrow;
      disturb_begin(breaks);
      ring_write(0, TOP_CONTROL, 32'h00000F02);
      ring_expect(0, TOP_CONTROL, 32'hFFFFFFFF, 32'h00000F02, "CONTROL after disable with a new width");
      if (ll_aligned !== 1'b0) begin
        fail("ll_aligned high with the receiver disabled");
      end
      ring_write(0, TOP_CONTROL, CONTROL_RESET);
      disturb_end(breaks, 1'b1, 2, 4_000_000, "receiver enabled again");
      for (int k = 0; k < 26; k++) begin
        narrow = k % 2 == 0 ? 32'h00000F02 : 32'h00000100;
        disturb_begin(breaks);
        start_frame_after_codeword(12_000 + k * 1_000);
        begin
          logic [47:0] frames [$];
          logic [47:0] replies [$];
          frames.push_back(ring_frame(OP_WRITE, 0, TOP_CONTROL, narrow));
          frames.push_back(ring_frame(OP_WRITE, 0, TOP_CONTROL, CONTROL_RESET));
          ring_burst(frames, replies);
        end
        disturb_end(breaks, 1'b1, 2, 4_000_000, $sformatf("width change %0d ns after a codeword end", 12 + k));
      end
    end
    ring_expect(0, TOP_CONTROL, 32'hFFFFFFFF, CONTROL_RESET, "CONTROL enabled again");

    // a marker period that does not match the line makes each alignment end at the next marker. A
    // new period that lands while aligned must end the alignment with a break beat and realign.
    disturb_begin(breaks);
    ring_write(0, TOP_MARKER_PERIOD, 32'(2 * marker_period));
    wait_core(300);
    while (ll_aligned !== 1'b1) begin
      @(negedge core_clk);
    end
    ring_write(0, TOP_MARKER_PERIOD, 32'(marker_period));
    disturb_end(breaks, 1'b1, int'(params[P_CODEWORDS]), 4_000_000, "marker period changed back");

    // relock one lane, then disable every lane
    snapshot_lanes(8'hFF, "lock losses before");
    read_lane_registers(8'hFF, LANE_LOCK_LOSSES, held_values);
    disturb_begin(breaks);
    ring_write(7, LANE_CONTROL, 32'h3);
    ring_expect(7, LANE_CONTROL, 32'h3, 32'h1, "LANE_CONTROL after relock");
    disturb_end(breaks, 1'b1, int'(params[P_CODEWORDS]), 4_000_000, "lane 6 relock");
    disturb_begin(breaks);
    checks.delete();
    for (int l = 0; l < LANES; l++) begin
      add_check(checks, OP_WRITE, l + 1, LANE_CONTROL, 32'h0, ST_DONE, 32'h0, 32'h0, "lane disable");
    end
    run_checks(checks);
    wait_core(200);
    ring_expect(0, TOP_STATUS, 32'h0000FF01, 32'h0, "STATUS with every lane disabled");
    read_lane_registers(8'hFF, LANE_STATUS, values);
    for (int l = 0; l < LANES; l++) begin
      check_range($sformatf("lane %0d LANE_STATUS marker lock while disabled", l), values[l] & 32'h2, 0, 0);
    end
    checks.delete();
    for (int l = 0; l < LANES; l++) begin
      add_check(checks, OP_READ, l + 1, LANE_CONTROL, 32'h0, ST_DONE, 32'hFFFFFFFF, 32'h0, "LANE_CONTROL while disabled");
      add_check(checks, OP_WRITE, l + 1, LANE_CONTROL, 32'h1, ST_DONE, 32'h0, 32'h0, "lane enable");
    end
    run_checks(checks);
    disturb_end(breaks, 1'b1, int'(params[P_CODEWORDS]), 4_000_000, "lanes enabled again");
    snapshot_lanes(8'hFF, "lock losses");
    read_lane_registers(8'hFF, LANE_LOCK_LOSSES, values);
    for (int l = 0; l < LANES; l++) begin
      int expected;
      expected = int'(held_values[l]) + (l == 6 ? 2 : 1);
      check_range($sformatf("lane %0d LOCK_LOSSES after relock and disable", l), values[l], expected, expected);
    end
    check_core_counters("core counters", clear_low, clear_high, 0, 1 << 30, 0);
  endtask

  task automatic run_fallback();
    int breaks;
    bring_up();
    wait_aligned(4_000_000, "fallback");
    wait_codewords(int'(params[P_CODEWORDS]), 2_000_000, "fallback at x8");

    // the transmitter falls back to x4 with no reset; the receiver is disabled, set to x4, enabled
    wait_lane_word(0, int'(params[P_SWITCH_WORD]) - 400, "fallback");
    disturb_begin(breaks);
    ring_write(0, TOP_CONTROL, {16'd0, 8'hFF, 5'd0, WIDTH_X8, 1'b0});
    ring_write(0, TOP_CONTROL, {16'd0, 8'hFF, 5'd0, WIDTH_X4, 1'b0});
    wait_lane_word(0, int'(params[P_SWITCH_WORD]), "fallback");
    ring_write(0, TOP_CONTROL, {16'd0, 8'hFF, 5'd0, WIDTH_X4, 1'b1});
    width = 4;
    disturb_end(breaks, 1'b1, int'(params[P_CODEWORDS]), 6_000_000, "x4 after fallback");
  endtask

  // watchdog
  longint watchdog_ps = 60_000_000;

  initial begin
    wait (clocks_go);
    #(watchdog_ps);
    fail($sformatf("watchdog: run %s still going after %0d ns", test_name, watchdog_ps / 1000));
    finish_run();
  end

  initial begin
    #(200_000_000);
    $display("BENCH FAIL");
    $finish;
  end

  task automatic finish_run();
    if (finishing) begin
      return;
    end
    finishing = 1'b1;
    for (int l = 0; l < LANES; l++) begin
      if (lane_index[l] >= words_per_lane && words_per_lane > 0 && lane_period_ps[l] > 0) begin
        fail($sformatf("lane %0d ran past the %0d words of its vectors", l, words_per_lane));
      end
    end
    note($sformatf("run %s: %0d codewords delivered, %0d bad, %0d break beats, ll_aligned fell %0d times, lane 0 at word %0d of %0d",
                   test_name, delivered_codewords, bad_codewords_seen, break_beats, aligned_falls, lane_index[0], words_per_lane));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  function automatic bit load_case();
    int file;
    string path;
    string names [4] = '{"params.hex", "lanes.hex", "codewords.hex", "beats.hex"};
    foreach (names[i]) begin
      path = {case_folder, "/", names[i]};
      file = $fopen(path, "r");
      if (file == 0) begin
        fail($sformatf("cannot open %s", path));
        return 1'b0;
      end
      $fclose(file);
    end
    for (int i = 0; i < PARAM_WORDS; i++) begin
      params[i] = 32'd0;
    end
    $readmemh({case_folder, "/params.hex"}, params);
    $readmemh({case_folder, "/lanes.hex"}, line_mem);
    $readmemh({case_folder, "/codewords.hex"}, codeword_mem);
    $readmemh({case_folder, "/beats.hex"}, beat_mem);
    width = int'(params[P_WIDTH]);
    marker_period = int'(params[P_MARKER_PERIOD]);
    words_per_lane = int'(params[P_WORDS]);
    codeword_base = int'(params[P_BASE]);
    codeword_count = int'(params[P_COUNT]);
    if (words_per_lane > LANE_WORDS || codeword_count > MAX_CODEWORDS || codeword_count == 0) begin
      fail($sformatf("case %s holds %0d words a lane and %0d codewords", case_folder, words_per_lane, codeword_count));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // the sign-off command appends the first clock's period; it is applied to whichever clock it fits
  task automatic apply_period_plusarg();
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      if (period_ns > 0.98 && period_ns < 1.02) begin
        core_period_ps = int'(period_ns * 1000.0);
      end else if (period_ns > 2.43 && period_ns < 2.54) begin
        for (int l = 0; l < LANES; l++) begin
          lane_period_ps[l] = int'(period_ns * 1000.0);
        end
      end else if (period_ns > 9.8 && period_ns < 10.2) begin
        ring_period_ps = int'(period_ns * 1000.0);
      end else begin
        fail($sformatf("+period_ns=%f fits none of the clocks", period_ns));
      end
    end
  endtask

  // gate-level runs fill uninitialised variables with random values
  task automatic clear_state();
    for (int i = 0; i < LANES*LANE_WORDS; i++) begin
      capture_ps[i] = 0;
      disturbed[i] = 1'b0;
    end
    for (int i = 0; i < MAX_CODEWORDS; i++) begin
      first_beat_cycle[i] = 0;
      kept_blocks[i] = 0;
      delivered[i] = 1'b0;
      never_good[i] = 1'b0;
    end
    for (int l = 0; l < LANES; l++) begin
      lane_period_ps[l] = 2482;
      lane_phase_ps[l] = 0;
      lane_stopped[l] = 1'b0;
      lane_burst[l] = 0;
      lane_skip[l] = 0;
      lane_edge_ps[l] = 0;
      lane_index[l] = 0;
      disturb_until[l] = -1;
    end
  endtask

  initial begin
    clear_state();
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    trace = $test$plusargs("trace");
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = seed * 32'h9E3779B9 + 32'h12345;
    if (random_state == 0) begin
      random_state = 1;
    end
    case_folder = {"tests/cases/", test_name};
    if (!load_case()) begin
      finish_run();
    end
    for (int l = 0; l < LANES; l++) begin
      lane_period_ps[l] = 2482 - random_below(3);
      lane_phase_ps[l] = random_below(2482);
    end
    ring_phase_ps = 1000 + random_below(8000);
    setup_run();
    apply_period_plusarg();
    for (int l = 0; l < LANES; l++) begin
      lane_period_ps[l] = lane_period_ps[l] < 100 ? 100 : lane_period_ps[l];
    end
    note($sformatf("run %s seed %0d: x%0d, M %0d, %0d words a lane, codewords %0d..%0d",
                   test_name, seed, width, marker_period, words_per_lane, codeword_base, codeword_base + codeword_count - 1));
    clocks_go = 1'b1;
    run_test();
    wait_core(20);
    finish_run();
  end

  // stop early once something has failed
  initial begin
    wait (clocks_go);
    wait (errors != 0);
    wait_ps(300_000);
    finish_run();
  end

endmodule
