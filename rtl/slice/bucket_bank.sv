// ----------------------------------------------------------------------
// bucket_bank.sv         One bucket table bank with its engine
// ----------------------------------------------------------------------
module bucket_bank (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           clear,
  input  logic           search_forward,
  input  logic [11:0]    scan_count,
  input  logic           table_unusable,

  // Work, two pushes a cycle
  input  logic [1:0]     push_valid,
  input  logic [2:0]     push_kind [2],
  input  logic [23:0]    push_tag  [2],
  input  logic [10:0]    push_start[2],
  input  logic [10:0]    push_count[2],
  output logic           push_room,

  // Ranges found and passed tokens, in push order
  output logic           range_valid,
  output logic           range_end,
  output logic [10:0]    range_start,
  output logic [11:0]    range_count,
  output logic           range_small,
  output logic           range_next_end,
  input  logic           range_pop,

  output logic           idle,
  output logic           full,

  // Cells written by the build
  output logic           cell_inserted,
  output logic           cell_joined,
  output logic           cell_alone,

  // Lookups of a batch that the merge cut, by its slot
  input  logic           cut_valid,
  input  logic [2:0]     cut_slot
);

  localparam int          QUEUE_DEPTH   = 7;
  localparam int          RANGE_DEPTH   = 3;
  localparam int          WINDOW = 16;

  // Work kinds
  localparam logic [2:0]  KIND_CELL   = 3'd0;
  localparam logic [2:0]  KIND_END    = 3'd1;
  localparam logic [2:0]  KIND_RANGE  = 3'd2;
  localparam logic [2:0]  KIND_INSERT = 3'd3;
  localparam logic [2:0]  KIND_MERGE  = 3'd4;

  // ----------------------------------------------------------------------
  // Work queue
  // ----------------------------------------------------------------------

  logic [2:0]  queue_kind [QUEUE_DEPTH];
  logic [23:0] queue_tag  [QUEUE_DEPTH];
  logic [10:0] queue_start[QUEUE_DEPTH];
  logic [10:0] queue_count[QUEUE_DEPTH];
  logic [2:0]  queue_write;
  logic [QUEUE_DEPTH-1:0] queue_read;
  logic [3:0]  queue_level;
  logic        queue_pop;
  logic [2:0]  second_write;

  // Room for the two pushes of this cycle and two of the next, because a build record is
  // pushed one cycle after the load word that made it was taken
  assign push_room    = (queue_level <= 4'(QUEUE_DEPTH - 4));
  assign second_write = push_valid[0] ? queue_step(queue_write, 2'd1) : queue_write;

  function automatic logic [2:0] queue_step(input logic [2:0] slot, input logic [1:0] count);
    logic [3:0] sum;
    sum = 4'(slot) + 4'(count);
    return (sum >= 4'(QUEUE_DEPTH)) ? 3'(sum - 4'(QUEUE_DEPTH)) : 3'(sum);
  endfunction

  always_ff @(posedge clk) begin
    if (push_valid[0]) begin
      queue_kind[queue_write]  <= push_kind[0];
      queue_tag[queue_write]   <= push_tag[0];
      queue_start[queue_write] <= push_start[0];
      queue_count[queue_write] <= push_count[0];
    end
    if (push_valid[1]) begin
      queue_kind[second_write]  <= push_kind[1];
      queue_tag[second_write]   <= push_tag[1];
      queue_start[second_write] <= push_start[1];
      queue_count[second_write] <= push_count[1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      queue_write <= '0;
      queue_read  <= QUEUE_DEPTH'(1);
      queue_level <= '0;
    end else begin
      queue_write <= queue_step(queue_write, 2'(push_valid[0]) + 2'(push_valid[1]));
      if (queue_pop) begin
        queue_read <= {queue_read[QUEUE_DEPTH-2:0], queue_read[QUEUE_DEPTH-1]};
      end
      queue_level <= queue_level + 4'(push_valid[0]) + 4'(push_valid[1]) - 4'(queue_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && !clear) begin
      assert (5'(queue_level) + 5'(push_valid[0]) + 5'(push_valid[1]) <= 5'(QUEUE_DEPTH) + 5'(queue_pop));
    end
  end

  // Head register, so that the window below starts from flops
  logic        head_valid;
  logic [2:0]  head_kind;
  logic [23:0] head_tag;
  logic [7:0]  head_home;
  logic [10:0] head_start;
  logic [10:0] head_count;
  logic        head_take;
  logic        head_fill;
  logic        head_skip;

  assign head_fill = (queue_level != 4'd0) && (!head_valid || head_take);
  assign queue_pop = head_fill;

  // The head reads the queue through a one-hot pointer, and its home slot is hashed again
  // from the tag as it fills, rather than queued
  logic [2:0]  read_kind;
  logic [23:0] read_tag;
  logic [10:0] read_start;
  logic [10:0] read_count;
  logic [7:0]  queue_home;

  always_comb begin
    read_kind  = '0;
    read_tag   = '0;
    read_start = '0;
    read_count = '0;
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      if (queue_read[e]) begin
        read_kind  = read_kind | queue_kind[e];
        read_tag   = read_tag | queue_tag[e];
        read_start = read_start | queue_start[e];
        read_count = read_count | queue_count[e];
      end
    end
  end

  cell_hash u_hash (
    .cell_x (read_tag[7:0]),
    .cell_y (read_tag[15:8]),
    .cell_z (read_tag[23:16]),
    .bank   (),
    .home   (queue_home),
    .tag    ()
  );

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      head_valid <= 1'b0;
    end else if (head_fill) begin
      head_valid <= 1'b1;
    end else if (head_take) begin
      head_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (head_fill) begin
      head_kind  <= read_kind;
      head_tag   <= read_tag;
      head_home  <= queue_home;
      head_start <= read_start;
      head_count <= read_count;
    end
  end

  // ----------------------------------------------------------------------
  // Taken slots and their signatures
  // ----------------------------------------------------------------------

  // A slot keeps one tag bit besides its taken flag, so that a lookup reads only the slots
  // whose bit matches the cell's
  logic [255:0] taken;
  logic [255:0] marks;
  logic         mark;
  logic         mark_bit;
  logic [7:0]   write_address;
  logic         head_bit;
  logic [15:0]  window_taken;
  logic [15:0]  window_marks;
  logic [15:0]  window_free;
  logic [15:0]  window_match;

  assign head_bit = head_tag[0] ^ head_tag[9] ^ head_tag[18];

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      taken <= '0;
    end else if (mark) begin
      taken[write_address] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (mark) begin
      marks[write_address] <= mark_bit;
    end
  end

  // The window's base is a register of its own. It follows the head's home slot, except in
  // the one cycle after the engine decides to go on to the next window of its own cell, when
  // it holds that window's first slot and the head waits.
  logic [7:0]  window_base;
  logic        window_bit;
  logic        stage_more;
  logic        stage_continue;
  logic [7:0]  stage_base;

  always_ff @(posedge clk) begin
    if (stage_continue) begin
      window_base <= stage_base + 8'(WINDOW);
    end else if (head_fill) begin
      window_base <= queue_home;
    end else begin
      window_base <= head_home;
    end
  end

  // The head enters the engine only in a cycle without a mark, and the engine goes on to its
  // next window only from a cycle without one, so the window never misses a slot being taken
  always_comb begin
    for (int k = 0; k < WINDOW; k++) begin
      window_taken[k] = taken[8'(window_base + 8'(k))];
      window_marks[k] = marks[8'(window_base + 8'(k))];
    end
  end

  // Slots at and after the first free one, and the taken slots before it whose bit matches
  always_comb begin
    for (int k = 0; k < WINDOW; k++) begin
      window_free[k]  = ((~window_taken) & 16'((17'd1 << (k + 1)) - 17'd1)) != 16'd0;
      window_match[k] = !window_free[k] && (window_marks[k] == window_bit);
    end
  end

  // ----------------------------------------------------------------------
  // Engine
  // ----------------------------------------------------------------------

  // The head moves into the engine's registers with its window, so that the engine's
  // address comes from registers alone. A cell that finds no free slot in a window goes on
  // to the next one, while some slot of the bank is free.
  logic        stage_valid;
  logic [2:0]  stage_kind;
  logic [23:0] stage_tag;
  logic [10:0] stage_start;
  logic [10:0] stage_count;
  logic [15:0] stage_pending;
  logic [15:0] stage_free;
  logic        stage_bit;
  logic        stage_load;
  logic        stage_release;

  logic        range_room;
  logic        engine_go;
  logic        probing;
  logic        probe_read;
  logic        last_probe;
  logic [3:0]  probe;
  logic [15:0] probe_rest;
  logic [7:0]  free_slot;
  logic        window_full;
  logic        all_taken;
  logic        last_window;
  logic [7:0]  stage_home;
  logic [3:0]  stage_windows;
  logic        spilled;
  logic        own_hit;
  logic        found_own;
  logic        compare_own;
  logic        merge_wait;
  logic        merge_write;
  logic        merge_found;
  logic        merge_store;
  logic        merge_more;
  logic        insert_done;
  logic        insert_write;
  logic        insert_more;
  logic        cell_done;
  logic        cell_more;
  logic        cell_cut;
  logic        batch_close;
  logic        over_budget;
  logic [2:0]  batch_slot;
  logic        passing;

  assign window_bit   = stage_more ? stage_bit : head_bit;
  assign engine_go    = stage_valid && !stage_more && range_room && !merge_wait && !merge_write;
  assign probing      = (stage_kind == KIND_CELL) || (stage_kind == KIND_MERGE);
  assign probe_read   = engine_go && probing && (stage_pending != 16'd0) && !cell_cut
                        && !(table_unusable && (stage_kind == KIND_MERGE));
  assign passing      = engine_go && ((stage_kind == KIND_END) || (stage_kind == KIND_RANGE));
  assign all_taken    = &taken;

  // The stage's home slot is hashed again from its tag, so that a walk round a bank whose
  // every slot is taken ends at its sixteenth window
  cell_hash u_stage_hash (
    .cell_x (stage_tag[7:0]),
    .cell_y (stage_tag[15:8]),
    .cell_z (stage_tag[23:16]),
    .bank   (),
    .home   (stage_home),
    .tag    ()
  );

  assign last_window   = (stage_base[7:4] + 4'd1 == stage_home[7:4]);

  // Windows that the stage has gone on from its home, since its base steps by whole windows
  assign stage_windows = 4'(8'(stage_base - stage_home) >> 4);

  // Lowest pending slot
  always_comb begin
    probe = '0;
    for (int k = WINDOW - 1; k >= 0; k--) begin
      if (stage_pending[k]) begin
        probe = 4'(k);
      end
    end
    probe_rest = stage_pending & ~(16'd1 << probe);
    last_probe = (probe_rest == 16'd0);
  end

  // First free slot after the run, none when the window is full
  always_comb begin
    free_slot = '0;
    for (int k = WINDOW - 1; k >= 0; k--) begin
      if (stage_free[k]) begin
        free_slot = 8'(k);
      end
    end
    window_full = (stage_free == 16'd0);
  end

  // An insert takes the window's first free slot, or goes on to the next window. Once the
  // table is unusable for the tile, in this bank or another, a run that finds its window full
  // ends there, and a merge reads nothing, so that the rest of the load is not held up.
  assign insert_done  = engine_go && (stage_kind == KIND_INSERT);
  assign insert_write = insert_done && !window_full;
  assign insert_more  = insert_done && window_full && !all_taken && !table_unusable;

  // A lookup reads its cell's run of taken slots up to the first free one. It goes on to its
  // second window only in a bank where some cell lies there, since no cell of a usable table
  // lies farther, and it stops at the window in which it found its cell.
  assign cell_cut     = engine_go && (stage_kind == KIND_CELL) && over_budget;
  assign cell_done    = cell_cut
                        || (engine_go && (stage_kind == KIND_CELL) && (last_probe || (stage_pending == 16'd0)));
  assign cell_more    = cell_done && !cell_cut && window_full && !found_own && spilled
                        && (stage_windows == 4'd0);

  // Once the merge has cut a batch, its remaining lookups here take one cycle each and read
  // nothing, up to the batch's end marker
  assign batch_close = passing && (stage_kind == KIND_END);

  always_ff @(posedge clk) begin
    if (!rst_n || clear || batch_close) begin
      over_budget <= 1'b0;
    end else if (cut_valid && (cut_slot == batch_slot)) begin
      over_budget <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      batch_slot <= '0;
    end else if (batch_close) begin
      batch_slot <= batch_slot + 3'd1;
    end
  end

  // A merge writes two cycles after its last read, once the compare has seen every slot. It
  // completes the entry it found, takes the window's first free slot, or goes on.
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      merge_wait  <= 1'b0;
      merge_write <= 1'b0;
    end else begin
      merge_wait  <= probe_read && (stage_kind == KIND_MERGE) && last_probe;
      merge_write <= merge_wait || (engine_go && (stage_kind == KIND_MERGE)
                                    && ((stage_pending == 16'd0) || table_unusable));
    end
  end

  assign merge_store = merge_write && (merge_found || !window_full);

  // Build counts for the scheduler's test of a sparse table
  assign cell_inserted = insert_write;
  assign cell_joined   = merge_store && merge_found;
  assign cell_alone    = merge_store && !merge_found;
  assign merge_more  = merge_write && !merge_found && window_full && !last_window && !table_unusable;

  assign stage_continue = insert_more || cell_more || merge_more;
  assign stage_release  = (merge_write && !merge_more)
                          || (cell_done && !cell_more)
                          || (insert_done && !insert_more)
                          || passing;
  assign stage_load     = head_valid && (!stage_valid || stage_release) && !mark && !head_skip;
  assign head_take      = stage_load || head_skip;

  // A lookup at the head whose home window holds no matching taken slot before a free one,
  // or whose bank holds every cell in its first window, reads nothing. It leaves the head at
  // once, beside the engine's work, instead of taking an engine cycle.
  assign head_skip      = head_valid && (head_kind == KIND_CELL) && !stage_more && !mark
                          && (window_match == 16'd0) && (!(&window_taken) || !spilled);

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      stage_valid <= 1'b0;
      stage_more  <= 1'b0;
    end else begin
      stage_more <= stage_continue;
      if (stage_load) begin
        stage_valid <= 1'b1;
      end else if (stage_release) begin
        stage_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage_load) begin
      stage_kind    <= head_kind;
      stage_tag     <= head_tag;
      stage_base    <= head_home;
      stage_start   <= head_start;
      stage_count   <= head_count;
      stage_bit     <= head_bit;
      stage_free    <= window_free;
      stage_pending <= ((head_kind == KIND_CELL) || (head_kind == KIND_MERGE)) ? window_match : 16'd0;
    end else if (stage_continue) begin
      stage_base    <= stage_base + 8'(WINDOW);
    end else if (stage_more) begin
      // A lookup that found its cell in the window before reads nothing of this one
      stage_free    <= (own_hit || found_own) ? 16'd1 : window_free;
      stage_pending <= (probing && !own_hit && !found_own) ? window_match : 16'd0;
    end else if (own_hit || found_own) begin
      // A lookup that found its cell reads no further slot, and a free slot ends its walk
      stage_free    <= 16'd1;
      stage_pending <= 16'd0;
    end else if (probe_read) begin
      stage_pending <= probe_rest;
    end
  end

  // ----------------------------------------------------------------------
  // Table bank
  // ----------------------------------------------------------------------

  logic        bank_ce;
  logic        bank_we;
  logic [7:0]  bank_address;
  logic [63:0] bank_wdata;
  logic [63:0] bank_rdata;
  logic [7:0]  merge_slot;
  logic [17:0] merge_recon;

  // Entry: [23:0] tag, [32:24] and [41:33] reconstructed start and count,
  // [52:42] and [63:53] original start and count
  always_comb begin
    write_address = stage_base + free_slot;
    bank_wdata    = {11'd0, 11'd0, stage_count[8:0], stage_start[8:0], stage_tag};
    if (merge_write) begin
      write_address = merge_found ? merge_slot : stage_base + free_slot;
      bank_wdata    = {stage_count[10:0], stage_start, merge_found ? merge_recon : 18'd0, stage_tag};
    end
  end

  assign mark         = insert_write || (merge_store && !merge_found);
  assign mark_bit     = stage_bit;
  assign bank_ce      = probe_read || insert_write || merge_store;
  assign bank_we      = insert_write || merge_store;
  assign bank_address = probe_read ? 8'(stage_base + 8'(probe)) : write_address;

  sram_sp_256x64 u_table (
    .clk   (clk),
    .ce    (bank_ce),
    .we    (bank_we),
    .addr  (bank_address),
    .wdata (bank_wdata),
    .rdata (bank_rdata)
  );

  // Some cell of the bank took a slot in its second window
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      spilled <= 1'b0;
    end else if (mark && (stage_windows != 4'd0)) begin
      spilled <= 1'b1;
    end
  end

  // A cell that finds every slot of the bank taken, or takes a slot beyond its second window,
  // 32 or more slots from its home, leaves the table unusable for the tile
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      full <= 1'b0;
    end else if ((insert_done && window_full && all_taken)
                 || (merge_write && !merge_found && window_full && last_window)
                 || (mark && (stage_windows >= 4'd2))) begin
      full <= 1'b1;
    end
  end

  // ----------------------------------------------------------------------
  // Compare stage
  // ----------------------------------------------------------------------

  logic        compare_valid;
  logic [2:0]  compare_kind;
  logic        compare_read;
  logic [7:0]  compare_slot;
  logic [23:0] compare_tag;
  logic        hit;
  logic        found;
  logic [10:0] found_start;
  logic [11:0] found_count;

  // A read belongs to the stage still in the engine when the stage did not end with it. A
  // lookup's hit on its own cell clears its pending reads at once, but it is registered
  // before it ends the lookup's walk, so that the table's read data reach no engine control.
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      compare_valid <= 1'b0;
      compare_own   <= 1'b0;
      found_own     <= 1'b0;
    end else begin
      compare_valid <= probe_read || passing;
      compare_own   <= probe_read && !stage_release;
      found_own     <= own_hit && !stage_release;
    end
  end

  always_ff @(posedge clk) begin
    compare_kind  <= stage_kind;
    compare_read  <= probe_read;
    compare_slot  <= 8'(stage_base + 8'(probe));
    compare_tag   <= stage_tag;
  end

  assign hit         = compare_read && (bank_rdata[23:0] == compare_tag);
  assign own_hit     = hit && compare_own && (compare_kind == KIND_CELL);
  assign found_start = search_forward ? bank_rdata[52:42] : 11'(bank_rdata[32:24]);
  assign found_count = search_forward ? 12'(bank_rdata[63:53]) : 12'(bank_rdata[41:33]);
  assign found       = hit && (compare_kind == KIND_CELL) && (found_count != 12'd0);

  // Slot and reconstructed fields of the cell that a merge found
  always_ff @(posedge clk) begin
    if (stage_load) begin
      merge_found <= 1'b0;
    end
    if (compare_valid && hit && (compare_kind == KIND_MERGE)) begin
      merge_found <= 1'b1;
      merge_slot  <= compare_slot;
      merge_recon <= bank_rdata[41:24];
    end
  end

  // ----------------------------------------------------------------------
  // Range queue
  // ----------------------------------------------------------------------

  // The head of the queue is a register of its own, so that the merge reads flops. A range
  // is small when it holds at most four points of one eight-point word, which is settled
  // here rather than in the merge.
  logic        ranges_end  [RANGE_DEPTH];
  logic [10:0] ranges_start[RANGE_DEPTH];
  logic [11:0] ranges_count[RANGE_DEPTH];
  logic        ranges_small[RANGE_DEPTH];
  logic [1:0]  ranges_write;
  logic [1:0]  ranges_read;
  logic [1:0]  ranges_level;
  logic        ranges_push;
  logic        entry_end;
  logic [10:0] entry_start;
  logic [11:0] entry_count;
  logic        entry_small;
  logic        head_free;
  logic        head_from_queue;
  logic        head_from_push;
  logic        ranges_store;

  assign ranges_push = compare_valid && (found || (compare_kind == KIND_END) || (compare_kind == KIND_RANGE));
  assign range_room  = (3'(ranges_level) + 3'(range_valid) <= 3'd2);

  assign entry_end   = (compare_kind == KIND_END);
  // Besides found ranges, only the scan range carries points: the whole list, from point 0
  assign entry_start = found ? found_start : 11'd0;
  assign entry_count = found ? found_count : scan_count;
  assign entry_small = found ? small_range(found_start[2:0], found_count) : small_range(3'd0, scan_count);

  function automatic logic small_range(input logic [2:0] low, input logic [11:0] count);
    return (count <= 12'd4) && (4'(low) + 4'(count[2:0]) <= 4'd8);
  endfunction

  assign head_free       = !range_valid || range_pop;
  assign head_from_queue = head_free && (ranges_level != 2'd0);
  assign head_from_push  = head_free && (ranges_level == 2'd0) && ranges_push;
  assign ranges_store     = ranges_push && !head_from_push;

  always_ff @(posedge clk) begin
    if (ranges_store) begin
      ranges_end[ranges_write]   <= entry_end;
      ranges_start[ranges_write] <= entry_start;
      ranges_count[ranges_write] <= entry_count;
      ranges_small[ranges_write] <= entry_small;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      ranges_write <= '0;
      ranges_read  <= '0;
      ranges_level <= '0;
    end else begin
      if (ranges_store) begin
        ranges_write <= (ranges_write == 2'(RANGE_DEPTH - 1)) ? 2'd0 : ranges_write + 2'd1;
      end
      if (head_from_queue) begin
        ranges_read <= (ranges_read == 2'(RANGE_DEPTH - 1)) ? 2'd0 : ranges_read + 2'd1;
      end
      ranges_level <= ranges_level + 2'(ranges_store) - 2'(head_from_queue);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      range_valid <= 1'b0;
    end else if (head_free) begin
      range_valid <= (ranges_level != 2'd0) || ranges_push;
    end
  end

  always_ff @(posedge clk) begin
    if (head_from_queue) begin
      range_end   <= ranges_end[ranges_read];
      range_start <= ranges_start[ranges_read];
      range_count <= ranges_count[ranges_read];
      range_small <= ranges_small[ranges_read];
    end else if (head_from_push) begin
      range_end   <= entry_end;
      range_start <= entry_start;
      range_count <= entry_count;
      range_small <= entry_small;
    end
  end

  // The entry behind the head is an end marker, so the merge can close a batch with its last range
  assign range_next_end = (ranges_level != 2'd0) && ranges_end[ranges_read];
  assign idle        = (queue_level == 4'd0) && !head_valid && !stage_valid && !compare_valid
                       && !range_valid && !merge_wait && !merge_write;

endmodule
