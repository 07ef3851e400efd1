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

  // Both lists are sorted, so the merged first three need only six compares: new key j
  // against held key i where i + j < 3. A held key wins a tie.
  logic new_before[3][3];

  for (genvar i = 0; i < 3; i++) begin : g_held
    for (genvar j = 0; j < 3 - i; j++) begin : g_new
      key_less #(
        .WIDTH (KEY_WIDTH)
      ) u_less (
        .a    (in_key[j]),
        .b    (best_key[i]),
        .less (new_before[i][j])
      );
    end
  end

  // Merged first three
  logic [KEY_WIDTH-1:0]  merge_key [3];
  logic [DATA_WIDTH-1:0] merge_data[3];

  always_comb begin
    if (new_before[0][0]) begin
      merge_key[0]  = in_key[0];
      merge_data[0] = in_data[0];
    end else begin
      merge_key[0]  = best_key[0];
      merge_data[0] = best_data[0];
    end

    if (new_before[0][0]) begin
      if (new_before[0][1]) begin
        merge_key[1]  = in_key[1];
        merge_data[1] = in_data[1];
      end else begin
        merge_key[1]  = best_key[0];
        merge_data[1] = best_data[0];
      end
    end else begin
      if (new_before[1][0]) begin
        merge_key[1]  = in_key[0];
        merge_data[1] = in_data[0];
      end else begin
        merge_key[1]  = best_key[1];
        merge_data[1] = best_data[1];
      end
    end

    if (new_before[0][0] && new_before[0][1]) begin
      if (new_before[0][2]) begin
        merge_key[2]  = in_key[2];
        merge_data[2] = in_data[2];
      end else begin
        merge_key[2]  = best_key[0];
        merge_data[2] = best_data[0];
      end
    end else if (!new_before[0][0] && !new_before[1][0]) begin
      if (new_before[2][0]) begin
        merge_key[2]  = in_key[0];
        merge_data[2] = in_data[0];
      end else begin
        merge_key[2]  = best_key[2];
        merge_data[2] = best_data[2];
      end
    end else begin
      if (new_before[1][1]) begin
        merge_key[2]  = in_key[1];
        merge_data[2] = in_data[1];
      end else begin
        merge_key[2]  = best_key[1];
        merge_data[2] = best_data[1];
      end
    end
  end

  // Merge loop; the first group of a batch replaces the list, so its mux sits after the compares
  always_ff @(posedge clk) begin
    if (in_valid) begin
      if (in_first) begin
        best_key  <= in_key;
        best_data <= in_data;
      end else begin
        best_key  <= merge_key;
        best_data <= merge_data;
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
