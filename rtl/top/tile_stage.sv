// ----------------------------------------------------------------------
// tile_stage.sv          Tile staging ring and committed tile headers
// ----------------------------------------------------------------------
module tile_stage (
  input  logic           core_clk,
  input  logic           core_run,

  input  logic           write_valid,
  input  logic [127:0]   write_data,
  input  logic           commit,
  input  logic [59:0]    commit_header,
  input  logic           rollback,
  output logic [10:0]    used,

  output logic           header_valid,
  output logic [59:0]    header_word,
  input  logic           header_pop,
  output logic [3:0]     header_count,

  input  logic           read_request,
  output logic           read_grant,
  output logic           read_data_valid,
  output logic [127:0]   read_data
);

  localparam int BANKS = 5;

  // ======================================================================
  // Ring pointers
  // ======================================================================

  // Words are interleaved over the five banks, so a pointer is a row and a bank, and
  // the writer and the reader meet in one bank only briefly.
  logic [7:0]     fill_row_q;
  logic [2:0]     fill_bank_q;
  logic [7:0]     start_row_q;
  logic [2:0]     start_bank_q;
  logic [7:0]     read_row_q;
  logic [2:0]     read_bank_q;
  logic [7:0]     fill_row_next;
  logic [2:0]     fill_bank_next;
  logic [10:0]    used_q;
  logic [10:0]    pending_q;

  always_comb begin
    fill_row_next  = fill_row_q;
    fill_bank_next = fill_bank_q + 3'd1;
    if (fill_bank_q == 3'd4) begin
      fill_bank_next = 3'd0;
      fill_row_next  = fill_row_q + 8'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_run) begin
      fill_row_q   <= '0;
      fill_bank_q  <= '0;
      start_row_q  <= '0;
      start_bank_q <= '0;
    end else if (rollback) begin
      fill_row_q  <= start_row_q;
      fill_bank_q <= start_bank_q;
    end else if (write_valid) begin
      fill_row_q  <= fill_row_next;
      fill_bank_q <= fill_bank_next;
      if (commit) begin
        start_row_q  <= fill_row_next;
        start_bank_q <= fill_bank_next;
      end
    end else if (commit) begin
      start_row_q  <= fill_row_q;
      start_bank_q <= fill_bank_q;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_run) begin
      read_row_q  <= '0;
      read_bank_q <= '0;
    end else if (read_grant) begin
      if (read_bank_q == 3'd4) begin
        read_bank_q <= 3'd0;
        read_row_q  <= read_row_q + 8'd1;
      end else begin
        read_bank_q <= read_bank_q + 3'd1;
      end
    end
  end

  // Occupancy, with the words of an uncommitted tile given back on a rollback
  always_ff @(posedge core_clk) begin
    if (!core_run) begin
      used_q    <= '0;
      pending_q <= '0;
    end else begin
      if (rollback) begin
        used_q    <= used_q - pending_q - {10'd0, read_grant};
        pending_q <= '0;
      end else begin
        used_q <= used_q + {10'd0, write_valid} - {10'd0, read_grant};
        if (commit) begin
          pending_q <= '0;
        end else begin
          pending_q <= pending_q + {10'd0, write_valid};
        end
      end
    end
  end

  assign used = used_q;

  // ======================================================================
  // Banks
  // ======================================================================

  logic [BANKS-1:0]   bank_write;
  logic [BANKS-1:0]   bank_read;
  logic [BANKS-1:0]   bank_enable;
  logic [7:0]         bank_address [BANKS];
  logic [127:0]       bank_data [BANKS];
  logic [2:0]         data_bank_q;
  logic               data_valid_q;

  // The writer wins a bank, because the parser cannot wait
  assign read_grant = read_request & !(write_valid & (fill_bank_q == read_bank_q));

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    assign bank_write[b]   = write_valid & (fill_bank_q == 3'(b));
    assign bank_read[b]    = read_grant & (read_bank_q == 3'(b));
    assign bank_enable[b]  = bank_write[b] | bank_read[b];
    assign bank_address[b] = bank_write[b] ? fill_row_q : read_row_q;

    sram_sp_256x128 u_ram (
      .clk   (core_clk),
      .ce    (bank_enable[b]),
      .we    (bank_write[b]),
      .addr  (bank_address[b]),
      .wdata (write_data),
      .rdata (bank_data[b])
    );
  end

  always_ff @(posedge core_clk) begin
    if (!core_run) begin
      data_valid_q <= 1'b0;
    end else begin
      data_valid_q <= read_grant;
    end
  end

  always_ff @(posedge core_clk) begin
    if (read_grant) begin
      data_bank_q <= read_bank_q;
    end
  end

  assign read_data_valid = data_valid_q;

  always_comb begin
    read_data = bank_data[0];
    for (int b = 1; b < BANKS; b++) begin
      if (data_bank_q == 3'(b)) begin
        read_data = bank_data[b];
      end
    end
  end

  // ======================================================================
  // Committed tile headers
  // ======================================================================

  flop_fifo #(
    .WIDTH (60),
    .DEPTH (8)
  ) u_header_queue (
    .clk        (core_clk),
    .run        (core_run),
    .push       (commit),
    .push_data  (commit_header),
    .pop        (header_pop),
    .head_valid (header_valid),
    .head_data  (header_word),
    .count      (header_count)
  );

  // A read never passes the committed words
  always_ff @(posedge core_clk) begin
    if (core_run) begin
      assert (!(read_grant && used_q == pending_q));
      assert (!(write_valid && used_q == 11'd1280));
    end
  end

endmodule
