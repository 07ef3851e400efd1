// ----------------------------------------------------------------------
// blend_out.sv           Forward color, blend and result words
// ----------------------------------------------------------------------
module blend_out (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           weight_mode,
  input  logic [7:0]     forward_weight,
  input  logic [7:0]     backward_weight,
  input  logic           fwd_valid,
  output logic           fwd_ready,
  input  logic [29:0]    fwd_coords,
  input  logic [8:0]     fwd_index,
  input  logic [1:0]     fwd_count,
  input  logic [65:0]    fwd_dist,
  input  logic [71:0]    fwd_color,
  output logic           acc_rd_valid,
  output logic [8:0]     acc_rd_index,
  input  logic           acc_rd_data_valid,
  input  logic [9:0]     acc_rd_count,
  input  logic [17:0]    acc_rd_sum_r,
  input  logic [17:0]    acc_rd_sum_g,
  input  logic [17:0]    acc_rd_sum_b,
  input  logic           status_valid,
  output logic           status_ready,
  input  logic [63:0]    status_word,
  output logic           out_valid,
  output logic           out_last,
  output logic [63:0]    out_data,
  input  logic           out_ready
);

  localparam logic [1:0] WEIGHT_ZERO     = 2'd0;
  localparam logic [1:0] WEIGHT_ONE      = 2'd1;
  localparam logic [1:0] WEIGHT_FULL     = 2'd2;
  localparam logic [1:0] WEIGHT_QUOTIENT = 2'd3;

  // Stage numbers in the valid chain
  localparam int WEIGHT_STAGES   = 3;
  localparam int WEIGHTS         = 3;
  localparam int PRODUCTS        = 4;
  localparam int SUMS            = 5;
  localparam int COLOR_FIRST     = 6;
  localparam int COLOR_STAGES    = 2;
  localparam int FORWARD         = 8;
  localparam int BLEND_PRODUCTS  = 9;
  localparam int BLEND_SUMS      = 10;
  localparam int BLEND_FIRST     = 11;
  localparam int BLEND_STAGES    = 3;
  localparam int RESULT          = 14;
  localparam int LAST_STAGE      = RESULT;

  // ----------------------------------------------------------------------
  // Stage control
  // ----------------------------------------------------------------------

  logic                  advance;
  logic                  phase;
  logic                  step;
  logic [LAST_STAGE:0]   valid;

  // Every stage holds a result for two cycles and moves on the second one. The last stage
  // hands its word straight to the result buffer, so the whole pipeline holds while that
  // buffer is full.
  assign advance = out_ready;
  assign step    = advance && phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 1'b0;
      valid <= '0;
    end else if (advance) begin
      phase <= !phase;
      if (phase) begin
        valid <= {valid[LAST_STAGE-1:0], fwd_valid};
      end
    end
  end

  assign fwd_ready = step;

  // ----------------------------------------------------------------------
  // Weight decode
  // ----------------------------------------------------------------------

  logic [2:0]  in_use;
  logic [2:0]  far;
  logic [2:0]  exact;
  logic        all_far;
  logic [5:0]  weight_select;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      in_use[k] = (2'(k) < fwd_count);
      far[k]    = (fwd_dist[22*k + 16 +: 6] != 6'd0);
      exact[k]  = (fwd_dist[22*k +: 16] == 16'd0);
    end
    all_far = (fwd_count != 2'd0) && ((far | ~in_use) == 3'b111);
    for (int k = 0; k < 3; k++) begin
      if (!in_use[k]) begin
        weight_select[2*k +: 2] = WEIGHT_ZERO;
      end else if (weight_mode || all_far) begin
        weight_select[2*k +: 2] = WEIGHT_ONE;
      end else if (far[k]) begin
        weight_select[2*k +: 2] = WEIGHT_ZERO;
      end else if (exact[k]) begin
        weight_select[2*k +: 2] = WEIGHT_FULL;
      end else begin
        weight_select[2*k +: 2] = WEIGHT_QUOTIENT;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Weight division
  // ----------------------------------------------------------------------

  localparam int WEIGHT_SIDE = 30 + 9 + 1 + 72 + 6 + 48;

  logic [WEIGHT_SIDE-1:0]                     weight_side_in;
  logic [WEIGHT_STAGES-1:0][WEIGHT_SIDE-1:0]  weight_side;
  logic [WEIGHT_SIDE-1:0]                     weight_side_out;
  logic [2:0][15:0]                           weight_quotient;
  logic [2:0][15:0]                           head_remainder;
  logic [2:0][3:0]                            head_bits;

  // First four steps of each weight, 16 / (d + 1) and its remainder, for d from 1 to 15
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      logic [15:0] distance;
      distance          = fwd_dist[22*k +: 16];
      head_remainder[k] = 16'd16;
      head_bits[k]      = 4'd0;
      if (distance[15:4] == 12'd0) begin
        case (distance[3:0])
          4'd1:    {head_bits[k], head_remainder[k]} = {4'd8, 16'd0};
          4'd2:    {head_bits[k], head_remainder[k]} = {4'd5, 16'd1};
          4'd3:    {head_bits[k], head_remainder[k]} = {4'd4, 16'd0};
          4'd4:    {head_bits[k], head_remainder[k]} = {4'd3, 16'd1};
          4'd5:    {head_bits[k], head_remainder[k]} = {4'd2, 16'd4};
          4'd6:    {head_bits[k], head_remainder[k]} = {4'd2, 16'd2};
          4'd7:    {head_bits[k], head_remainder[k]} = {4'd2, 16'd0};
          4'd0:    {head_bits[k], head_remainder[k]} = {4'd0, 16'd16};
          default: {head_bits[k], head_remainder[k]} = {4'd1, 16'd15 - 16'(distance[3:0])};
        endcase
      end
    end
  end

  assign weight_side_in = {fwd_coords, fwd_index, (fwd_count != 2'd0), fwd_color, weight_select,
                           fwd_dist[59:44], fwd_dist[37:22], fwd_dist[15:0]};

  stage_delay #(
    .WIDTH  (WEIGHT_SIDE),
    .STAGES (WEIGHT_STAGES)
  ) u_weight_side (
    .clk         (clk),
    .step        (step),
    .stage_valid ({valid[WEIGHT_STAGES-2:0], fwd_valid}),
    .data_in     (weight_side_in),
    .taps        (weight_side)
  );

  assign weight_side_out = weight_side[WEIGHT_STAGES-1];

  for (genvar k = 0; k < 3; k++) begin : g_weight
    logic [WEIGHT_STAGES-1:0][15:0] distance;

    for (genvar s = 0; s < WEIGHT_STAGES; s++) begin : g_distance
      assign distance[s] = weight_side[s][16*k +: 16];
    end

    reciprocal_pipe #(
      .STAGES (WEIGHT_STAGES)
    ) u_divider (
      .clk            (clk),
      .advance        (advance),
      .phase          (phase),
      .stage_valid    ({valid[WEIGHT_STAGES-1:0], fwd_valid}),
      .distance       (distance),
      .load_remainder (head_remainder[k]),
      .load_bits      (head_bits[k]),
      .quotient       (weight_quotient[k])
    );
  end

  // ----------------------------------------------------------------------
  // Weights
  // ----------------------------------------------------------------------

  logic [29:0]      weights_coords;
  logic [8:0]       weights_index;
  logic             weights_has_neighbours;
  logic [71:0]      weights_color;
  logic [2:0][16:0] weight;

  always_ff @(posedge clk) begin
    if (step && valid[WEIGHTS-1]) begin
      {weights_coords, weights_index, weights_has_neighbours, weights_color} <=
        weight_side_out[WEIGHT_SIDE-1:54];
      for (int k = 0; k < 3; k++) begin
        case (weight_side_out[48 + 2*k +: 2])
          WEIGHT_ZERO:     weight[k] <= 17'd0;
          WEIGHT_ONE:      weight[k] <= 17'd1;
          WEIGHT_FULL:     weight[k] <= 17'd65536;
          WEIGHT_QUOTIENT: weight[k] <= {1'b0, weight_quotient[k]};
          default:         weight[k] <= 17'd0;
        endcase
      end
    end
  end

  // ----------------------------------------------------------------------
  // Products
  // ----------------------------------------------------------------------

  logic [29:0]           products_coords;
  logic [8:0]            products_index;
  logic                  products_has_neighbours;
  logic [17:0]           products_weight_sum;
  logic [2:0][2:0][23:0] product;

  always_ff @(posedge clk) begin
    if (step && valid[PRODUCTS-1]) begin
      products_coords         <= weights_coords;
      products_index          <= weights_index;
      products_has_neighbours <= weights_has_neighbours;
      products_weight_sum     <= {1'b0, weight[0]} + {1'b0, weight[1]} + {1'b0, weight[2]};
      for (int k = 0; k < 3; k++) begin
        for (int c = 0; c < 3; c++) begin
          product[k][c] <= {7'd0, weight[k]} * {16'd0, weights_color[24*k + 8*c +: 8]};
        end
      end
    end
  end

  // ----------------------------------------------------------------------
  // Sums
  // ----------------------------------------------------------------------

  logic [29:0]      sums_coords;
  logic [8:0]       sums_index;
  logic             sums_has_neighbours;
  logic [17:0]      sums_weight_sum;
  logic [2:0][25:0] color_dividend;

  always_ff @(posedge clk) begin
    if (step && valid[SUMS-1]) begin
      sums_coords         <= products_coords;
      sums_index          <= products_index;
      sums_has_neighbours <= products_has_neighbours;
      sums_weight_sum     <= products_weight_sum;
      for (int c = 0; c < 3; c++) begin
        color_dividend[c] <= {2'd0, product[0][c]} + {2'd0, product[1][c]} + {2'd0, product[2][c]}
                             + {9'd0, products_weight_sum[17:1]};
      end
    end
  end

  // ----------------------------------------------------------------------
  // Forward color division
  // ----------------------------------------------------------------------

  localparam int COLOR_SIDE = 30 + 9 + 1 + 18;

  logic [COLOR_STAGES-1:0][COLOR_SIDE-1:0] color_side;
  logic [COLOR_STAGES-1:0][17:0]           color_divisor;
  logic [29:0]                             color_side_coords;
  logic                                    color_side_has_neighbours;
  logic [2:0][7:0]                         color_quotient;

  stage_delay #(
    .WIDTH  (COLOR_SIDE),
    .STAGES (COLOR_STAGES)
  ) u_color_side (
    .clk         (clk),
    .step        (step),
    .stage_valid (valid[COLOR_FIRST+COLOR_STAGES-2:SUMS]),
    .data_in     ({sums_coords, sums_index, sums_has_neighbours, sums_weight_sum}),
    .taps        (color_side)
  );

  for (genvar s = 0; s < COLOR_STAGES; s++) begin : g_color_divisor
    assign color_divisor[s] = color_side[s][17:0];
  end

  assign color_side_coords         = color_side[COLOR_STAGES-1][57:28];
  assign color_side_has_neighbours = color_side[COLOR_STAGES-1][18];

  // The quotient is below 256, so the remainder starts from the dividend's upper bits
  for (genvar c = 0; c < 3; c++) begin : g_color
    divider_pipe #(
      .WIDTH (18),
      .STEPS (8)
    ) u_divider (
      .clk            (clk),
      .advance        (advance),
      .phase          (phase),
      .stage_valid    (valid[COLOR_FIRST+COLOR_STAGES-1:SUMS]),
      .load_remainder (color_dividend[c][25:8]),
      .load_dividend  (color_dividend[c][7:0]),
      .divisor        (color_divisor),
      .quotient       (color_quotient[c])
    );
  end

  // Accumulator read, timed so that its data are buffered before the blend needs them
  assign acc_rd_valid = step && valid[FORWARD-2];
  assign acc_rd_index = color_side[COLOR_STAGES-2][27:19];

  // ----------------------------------------------------------------------
  // Forward color
  // ----------------------------------------------------------------------

  logic [29:0]     forward_coords;
  logic            forward_has_neighbours;
  logic [2:0][7:0] forward_color;

  always_ff @(posedge clk) begin
    if (step && valid[FORWARD-1]) begin
      forward_coords         <= color_side_coords;
      forward_has_neighbours <= color_side_has_neighbours;
      for (int c = 0; c < 3; c++) begin
        forward_color[c] <= color_side_has_neighbours ? color_quotient[c] : 8'd0;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Accumulator buffer
  // ----------------------------------------------------------------------

  logic [1:0][63:0] acc_entry;
  logic             acc_write_pointer;
  logic             acc_read_pointer;
  logic             acc_pop;
  logic [9:0]       acc_count;
  logic [2:0][17:0] acc_sum;

  always_ff @(posedge clk) begin
    if (acc_rd_data_valid) begin
      acc_entry[acc_write_pointer] <= {acc_rd_sum_b, acc_rd_sum_g, acc_rd_sum_r, acc_rd_count};
    end
  end

  assign acc_pop = step && valid[BLEND_PRODUCTS-1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_write_pointer <= 1'b0;
      acc_read_pointer  <= 1'b0;
    end else begin
      if (acc_rd_data_valid) begin
        acc_write_pointer <= !acc_write_pointer;
      end
      if (acc_pop) begin
        acc_read_pointer <= !acc_read_pointer;
      end
    end
  end

  assign {acc_sum[2], acc_sum[1], acc_sum[0], acc_count} = acc_entry[acc_read_pointer];

  // ----------------------------------------------------------------------
  // Blend products
  // ----------------------------------------------------------------------

  logic [7:0]       forward_share;
  logic             no_share;
  logic [29:0]      blend_products_coords;
  logic [17:0]      blend_divisor;
  logic [2:0][15:0] forward_product;
  logic [2:0][25:0] backward_product;

  assign forward_share = forward_has_neighbours ? forward_weight : 8'd0;

  // With D = 0 the result is the forward color, which a division by one of F gives. A count
  // of zero always comes with zero sums, so the backward products are then zero too.
  assign no_share = (forward_share == 8'd0) && ((backward_weight == 8'd0) || (acc_count == 10'd0));

  always_ff @(posedge clk) begin
    if (step && valid[BLEND_PRODUCTS-1]) begin
      blend_products_coords <= forward_coords;
      blend_divisor         <= no_share ? 18'd1
                               : {10'd0, backward_weight} * {8'd0, acc_count} + {10'd0, forward_share};
      for (int c = 0; c < 3; c++) begin
        forward_product[c]  <= no_share ? {8'd0, forward_color[c]}
                               : {8'd0, forward_share} * {8'd0, forward_color[c]};
        backward_product[c] <= {18'd0, backward_weight} * {8'd0, acc_sum[c]};
      end
    end
  end

  // ----------------------------------------------------------------------
  // Blend sums
  // ----------------------------------------------------------------------

  localparam int BLEND_SIDE = 30 + 18;

  logic [29:0]      blend_sums_coords;
  logic [17:0]      blend_sums_divisor;
  logic [2:0][25:0] blend_dividend;

  always_ff @(posedge clk) begin
    if (step && valid[BLEND_SUMS-1]) begin
      blend_sums_coords  <= blend_products_coords;
      blend_sums_divisor <= blend_divisor;
      for (int c = 0; c < 3; c++) begin
        blend_dividend[c] <= {10'd0, forward_product[c]} + backward_product[c]
                             + {9'd0, blend_divisor[17:1]};
      end
    end
  end

  // ----------------------------------------------------------------------
  // Blend division
  // ----------------------------------------------------------------------

  logic [BLEND_STAGES-1:0][BLEND_SIDE-1:0] blend_side;
  logic [BLEND_STAGES-1:0][17:0]           blend_stage_divisor;
  logic [BLEND_SIDE-1:0]                   blend_side_out;
  logic [2:0][11:0]                        blend_quotient;

  stage_delay #(
    .WIDTH  (BLEND_SIDE),
    .STAGES (BLEND_STAGES)
  ) u_blend_side (
    .clk         (clk),
    .step        (step),
    .stage_valid (valid[BLEND_FIRST+BLEND_STAGES-2:BLEND_SUMS]),
    .data_in     ({blend_sums_coords, blend_sums_divisor}),
    .taps        (blend_side)
  );

  for (genvar s = 0; s < BLEND_STAGES; s++) begin : g_blend_divisor
    assign blend_stage_divisor[s] = blend_side[s][17:0];
  end

  assign blend_side_out = blend_side[BLEND_STAGES-1];

  // Twelve steps leave room for a quotient up to 4095, and accumulator values that
  // acc_update can hold give at most 256
  for (genvar c = 0; c < 3; c++) begin : g_blend
    divider_pipe #(
      .WIDTH (18),
      .STEPS (12)
    ) u_divider (
      .clk            (clk),
      .advance        (advance),
      .phase          (phase),
      .stage_valid    (valid[BLEND_FIRST+BLEND_STAGES-1:BLEND_SUMS]),
      .load_remainder ({4'd0, blend_dividend[c][25:12]}),
      .load_dividend  (blend_dividend[c][11:0]),
      .divisor        (blend_stage_divisor),
      .quotient       (blend_quotient[c])
    );
  end

  // ----------------------------------------------------------------------
  // Result word
  // ----------------------------------------------------------------------

  logic [2:0][7:0] result_color;
  logic [29:0]     result_coords;
  logic            busy;

  always_ff @(posedge clk) begin
    if (step && valid[RESULT-1]) begin
      for (int c = 0; c < 3; c++) begin
        if (blend_quotient[c][11:8] != 4'd0) begin
          result_color[c] <= 8'd255;
        end else begin
          result_color[c] <= blend_quotient[c][7:0];
        end
      end
      result_coords <= blend_side_out[BLEND_SIDE-1:18];
    end
  end

  // A word leaves in the cycle that moves it out of the last stage, and the status word
  // only once no result is left in the pipeline
  assign busy         = (valid != '0);
  assign status_ready = rst_n && !busy && out_ready;
  assign out_valid    = (phase && valid[RESULT]) || (rst_n && !busy && status_valid);
  assign out_last     = !busy;
  assign out_data     = busy ? {10'd0, result_color[2], result_color[1], result_color[0], result_coords}
                             : status_word;

endmodule
