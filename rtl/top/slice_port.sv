// ----------------------------------------------------------------------
// slice_port.sv          Spine registers across one slice's pin group
// ----------------------------------------------------------------------
module slice_port (
  input  logic           core_clk,
  input  logic           core_run,

  input  logic           load_valid,
  input  logic           load_last,
  input  logic [127:0]   load_data,
  input  logic           result_ready,
  output logic           ready,
  output logic           idle,
  output logic           result_valid,
  output logic           result_last,
  output logic [63:0]    result_data,

  output logic           slice_rst_n,
  output logic           ld_valid,
  output logic           ld_last,
  output logic [127:0]   ld_data,
  input  logic           ld_ready,
  output logic           res_ready,
  input  logic           res_valid,
  input  logic           res_last,
  input  logic [63:0]    res_data,
  input  logic           st_idle
);

  logic           rst_n_q;
  logic           ld_valid_q;
  logic           ld_last_q;
  logic [127:0]   ld_data_q;
  logic           res_ready_q;
  logic           ld_ready_q;
  logic           st_idle_q;
  logic           res_valid_q;
  logic           res_last_q;
  logic [63:0]    res_data_q;

  // Slice reset
  always_ff @(posedge core_clk) begin
    rst_n_q <= core_run;
  end

  // Toward the slice
  always_ff @(posedge core_clk) begin
    if (!core_run) begin
      ld_valid_q  <= 1'b0;
      res_ready_q <= 1'b0;
    end else begin
      ld_valid_q  <= load_valid;
      res_ready_q <= result_ready;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_run) begin
      ld_last_q <= 1'b0;
    end else if (load_valid) begin
      ld_last_q <= load_last;
    end
  end

  always_ff @(posedge core_clk) begin
    if (load_valid) begin
      ld_data_q <= load_data;
    end
  end

  // From the slice
  always_ff @(posedge core_clk) begin
    if (!core_run) begin
      ld_ready_q  <= 1'b0;
      st_idle_q   <= 1'b0;
      res_valid_q <= 1'b0;
    end else begin
      ld_ready_q  <= ld_ready;
      st_idle_q   <= st_idle;
      res_valid_q <= res_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_run) begin
      res_last_q <= 1'b0;
    end else if (res_valid) begin
      res_last_q <= res_last;
    end
  end

  always_ff @(posedge core_clk) begin
    if (res_valid) begin
      res_data_q <= res_data;
    end
  end

  assign slice_rst_n  = rst_n_q;
  assign ld_valid     = ld_valid_q;
  assign ld_last      = ld_last_q;
  assign ld_data      = ld_data_q;
  assign res_ready    = res_ready_q;
  assign ready        = ld_ready_q;
  assign idle         = st_idle_q;
  assign result_valid = res_valid_q;
  assign result_last  = res_last_q;
  assign result_data  = res_data_q;

endmodule
