// ----------------------------------------------------------------------
// result_port.sv         Result buffer and registered result handshake
// ----------------------------------------------------------------------
module result_port (
  input  logic           clk,
  input  logic           gated_clk,
  input  logic           rst_n,
  input  logic           slice_rst_n,

  // From the drain
  input  logic           out_valid,
  input  logic           out_last,
  input  logic [63:0]    out_data,
  output logic           out_taken,

  // Port
  output logic           res_valid,
  output logic           res_last,
  output logic [63:0]    res_data,
  input  logic           res_ready,

  output logic           result_end,
  output logic           result_held
);

  logic [63:0] buffer_data[2];
  logic        buffer_last[2];
  logic        write_pointer;
  logic        read_pointer;
  logic [1:0]  level;
  logic [1:0]  next_level;
  logic        push;
  logic        pop;
  logic        ready_seen;
  logic        ready_seen_earlier;

  // ----------------------------------------------------------------------
  // Buffer on the gated clock
  // ----------------------------------------------------------------------

  assign push        = out_valid;
  assign next_level  = level + 2'(push) - 2'(pop);
  assign result_held = (level != 2'd0);
  assign out_taken   = pop;

  always_ff @(posedge gated_clk) begin
    if (push) begin
      buffer_data[write_pointer] <= out_data;
      buffer_last[write_pointer] <= out_last;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!slice_rst_n) begin
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      level         <= '0;
    end else begin
      if (push) begin
        write_pointer <= !write_pointer;
      end
      if (pop) begin
        read_pointer <= !read_pointer;
      end
      level <= next_level;
    end
  end

  // The drain counts every word from its read until it is taken here, so a word never
  // meets a full buffer
  always_ff @(posedge gated_clk) begin
    if (slice_rst_n && push) begin
      assert (level != 2'd2);
    end
  end

  // ----------------------------------------------------------------------
  // Port registers on the free clock
  // ----------------------------------------------------------------------

  // A word goes out only if res_ready was high in one of the three cycles before it
  always_ff @(posedge clk) begin
    ready_seen         <= res_ready;
    ready_seen_earlier <= ready_seen;
  end

  assign pop        = result_held && (ready_seen || ready_seen_earlier) && slice_rst_n;
  assign result_end = pop && buffer_last[read_pointer];

  always_ff @(posedge clk) begin
    if (!rst_n || !slice_rst_n) begin
      res_valid <= 1'b0;
      res_last  <= 1'b0;
    end else begin
      res_valid <= pop;
      res_last  <= result_end;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      res_data <= buffer_data[read_pointer];
    end
  end

endmodule
