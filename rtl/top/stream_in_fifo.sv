// ----------------------------------------------------------------------
// stream_in_fifo.sv      Input stream register and clock-crossing FIFO
// ----------------------------------------------------------------------
module stream_in_fifo (
  input  logic           fabric_clk,
  input  logic           fabric_reset_n,
  input  logic           fabric_run,
  input  logic           request_seen,
  input  logic           fabric_clear,
  input  logic [127:0]   s_axis_tdata,
  input  logic           s_axis_tvalid,
  input  logic           s_axis_tlast,
  output logic           s_axis_tready,

  input  logic           core_clk,
  input  logic           core_run,
  input  logic           core_clear,
  output logic           beat_valid,
  output logic [127:0]   beat_data,
  output logic           beat_last,
  input  logic           beat_ready
);

  // ======================================================================
  // Fabric side
  // ======================================================================

  logic           ready_q;
  logic           accept;
  logic           packet_open_q;
  logic           discard_q;
  logic           in_valid_q;
  logic [127:0]   in_data_q;
  logic           in_last_q;
  logic           write_en;
  logic [7:0]     write_pointer_q;
  logic [7:0]     write_gray_q;
  logic [7:0]     write_pointer_next;
  logic [7:0]     read_gray_seen;
  logic [7:0]     read_pointer_seen;
  logic [7:0]     read_pointer_seen_q;
  logic [7:0]     fabric_used;
  logic           last_bits_q [128];
  logic           read_en;
  logic [7:0]     read_pointer_q;
  logic [7:0]     read_gray_q;

  // tready falls at once when the synchronizer's last stage clears
  assign s_axis_tready = ready_q & fabric_reset_n;
  assign accept        = s_axis_tvalid & s_axis_tready;

  // Packet boundary, kept through a core reset
  always_ff @(posedge fabric_clk) begin
    if (!fabric_reset_n) begin
      packet_open_q <= 1'b0;
    end else if (accept) begin
      packet_open_q <= !s_axis_tlast;
    end
  end

  // A packet cut by a core reset is dropped up to its tlast
  always_ff @(posedge fabric_clk) begin
    if (!fabric_reset_n) begin
      discard_q <= 1'b0;
    end else if (fabric_clear) begin
      discard_q <= packet_open_q;
    end else if (accept && s_axis_tlast) begin
      discard_q <= 1'b0;
    end
  end

  // Input register
  always_ff @(posedge fabric_clk) begin
    if (!fabric_reset_n) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= accept & !discard_q;
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (accept) begin
      in_data_q <= s_axis_tdata;
      in_last_q <= s_axis_tlast;
    end
  end

  // Write pointer, cleared only by the flush handshake so that the core never sees it jump
  assign write_en           = in_valid_q & fabric_run;
  assign write_pointer_next = write_pointer_q + 8'd1;

  always_ff @(posedge fabric_clk) begin
    if (fabric_clear) begin
      write_pointer_q <= '0;
      write_gray_q    <= '0;
    end else if (write_en) begin
      write_pointer_q <= write_pointer_next;
      write_gray_q    <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (write_en) begin
      last_bits_q[write_pointer_q[6:0]] <= in_last_q;
    end
  end

  // Read pointer seen from the core
  for (genvar i = 0; i < 8; i++) begin : g_read_sync
    sync_bit u_sync (
      .clk      (fabric_clk),
      .data_in  (read_gray_q[i]),
      .data_out (read_gray_seen[i])
    );
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      read_pointer_seen[i] = ^(read_gray_seen >> i);
    end
  end

  always_ff @(posedge fabric_clk) begin
    read_pointer_seen_q <= read_pointer_seen;
  end

  // Ready leaves room for the beat in the input register and one more
  assign fabric_used = write_pointer_q - read_pointer_seen_q;

  always_ff @(posedge fabric_clk) begin
    if (!fabric_reset_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= fabric_run & !request_seen & (fabric_used < 8'd126);
    end
  end

  // ======================================================================
  // Storage
  // ======================================================================

  rf_2p_128x64 u_ram_low (
    .write_clk  (fabric_clk),
    .write_en   (write_en),
    .write_addr (write_pointer_q[6:0]),
    .write_data (in_data_q[63:0]),
    .read_clk   (core_clk),
    .read_en    (read_en),
    .read_addr  (read_pointer_q[6:0]),
    .read_data  (beat_data[63:0])
  );

  rf_2p_128x64 u_ram_high (
    .write_clk  (fabric_clk),
    .write_en   (write_en),
    .write_addr (write_pointer_q[6:0]),
    .write_data (in_data_q[127:64]),
    .read_clk   (core_clk),
    .read_en    (read_en),
    .read_addr  (read_pointer_q[6:0]),
    .read_data  (beat_data[127:64])
  );

  // ======================================================================
  // Core side
  // ======================================================================

  logic [7:0]     write_gray_seen;
  logic [7:0]     write_pointer_seen;
  logic [7:0]     write_pointer_seen_q;
  logic [7:0]     read_pointer_next;
  logic           beat_valid_q;
  logic           beat_last_q;

  for (genvar i = 0; i < 8; i++) begin : g_write_sync
    sync_bit u_sync (
      .clk      (core_clk),
      .data_in  (write_gray_q[i]),
      .data_out (write_gray_seen[i])
    );
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      write_pointer_seen[i] = ^(write_gray_seen >> i);
    end
  end

  always_ff @(posedge core_clk) begin
    write_pointer_seen_q <= write_pointer_seen;
  end

  // The macro's read register holds the beat on offer
  assign read_en           = core_run & (write_pointer_seen_q != read_pointer_q) & (!beat_valid_q | beat_ready);
  assign read_pointer_next = read_pointer_q + 8'd1;

  always_ff @(posedge core_clk) begin
    if (core_clear) begin
      read_pointer_q <= '0;
      read_gray_q    <= '0;
    end else if (read_en) begin
      read_pointer_q <= read_pointer_next;
      read_gray_q    <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_run) begin
      beat_valid_q <= 1'b0;
    end else if (read_en) begin
      beat_valid_q <= 1'b1;
    end else if (beat_ready) begin
      beat_valid_q <= 1'b0;
    end
  end

  // tlast flops are held stable by the pointers like the macro words
  always_ff @(posedge core_clk) begin
    if (read_en) begin
      beat_last_q <= last_bits_q[read_pointer_q[6:0]];
    end
  end

  assign beat_valid = beat_valid_q;
  assign beat_last  = beat_last_q;

endmodule
