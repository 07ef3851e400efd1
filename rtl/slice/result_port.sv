// ----------------------------------------------------------------------
// result_port.sv         Result buffer and registered result handshake
// ----------------------------------------------------------------------
module result_port (
  input  logic           clk,
  input  logic           gated_clk,
  input  logic           rst_n,
  input  logic           slice_rst_n,

  // From the blend unit
  input  logic           out_valid,
  input  logic           out_last,
  input  logic [63:0]    out_data,
  output logic           out_ready,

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

  assign push        = out_valid && out_ready;
  assign next_level  = level + 2'(push) - 2'(pop);
  assign result_held = (level != 2'd0);

  always_ff @(posedge gated_clk) begin
    if (push) begin
      buffer_data[write_pointer] <= out_data;
      buffer_last[write_pointer] <= out_last;
    end
  end

  // out_ready comes from a register of its own, set from the next level, because it enables
  // every stage of the blend unit. It is high exactly when the level is below two.
  always_ff @(posedge gated_clk) begin
    if (!slice_rst_n) begin
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      level         <= '0;
      out_ready     <= 1'b1;
    end else begin
      if (push) begin
        write_pointer <= !write_pointer;
      end
      if (pop) begin
        read_pointer <= !read_pointer;
      end
      level     <= next_level;
      out_ready <= (next_level != 2'd2);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (slice_rst_n) begin
      assert (out_ready == (level != 2'd2));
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
