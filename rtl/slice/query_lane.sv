// ----------------------------------------------------------------------
// query_lane.sv          One query against four candidates a cycle
// ----------------------------------------------------------------------
module query_lane (
  input  logic           clk,
  input  logic           rst_n,
  input  logic [29:0]    in_query,
  input  logic [29:0]    in_coords [4],
  input  logic           late_valid,
  input  logic           late_first,
  input  logic           late_last,
  input  logic [3:0]     late_mask,
  input  logic [10:0]    late_index[4],
  input  logic [10:0]    sort_index[4],
  input  logic [23:0]    pick_color[4],
  output logic           result_valid,
  output logic [33:0]    result_key  [3],
  output logic [23:0]    result_color[3]
);

  localparam logic [33:0] EMPTY_KEY = '1;

  // ----------------------------------------------------------------------
  // Distance units
  // ----------------------------------------------------------------------

  // The broadcast registers the batch's query beside every group, so no copy is held here
  logic [21:0] distance[4];

  for (genvar k = 0; k < 4; k++) begin : g_dist
    dist_unit u_dist (
      .clk       (clk),
      .query     (in_query),
      .candidate (in_coords[k]),
      .distance  (distance[k])
    );
  end

  // Keys order by distance, then index; a masked slot never wins. The flags and indexes
  // arrive from the broadcast's shared delay in step with the distances.
  logic [33:0] key[4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      key[k] = late_mask[k] ? {1'b0, distance[k], late_index[k]} : EMPTY_KEY;
    end
  end

  // ----------------------------------------------------------------------
  // Order of the four new keys
  // ----------------------------------------------------------------------

  // Every pair is compared before the register, and the register holds the keys unsorted
  // with the six outcomes. A key goes ahead of a later one unless strictly greater. The
  // indexes are not held here but taken from the shared delay.
  logic        sort_valid;
  logic        sort_first;
  logic        sort_last;
  logic [22:0] sort_key  [4];
  logic        later_less[4][4];
  logic        sort_later[4][4];

  for (genvar e = 0; e < 4; e++) begin : g_earlier
    for (genvar f = e + 1; f < 4; f++) begin : g_later
      key_less u_less (
        .a    (key[f]),
        .b    (key[e]),
        .less (later_less[e][f])
      );
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sort_valid <= 1'b0;
    end else begin
      sort_valid <= late_valid;
    end
  end

  always_ff @(posedge clk) begin
    sort_first <= late_first;
    sort_last  <= late_last;
    for (int e = 0; e < 4; e++) begin
      sort_key[e] <= key[e][33:11];
    end
    for (int e = 0; e < 4; e++) begin
      for (int f = e + 1; f < 4; f++) begin
        sort_later[e][f] <= later_less[e][f];
      end
    end
  end

  // Rank of each key: the number of keys ahead of it. Only the slot of each of the first
  // three is kept, and its color is taken from the shared delay when the merge needs it.
  logic        top_valid;
  logic        top_first;
  logic        top_last;
  logic [33:0] top_key [3];
  logic [1:0]  top_slot[3];
  logic [23:0] top_color[3];
  logic [1:0]  rank[4];

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      rank[e] = 2'd0;
      for (int f = 0; f < 4; f++) begin
        if ((f < e) && !sort_later[f][e]) begin
          rank[e] = rank[e] + 2'd1;
        end
        if ((f > e) && sort_later[e][f]) begin
          rank[e] = rank[e] + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      top_valid <= 1'b0;
    end else begin
      top_valid <= sort_valid;
    end
  end

  always_ff @(posedge clk) begin
    top_first <= sort_first;
    top_last  <= sort_last;
    for (int r = 0; r < 3; r++) begin
      for (int e = 0; e < 4; e++) begin
        if (rank[e] == 2'(r)) begin
          top_key[r]  <= {sort_key[e], sort_index[e]};
          top_slot[r] <= 2'(e);
        end
      end
    end
  end

  // ----------------------------------------------------------------------
  // Running best three
  // ----------------------------------------------------------------------

  always_comb begin
    for (int r = 0; r < 3; r++) begin
      top_color[r] = pick_color[top_slot[r]];
    end
  end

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
