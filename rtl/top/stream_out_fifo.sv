// ----------------------------------------------------------------------
// stream_out_fifo.sv     Output clock-crossing FIFO and stream register
// ----------------------------------------------------------------------
module stream_out_fifo (
  input  logic           core_clk,
  input  logic           core_run,
  input  logic           core_clear,
  input  logic           write_valid,
  input  logic [63:0]    write_word,
  output logic           write_space,

  input  logic           fabric_clk,
  input  logic           fabric_reset_n,
  input  logic           fabric_run,
  input  logic           fabric_clear,
  output logic           output_quiet,
  output logic [63:0]    m_axis_tdata,
  output logic           m_axis_tvalid,
  output logic           m_axis_tlast,
  input  logic           m_axis_tready
);

  localparam logic [63:0] CUT_WORD = {4'h3, 59'd0, 1'b1};

  // ======================================================================
  // Core side
  // ======================================================================

  logic           write_valid_q;
  logic [63:0]    write_word_q;
  logic [6:0]     write_pointer_q;
  logic [6:0]     write_pointer_next;
  logic [6:0]     write_gray_q;
  logic [6:0]     read_gray_q;
  logic [6:0]     read_gray_seen;
  logic [6:0]     read_pointer_seen;
  logic [6:0]     read_pointer_seen_q;
  logic [6:0]     core_used;
  logic           write_space_q;

  // Register ahead of the macro, after the reorder buffer's read
  always_ff @(posedge core_clk) begin
    if (!core_run) begin
      write_valid_q <= 1'b0;
    end else begin
      write_valid_q <= write_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (write_valid) begin
      write_word_q <= write_word;
    end
  end

  // Write pointer, cleared only by the flush handshake so that the fabric never sees it jump
  assign write_pointer_next = write_pointer_q + 7'd1;

  always_ff @(posedge core_clk) begin
    if (core_clear) begin
      write_pointer_q <= '0;
      write_gray_q    <= '0;
    end else if (write_valid_q) begin
      write_pointer_q <= write_pointer_next;
      write_gray_q    <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  for (genvar i = 0; i < 7; i++) begin : g_read_sync
    sync_bit u_sync (
      .clk      (core_clk),
      .data_in  (read_gray_q[i]),
      .data_out (read_gray_seen[i])
    );
  end

  always_comb begin
    for (int i = 0; i < 7; i++) begin
      read_pointer_seen[i] = ^(read_gray_seen >> i);
    end
  end

  always_ff @(posedge core_clk) begin
    read_pointer_seen_q <= read_pointer_seen;
  end

  // Four words can be on their way from the reorder buffer when the flag is seen
  assign core_used = write_pointer_q - read_pointer_seen_q;

  always_ff @(posedge core_clk) begin
    if (!core_run) begin
      write_space_q <= 1'b0;
    end else begin
      write_space_q <= (core_used <= 7'd58);
    end
  end

  assign write_space = write_space_q;

  // ======================================================================
  // Storage
  // ======================================================================

  logic           read_en;
  logic [6:0]     read_pointer_q;
  logic [63:0]    read_data;

  rf_2p_64x64 u_ram (
    .write_clk  (core_clk),
    .write_en   (write_valid_q),
    .write_addr (write_pointer_q[5:0]),
    .write_data (write_word_q),
    .read_clk   (fabric_clk),
    .read_en    (read_en),
    .read_addr  (read_pointer_q[5:0]),
    .read_data  (read_data)
  );

  // ======================================================================
  // Fabric side
  // ======================================================================

  logic [6:0]     write_gray_seen;
  logic [6:0]     write_pointer_seen;
  logic [6:0]     write_pointer_seen_q;
  logic [6:0]     read_pointer_next;
  logic           macro_valid_q;
  logic [2:0]     slot_valid_q;
  logic [2:0]     slot_last_q;
  logic [63:0]    slot_data_q [3];
  logic [2:0]     slot_valid;
  logic [2:0]     slot_last;
  logic [63:0]    slot_data [3];
  logic [1:0]     slots_used;
  logic [1:0]     free_slot;
  logic           pop;
  logic           push;
  logic           cut;
  logic           packet_open_q;

  for (genvar i = 0; i < 7; i++) begin : g_write_sync
    sync_bit u_sync (
      .clk      (fabric_clk),
      .data_in  (write_gray_q[i]),
      .data_out (write_gray_seen[i])
    );
  end

  always_comb begin
    for (int i = 0; i < 7; i++) begin
      write_pointer_seen[i] = ^(write_gray_seen >> i);
    end
  end

  always_ff @(posedge fabric_clk) begin
    write_pointer_seen_q <= write_pointer_seen;
  end

  // Reads run ahead into three slots, the first of which drives m_axis
  assign slots_used        = 2'(slot_valid_q[0]) + 2'(slot_valid_q[1]) + 2'(slot_valid_q[2]);
  assign read_en           = fabric_run & (write_pointer_seen_q != read_pointer_q)
                           & (({1'b0, slots_used} + {2'b0, macro_valid_q}) < 3'd3);
  assign read_pointer_next = read_pointer_q + 7'd1;

  always_ff @(posedge fabric_clk) begin
    if (fabric_clear) begin
      read_pointer_q <= '0;
      read_gray_q    <= '0;
    end else if (read_en) begin
      read_pointer_q <= read_pointer_next;
      read_gray_q    <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (!fabric_reset_n) begin
      macro_valid_q <= 1'b0;
    end else begin
      macro_valid_q <= read_en;
    end
  end

  // Slots
  assign pop  = slot_valid_q[0] & m_axis_tready;
  assign push = macro_valid_q & fabric_run;
  assign cut  = fabric_clear & !slot_valid_q[0] & packet_open_q;

  always_comb begin
    slot_valid = slot_valid_q;
    slot_last  = slot_last_q;
    slot_data  = slot_data_q;

    if (pop) begin
      slot_valid   = {1'b0, slot_valid_q[2:1]};
      slot_last    = {1'b0, slot_last_q[2:1]};
      slot_data[0] = slot_data_q[1];
      slot_data[1] = slot_data_q[2];
    end

    free_slot = slot_valid[1] ? 2'd2 : (slot_valid[0] ? 2'd1 : 2'd0);

    // Words of kind 0 are the only ones without tlast
    if (push) begin
      slot_valid[free_slot] = 1'b1;
      slot_last[free_slot]  = (read_data[63:60] != 4'h0);
      slot_data[free_slot]  = read_data;
    end

    // Only the word on offer survives a flush
    if (!fabric_run) begin
      slot_valid[2:1] = 2'b00;
    end

    if (cut) begin
      slot_valid[0] = 1'b1;
      slot_last[0]  = 1'b1;
      slot_data[0]  = CUT_WORD;
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (!fabric_reset_n) begin
      slot_valid_q <= '0;
      slot_last_q  <= '0;
    end else begin
      slot_valid_q <= slot_valid;
      slot_last_q  <= slot_last;
    end
  end

  always_ff @(posedge fabric_clk) begin
    slot_data_q <= slot_data;
  end

  // Packet boundary of the output stream, kept through a core reset
  always_ff @(posedge fabric_clk) begin
    if (!fabric_reset_n) begin
      packet_open_q <= 1'b0;
    end else if (pop) begin
      packet_open_q <= !slot_last_q[0];
    end
  end

  assign output_quiet = !slot_valid_q[0] & !packet_open_q;

  // Valid and last fall at once when the synchronizer's last stage clears
  assign m_axis_tdata  = slot_data_q[0];
  assign m_axis_tvalid = slot_valid_q[0] & fabric_reset_n;
  assign m_axis_tlast  = slot_last_q[0] & fabric_reset_n;

endmodule
