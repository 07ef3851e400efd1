// ----------------------------------------------------------------------
// arc_slice_tb.sv        Unit testbench of arc_slice against the model
// ----------------------------------------------------------------------
`timescale 1ns/1ps

module arc_slice_tb #(
  parameter int LANES = 3
);

  localparam int  MAX_LOADS   = 8192;
  localparam int  MAX_RESULTS = 8192;
  localparam int  MAX_TILES   = 64;
  localparam real PERIOD      = 0.689655;

  // Ceiling on each tile of the reach case, in core cycles from its first
  // load word to res_last, by LANES
  localparam longint TILE_CEILING[1:4] = '{33000, 23000, 19000, 17000};

  // Ceilings on the two tiles of the spread case, by LANES: the cycles that
  // each took while a cell beyond its first window still made the table
  // unusable, so that the tile with originals was searched by scan alone.
  // The spread tiles' batches queue behind one another, so no batch of them
  // is held to a bound.
  localparam longint SPREAD_CEILING[1:4][2] = '{'{103437, 8124}, '{52239, 7290}, '{35291, 6994},
                                                '{26645, 6816}};

  // Margin of the sorted tile of the sparse_twin case over its unsorted twin,
  // in percent of the twin's cycles
  localparam longint TWIN_MARGIN_PERCENT = 2;

  // Ceilings on the four tiles of the no_originals case, by LANES: the cycles
  // that the same tiles took, sent in the same order, on the RTL of 8b95018
  localparam longint EMPTY_CEILING[1:4][4] = '{'{8439, 1864, 2820, 4226}, '{7653, 1554, 2396, 3610},
                                               '{7385, 1464, 2260, 3396}, '{7235, 1416, 2202, 3292}};

  // ----------------------------------------------------------------------
  // Vectors and options
  // ----------------------------------------------------------------------

  logic [128:0] loads  [MAX_LOADS];
  logic [64:0]  results[MAX_RESULTS];
  string        case_name;
  int           gap_percent;
  int           stall_percent;
  int           seed;
  longint       reset_at;
  int           tile_load_start  [MAX_TILES + 1];
  int           tile_result_start[MAX_TILES + 1];
  logic [31:0]  sizes[2];
  int           load_total;
  int           result_total;
  longint       watchdog_cycles;
  logic         timed;
  logic         bounded;

  initial begin
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "small";
    end
    if (!$value$plusargs("gap=%d", gap_percent)) begin
      gap_percent = 0;
    end
    if (!$value$plusargs("stall=%d", stall_percent)) begin
      stall_percent = 0;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("watchdog=%d", watchdog_cycles)) begin
      watchdog_cycles = 2000000;
    end
    if (!$value$plusargs("reset_at=%d", reset_at)) begin
      reset_at = 0;
    end
    $readmemh({"tests/cases/unit_slice_", case_name, "/load.hex"}, loads);
    $readmemh({"tests/cases/unit_slice_", case_name, "/result.hex"}, results);
    $readmemh({"tests/cases/unit_slice_", case_name, "/size.hex"}, sizes);
    load_total   = sizes[0];
    result_total = sizes[1];
    void'($urandom(seed));

    // Only the timed cases send full tiles without gaps or stalls
    timed   = (case_name == "reach") || (case_name == "spread") || (case_name == "sparse_twin")
              || (case_name == "no_originals");
    bounded = (case_name == "bound");

    // First load word and first result word of each tile
    tile_load_start[0]   = 0;
    tile_result_start[0] = 0;
    begin
      int tile;
      tile = 0;
      for (int i = 0; i < load_total; i++) begin
        if (loads[i][128]) begin
          tile++;
          tile_load_start[tile] = i + 1;
        end
      end
      tile = 0;
      for (int i = 0; i < result_total; i++) begin
        if (results[i][64]) begin
          tile++;
          tile_result_start[tile] = i + 1;
        end
      end
    end
  end

  // ----------------------------------------------------------------------
  // Slice
  // ----------------------------------------------------------------------

  logic         core_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ld_valid = 1'b0;
  logic         ld_last = 1'b0;
  logic [127:0] ld_data = '0;
  logic         ld_ready;
  logic         res_valid;
  logic         res_last;
  logic [63:0]  res_data;
  logic         res_ready = 1'b0;
  logic         st_idle;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  always #(PERIOD / 2) core_clk = !core_clk;

  arc_slice #(
    .LANES (LANES)
  ) dut (.*);

  // ----------------------------------------------------------------------
  // Dispatcher: a tile only to an idle slice, words only while ready allows
  // ----------------------------------------------------------------------

  longint cycle = 0;
  int     sent = 0;
  int     received = 0;
  int     errors = 0;
  int     tiles_started = 0;
  int     tiles_done = 0;
  logic   ready_history[3] = '{1'b0, 1'b0, 1'b0};
  logic   holding = 1'b0;
  logic   seen_busy = 1'b0;
  logic   in_tile = 1'b0;
  longint tile_first_cycle[MAX_TILES];
  longint tile_cycles_done[MAX_TILES];

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge core_clk) begin
    logic allowed;
    ready_history[2] = ready_history[1];
    ready_history[1] = ready_history[0];
    ready_history[0] = ld_ready;
    allowed = ready_history[0] || ready_history[1] || ready_history[2];

    ld_valid <= 1'b0;
    if (rst_n && sent < load_total) begin
      if (!in_tile && !holding && st_idle) begin
        in_tile = 1'b1;
        tile_first_cycle[tiles_started] = cycle;
        tiles_started++;
      end
      if (in_tile && allowed && ($urandom_range(99) >= gap_percent)) begin
        ld_valid <= 1'b1;
        ld_last  <= loads[sent][128];
        ld_data  <= loads[sent][127:0];
        if (loads[sent][128]) begin
          in_tile = 1'b0;
          holding = 1'b1;
          seen_busy = 1'b0;
        end
        sent++;
      end
    end

    // The slice is busy until st_idle has fallen and risen again
    if (holding) begin
      if (!st_idle) begin
        seen_busy = 1'b1;
      end else if (seen_busy) begin
        holding = 1'b0;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Result checker
  // ----------------------------------------------------------------------

  logic result_history[3] = '{1'b0, 1'b0, 1'b0};

  always @(posedge core_clk) begin
    if (rst_n && res_valid) begin
      if (!(result_history[0] || result_history[1] || result_history[2])) begin
        $display("BENCH FAIL result word %0d without res_ready in the three cycles before", received);
        errors++;
      end
      if (received >= result_total) begin
        $display("BENCH FAIL unexpected result word %h", res_data);
        errors++;
      end else if ({res_last, res_data} !== results[received]) begin
        $display("BENCH FAIL word %0d got %b %h expected %b %h", received, res_last, res_data,
                 results[received][64], results[received][63:0]);
        errors++;
      end
      if (res_last) begin
        longint tile_cycles;
        longint ceiling;
        tile_cycles = cycle - tile_first_cycle[tiles_done];
        tile_cycles_done[tiles_done] = tile_cycles;
        $display("tile %0d cycles %0d", tiles_done, tile_cycles);

        // A timed tile must not start loading before the last word of the one ahead
        if (timed && tiles_started > tiles_done + 1 && tile_first_cycle[tiles_done + 1] < cycle) begin
          $display("BENCH FAIL tile %0d started at cycle %0d, before tile %0d ended at cycle %0d",
                   tiles_done + 1, tile_first_cycle[tiles_done + 1], tiles_done, cycle);
          errors++;
        end

        // Sorted tile against its twin
        if (case_name == "sparse_twin" && tiles_done % 2 == 1) begin
          longint twin_cycles;
          twin_cycles = tile_cycles_done[tiles_done - 1];
          $display("tile %0d sorted cycles %0d, unsorted twin cycles %0d, margin %0d percent",
                   tiles_done, tile_cycles, twin_cycles, TWIN_MARGIN_PERCENT);
          if (tile_cycles * 100 > twin_cycles * (100 + TWIN_MARGIN_PERCENT)) begin
            $display("BENCH FAIL sorted tile %0d took %0d cycles, over its unsorted twin's %0d and %0d percent with %0d lanes",
                     tiles_done, tile_cycles, twin_cycles, TWIN_MARGIN_PERCENT, LANES);
            errors++;
          end
        end

        // Ceiling by case
        if (case_name == "spread") begin
          ceiling = SPREAD_CEILING[LANES][tiles_done % 2];
        end else if (case_name == "no_originals") begin
          ceiling = EMPTY_CEILING[LANES][tiles_done % 4];
        end else begin
          ceiling = TILE_CEILING[LANES];
        end
        if (timed && case_name != "sparse_twin" && tile_cycles > ceiling) begin
          $display("BENCH FAIL tile %0d took %0d cycles, over the ceiling of %0d with %0d lanes",
                   tiles_done, tile_cycles, ceiling, LANES);
          errors++;
        end
        tiles_done++;
      end
      received++;
    end
    result_history[2] = result_history[1];
    result_history[1] = result_history[0];
    result_history[0] = res_ready;
    res_ready <= ($urandom_range(99) >= stall_percent);
  end

  // Phases, build outcome, stream activity and search results inside the slice, printed
  // with +trace
  logic trace;
  int   phase_seen = 0;
  int   profile[8];

  initial begin
    trace = $test$plusargs("trace");
  end

  always @(posedge core_clk) begin
    if (trace && dut.u_sched.phase == 1 && dut.u_sched.load_done && dut.u_sched.build_idle) begin
      $display("build done %0d failed %0d overflow %0d unsorted %0d full %0d%0d%0d%0d", cycle,
               dut.u_sched.table_failed, dut.u_sched.count_overflow, dut.u_sched.tile_unsorted,
               dut.u_sched.bank_full[0], dut.u_sched.bank_full[1], dut.u_sched.bank_full[2],
               dut.u_sched.bank_full[3]);
    end
    if (trace && (dut.u_sched.phase != phase_seen)) begin
      $display("phase %0d at %0d", dut.u_sched.phase, cycle);
    end
    if (trace && (dut.u_sched.phase != phase_seen) && (phase_seen == 2 || phase_seen == 3)) begin
      $display("profile cycles %0d cast %0d issuing %0d full %0d range %0d ready %0d blocked %0d head %0d",
               profile[0], profile[1], profile[2], profile[3], profile[4], profile[5], profile[6], profile[7]);
      for (int i = 0; i < 8; i++) profile[i] = 0;
    end
    if (trace && (dut.u_sched.phase == 2 || dut.u_sched.phase == 3)) begin
      profile[0]++;
      if (dut.u_store.cast_valid) profile[1]++;
      if (dut.u_sched.issue_state != 0) profile[2]++;
      if (dut.u_sched.outstanding == 8) profile[3]++;
      if (dut.u_sched.range_valid) profile[4]++;
      if (dut.u_sched.slot_ready != 0) profile[5]++;
      if (dut.u_sched.issue_state != 0 && !dut.u_sched.banks_room) profile[6]++;
      if (dut.u_collect.head_valid) profile[7]++;
    end
    phase_seen = dut.u_sched.phase;
    if (trace && (dut.rewind || dut.retry)) begin
      $display("rewind %0d base %0d level %0d", cycle, dut.rewind_base, dut.rewind_level);
    end
    if (trace && dut.upd_valid && dut.upd_ready) begin
      $display("update %0d %h", dut.upd_index, dut.upd_color);
    end
    if (trace && dut.fwd_valid && dut.fwd_ready) begin
      $display("forward %0d %h %h", dut.fwd_index, dut.fwd_dist, dut.fwd_color);
    end
  end

  // ----------------------------------------------------------------------
  // Batch monitor
  // ----------------------------------------------------------------------

  // A batch is known by its search and first query. It runs from the first
  // fetch of its queries to its last retirement, over every level and every
  // fetch that a rewind or a lost entry makes. Spans are judged once the
  // tile's status word is out, when no fetch of the tile can follow.
  //
  // In the bound case a search with a single batch has it alone in the
  // slice, because the forward search starts only once the backward search
  // has drained. Such a batch is held to the bound of a lone batch at each
  // level, from a fetch to the retirement that follows it, and over its
  // whole span to the sum of the bounds of the levels it ran. With N the
  // search's candidate list, a block or ring level takes at most
  // 4 min(ceil(N/16), 127) + 24 cycles and a scan ceil(N/4) + 32 + LANES.
  //
  // The lone batch must also be cut at the ring level. A cut is not seen at
  // the ports, and a ring level that fails its bound also goes on to a scan.
  // The vectors place the query's nearest points inside its ring bound, so
  // that an uncut ring level ends exact, and a scan after it shows the cut.
  localparam int QUERIES     = 2048;
  localparam int LEVEL_RING  = 1;
  localparam int LEVEL_SCAN  = 2;
  localparam longint TABLE_STEPS = 24;
  localparam longint SCAN_STEPS  = 32;

  longint batch_first  [2][QUERIES];
  longint batch_last   [2][QUERIES];
  int     batch_fetches[2][QUERIES];
  int     batch_retires[2][QUERIES];
  int     batch_level  [2][QUERIES];
  longint level_start  [2][QUERIES];
  longint level_span   [2][QUERIES][3];
  int     level_runs   [2][QUERIES][3];
  int     monitor_tile = 0;

  always @(negedge core_clk) begin
    if (!rst_n) begin
      for (int f = 0; f < 2; f++) begin
        for (int b = 0; b < QUERIES; b++) begin
          batch_fetches[f][b] = 0;
          batch_retires[f][b] = 0;
          for (int level = 0; level < 3; level++) begin
            level_runs[f][b][level] = 0;
          end
        end
      end
      monitor_tile = tiles_done;
    end else begin
      if (dut.cmd_fetch && !dut.cmd_step) begin
        int f;
        int b;
        f = int'(dut.cmd_forward);
        b = int'(dut.cmd_base);
        if (batch_fetches[f][b] == 0) begin
          batch_first[f][b] = cycle;
        end
        batch_fetches[f][b]++;
        batch_level[f][b] = int'(dut.cmd_level);
        level_start[f][b] = cycle;
      end
      if (dut.retire) begin
        int     f;
        int     b;
        int     level;
        longint span;
        f     = int'(dut.u_collect.collect_forward);
        b     = int'(dut.u_collect.collect_base);
        level = batch_level[f][b];
        span  = cycle - level_start[f][b];
        batch_last[f][b] = cycle;
        batch_retires[f][b]++;
        if (level_runs[f][b][level] == 0 || span > level_span[f][b][level]) begin
          level_span[f][b][level] = span;
        end
        level_runs[f][b][level]++;
      end

      if (tiles_done != monitor_tile) begin
        logic [127:0] header;
        int           lone;
        header = loads[tile_load_start[monitor_tile]][127:0];
        lone   = 0;
        for (int f = 0; f < 2; f++) begin
          string  search;
          int     count;
          int     unmatched;
          int     over;
          longint longest;
          int     longest_base;
          longint list;
          longint scan_bound;
          longint table_bound;
          longint whole_bound;
          longint level_bound[3];
          search       = (f != 0) ? "forward" : "backward";
          list         = (f != 0) ? longint'(header[21:10]) : longint'(header[9:0]);
          scan_bound   = (list + 3) / 4 + SCAN_STEPS + longint'(LANES);
          table_bound  = 4 * ((list + 15) / 16 > 127 ? 127 : (list + 15) / 16) + TABLE_STEPS;
          count        = 0;
          unmatched    = 0;
          over         = 0;
          longest      = 0;
          longest_base = 0;
          for (int b = 0; b < QUERIES; b++) begin
            if (batch_fetches[f][b] != 0) begin
              longint span;
              span = batch_last[f][b] - batch_first[f][b];
              count++;
              if (batch_retires[f][b] != batch_fetches[f][b]) begin
                unmatched++;
                if (unmatched <= 3) begin
                  $display("BENCH FAIL tile %0d %s batch at query %0d fetched %0d times, retired %0d times",
                           monitor_tile, search, b, batch_fetches[f][b], batch_retires[f][b]);
                  errors++;
                end
              end
              if (span > longest) begin
                longest      = span;
                longest_base = b;
              end
            end
          end

          // The lone batch of a search, level by level and whole
          if (bounded && count == 1) begin
            lone++;
            whole_bound = 0;
            for (int level = 0; level < 3; level++) begin
              level_bound[level] = (level == LEVEL_SCAN) ? scan_bound : table_bound;
              whole_bound += level_runs[f][longest_base][level] * level_bound[level];
              if (level_runs[f][longest_base][level] != 0
                  && level_span[f][longest_base][level] > level_bound[level]) begin
                $display("BENCH FAIL tile %0d %s batch took %0d cycles at level %0d, over the bound of %0d with %0d lanes",
                         monitor_tile, search, level_span[f][longest_base][level], level, level_bound[level], LANES);
                over++;
                errors++;
              end
            end
            $display("tile %0d %s batch alone, list %0d, block %0d ring %0d scan %0d cycles, bounds %0d and %0d",
                     monitor_tile, search, list,
                     level_runs[f][longest_base][0] != 0 ? level_span[f][longest_base][0] : -1,
                     level_runs[f][longest_base][1] != 0 ? level_span[f][longest_base][1] : -1,
                     level_runs[f][longest_base][2] != 0 ? level_span[f][longest_base][2] : -1,
                     table_bound, scan_bound);
            if (longest > whole_bound) begin
              $display("BENCH FAIL tile %0d %s batch took %0d cycles, over the bound of %0d with %0d lanes",
                       monitor_tile, search, longest, whole_bound, LANES);
              over++;
              errors++;
            end
            if (level_runs[f][longest_base][LEVEL_RING] == 0
                || level_runs[f][longest_base][LEVEL_SCAN] == 0) begin
              $display("BENCH FAIL tile %0d %s batch ran no scan after its ring level, so it was not cut",
                       monitor_tile, search);
              errors++;
            end
          end
          if (bounded || trace) begin
            $display("tile %0d %s batches %0d longest %0d cycles at query %0d, %0d over the bound",
                     monitor_tile, search, count, longest, longest_base, over);
          end

          for (int b = 0; b < QUERIES; b++) begin
            batch_fetches[f][b] = 0;
            batch_retires[f][b] = 0;
            for (int level = 0; level < 3; level++) begin
              level_runs[f][b][level] = 0;
            end
          end
        end

        // Every tile of the bound case must have a search of one batch
        if (bounded && lone == 0) begin
          $display("BENCH FAIL tile %0d has no search of one batch, so no batch is held to the bound",
                   monitor_tile);
          errors++;
        end
        monitor_tile = tiles_done;
      end
    end
  end

  // Control outputs are never unknown once reset has been applied
  logic reset_seen = 1'b0;
  logic reset_before = 1'b0;

  always @(posedge core_clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    reset_before <= !rst_n;

    // The port registers take rst_n on the edge after it falls
    if (!rst_n && reset_before && (ld_ready || res_valid || st_idle)) begin
      $display("BENCH FAIL ld_ready, res_valid or st_idle high in reset at cycle %0d", cycle);
      errors++;
    end
    if (reset_seen && $isunknown({ld_ready, res_valid, res_last, st_idle})) begin
      $display("BENCH FAIL control output unknown at cycle %0d: ld_ready %b res_valid %b res_last %b st_idle %b",
               cycle, ld_ready, res_valid, res_last, st_idle);
      errors++;
    end
  end

  // ----------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------

  initial begin
    repeat (20) @(posedge core_clk);
    rst_n = 1'b1;

    // A reset in mid-traffic drops the tile in the slice; sending resumes with the next tile
    if (reset_at != 0) begin
      while (cycle < reset_at) begin
        @(posedge core_clk);
      end
      rst_n = 1'b0;
      repeat (20) @(posedge core_clk);
      begin
        int resume;
        resume = (tiles_started > tiles_done) ? tiles_done + 1 : tiles_done;
        $display("reset at cycle %0d drops tile %0d, resumes with tile %0d", reset_at, tiles_done, resume);
        sent          = tile_load_start[resume];
        received      = tile_result_start[resume];
        tiles_started = resume;
        tiles_done    = resume;
        in_tile       = 1'b0;
        holding       = 1'b0;
      end
      rst_n = 1'b1;
    end

    while (received < result_total && cycle < watchdog_cycles && errors < 10) begin
      @(posedge core_clk);
    end
    repeat (20) @(posedge core_clk);
    $display("checked %0d result words of %0d tiles in %0d cycles", received, tiles_done, cycle);
    if (received != result_total || errors != 0) begin
      $display("BENCH FAIL %0d errors, %0d of %0d words", errors, received, result_total);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
