// ----------------------------------------------------------------------
// result_drain.sv        Parked result words out in index order
// ----------------------------------------------------------------------
module result_drain (
  input  logic           clk,
  input  logic           rst_n,

  // From the blend unit
  input  logic           park_valid,
  output logic [8:0]     park_index,
  input  logic           blend_read,
  input  logic           blend_busy,

  // Reads of parked words
  output logic           drain_valid,
  output logic [8:0]     drain_index,
  input  logic           drain_data_valid,
  input  logic [63:0]    drain_word,

  // Tile status word
  input  logic           status_valid,
  output logic           status_ready,
  input  logic [63:0]    status_word,

  // To the result port
  output logic           out_valid,
  output logic           out_last,
  output logic [63:0]    out_data,
  input  logic           out_taken
);

  localparam logic [1:0] PORT_WORDS = 2'd2;

  logic [9:0] parked;
  logic [9:0] drained;
  logic [1:0] outstanding;
  logic       reading;
  logic       status_push;

  assign park_index  = parked[8:0];
  assign drain_index = drained[8:0];

  // ----------------------------------------------------------------------
  // Reads
  // ----------------------------------------------------------------------

  // A read takes a cycle that the blend unit leaves free, and only an entry parked on an
  // earlier edge. Every word counts against the port's two-word buffer from its read until
  // the port takes it, so the port never refuses one.
  assign drain_valid = rst_n && (drained != parked) && (outstanding != PORT_WORDS) && !blend_read;

  // ----------------------------------------------------------------------
  // Status word
  // ----------------------------------------------------------------------

  // The status word follows once every parked word has gone to the port and no result is
  // left in the blend unit
  assign status_ready = rst_n && !blend_busy && (drained == parked) && !reading && !drain_data_valid
                        && (outstanding != PORT_WORDS);
  assign status_push  = status_valid && status_ready;

  // ----------------------------------------------------------------------
  // Counts
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parked      <= '0;
      drained     <= '0;
      outstanding <= '0;
      reading     <= 1'b0;
    end else begin
      if (status_push) begin
        parked  <= '0;
        drained <= '0;
      end else begin
        if (park_valid) begin
          parked <= parked + 10'd1;
        end
        if (drain_valid) begin
          drained <= drained + 10'd1;
        end
      end
      outstanding <= outstanding + 2'(drain_valid || status_push) - 2'(out_taken);
      reading     <= drain_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && park_valid) begin
      assert (parked < 10'd512);
    end
    if (rst_n && out_taken) begin
      assert (outstanding != 2'd0);
    end
    if (rst_n) begin
      assert (outstanding <= PORT_WORDS);
    end
  end

  // ----------------------------------------------------------------------
  // Port words
  // ----------------------------------------------------------------------

  assign out_valid = drain_data_valid || status_push;
  assign out_last  = !drain_data_valid;
  assign out_data  = drain_data_valid ? drain_word : status_word;

endmodule
