// ----------------------------------------------------------------------
// query_lane.sv          One query against four candidates a cycle
// ----------------------------------------------------------------------
module query_lane (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           in_valid,
  input  logic           in_first,
  input  logic [29:0]    in_query,
  input  logic [29:0]    in_coords [4],
  input  logic           late_valid,
  input  logic           late_first,
  input  logic           late_last,
  input  logic [3:0]     late_mask,
  input  logic [10:0]    late_index[4],
  input  logic [23:0]    late_color[4],
  output logic           result_valid,
  output logic [33:0]    result_key  [3],
  output logic [23:0]    result_color[3]
);

  localparam logic [33:0] EMPTY_KEY = '1;

  // ----------------------------------------------------------------------
  // Distance units
  // ----------------------------------------------------------------------

  logic [29:0] query_held;
  logic [29:0] query_used;
  logic [21:0] distance[4];

  assign query_used = in_first ? in_query : query_held;

  always_ff @(posedge clk) begin
    if (in_valid && in_first) begin
      query_held <= in_query;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_dist
    dist_unit u_dist (
      .clk       (clk),
      .query     (query_used),
      .candidate (in_coords[k]),
      .distance  (distance[k])
    );
  end

  // Keys order by distance, then index; a masked slot never wins. The flags, indexes and
  // colors arrive from the broadcast's shared delay in step with the distances.
  logic [33:0] key[4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      key[k] = late_mask[k] ? {1'b0, distance[k], late_index[k]} : EMPTY_KEY;
    end
  end

  // ----------------------------------------------------------------------
  // Sort of the four new keys
  // ----------------------------------------------------------------------

  logic        pair_valid;
  logic        pair_first;
  logic        pair_last;
  logic [33:0] pair_key  [4];
  logic [23:0] pair_color[4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= late_valid;
    end
  end

  // Pairs (0, 1) and (2, 3) in order
  logic pair_swap[2];

  for (genvar p = 0; p < 2; p++) begin : g_pair
    key_less u_less (
      .a    (key[2*p+1]),
      .b    (key[2*p]),
      .less (pair_swap[p])
    );
  end

  always_ff @(posedge clk) begin
    pair_first <= late_first;
    pair_last  <= late_last;
    for (int p = 0; p < 2; p++) begin
      if (pair_swap[p]) begin
        pair_key[2*p]     <= key[2*p+1];
        pair_key[2*p+1]   <= key[2*p];
        pair_color[2*p]   <= late_color[2*p+1];
        pair_color[2*p+1] <= late_color[2*p];
      end else begin
        pair_key[2*p]     <= key[2*p];
        pair_key[2*p+1]   <= key[2*p+1];
        pair_color[2*p]   <= late_color[2*p];
        pair_color[2*p+1] <= late_color[2*p+1];
      end
    end
  end

  // Best three of the two pairs; the first pair wins a tie
  logic        top_valid;
  logic        top_first;
  logic        top_last;
  logic [33:0] top_key  [3];
  logic [23:0] top_color[3];
  logic [1:0]  rank[4];

  logic second_before[2][2];

  for (genvar a = 0; a < 2; a++) begin : g_first_pair
    for (genvar b = 0; b < 2; b++) begin : g_second_pair
      key_less u_less (
        .a    (pair_key[b+2]),
        .b    (pair_key[a]),
        .less (second_before[a][b])
      );
    end
  end

  always_comb begin
    rank[0] = 2'd0;
    rank[1] = 2'd1;
    rank[2] = 2'd0;
    rank[3] = 2'd1;
    for (int a = 0; a < 2; a++) begin
      for (int b = 2; b < 4; b++) begin
        if (second_before[a][b-2]) begin
          rank[a] = rank[a] + 2'd1;
        end else begin
          rank[b] = rank[b] + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      top_valid <= 1'b0;
    end else begin
      top_valid <= pair_valid;
    end
  end

  always_ff @(posedge clk) begin
    top_first <= pair_first;
    top_last  <= pair_last;
    for (int r = 0; r < 3; r++) begin
      for (int e = 0; e < 4; e++) begin
        if (rank[e] == 2'(r)) begin
          top_key[r]   <= pair_key[e];
          top_color[r] <= pair_color[e];
        end
      end
    end
  end

  // ----------------------------------------------------------------------
  // Running best three
  // ----------------------------------------------------------------------

  best3 u_best3 (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (top_valid),
    .in_first     (top_first),
    .in_last      (top_last),
    .in_key       (top_key),
    .in_data      (top_color),
    .result_valid (result_valid),
    .best_key     (result_key),
    .best_data    (result_color)
  );

endmodule
