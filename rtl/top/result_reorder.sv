// ----------------------------------------------------------------------
// result_reorder.sv      Elastic result buffer ahead of the output FIFO
// ----------------------------------------------------------------------
module result_reorder (
  input  logic           core_clk,
  input  logic           core_run,

  input  logic           write_valid,
  input  logic [63:0]    write_word,
  output logic           write_space,

  input  logic           read_space,
  output logic           read_valid,
  output logic [63:0]    read_word
);

  // ======================================================================
  // Pointers
  // ======================================================================

  // Even and odd words sit in different banks, so the writer and the reader share a bank
  // at most once before they fall into step.
  logic [9:0]     write_pointer_q;
  logic [9:0]     read_pointer_q;
  logic [9:0]     used;
  logic           read_grant;
  logic           write_space_q;

  assign used       = write_pointer_q - read_pointer_q;
  assign read_grant = core_run & (used != 10'd0) & read_space
                    & !(write_valid & (write_pointer_q[0] == read_pointer_q[0]));

  always_ff @(posedge core_clk) begin
    if (!core_run) begin
      write_pointer_q <= '0;
      read_pointer_q  <= '0;
    end else begin
      if (write_valid) begin
        write_pointer_q <= write_pointer_q + 10'd1;
      end
      if (read_grant) begin
        read_pointer_q <= read_pointer_q + 10'd1;
      end
    end
  end

  // Two words can be on their way from the collector when the flag is seen
  always_ff @(posedge core_clk) begin
    if (!core_run) begin
      write_space_q <= 1'b0;
    end else begin
      write_space_q <= (used <= 10'd508);
    end
  end

  assign write_space = write_space_q;

  // ======================================================================
  // Banks
  // ======================================================================

  logic [1:0]     bank_write;
  logic [1:0]     bank_read;
  logic [63:0]    bank_data [2];
  logic           data_valid_q;
  logic           data_bank_q;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign bank_write[b] = write_valid & (write_pointer_q[0] == 1'(b));
    assign bank_read[b]  = read_grant & (read_pointer_q[0] == 1'(b));

    sram_sp_256x64 u_ram (
      .clk   (core_clk),
      .ce    (bank_write[b] | bank_read[b]),
      .we    (bank_write[b]),
      .addr  (bank_write[b] ? write_pointer_q[8:1] : read_pointer_q[8:1]),
      .wdata (write_word),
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
      data_bank_q <= read_pointer_q[0];
    end
  end

  assign read_valid = data_valid_q;
  assign read_word  = bank_data[data_bank_q];

  always_ff @(posedge core_clk) begin
    if (core_run) begin
      assert (!(write_valid && used == 10'd512));
    end
  end

endmodule
