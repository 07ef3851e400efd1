// ----------------------------------------------------------------------
// acc_update_tb.sv       Unit testbench of acc_update
// ----------------------------------------------------------------------
`timescale 1ns/1ps

module acc_update_tb;

  localparam int  MAX_OPS      = 16384;
  localparam int  MAX_EXPECTED = 8192;
  localparam real PERIOD       = 0.689655;

  localparam logic [1:0] OP_UPDATE = 2'd0;
  localparam logic [1:0] OP_CLEAR  = 2'd1;
  localparam logic [1:0] OP_CHECK  = 2'd2;
  localparam logic [1:0] OP_END    = 2'd3;

  logic [43:0] ops      [MAX_OPS];
  logic [63:0] expected [MAX_EXPECTED];

  int gap_percent;
  int seed;

  // ----------------------------------------------------------------------
  // Unit
  // ----------------------------------------------------------------------

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        clear;
  logic        clear_busy;
  logic        upd_valid;
  logic [8:0]  upd_index;
  logic [23:0] upd_color;
  logic        upd_ready;
  logic        upd_idle;
  logic        rd_valid;
  logic [8:0]  rd_index;
  logic        rd_data_valid;
  logic [9:0]  rd_count;
  logic [17:0] rd_sum_r;
  logic [17:0] rd_sum_g;
  logic [17:0] rd_sum_b;
  logic        park_valid;
  logic [8:0]  park_index;
  logic [63:0] park_word;
  logic        drain_valid;
  logic [8:0]  drain_index;
  logic        drain_data_valid;
  logic [63:0] drain_word;
  logic        saturated;

  always #(PERIOD / 2) clk = !clk;

  acc_update dut (.*);

  // ----------------------------------------------------------------------
  // Read checker
  // ----------------------------------------------------------------------

  int          errors = 0;
  int          entries_checked = 0;
  int          expected_base;
  logic [1:0]  read_pipe_valid = '0;
  logic [8:0]  read_pipe_index [2];
  logic [63:0] parked [512];
  int          words_drained = 0;
  logic [1:0]  drain_pipe_valid = '0;
  logic [8:0]  drain_pipe_index [2];

  always @(posedge clk) begin
    read_pipe_valid    <= {read_pipe_valid[0], rst_n && rd_valid};
    read_pipe_index[0] <= rd_index;
    read_pipe_index[1] <= read_pipe_index[0];
    if (rst_n && (rd_data_valid != read_pipe_valid[1])) begin
      $display("BENCH FAIL: rd_data_valid is not 2 cycles after rd_valid");
      errors++;
    end
    if (rst_n && rd_data_valid) begin
      logic [63:0] want;
      want = expected[expected_base + int'(read_pipe_index[1])];
      if ({rd_sum_b, rd_sum_g, rd_sum_r, rd_count} !== want) begin
        $display("BENCH FAIL: entry %0d is count %0d sums %0d %0d %0d, expected %0d %0d %0d %0d",
                 read_pipe_index[1], rd_count, rd_sum_r, rd_sum_g, rd_sum_b,
                 want[9:0], want[27:10], want[45:28], want[63:46]);
        errors++;
      end
      entries_checked++;
    end
    drain_pipe_valid    <= {drain_pipe_valid[0], rst_n && drain_valid};
    drain_pipe_index[0] <= drain_index;
    drain_pipe_index[1] <= drain_pipe_index[0];
    if (rst_n && (drain_data_valid != drain_pipe_valid[1])) begin
      $display("BENCH FAIL: drain_data_valid is not 2 cycles after drain_valid");
      errors++;
    end
    if (rst_n && drain_data_valid) begin
      if (drain_word !== parked[drain_pipe_index[1]]) begin
        $display("BENCH FAIL: parked entry %0d reads %h, expected %h", drain_pipe_index[1],
                 drain_word, parked[drain_pipe_index[1]]);
        errors++;
      end
      words_drained++;
    end
    if (rst_n && (upd_ready == clear_busy)) begin
      $display("BENCH FAIL: upd_ready is not the inverse of clear_busy");
      errors++;
    end
  end

  // ----------------------------------------------------------------------
  // Stimulus
  // ----------------------------------------------------------------------

  // Inputs change on the falling edge, so the unit samples them half a cycle later
  initial begin
    int   op_number;
    int   busy_cycles;
    int   checks;
    logic taken;

    if (!$value$plusargs("gap=%d", gap_percent)) gap_percent = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $readmemh("tests/cases/unit_acc/ops.hex", ops);
    $readmemh("tests/cases/unit_acc/expected.hex", expected);

    clear         = 1'b0;
    upd_valid     = 1'b0;
    upd_index     = '0;
    upd_color     = '0;
    rd_valid      = 1'b0;
    rd_index      = '0;
    park_valid    = 1'b0;
    park_index    = '0;
    park_word     = '0;
    drain_valid   = 1'b0;
    drain_index   = '0;
    expected_base = 0;
    checks        = 0;
    repeat (2) @(negedge clk);
    repeat (8) @(negedge clk);
    if (upd_ready || rd_data_valid) begin
      $display("BENCH FAIL: a handshake output is high in reset");
      errors++;
    end
    rst_n = 1'b1;

    for (op_number = 0; ops[op_number][41:40] != OP_END; op_number++) begin
      case (ops[op_number][41:40])
        OP_CLEAR: begin
          clear = 1'b1;
          @(negedge clk);
          clear = 1'b0;
          busy_cycles = 0;
          while (clear_busy) begin
            busy_cycles++;
            @(negedge clk);
          end
          if (busy_cycles != 128) begin
            $display("BENCH FAIL: clear took %0d cycles", busy_cycles);
            errors++;
          end
        end

        OP_UPDATE: begin
          repeat (int'(ops[op_number][39:33])) @(negedge clk);
          while ($urandom_range(99) < gap_percent) @(negedge clk);
          upd_valid = 1'b1;
          upd_index = ops[op_number][32:24];
          upd_color = ops[op_number][23:0];
          do begin
            taken = upd_ready;
            @(negedge clk);
          end while (!taken);
          upd_valid = 1'b0;
          upd_index = 9'h1ff;
          upd_color = '1;

          // A clear that follows at once cancels the update in flight
          if (ops[op_number + 1][41:40] == OP_CLEAR && ops[op_number + 2][41:40] == OP_CHECK) begin
            if (upd_idle) begin
              $display("BENCH FAIL: upd_idle is high with an update in flight");
              errors++;
            end
          end
        end

        OP_CHECK: begin
          while (!upd_idle) @(negedge clk);
          for (int i = 0; i < 512; i++) begin
            rd_valid = 1'b1;
            rd_index = 9'(i);
            @(negedge clk);
          end
          rd_valid = 1'b0;
          repeat (4) @(negedge clk);
          if (saturated !== expected[expected_base + 512][0]) begin
            $display("BENCH FAIL: saturated is %0d in check %0d", saturated, checks);
            errors++;
          end
          expected_base += 513;
          checks++;

          // Park a word in every entry and read it back one cycle later, so that each read
          // meets the entry written on the edge before. The next clear must remove them all.
          for (int i = 0; i <= 512; i++) begin
            if (i < 512) begin
              parked[i] = {$urandom, $urandom};
            end
            park_valid  = (i < 512);
            park_index  = 9'(i);
            park_word   = (i < 512) ? parked[i] : '1;
            drain_valid = (i > 0);
            drain_index = 9'(i - 1);
            @(negedge clk);
          end
          park_valid  = 1'b0;
          park_index  = '0;
          drain_valid = 1'b0;
          repeat (4) @(negedge clk);
        end

        default: begin
        end
      endcase
    end

    $display("checked %0d entries in %0d checks, %0d errors", entries_checked, checks, errors);
    if (entries_checked != 512 * checks) begin
      $display("BENCH FAIL: %0d reads were never answered", 512 * checks - entries_checked);
      errors++;
    end
    $display("checked %0d parked words", words_drained);
    if (words_drained != 512 * checks) begin
      $display("BENCH FAIL: %0d parked words were never read back", 512 * checks - words_drained);
      errors++;
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(PERIOD * 200000);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
