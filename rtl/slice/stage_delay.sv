// ----------------------------------------------------------------------
// stage_delay.sv         Side data beside a run of two-cycle stages
// ----------------------------------------------------------------------
module stage_delay #(
  parameter int WIDTH  = 8,
  parameter int STAGES = 4
) (
  input  logic                          clk,
  input  logic                          step,
  input  logic [STAGES-1:0]             stage_valid,
  input  logic [WIDTH-1:0]              data_in,
  output logic [STAGES-1:0][WIDTH-1:0]  taps
);

  always_ff @(posedge clk) begin
    if (step && stage_valid[0]) begin
      taps[0] <= data_in;
    end
  end

  for (genvar s = 1; s < STAGES; s++) begin : g_stage
    always_ff @(posedge clk) begin
      if (step && stage_valid[s]) begin
        taps[s] <= taps[s-1];
      end
    end
  end

endmodule
