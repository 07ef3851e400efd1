// ----------------------------------------------------------------------
// acc_update.sv          Backward accumulators with read-add-write
// ----------------------------------------------------------------------
module acc_update (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           clear,
  output logic           clear_busy,
  input  logic           upd_valid,
  input  logic [8:0]     upd_index,
  input  logic [23:0]    upd_color,
  output logic           upd_ready,
  output logic           upd_idle,
  input  logic           rd_valid,
  input  logic [8:0]     rd_index,
  output logic           rd_data_valid,
  output logic [9:0]     rd_count,
  output logic [17:0]    rd_sum_r,
  output logic [17:0]    rd_sum_g,
  output logic [17:0]    rd_sum_b,
  input  logic           park_valid,
  input  logic [8:0]     park_index,
  input  logic [63:0]    park_word,
  input  logic           drain_valid,
  input  logic [8:0]     drain_index,
  output logic           drain_data_valid,
  output logic [63:0]    drain_word,
  output logic           saturated
);

  localparam logic [9:0]  COUNT_MAX = 10'd1023;
  localparam logic [17:0] SUM_MAX   = 18'd262143;

  // ----------------------------------------------------------------------
  // Clear sweep
  // ----------------------------------------------------------------------

  logic [6:0] clear_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_busy    <= 1'b0;
      clear_address <= '0;
    end else if (clear) begin
      clear_busy    <= 1'b1;
      clear_address <= '0;
    end else if (clear_busy) begin
      clear_busy    <= (clear_address != 7'd127);
      clear_address <= clear_address + 7'd1;
    end
  end

  assign upd_ready = rst_n && !clear_busy;

  // ----------------------------------------------------------------------
  // Read stage
  // ----------------------------------------------------------------------

  logic        read_update;
  logic        direct_read;
  logic        drain_read;
  logic [8:0]  read_index;
  logic [23:0] read_color;

  // A read request goes to the banks in its own cycle, ahead of the read stage, and its
  // data are registered in the next cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_update <= 1'b0;
      direct_read <= 1'b0;
      drain_read  <= 1'b0;
    end else begin
      read_update <= upd_valid && upd_ready && !clear;
      direct_read <= rd_valid;
      drain_read  <= drain_valid;
    end
  end

  // Both kinds of read come only while no update is presented or in flight, so the banks'
  // read port is free, and the blend unit's read goes first
  always_ff @(posedge clk) begin
    if (rst_n && rd_valid) begin
      assert (!upd_valid && upd_idle);
    end
    if (rst_n && drain_valid) begin
      assert (!upd_valid && upd_idle && !rd_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (upd_valid) begin
      read_index <= upd_index;
      read_color <= upd_color;
    end else if (rd_valid) begin
      read_index <= rd_index;
    end else if (drain_valid) begin
      read_index <= drain_index;
    end
  end

  // ----------------------------------------------------------------------
  // Banks
  // ----------------------------------------------------------------------

  logic [3:0]  bank_read_en;
  logic [6:0]  bank_read_address;
  logic [3:0]  bank_write_en;
  logic [6:0]  bank_write_address;
  logic [63:0] bank_write_data;
  logic [63:0] bank_read_data [4];

  logic        write_update;
  logic [8:0]  write_index;
  logic [63:0] write_entry;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_read_en[b]  = (read_update && (read_index[1:0] == 2'(b)))
                         || (rd_valid && (rd_index[1:0] == 2'(b)))
                         || (drain_valid && (drain_index[1:0] == 2'(b)));
      bank_write_en[b] = clear_busy
                         || (write_update && (write_index[1:0] == 2'(b)))
                         || (park_valid && (park_index[1:0] == 2'(b)));
    end
  end

  // Clearing takes the write port, and no update is in flight while it runs
  always_comb begin
    if (rd_valid) begin
      bank_read_address = rd_index[8:2];
    end else if (drain_valid) begin
      bank_read_address = drain_index[8:2];
    end else begin
      bank_read_address = read_index[8:2];
    end
    if (clear_busy) begin
      bank_write_address = clear_address;
      bank_write_data    = 64'd0;
    end else if (park_valid) begin
      bank_write_address = park_index[8:2];
      bank_write_data    = park_word;
    end else begin
      bank_write_address = write_index[8:2];
      bank_write_data    = write_entry;
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_bank
    rf_2p_128x64 u_bank (
      .write_clk  (clk),
      .write_en   (bank_write_en[b]),
      .write_addr (bank_write_address),
      .write_data (bank_write_data),
      .read_clk   (clk),
      .read_en    (bank_read_en[b]),
      .read_addr  (bank_read_address),
      .read_data  (bank_read_data[b])
    );
  end

  // ----------------------------------------------------------------------
  // Parked result words
  // ----------------------------------------------------------------------

  // A point's result word takes its entry once the blend unit has read the entry, which is
  // never needed again in the tile. Forward results start only after the clear sweep and the
  // last update have finished, and the next tile's clear comes only after the status word,
  // so the write port is free. A blend read must name an entry that no parked word has
  // reached, and a drain read must not meet the write of its own word on one edge, where
  // the bank returns the old contents.
  always_ff @(posedge clk) begin
    if (rst_n && park_valid) begin
      assert (!clear && !upd_valid && upd_idle);
    end
    if (rst_n && rd_valid) begin
      assert (rd_index >= park_index);
    end
    if (rst_n && drain_valid && park_valid) begin
      assert (drain_index != park_index);
    end
  end

  // ----------------------------------------------------------------------
  // Data stage
  // ----------------------------------------------------------------------

  // The bank's read data are registered before the add, with the entries that were written
  // on this edge or the last one, which the read did not see, taken in their place
  logic        data_update;
  logic [8:0]  data_index;
  logic [23:0] data_color;
  logic [63:0] data_entry;
  logic        written_valid;
  logic [8:0]  written_index;
  logic [63:0] written_entry;
  logic [63:0] bank_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_update <= 1'b0;
    end else begin
      data_update <= read_update && !clear;
    end
  end

  assign bank_entry = bank_read_data[(direct_read || drain_read) ? read_index[1:0] : data_index[1:0]];

  always_ff @(posedge clk) begin
    data_index <= read_index;
    data_color <= read_color;
    if (write_update && (write_index == data_index)) begin
      data_entry <= write_entry;
    end else if (written_valid && (written_index == data_index)) begin
      data_entry <= written_entry;
    end else begin
      data_entry <= bank_entry;
    end
  end

  // ----------------------------------------------------------------------
  // Add stage
  // ----------------------------------------------------------------------

  logic        add_update;
  logic [8:0]  add_index;
  logic [23:0] add_color;
  logic        same_as_ahead;
  logic [63:0] old_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      add_update <= 1'b0;
    end else begin
      add_update <= data_update && !clear;
    end
  end

  always_ff @(posedge clk) begin
    add_index     <= data_index;
    same_as_ahead <= (data_index == add_index);
    add_color     <= data_color;
  end

  // The update just ahead is the only one not yet in the data stage's entry. Whether it has
  // the same index is found a cycle early, when both are one stage back.
  assign old_entry = (write_update && same_as_ahead) ? write_entry : data_entry;

  // Clamped sums
  logic [9:0]  new_count;
  logic [18:0] total_sum [3];
  logic [17:0] new_sum [3];
  logic [3:0]  clamp;

  always_comb begin
    clamp[0]  = (old_entry[9:0] == COUNT_MAX);
    new_count = clamp[0] ? COUNT_MAX : old_entry[9:0] + 10'd1;
    for (int c = 0; c < 3; c++) begin
      total_sum[c] = {1'b0, old_entry[10 + 18*c +: 18]} + {11'd0, add_color[8*c +: 8]};
      clamp[c + 1] = total_sum[c][18];
      new_sum[c]   = total_sum[c][18] ? SUM_MAX : total_sum[c][17:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      saturated <= 1'b0;
    end else if (clear) begin
      saturated <= 1'b0;
    end else if (add_update && (clamp != 4'd0)) begin
      saturated <= 1'b1;
    end
  end

  // ----------------------------------------------------------------------
  // Write stage
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_update  <= 1'b0;
      written_valid <= 1'b0;
    end else begin
      write_update  <= add_update && !clear;
      written_valid <= write_update && !clear;
    end
  end

  always_ff @(posedge clk) begin
    write_index   <= add_index;
    write_entry   <= {new_sum[2], new_sum[1], new_sum[0], new_count};
    written_index <= write_index;
    written_entry <= write_entry;
  end

  assign upd_idle = !(read_update || data_update || add_update || write_update || clear_busy);

  // ----------------------------------------------------------------------
  // Read data
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_data_valid    <= 1'b0;
      drain_data_valid <= 1'b0;
    end else begin
      rd_data_valid    <= direct_read;
      drain_data_valid <= drain_read;
    end
  end

  assign rd_count   = data_entry[9:0];
  assign rd_sum_r   = data_entry[27:10];
  assign rd_sum_g   = data_entry[45:28];
  assign rd_sum_b   = data_entry[63:46];
  assign drain_word = data_entry;

endmodule
