// ----------------------------------------------------------------------
// arc_tb.sv            Self-checking top-level testbench of arc_top
// ----------------------------------------------------------------------
`timescale 1ns/1ps

module arc_tb;

  // ----------------------------------------------------------------------
  // Sizes and codes
  // ----------------------------------------------------------------------
  localparam int          STIM_DEPTH      = 16384;
  localparam int          EXPECT_DEPTH    = 8192;
  localparam int          SEGMENTS        = 8;
  localparam int          MARKS           = 4;
  localparam int          TILES           = 64;
  localparam int          RESET_CYCLES    = 24;
  localparam int          SEARCH_CYCLES   = 6000;
  localparam longint      TILE_CEILING    = 21000;
  localparam int          REPORT_LIMIT    = 10;
  localparam logic [63:0] CUT_WORD        = 64'h3000_0000_0000_0001;
  localparam real         FABRIC_PERIOD   = 0.83333;

  typedef enum int {READY_ALWAYS, READY_LOW, READY_RANDOM, READY_STOP_AT, READY_TRICKLE} ready_mode_t;
  typedef enum int {CHECK_NORMAL, CHECK_OFFER, CHECK_CUT} check_mode_t;

  // ----------------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------------
  real  core_period = 0.68966;
  logic core_clk    = 1'b0;
  logic fabric_clk  = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    fork
      forever #(core_period / 2.0) core_clk = ~core_clk;
      forever #(FABRIC_PERIOD / 2.0) fabric_clk = ~fabric_clk;
    join_none
  end

  longint core_cycle = 0;

  always @(posedge core_clk) core_cycle <= core_cycle + 1;

  // ----------------------------------------------------------------------
  // Design
  // ----------------------------------------------------------------------
  logic         core_rst_n    = 1'b0;
  logic         fabric_rst_n  = 1'b0;
  logic [127:0] s_axis_tdata  = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tlast  = 1'b0;
  logic         s_axis_tready;
  logic [63:0]  m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic         m_axis_tready = 1'b0;
  logic [35:0]  scan_out;

  arc_top dut (
    .core_clk      (core_clk),
    .fabric_clk    (fabric_clk),
    .core_rst_n    (core_rst_n),
    .fabric_rst_n  (fabric_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (36'd0),
    .scan_out      (scan_out)
  );

  // ----------------------------------------------------------------------
  // Cases
  // ----------------------------------------------------------------------
  logic [128:0] stim_memory   [STIM_DEPTH];
  logic [64:0]  expect_memory [EXPECT_DEPTH];
  logic [31:0]  mark_memory   [MARKS + 1];

  string segment_name        [SEGMENTS];
  int    segment_count       = 0;
  int    segment_stim_first  [SEGMENTS];
  int    segment_stim_end    [SEGMENTS];
  int    segment_expect_first[SEGMENTS];
  int    segment_expect_end  [SEGMENTS];
  int    segment_mark        [SEGMENTS][MARKS];

  task automatic load_segments();
    int stim_base   = 0;
    int expect_base = 0;
    for (int k = 0; k < segment_count; k++) begin
      string directory = {"tests/cases/", segment_name[k], "/"};

      stim_memory[stim_base] = '0;
      $readmemh({directory, "stim.hex"}, stim_memory, stim_base);
      segment_stim_first[k] = stim_base + 1;
      segment_stim_end[k]   = stim_base + 1 + int'(stim_memory[stim_base]);
      stim_base             = segment_stim_end[k];

      expect_memory[expect_base] = '0;
      $readmemh({directory, "expect.hex"}, expect_memory, expect_base);
      segment_expect_first[k] = expect_base + 1;
      segment_expect_end[k]   = expect_base + 1 + int'(expect_memory[expect_base]);
      expect_base             = segment_expect_end[k];

      for (int m = 0; m <= MARKS; m++) mark_memory[m] = '0;
      $readmemh({directory, "marks.hex"}, mark_memory);
      for (int m = 0; m < MARKS; m++)
        segment_mark[k][m] = (m < int'(mark_memory[0])) ? int'(mark_memory[m + 1]) : -1;

      if (segment_stim_end[k] <= segment_stim_first[k] && segment_expect_end[k] <= segment_expect_first[k])
        fail($sformatf("case %s is empty or missing", segment_name[k]));
      if (stim_base >= STIM_DEPTH || expect_base >= EXPECT_DEPTH)
        fail("cases do not fit the bench's memories");
    end
  endtask

  // ----------------------------------------------------------------------
  // Verdict
  // ----------------------------------------------------------------------
  string test_name     = "workload";
  int    error_total   = 0;
  bit    checking      = 1'b0;
  real   deadline_ns   = 100000.0;
  real   watchdog_ns   = 0.0;

  function automatic void fail(string message);
    error_total++;
    if (error_total <= REPORT_LIMIT)
      $display("arc_tb: %0.3f ns: %s", $realtime, message);
  endfunction

  task automatic finish_run();
    if (error_total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("arc_tb: %0d errors in run %s", error_total, test_name);
      $display("BENCH FAIL");
      $error("run %s failed", test_name);
    end
    $finish;
  endtask

  // Watchdog
  initial begin
    forever begin
      #1000;
      if ($realtime > (watchdog_ns > 0.0 ? watchdog_ns : deadline_ns)) begin
        fail($sformatf("watchdog: run %s not done at %0.0f ns", test_name, $realtime));
        report_progress();
        finish_run();
      end
    end
  end

  // ----------------------------------------------------------------------
  // Stream state
  // ----------------------------------------------------------------------
  // input driver
  int          drive_pointer      = 0;
  int          drive_segment      = 0;
  int          beats_sent         = 0;
  int          drive_limit        = 0;
  bit          drive_enable       = 1'b0;
  bit          offering           = 1'b0;
  int          gap_percent        = 0;
  int          long_gap_percent   = 0;
  int          long_gap_cycles    = 0;
  int          gap_count          = 0;
  bit          input_open         = 1'b0;
  logic [7:0]  input_type         = '0;
  real         first_beat_ns      = -1.0;

  // output ready
  ready_mode_t ready_mode         = READY_LOW;
  int          ready_low_percent  = 0;
  int          stall_chance       = 0;
  int          stall_cycles       = 0;
  int          stall_count        = 0;
  int          ready_stop_at      = 0;
  int          burst_left         = 0;

  // output checker
  check_mode_t check_mode         = CHECK_NORMAL;
  int          check_segment      = 0;
  int          expect_pointer     = 0;
  bit          output_open        = 1'b0;
  bit          held_valid         = 1'b0;
  logic [64:0] held_word          = '0;
  real         last_word_ns       = 0.0;
  int          words_total        = 0;

  // reset rules
  int          core_reset_edges   = 0;
  bit          ready_wait         = 1'b0;
  int          ready_wait_edges   = 0;
  bit          first_cycle_watch  = 1'b0;

  // tile times
  longint      tile_last_cycle    [TILES];
  longint      status_cycle       [TILES];
  int          tiles_in           = 0;
  int          statuses_out       = 0;

  function automatic string word_text(logic [64:0] word);
    return $sformatf("%h tlast %0d", word[63:0], word[64]);
  endfunction

  function automatic void report_progress();
    int beats_total = 0;
    for (int k = 0; k < segment_count; k++)
      beats_total += segment_stim_end[k] - segment_stim_first[k];
    $display("arc_tb: case %s, %0d of %0d words taken, %0d beats sent of %0d in all cases",
             segment_name[check_segment],
             expect_pointer - segment_expect_first[check_segment],
             segment_expect_end[check_segment] - segment_expect_first[check_segment],
             beats_sent, beats_total);
  endfunction

  function automatic void compare_expected(logic [64:0] word);
    logic [64:0] expected;
    if (expect_pointer >= segment_expect_end[check_segment]) begin
      fail($sformatf("extra word after the last of %s: %s", segment_name[check_segment], word_text(word)));
      return;
    end
    expected = expect_memory[expect_pointer];
    if (word !== expected)
      fail($sformatf("%s word %0d: expected %s, got %s", segment_name[check_segment],
                     expect_pointer - segment_expect_first[check_segment],
                     word_text(expected), word_text(word)));
    expect_pointer++;
  endfunction

  function automatic void next_segment();
    if (check_segment + 1 < segment_count) begin
      check_segment++;
      expect_pointer = segment_expect_first[check_segment];
    end else begin
      fail("no case left for the checker");
    end
    check_mode = CHECK_NORMAL;
  endfunction

  function automatic void take_word(logic [64:0] word);
    case (check_mode)
      CHECK_OFFER: begin
        compare_expected(word);
        check_mode = word[64] ? CHECK_NORMAL : CHECK_CUT;
        if (word[64])
          next_segment();
      end
      CHECK_CUT: begin
        if (word !== {1'b1, CUT_WORD})
          fail($sformatf("%s: expected the cut word, got %s", segment_name[check_segment], word_text(word)));
        next_segment();
      end
      default: begin
        compare_expected(word);
      end
    endcase
    output_open = !word[64];
  endfunction

  // ----------------------------------------------------------------------
  // Fabric side: driver, ready and checks
  // ----------------------------------------------------------------------
  always @(posedge fabric_clk) begin
    bit input_transfer;
    bit output_transfer;
    logic [64:0] output_word;

    input_transfer  = s_axis_tvalid && s_axis_tready;
    output_transfer = m_axis_tvalid && m_axis_tready;
    output_word     = {m_axis_tlast, m_axis_tdata};

    // reset rules
    if (checking && !fabric_rst_n) begin
      if (s_axis_tready)
        fail("s_axis_tready high during a fabric reset");
      if (m_axis_tvalid || m_axis_tlast)
        fail("m_axis_tvalid or m_axis_tlast high during a fabric reset");
    end

    if (!core_rst_n)
      core_reset_edges++;
    else
      core_reset_edges = 0;
    if (checking && core_reset_edges > 4 && s_axis_tready)
      fail($sformatf("s_axis_tready high %0d fabric cycles into a core reset", core_reset_edges));

    if (ready_wait && core_rst_n && fabric_rst_n) begin
      ready_wait_edges++;
      if (s_axis_tready) begin
        if (ready_wait_edges > 64)
          $display("arc_tb: %0.3f ns: s_axis_tready high %0d fabric cycles after the reset's end", $realtime, ready_wait_edges);
        if (first_cycle_watch && !s_axis_tvalid)
          fail("bench offered no beat in the first cycle of s_axis_tready");
        ready_wait        = 1'b0;
        first_cycle_watch = 1'b0;
      end else if (ready_wait_edges == 65) begin
        fail("s_axis_tready not high within 64 fabric cycles of the reset's end");
      end
    end

    // output stream rules
    if (checking && fabric_rst_n) begin
      if (held_valid && !(m_axis_tvalid && {m_axis_tlast, m_axis_tdata} === held_word))
        fail($sformatf("output word %s changed or withdrawn before its transfer", word_text(held_word)));
      if (output_transfer) begin
        take_word(output_word);
        words_total++;
        if (burst_left > 0)
          burst_left--;
        last_word_ns = $realtime;
        if (output_word[63:60] == 4'h1 && output_word[64] && statuses_out < TILES) begin
          status_cycle[statuses_out] = core_cycle;
          statuses_out++;
        end
      end
      held_valid = m_axis_tvalid && !m_axis_tready;
      held_word  = output_word;
    end else begin
      held_valid = 1'b0;
    end

    // input bookkeeping
    if (input_transfer) begin
      if (!input_open)
        input_type = s_axis_tdata[7:0];
      if (first_beat_ns < 0.0)
        first_beat_ns = $realtime;
      if (s_axis_tlast && (input_open ? input_type : s_axis_tdata[7:0]) == 8'h03 && tiles_in < TILES) begin
        tile_last_cycle[tiles_in] = core_cycle;
        tiles_in++;
      end
      input_open = !s_axis_tlast;
      beats_sent++;
      drive_pointer++;
      offering = 1'b0;
      if (drive_pointer == segment_stim_end[drive_segment] && drive_segment + 1 < segment_count) begin
        drive_segment++;
        drive_pointer = segment_stim_first[drive_segment];
      end
    end

    // input driver
    if (!offering) begin
      if (gap_count > 0) begin
        gap_count--;
      end else if (drive_enable && drive_pointer < drive_limit) begin
        if (long_gap_percent > 0 && $urandom_range(999) < 10 * long_gap_percent)
          gap_count = $urandom_range(long_gap_cycles, 20);
        else if (gap_percent > 0 && $urandom_range(99) < gap_percent)
          gap_count = $urandom_range(3);
        else
          offering = 1'b1;
      end
    end
    s_axis_tvalid <= offering;
    s_axis_tdata  <= offering ? stim_memory[drive_pointer][127:0] : '0;
    s_axis_tlast  <= offering ? stim_memory[drive_pointer][128] : 1'b0;

    // output ready
    case (ready_mode)
      READY_ALWAYS:  m_axis_tready <= 1'b1;
      READY_LOW:     m_axis_tready <= 1'b0;
      READY_STOP_AT: m_axis_tready <= (expect_pointer - segment_expect_first[check_segment]) < ready_stop_at;
      READY_TRICKLE: begin
        if (stall_count > 0) begin
          stall_count--;
          m_axis_tready <= 1'b0;
        end else if (burst_left == 0) begin
          stall_count = $urandom_range(stall_cycles, 8);
          burst_left  = $urandom_range(6, 1);
          m_axis_tready <= 1'b0;
        end else begin
          m_axis_tready <= 1'b1;
        end
      end
      default: begin
        if (stall_count > 0) begin
          stall_count--;
          m_axis_tready <= 1'b0;
        end else if (stall_chance > 0 && $urandom_range(9999) < stall_chance) begin
          stall_count = $urandom_range(stall_cycles, 100);
          m_axis_tready <= 1'b0;
        end else begin
          m_axis_tready <= $urandom_range(99) >= ready_low_percent;
        end
      end
    endcase
  end

  // ----------------------------------------------------------------------
  // Sequencer tasks
  // ----------------------------------------------------------------------
  task automatic fabric_cycles(int count);
    repeat (count) @(negedge fabric_clk);
  endtask

  function automatic int words_taken(int k);
    if (check_segment > k)
      return segment_expect_end[k] - segment_expect_first[k];
    if (check_segment < k)
      return 0;
    return expect_pointer - segment_expect_first[k];
  endfunction

  task automatic wait_words(int k, int count);
    while (words_taken(k) < count) @(negedge fabric_clk);
  endtask

  task automatic wait_segment(int k);
    wait_words(k, segment_expect_end[k] - segment_expect_first[k]);
  endtask

  task automatic wait_sent(int pointer);
    while (drive_pointer < pointer) @(negedge fabric_clk);
  endtask

  // Returns early when the beats are not all taken within the given time.
  task automatic wait_sent_within(int pointer, int cycles);
    for (int i = 0; i < cycles && drive_pointer < pointer; i++) @(negedge fabric_clk);
  endtask

  task automatic wait_input_blocked();
    while (s_axis_tready) @(negedge fabric_clk);
  endtask

  task automatic drive(int limit);
    drive_limit = limit;
  endtask

  task automatic release_resets();
    string which = !core_rst_n && !fabric_rst_n ? "both resets" : !core_rst_n ? "core reset" : "fabric reset";
    if (checking)
      $display("arc_tb: %0.3f ns: %s released", $realtime, which);
    core_rst_n        = 1'b1;
    fabric_rst_n      = 1'b1;
    ready_wait        = 1'b1;
    ready_wait_edges  = 0;
  endtask

  // The design's assertions hold only once its registers have been reset.
  // A netlist run starts them from random values, so the assertions stay
  // off until the first reset has been held for its full length.
  initial $assertoff;

  task automatic power_on_reset();
    core_rst_n   = 1'b0;
    fabric_rst_n = 1'b0;
    fabric_cycles(8);
    drive_enable = 1'b1;
    fabric_cycles(8);
    checking = 1'b1;
    fabric_cycles(RESET_CYCLES - 16);
    first_cycle_watch = drive_limit > drive_pointer;
    $asserton;
    release_resets();
  endtask

  // The checker first takes the word on offer, then a cut word if that
  // word leaves a packet open, and then the next case.
  task automatic assert_core_reset();
    if (m_axis_tvalid)
      check_mode = CHECK_OFFER;
    else if (output_open)
      check_mode = CHECK_CUT;
    else
      next_segment();
    core_rst_n = 1'b0;
    $display("arc_tb: %0.3f ns: core reset asserted", $realtime);
  endtask

  task automatic assert_fabric_reset();
    fabric_rst_n = 1'b0;
    $display("arc_tb: %0.3f ns: fabric reset asserted", $realtime);
    drive_enable = 1'b0;
    offering     = 1'b0;
    gap_count    = 0;
    input_open   = 1'b0;
    output_open  = 1'b0;
    next_segment();
  endtask

  // ----------------------------------------------------------------------
  // Runs
  // ----------------------------------------------------------------------
  task automatic run_plain();
    drive(segment_stim_end[0]);
    power_on_reset();
    wait_segment(0);
  endtask

  task automatic run_workload();
    longint longest = 0;
    longint bound;
    real    idle_start;

    // The watchdog leaves room for a slice far over its budget, so that the
    // run still judges every word and the figure shows the miss.
    ready_mode  = READY_ALWAYS;
    deadline_ns = 800000.0;
    run_plain();

    // Per-slice time seen at the ports, conservative because it adds the
    // dispatch and the result path to the slice's own time. A tile counts
    // from the later of its tlast and the status word of the tile four
    // earlier, whose slice it waits for when all four are busy, to its own
    // status word.
    for (int i = 0; i < tiles_in && i < statuses_out; i++) begin
      longint start = tile_last_cycle[i];
      if (i >= 4 && status_cycle[i - 4] > start)
        start = status_cycle[i - 4];
      bound = status_cycle[i] - start;
      $display("arc_tb: workload tile %0d: %0d core cycles", i, bound);
      if (bound > TILE_CEILING)
        fail($sformatf("workload: tile %0d took %0d core cycles, over the ceiling of %0d", i, bound, TILE_CEILING));
      if (bound > longest)
        longest = bound;
    end
    if (tiles_in < 10 || statuses_out != tiles_in)
      fail($sformatf("workload: %0d tiles in, %0d status words out", tiles_in, statuses_out));

    idle_start  = last_word_ns + 100.0;
    deadline_ns = idle_start + 2500.0;
    #(idle_start + 2000.0 - $realtime);
    if (words_total != segment_expect_end[0] - segment_expect_first[0])
      fail("output words during the idle window");

    $display("FIGURE tile_cycles %0d", longest);
    $display("FIGURE load_start_ns %0d", longint'(first_beat_ns));
    $display("FIGURE load_end_ns %0d", longint'(last_word_ns));
    $display("FIGURE idle_start_ns %0d", longint'(idle_start));
    $display("FIGURE idle_end_ns %0d", longint'(idle_start + 2000.0));
  endtask

  task automatic run_configuration();
    int dr4_start = segment_stim_first[0] + segment_mark[0][0];
    int dr4_words = segment_mark[0][1];
    int b_start   = segment_stim_first[0] + segment_mark[0][2];

    ready_mode  = READY_ALWAYS;
    deadline_ns = 40000.0;
    drive(dr4_start);
    power_on_reset();
    wait_words(0, dr4_words);

    // Five tiles of 513 result words each fill the output side with the
    // output stalled, so that four slices stay busy and tile A waits in
    // staging while the configuration and the read behind it are parsed.
    ready_mode = READY_LOW;
    drive(segment_stim_end[0]);
    wait_sent_within(b_start, 6000);
    fabric_cycles(3000);
    ready_mode = READY_ALWAYS;
    wait_segment(0);
  endtask

  task automatic run_backpressure();
    // A long stall starts on about one ready cycle in 700 and lasts up to
    // 3,000 cycles, which backs results up into the slices.
    gap_percent       = 30;
    long_gap_percent  = 1;
    long_gap_cycles   = 400;
    ready_mode        = READY_RANDOM;
    ready_low_percent = 50;
    stall_chance      = 15;
    stall_cycles      = 3000;
    deadline_ns       = 200000.0;
    run_plain();
  endtask

  task automatic run_random();
    gap_percent       = 10;
    ready_mode        = READY_RANDOM;
    ready_low_percent = 10;
    deadline_ns       = 60000.0;
    run_plain();
  endtask

  // The first four tiles arrive while every slice is idle and the output
  // is always ready, so each has a slice of its own and the fourth status
  // word leaves less than the first tile's own time after the first. A
  // slice that never serves makes the fourth tile wait a whole tile time.
  task automatic run_parallel();
    longint first_time;
    longint spread;

    ready_mode  = READY_ALWAYS;
    deadline_ns = 400000.0;
    run_plain();

    if (tiles_in != 4 || statuses_out != 4) begin
      fail($sformatf("parallel: %0d tiles in, %0d status words out", tiles_in, statuses_out));
    end else begin
      first_time = status_cycle[0] - tile_last_cycle[0];
      spread     = status_cycle[3] - status_cycle[0];
      $display("FIGURE parallel_first_cycles %0d", first_time);
      $display("FIGURE parallel_spread_cycles %0d", spread);
      if (spread >= first_time)
        fail($sformatf("parallel: fourth status word %0d core cycles after the first, first tile's own time %0d",
                       spread, first_time));
    end
  endtask

  // The output takes bursts of one to six words between stalls, so that it
  // stays full and stalls at every word position of the short packets
  // while the slices return their next tiles.
  task automatic run_stalls();
    gap_percent  = 10;
    ready_mode   = READY_TRICKLE;
    stall_cycles = 300;
    deadline_ns  = 200000.0;
    run_plain();
  endtask

  // The first four tiles reach an idle engine, as in the parallel run, but
  // search far longer than they take to arrive and return few words. The
  // fourth is a fifth longer than the first, so that it still ends within
  // the first tile's time when it has a slice of its own, and a whole
  // first tile's time late when it waits for one.
  task automatic run_corners();
    longint first_time;
    longint spread;

    ready_mode  = READY_ALWAYS;
    deadline_ns = 100000.0;
    drive(segment_stim_end[0]);
    power_on_reset();
    while (statuses_out < 4) @(negedge fabric_clk);
    first_time = status_cycle[0] - tile_last_cycle[0];
    spread     = status_cycle[3] - status_cycle[0];
    $display("arc_tb: corners: first tile %0d core cycles, fourth status word %0d after the first",
             first_time, spread);
    if (spread >= first_time)
      fail($sformatf("corners: fourth status word %0d core cycles after the first, first tile's own time %0d",
                     spread, first_time));

    // The output then takes bursts of one to six words between stalls of
    // up to 40 cycles, so that the last tiles' results back up into the
    // slices.
    ready_mode   = READY_TRICKLE;
    stall_cycles = 40;
    wait_segment(0);
  endtask

  task automatic run_core_reset();
    deadline_ns = 60000.0;
    ready_mode  = READY_ALWAYS;

    // a: output stalled across the reset with a packet open
    ready_mode    = READY_STOP_AT;
    ready_stop_at = segment_mark[0][0];
    run_core_reset_a();

    // b and c: a reset with one or three beats of a packet left, which
    // would parse as a read or as a tile if they were not dropped
    for (int k = 1; k <= 2; k++) begin
      wait_segment(k);
      wait_sent(segment_stim_first[k] + segment_mark[k][0]);
      fabric_cycles(50);
      assert_core_reset();
      wait_input_blocked();
      drive(k == 1 ? segment_stim_end[2] - 3 : segment_stim_first[3] + segment_mark[3][0]);
      fabric_cycles(RESET_CYCLES);
      first_cycle_watch = 1'b1;
      release_resets();
    end

    // d: a reset while a full tile streams in
    wait_segment(3);
    wait_sent(segment_stim_first[3] + segment_mark[3][0]);
    drive(segment_stim_end[3]);
    wait_sent(segment_stim_first[3] + segment_mark[3][1]);
    if (!input_open)
      fail("core_reset_d: no input packet open at the reset");
    assert_core_reset();
    ready_mode    = READY_STOP_AT;
    ready_stop_at = segment_mark[4][0];
    wait_input_blocked();
    drive(segment_stim_end[4]);
    fabric_cycles(RESET_CYCLES);
    first_cycle_watch = 1'b1;
    release_resets();

    // e and f: a short reset in a long output stall, and new traffic
    // written while the stall goes on
    wait_sent(segment_stim_end[4]);
    wait_words(4, segment_mark[4][0]);
    fabric_cycles(300);
    assert_core_reset();
    wait_input_blocked();
    drive(segment_stim_end[5]);
    fabric_cycles(20);
    release_resets();
    wait_sent_within(segment_stim_end[5], 4000);
    fabric_cycles(2500);
    ready_mode = READY_ALWAYS;
    wait_segment(5);

    // g: a reset while the output stalls inside the first of four tiles,
    // the second tile's slice holds its port full and the last two have
    // finished their searches and hold all their results. The last of the
    // four sparse tiles needs about 4,100 fabric cycles after its last
    // beat, and SEARCH_CYCLES leaves half as much again.
    next_segment();
    ready_mode    = READY_STOP_AT;
    ready_stop_at = segment_mark[6][0];
    drive(segment_stim_end[6]);
    wait_sent(segment_stim_end[6]);
    fabric_cycles(SEARCH_CYCLES);
    if (!m_axis_tvalid)
      fail("core_reset_g: no output word on offer at the reset");
    assert_core_reset();
    wait_input_blocked();
    drive(segment_stim_end[7]);
    fabric_cycles(RESET_CYCLES);
    first_cycle_watch = 1'b1;
    release_resets();

    // h: every slice's accumulator entries used again, output in bursts
    ready_mode   = READY_TRICKLE;
    stall_cycles = 40;
    wait_segment(7);
  endtask

  task automatic run_core_reset_a();
    drive(segment_stim_end[0]);
    power_on_reset();
    wait_sent(segment_stim_end[0]);
    wait_words(0, segment_mark[0][0]);
    fabric_cycles(300);
    if (!m_axis_tvalid)
      fail("core_reset_a: no output word on offer at the reset");
    assert_core_reset();
    wait_input_blocked();
    drive(segment_stim_first[1] + segment_mark[1][0]);
    fabric_cycles(RESET_CYCLES);
    first_cycle_watch = 1'b1;
    release_resets();
    fabric_cycles(200);
    ready_mode = READY_ALWAYS;
  endtask

  task automatic run_fabric_reset();
    deadline_ns = 60000.0;

    // a: output streaming, and a full tile coming in
    ready_mode = READY_ALWAYS;
    drive(segment_stim_end[0]);
    power_on_reset();
    wait_words(0, segment_mark[0][0]);
    assert_fabric_reset();
    ready_mode    = READY_STOP_AT;
    ready_stop_at = segment_mark[1][0];
    restart_after_fabric_reset(1, segment_stim_end[1]);

    // b: output stalled with a word on offer
    wait_sent(segment_stim_end[1]);
    wait_words(1, segment_mark[1][0]);
    fabric_cycles(300);
    if (!m_axis_tvalid)
      fail("fabric_reset_b: no output word on offer at the reset");
    assert_fabric_reset();
    restart_after_fabric_reset(2, segment_stim_first[2] + segment_mark[2][0]);
    ready_mode = READY_ALWAYS;

    // c: inside an input packet, with the output idle
    wait_segment(2);
    wait_sent(segment_stim_first[2] + segment_mark[2][0]);
    drive(segment_stim_end[2]);
    wait_sent(segment_stim_first[2] + segment_mark[2][1]);
    assert_fabric_reset();
    restart_after_fabric_reset(3, segment_stim_end[3]);
    wait_segment(3);

    // e: the output held low until three slices have finished their tiles
    // and hold their results, with a read, a configuration and two tiles
    // staged behind them, then taken at random
    next_segment();
    ready_mode = READY_LOW;
    drive(segment_stim_end[4]);
    wait_sent(segment_stim_end[4]);
    fabric_cycles(SEARCH_CYCLES);
    ready_mode        = READY_RANDOM;
    ready_low_percent = 50;
    wait_segment(4);

    // f: the same stall, now cut by a reset
    next_segment();
    ready_mode    = READY_STOP_AT;
    ready_stop_at = segment_mark[5][0];
    drive(segment_stim_end[5]);
    wait_sent(segment_stim_end[5]);
    fabric_cycles(SEARCH_CYCLES);
    if (!m_axis_tvalid)
      fail("fabric_reset_f: no output word on offer at the reset");
    assert_fabric_reset();
    restart_after_fabric_reset(6, segment_stim_end[6]);

    // g: traffic after the reset, output in bursts
    ready_mode   = READY_TRICKLE;
    stall_cycles = 40;
    wait_segment(6);
  endtask

  task automatic restart_after_fabric_reset(int k, int limit);
    fabric_cycles(8);
    drive_segment = k;
    drive_pointer = segment_stim_first[k];
    drive(limit);
    drive_enable  = 1'b1;
    fabric_cycles(RESET_CYCLES - 8);
    first_cycle_watch = 1'b1;
    release_resets();
  endtask

  // ----------------------------------------------------------------------
  // Sequencer
  // ----------------------------------------------------------------------
  initial begin : sequencer
    void'($value$plusargs("test=%s", test_name));

    case (test_name)
      "workload":      begin segment_name[0] = "workload";      segment_count = 1; end
      "configuration": begin segment_name[0] = "configuration"; segment_count = 1; end
      "backpressure":  begin segment_name[0] = "backpressure";  segment_count = 1; end
      "limits":        begin segment_name[0] = "limits";        segment_count = 1; end
      "planes":        begin segment_name[0] = "planes";        segment_count = 1; end
      "random":        begin segment_name[0] = "random";        segment_count = 1; end
      "parallel":      begin segment_name[0] = "parallel";      segment_count = 1; end
      "stalls":        begin segment_name[0] = "stalls";        segment_count = 1; end
      "search":        begin segment_name[0] = "search";        segment_count = 1; end
      "corners":       begin segment_name[0] = "bench/corners"; segment_count = 1; end
      "core_reset": begin
        segment_name[0] = "core_reset_a";
        segment_name[1] = "core_reset_b";
        segment_name[2] = "core_reset_c";
        segment_name[3] = "core_reset_d";
        segment_name[4] = "core_reset_e";
        segment_name[5] = "core_reset_f";
        segment_name[6] = "core_reset_g";
        segment_name[7] = "core_reset_h";
        segment_count   = 8;
      end
      "fabric_reset": begin
        segment_name[0] = "fabric_reset_a";
        segment_name[1] = "fabric_reset_b";
        segment_name[2] = "fabric_reset_c";
        segment_name[3] = "fabric_reset_d";
        segment_name[4] = "fabric_reset_e";
        segment_name[5] = "fabric_reset_f";
        segment_name[6] = "fabric_reset_g";
        segment_count   = 7;
      end
      default: begin
        fail($sformatf("unknown run %s", test_name));
        finish_run();
      end
    endcase

    load_segments();

    // A longer watchdog for runs on a design that is still slow
    if ($value$plusargs("watchdog_ns=%f", watchdog_ns))
      $display("arc_tb: watchdog at %0.0f ns", watchdog_ns);
    drive_pointer  = segment_stim_first[0];
    drive_limit    = segment_stim_first[0];
    expect_pointer = segment_expect_first[0];
    $display("arc_tb: run %s, core period %0.5f ns, fabric period %0.5f ns", test_name, core_period, FABRIC_PERIOD);

    case (test_name)
      "workload":      run_workload();
      "configuration": run_configuration();
      "backpressure":  run_backpressure();
      "core_reset":    run_core_reset();
      "fabric_reset":  run_fabric_reset();
      "random":        run_random();
      "parallel":      run_parallel();
      "stalls":        run_stalls();
      "corners":       run_corners();
      "planes", "search": begin
        ready_mode  = READY_ALWAYS;
        deadline_ns = 800000.0;
        run_plain();
      end
      default: begin
        ready_mode  = READY_ALWAYS;
        deadline_ns = 60000.0;
        run_plain();
      end
    endcase

    // nothing more may come out
    ready_mode = READY_ALWAYS;
    fabric_cycles(400);
    if (check_segment != segment_count - 1 || expect_pointer != segment_expect_end[check_segment])
      fail("run ended before every expected word was taken");
    if (drive_pointer != segment_stim_end[segment_count - 1])
      fail("run ended before every beat was sent");
    report_progress();
    finish_run();
  end

endmodule
