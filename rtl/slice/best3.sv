// ----------------------------------------------------------------------
// best3.sv               Running best-three merge of one query lane
// ----------------------------------------------------------------------
module best3 #(
  parameter int KEY_WIDTH  = 34,
  parameter int DATA_WIDTH = 24
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    in_valid,
  input  logic                    in_first,
  input  logic                    in_last,
  input  logic [KEY_WIDTH-1:0]    in_key   [3],
  input  logic [DATA_WIDTH-1:0]   in_data  [3],
  output logic                    result_valid,
  output logic [KEY_WIDTH-1:0]    best_key [3],
  output logic [DATA_WIDTH-1:0]   best_data[3]
);

  logic       new_before[3][3];
  logic [1:0] held_rank [3];
  logic [1:0] new_rank  [3];

  // Every new key against every held key
  for (genvar i = 0; i < 3; i++) begin : g_held
    for (genvar j = 0; j < 3; j++) begin : g_new
      key_less #(
        .WIDTH (KEY_WIDTH)
      ) u_less (
        .a    (in_key[j]),
        .b    (best_key[i]),
        .less (new_before[i][j])
      );
    end
  end

  // Ranks in the merged list; the held entry wins a tie
  always_comb begin
    for (int i = 0; i < 3; i++) begin
      held_rank[i] = 2'(i);
      new_rank[i]  = 2'(i);
      for (int j = 0; j < 3; j++) begin
        if (new_before[i][j]) begin
          held_rank[i] = (held_rank[i] == 2'd3) ? 2'd3 : held_rank[i] + 2'd1;
        end
        if (!new_before[j][i]) begin
          new_rank[i] = (new_rank[i] == 2'd3) ? 2'd3 : new_rank[i] + 2'd1;
        end
      end
    end
  end

  // Merge loop; the first group of a batch replaces the list, so its mux sits after the compares
  always_ff @(posedge clk) begin
    if (in_valid) begin
      for (int k = 0; k < 3; k++) begin
        if (in_first) begin
          best_key[k]  <= in_key[k];
          best_data[k] <= in_data[k];
        end else begin
          for (int i = 0; i < 3; i++) begin
            if (held_rank[i] == 2'(k)) begin
              best_key[k]  <= best_key[i];
              best_data[k] <= best_data[i];
            end
            if (new_rank[i] == 2'(k)) begin
              best_key[k]  <= in_key[i];
              best_data[k] <= in_data[i];
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= in_valid && in_last;
    end
  end

endmodule
