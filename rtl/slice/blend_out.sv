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
  output logic           park_valid,
  output logic [63:0]    park_word,
  output logic           busy
);

  localparam logic [1:0] WEIGHT_ZERO     = 2'd0;
  localparam logic [1:0] WEIGHT_ONE      = 2'd1;
  localparam logic [1:0] WEIGHT_FULL     = 2'd2;
  localparam logic [1:0] WEIGHT_QUOTIENT = 2'd3;

  // Stage numbers in the valid chain
  localparam int WEIGHT_STAGES   = 3;
  localparam int WEIGHTS         = 3;
  localparam int PRODUCTS        = 4;
  localparam int COLOR_FIRST     = 5;
  localparam int COLOR_STAGES    = 2;
  localparam int FORWARD         = 7;
  localparam int BLEND_PRODUCTS  = 8;
  localparam int BLEND_FIRST     = 9;
  localparam int BLEND_STAGES    = 2;
  localparam int RESULT          = 11;
  localparam int LAST_STAGE      = RESULT;

  // ----------------------------------------------------------------------
  // Stage control
  // ----------------------------------------------------------------------

  logic                  phase;
  logic                  step;
  logic [LAST_STAGE:0]   valid;

  // Every stage holds a result for two cycles and moves on the second one. The last stage
  // parks its word in the accumulator entry, which never refuses it, so nothing holds the
  // pipeline.
  assign step = phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 1'b0;
      valid <= '0;
    end else begin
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
  logic [2:0][16:0] decoded_weight;
  logic [2:0][16:0] weight;
  logic [2:0][16:0] summed_weight;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      case (weight_side_out[48 + 2*k +: 2])
        WEIGHT_ZERO:     decoded_weight[k] = 17'd0;
        WEIGHT_ONE:      decoded_weight[k] = 17'd1;
        WEIGHT_FULL:     decoded_weight[k] = 17'd65536;
        WEIGHT_QUOTIENT: decoded_weight[k] = {1'b0, weight_quotient[k]};
        default:         decoded_weight[k] = 17'd0;
      endcase
    end
  end

  // The weights' sum reads a copy of its own, away from the fan-out of the products
  always_ff @(posedge clk) begin
    if (step && valid[WEIGHTS-1]) begin
      {weights_coords, weights_index, weights_has_neighbours, weights_color} <=
        weight_side_out[WEIGHT_SIDE-1:54];
      weight        <= decoded_weight;
      summed_weight <= decoded_weight;
    end
  end

  // ----------------------------------------------------------------------
  // Products
  // ----------------------------------------------------------------------

  // The forward color is (sum of w * (2c + 1)) / 2W, which equals the rounded
  // (sum of w * c + W / 2) / W and needs no rounding term. Each product takes both cycles
  // of its stage: the low five bits of 2c + 1 in the first, the upper four in the second.
  // The weight sum is likewise built in two adds.
  logic [29:0]           products_coords;
  logic [8:0]            products_index;
  logic                  products_has_neighbours;
  logic [17:0]           pair_weight_sum;
  logic [17:0]           products_weight_sum;
  logic [2:0][2:0][24:0] product;
  logic                  first_half;
  logic                  second_half;

  assign first_half  = !phase && valid[PRODUCTS-1];
  assign second_half = step && valid[PRODUCTS-1];

  always_ff @(posedge clk) begin
    if (second_half) begin
      products_coords         <= weights_coords;
      products_index          <= weights_index;
      products_has_neighbours <= weights_has_neighbours;
    end
  end

  always_ff @(posedge clk) begin
    if (first_half) begin
      pair_weight_sum <= {1'b0, summed_weight[0]} + {1'b0, summed_weight[1]};
      for (int k = 0; k < 3; k++) begin
        for (int c = 0; c < 3; c++) begin
          product[k][c] <= {8'd0, weight[k]} * {20'd0, weights_color[24*k + 8*c +: 4], 1'b1};
        end
      end
    end else if (second_half) begin
      products_weight_sum <= pair_weight_sum + {1'b0, summed_weight[2]};
      for (int k = 0; k < 3; k++) begin
        for (int c = 0; c < 3; c++) begin
          product[k][c] <= product[k][c] + {{4'd0, weight[k]} * {17'd0, weights_color[24*k + 8*c + 4 +: 4]}, 5'd0};
        end
      end
    end
  end

  // ----------------------------------------------------------------------
  // Sums
  // ----------------------------------------------------------------------

  // Loaded in the first cycle of the products' stage, once the products are whole, and
  // taken by the color division at the end of that stage
  logic [2:0][26:0] color_dividend;

  always_ff @(posedge clk) begin
    if (!phase && valid[PRODUCTS]) begin
      for (int c = 0; c < 3; c++) begin
        color_dividend[c] <= {2'd0, product[0][c]} + {2'd0, product[1][c]} + {2'd0, product[2][c]};
      end
    end
  end

  // ----------------------------------------------------------------------
  // Forward color division
  // ----------------------------------------------------------------------

  localparam int COLOR_SIDE = 30 + 9 + 1 + 18 + 20;

  logic [19:0]                             triple_weight_sum;
  logic [COLOR_STAGES-1:0][COLOR_SIDE-1:0] color_side;
  logic [COLOR_STAGES-1:0][18:0]           color_divisor;
  logic [COLOR_STAGES-1:0][20:0]           color_triple_divisor;
  logic [29:0]                             color_side_coords;
  logic                                    color_side_has_neighbours;
  logic [2:0][7:0]                         color_quotient;

  // Three times the divisor rides beside it, so that each division step subtracts it whole
  assign triple_weight_sum = {2'd0, products_weight_sum} + {1'b0, products_weight_sum, 1'b0};

  stage_delay #(
    .WIDTH  (COLOR_SIDE),
    .STAGES (COLOR_STAGES)
  ) u_color_side (
    .clk         (clk),
    .step        (step),
    .stage_valid (valid[COLOR_FIRST+COLOR_STAGES-2:PRODUCTS]),
    .data_in     ({products_coords, products_index, products_has_neighbours, products_weight_sum,
                   triple_weight_sum}),
    .taps        (color_side)
  );

  for (genvar s = 0; s < COLOR_STAGES; s++) begin : g_color_divisor
    assign color_divisor[s]        = {color_side[s][37:20], 1'b0};
    assign color_triple_divisor[s] = {color_side[s][19:0], 1'b0};
  end

  assign color_side_coords         = color_side[COLOR_STAGES-1][77:48];
  assign color_side_has_neighbours = color_side[COLOR_STAGES-1][38];

  // The quotient is below 256, so the remainder starts from the dividend's upper bits
  for (genvar c = 0; c < 3; c++) begin : g_color
    divider_pipe #(
      .WIDTH (19),
      .STEPS (8)
    ) u_divider (
      .clk            (clk),
      .phase          (phase),
      .stage_valid    (valid[COLOR_FIRST+COLOR_STAGES-1:PRODUCTS]),
      .load_remainder (color_dividend[c][26:8]),
      .load_dividend  (color_dividend[c][7:0]),
      .divisor        (color_divisor),
      .triple_divisor (color_triple_divisor),
      .quotient       (color_quotient[c])
    );
  end

  // Accumulator read, timed so that its data are registered before the blend needs them
  assign acc_rd_valid = step && valid[FORWARD-2];
  assign acc_rd_index = color_side[COLOR_STAGES-2][47:39];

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
  // Accumulator entry
  // ----------------------------------------------------------------------

  // The register keeps the count and 2S + n of each color, the backward share of the blend's
  // dividend before the weight. A read's data arrive as the result ahead finishes its blend
  // products, so the next entry takes the register on that cycle's edge and one register is
  // enough.
  localparam int ACC_ENTRY = 1 + 10 + 3 * 20;

  logic [ACC_ENTRY-1:0] acc_incoming;
  logic [ACC_ENTRY-1:0] acc_head;
  logic                 acc_count_zero;
  logic [9:0]           acc_count;
  logic [2:0][19:0]     acc_share;

  always_comb begin
    acc_incoming[70]    = (acc_rd_count == 10'd0);
    acc_incoming[69:60] = acc_rd_count;
    acc_incoming[59:40] = {1'b0, acc_rd_sum_b, 1'b0} + {10'd0, acc_rd_count};
    acc_incoming[39:20] = {1'b0, acc_rd_sum_g, 1'b0} + {10'd0, acc_rd_count};
    acc_incoming[19:0]  = {1'b0, acc_rd_sum_r, 1'b0} + {10'd0, acc_rd_count};
  end

  always_ff @(posedge clk) begin
    if (acc_rd_data_valid) begin
      acc_head <= acc_incoming;
    end
  end

  // The data come exactly one step after the read
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (acc_rd_data_valid == (step && valid[FORWARD-1]));
    end
  end

  assign {acc_count_zero, acc_count, acc_share[2], acc_share[1], acc_share[0]} = acc_head;

  // ----------------------------------------------------------------------
  // Blend products
  // ----------------------------------------------------------------------

  // The blend is (f(2F + 1) + b(2S + n)) / 2D with D = bn + f, the rounded (fF + bS + D/2) / D.
  // With D = 0 the result is the forward color, which f = 1 gives. A count of zero always
  // comes with zero sums, so the backward share is then zero whatever b is. Like the weight
  // products, each product takes both cycles of its stage.
  logic [7:0]       forward_weight_q;
  logic [7:0]       backward_weight_q;
  logic [7:0]       forward_share;
  logic [29:0]      blend_products_coords;
  logic [17:0]      count_product;
  logic [17:0]      blend_divisor;
  logic [2:0][16:0] forward_product;
  logic [2:0][27:0] backward_product;
  logic             blend_first_half;
  logic             blend_second_half;

  // The tile's weights hold from its first forward result on, long before the first blend,
  // so the products take them from copies beside them
  always_ff @(posedge clk) begin
    forward_weight_q  <= forward_weight;
    backward_weight_q <= backward_weight;
  end

  always_comb begin
    forward_share = forward_has_neighbours ? forward_weight_q : 8'd0;
    if (forward_share == 8'd0 && (backward_weight_q == 8'd0 || acc_count_zero)) begin
      forward_share = 8'd1;
    end
  end

  assign blend_first_half  = !phase && valid[BLEND_PRODUCTS-1];
  assign blend_second_half = step && valid[BLEND_PRODUCTS-1];

  always_ff @(posedge clk) begin
    if (blend_first_half) begin
      count_product <= {10'd0, backward_weight_q} * {8'd0, acc_count};
    end
  end

  always_ff @(posedge clk) begin
    if (blend_second_half) begin
      blend_products_coords <= forward_coords;
      blend_divisor         <= count_product + {10'd0, forward_share};
    end
  end

  always_ff @(posedge clk) begin
    if (blend_first_half) begin
      for (int c = 0; c < 3; c++) begin
        forward_product[c]  <= {9'd0, forward_share} * {12'd0, forward_color[c][3:0], 1'b1};
        backward_product[c] <= {24'd0, backward_weight_q[3:0]} * {8'd0, acc_share[c]};
      end
    end else if (blend_second_half) begin
      for (int c = 0; c < 3; c++) begin
        forward_product[c]  <= forward_product[c]
                               + {{4'd0, forward_share} * {8'd0, forward_color[c][7:4]}, 5'd0};
        backward_product[c] <= backward_product[c]
                               + {{4'd0, backward_weight_q[7:4]} * {4'd0, acc_share[c]}, 4'd0};
      end
    end
  end

  // ----------------------------------------------------------------------
  // Blend sums
  // ----------------------------------------------------------------------

  // Loaded in the first cycle of the products' stage and taken by the division at its end
  localparam int BLEND_SIDE = 30 + 18 + 20 + 3;

  logic [2:0][27:0] blend_dividend;
  logic [2:0]       blend_over;
  logic [19:0]      triple_blend_divisor;

  always_ff @(posedge clk) begin
    if (!phase && valid[BLEND_PRODUCTS]) begin
      for (int c = 0; c < 3; c++) begin
        blend_dividend[c] <= {11'd0, forward_product[c]} + backward_product[c];
      end
    end
  end

  // A quotient of 256 or more is limited to 255, so eight steps do once it is flagged here
  always_comb begin
    for (int c = 0; c < 3; c++) begin
      blend_over[c] = (blend_dividend[c][27:8] >= {1'b0, blend_divisor, 1'b0});
    end
  end

  assign triple_blend_divisor = {2'd0, blend_divisor} + {1'b0, blend_divisor, 1'b0};

  // ----------------------------------------------------------------------
  // Blend division
  // ----------------------------------------------------------------------

  logic [BLEND_STAGES-1:0][BLEND_SIDE-1:0] blend_side;
  logic [BLEND_STAGES-1:0][18:0]           blend_stage_divisor;
  logic [BLEND_STAGES-1:0][20:0]           blend_triple_divisor;
  logic [BLEND_SIDE-1:0]                   blend_side_out;
  logic [2:0][7:0]                         blend_quotient;

  stage_delay #(
    .WIDTH  (BLEND_SIDE),
    .STAGES (BLEND_STAGES)
  ) u_blend_side (
    .clk         (clk),
    .step        (step),
    .stage_valid (valid[BLEND_FIRST+BLEND_STAGES-2:BLEND_PRODUCTS]),
    .data_in     ({blend_products_coords, blend_divisor, triple_blend_divisor, blend_over}),
    .taps        (blend_side)
  );

  for (genvar s = 0; s < BLEND_STAGES; s++) begin : g_blend_divisor
    assign blend_stage_divisor[s]  = {blend_side[s][40:23], 1'b0};
    assign blend_triple_divisor[s] = {blend_side[s][22:3], 1'b0};
  end

  assign blend_side_out = blend_side[BLEND_STAGES-1];

  for (genvar c = 0; c < 3; c++) begin : g_blend
    divider_pipe #(
      .WIDTH (19),
      .STEPS (8)
    ) u_divider (
      .clk            (clk),
      .phase          (phase),
      .stage_valid    (valid[BLEND_FIRST+BLEND_STAGES-1:BLEND_PRODUCTS]),
      .load_remainder (blend_dividend[c][26:8]),
      .load_dividend  (blend_dividend[c][7:0]),
      .divisor        (blend_stage_divisor),
      .triple_divisor (blend_triple_divisor),
      .quotient       (blend_quotient[c])
    );
  end

  // ----------------------------------------------------------------------
  // Result word
  // ----------------------------------------------------------------------

  logic [2:0][7:0] result_color;
  logic [29:0]     result_coords;

  always_ff @(posedge clk) begin
    if (step && valid[RESULT-1]) begin
      for (int c = 0; c < 3; c++) begin
        result_color[c] <= blend_side_out[c] ? 8'd255 : blend_quotient[c];
      end
      result_coords <= blend_side_out[BLEND_SIDE-1:41];
    end
  end

  // The word is parked in the cycle that moves it out of the last stage
  assign park_valid = step && valid[RESULT];
  assign park_word  = {10'd0, result_color[2], result_color[1], result_color[0], result_coords};
  assign busy       = (valid != '0);

endmodule
