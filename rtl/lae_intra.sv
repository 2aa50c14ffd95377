module lae_intra (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         start,
  input  logic [7:0]   cfg_lambda,
  input  logic [511:0] current,
  input  logic [71:0]  top,
  input  logic [71:0]  left,
  output logic         done,
  output logic [14:0]  cost
);

  // Each step takes two rows of one 4x4 block for one prediction (33 steps,
  // the last only empties the vertical stage). Predictions run in the order
  // horizontal, vertical, DC, planar, so the DC value has time to settle.
  localparam logic [5:0] LAST_STEP = 6'd32;

  logic               busy;
  logic [5:0]         step;
  logic [1:0]         step_prediction;
  logic               step_row_half;
  logic               step_block_row;
  logic               step_block_column;

  logic [7:0]         top_pixel [9];
  logic [7:0]         left_pixel [9];
  logic [7:0]         current_pixel [8][8];
  logic [10:0]        top_sum;
  logic [10:0]        left_sum;
  logic [7:0]         dc;

  logic [7:0]         prediction [8];
  logic signed [13:0] planar_sum [8];

  logic               predict_clk;
  logic               horizontal_clk;
  logic               vertical_clk;
  logic               hold_clk;
  logic               coefficient_clk;
  logic               partial_clk;

  logic               predict_valid;
  logic [7:0]         predict_q [8];
  logic [1:0]         predict_prediction;
  logic               predict_row_half;
  logic               predict_block_row;
  logic               predict_block_column;

  logic signed [8:0]  residual [8];
  logic signed [10:0] row_transform [2][4];
  logic               horizontal_valid;
  logic signed [10:0] horizontal_q [2][4];
  logic [1:0]         horizontal_prediction;
  logic               horizontal_row_half;
  logic               horizontal_last_block;

  logic               vertical_valid;
  logic signed [11:0] pair_sum_q [4];
  logic signed [11:0] pair_difference_q [4];
  logic [1:0]         vertical_prediction;
  logic               vertical_row_half;
  logic               vertical_last_block;

  logic signed [11:0] upper_sum [4];
  logic signed [11:0] upper_difference [4];
  logic signed [11:0] lower_difference [4];
  logic               lower_valid;
  logic               lower_clk;
  logic [1:0]         lower_prediction;
  logic               lower_last_block;
  logic signed [12:0] coefficient [8];
  logic               coefficient_release;

  logic               coefficient_valid;
  logic signed [12:0] coefficient_q [8];
  logic [1:0]         coefficient_prediction;
  logic               coefficient_last;

  logic [13:0]        partial [2];
  logic               partial_valid;
  logic [13:0]        partial_q [2];
  logic [1:0]         partial_prediction;
  logic               partial_last;

  logic               edge_sum_clk;
  logic               dc_clk;
  logic               accumulator_clk;
  logic               minimum_clk;
  logic               cost_clk;
  logic [15:0]        accumulator;
  logic               accumulator_fresh;
  logic               total_valid;
  logic               take_minimum;
  logic [1:0]         total_prediction;
  logic [15:0]        minimum;
  logic               minimum_ready;

  function automatic logic [12:0] magnitude(input logic signed [12:0] value);
    return value[12] ? 13'(-value) : 13'(value);
  endfunction

  always_comb begin
    for (int i = 0; i < 9; i++) begin
      top_pixel[i] = top[8*i +: 8];
      left_pixel[i] = left[8*i +: 8];
    end
    for (int j = 0; j < 8; j++) begin
      for (int i = 0; i < 8; i++) begin
        current_pixel[j][i] = current[8*(8*j+i) +: 8];
      end
    end
  end

  // step sequence
  assign step_prediction = step[4:3];
  assign step_block_row = step[2];
  assign step_block_column = step[1];
  assign step_row_half = step[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      step <= '0;
    end else if (start) begin
      busy <= 1'b1;
      step <= '0;
    end else if (busy) begin
      busy <= (step != LAST_STEP);
      step <= step + 6'd1;
    end
  end

  // DC value, ready long before the DC steps
  lae_clock_gate u_edge_sum_gate (
    .clk         (clk),
    .enable      ((busy & (step == 6'd0)) | rst),
    .test_enable (scan_en),
    .gated_clk   (edge_sum_clk)
  );

  always_ff @(posedge edge_sum_clk) begin
    top_sum <= 11'(top_pixel[0]) + 11'(top_pixel[1]) + 11'(top_pixel[2]) + 11'(top_pixel[3])
             + 11'(top_pixel[4]) + 11'(top_pixel[5]) + 11'(top_pixel[6]) + 11'(top_pixel[7]);
    left_sum <= 11'(left_pixel[0]) + 11'(left_pixel[1]) + 11'(left_pixel[2]) + 11'(left_pixel[3])
              + 11'(left_pixel[4]) + 11'(left_pixel[5]) + 11'(left_pixel[6]) + 11'(left_pixel[7]);
  end

  lae_clock_gate u_dc_gate (
    .clk         (clk),
    .enable      ((busy & (step == 6'd1)) | rst),
    .test_enable (scan_en),
    .gated_clk   (dc_clk)
  );

  always_ff @(posedge dc_clk) begin
    dc <= 8'((12'(top_sum) + 12'(left_sum) + 12'd8) >> 4);
  end

  // predictions of lane (row, column) = (l / 4, l % 4) of the two rows.
  // Planar is rewritten as (7-i)(L[j]-T[8]) + (7-j)(T[i]-L[8]) + 8(T[8]+L[8]) + 8,
  // which is the same sum with two small products instead of four.
  always_comb begin
    for (int l = 0; l < 8; l++) begin
      logic [2:0] row;
      logic [2:0] column;
      logic signed [8:0] left_delta;
      logic signed [8:0] top_delta;
      logic signed [13:0] left_weight;
      logic signed [13:0] top_weight;
      row = {step_block_row, step_row_half, 1'(l / 4)};
      column = {step_block_column, 2'(l % 4)};
      left_delta = $signed({1'b0, left_pixel[4'(row)]}) - $signed({1'b0, top_pixel[8]});
      top_delta = $signed({1'b0, top_pixel[4'(column)]}) - $signed({1'b0, left_pixel[8]});
      left_weight = $signed({11'd0, 3'd7 - column});
      top_weight = $signed({11'd0, 3'd7 - row});
      planar_sum[l] = 14'(left_delta) * left_weight
                    + 14'(top_delta) * top_weight
                    + $signed({3'b000, top_pixel[8], 3'b000})
                    + $signed({3'b000, left_pixel[8], 3'b000})
                    + 14'sd8;
      case (step_prediction)
        2'd0: prediction[l] = left_pixel[4'(row)];
        2'd1: prediction[l] = top_pixel[4'(column)];
        2'd2: prediction[l] = dc;
        default: prediction[l] = planar_sum[l][11:4];
      endcase
    end
  end

  lae_clock_gate u_predict_gate (
    .clk         (clk),
    .enable      (busy | rst),
    .test_enable (scan_en),
    .gated_clk   (predict_clk)
  );

  always_ff @(posedge predict_clk) begin
    for (int l = 0; l < 8; l++) begin
      predict_q[l] <= prediction[l];
    end
    predict_prediction <= step_prediction;
    predict_row_half <= step_row_half;
    predict_block_row <= step_block_row;
    predict_block_column <= step_block_column;
  end

  // residual and horizontal transform of both rows
  always_comb begin
    for (int l = 0; l < 8; l++) begin
      logic [7:0] pixel;
      pixel = current_pixel[{predict_block_row, predict_row_half, 1'(l / 4)}][{predict_block_column, 2'(l % 4)}];
      residual[l] = $signed({1'b0, pixel}) - $signed({1'b0, predict_q[l]});
    end
    for (int r = 0; r < 2; r++) begin
      logic signed [9:0] sum01;
      logic signed [9:0] sum23;
      logic signed [9:0] difference01;
      logic signed [9:0] difference23;
      sum01 = 10'(residual[4*r]) + 10'(residual[4*r+1]);
      sum23 = 10'(residual[4*r+2]) + 10'(residual[4*r+3]);
      difference01 = 10'(residual[4*r]) - 10'(residual[4*r+1]);
      difference23 = 10'(residual[4*r+2]) - 10'(residual[4*r+3]);
      row_transform[r][0] = 11'(sum01) + 11'(sum23);
      row_transform[r][1] = 11'(sum01) - 11'(sum23);
      row_transform[r][2] = 11'(difference01) - 11'(difference23);
      row_transform[r][3] = 11'(difference01) + 11'(difference23);
    end
  end

  lae_clock_gate u_horizontal_gate (
    .clk         (clk),
    .enable      (predict_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (horizontal_clk)
  );

  always_ff @(posedge horizontal_clk) begin
    horizontal_q <= row_transform;
    horizontal_prediction <= predict_prediction;
    horizontal_row_half <= predict_row_half;
    horizontal_last_block <= predict_block_row & predict_block_column;
  end

  // first vertical butterfly, on the two rows of this step
  lae_clock_gate u_vertical_gate (
    .clk         (clk),
    .enable      (horizontal_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (vertical_clk)
  );

  always_ff @(posedge vertical_clk) begin
    for (int v = 0; v < 4; v++) begin
      pair_sum_q[v] <= 12'(horizontal_q[0][v]) + 12'(horizontal_q[1][v]);
      pair_difference_q[v] <= 12'(horizontal_q[0][v]) - 12'(horizontal_q[1][v]);
    end
    vertical_prediction <= horizontal_prediction;
    vertical_row_half <= horizontal_row_half;
    vertical_last_block <= horizontal_last_block;
  end

  // Second vertical butterfly. Rows 0-1 of a block give (a, b) and rows 2-3
  // give (c, d). Coefficient rows 0 and 1 (a+c, a-c) leave with rows 2-3,
  // rows 2 and 3 (b-d, b+d) one step later, so eight leave every cycle.
  lae_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      ((vertical_valid & ~vertical_row_half) | rst),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    upper_sum <= pair_sum_q;
    upper_difference <= pair_difference_q;
  end

  lae_clock_gate u_lower_gate (
    .clk         (clk),
    .enable      ((vertical_valid & vertical_row_half) | rst),
    .test_enable (scan_en),
    .gated_clk   (lower_clk)
  );

  always_ff @(posedge lower_clk) begin
    lower_difference <= pair_difference_q;
    lower_prediction <= vertical_prediction;
    lower_last_block <= vertical_last_block;
  end

  // upper_difference is b of the block whose d is in lower_difference until
  // the next block's rows 0-1 replace it, which is the cycle they leave
  always_comb begin
    for (int v = 0; v < 4; v++) begin
      if (vertical_row_half) begin
        coefficient[v] = 13'(upper_sum[v]) + 13'(pair_sum_q[v]);
        coefficient[4+v] = 13'(upper_sum[v]) - 13'(pair_sum_q[v]);
      end else begin
        coefficient[v] = 13'(upper_difference[v]) - 13'(lower_difference[v]);
        coefficient[4+v] = 13'(upper_difference[v]) + 13'(lower_difference[v]);
      end
    end
  end

  assign coefficient_release = vertical_valid & (vertical_row_half | lower_valid);

  lae_clock_gate u_coefficient_gate (
    .clk         (clk),
    .enable      (coefficient_release | rst),
    .test_enable (scan_en),
    .gated_clk   (coefficient_clk)
  );

  always_ff @(posedge coefficient_clk) begin
    coefficient_q <= coefficient;
    coefficient_prediction <= vertical_row_half ? vertical_prediction : lower_prediction;
    coefficient_last <= ~vertical_row_half & lower_last_block;
  end

  // magnitudes, in two sums of four
  always_comb begin
    for (int half = 0; half < 2; half++) begin
      partial[half] = 14'(magnitude(coefficient_q[4*half])) + 14'(magnitude(coefficient_q[4*half+1]))
                    + 14'(magnitude(coefficient_q[4*half+2])) + 14'(magnitude(coefficient_q[4*half+3]));
    end
  end

  lae_clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (coefficient_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    partial_q <= partial;
    partial_prediction <= coefficient_prediction;
    partial_last <= coefficient_last;
  end

  // sum of one prediction, then the lowest of the four
  assign take_minimum = total_valid & ((total_prediction == 2'd0) | (accumulator < minimum));

  lae_clock_gate u_accumulator_gate (
    .clk         (clk),
    .enable      (partial_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (accumulator_clk)
  );

  lae_clock_gate u_minimum_gate (
    .clk         (clk),
    .enable      (take_minimum | rst),
    .test_enable (scan_en),
    .gated_clk   (minimum_clk)
  );

  lae_clock_gate u_cost_gate (
    .clk         (clk),
    .enable      (minimum_ready | rst),
    .test_enable (scan_en),
    .gated_clk   (cost_clk)
  );

  always_ff @(posedge accumulator_clk) begin
    accumulator <= (accumulator_fresh ? 16'd0 : accumulator) + 16'(partial_q[0]) + 16'(partial_q[1]);
  end

  always_ff @(posedge minimum_clk) begin
    minimum <= accumulator;
  end

  always_ff @(posedge cost_clk) begin
    cost <= 15'((17'(minimum) + 17'd2) >> 2) + 15'd1 + 15'(cfg_lambda[7:2]);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      predict_valid <= 1'b0;
      horizontal_valid <= 1'b0;
      vertical_valid <= 1'b0;
      lower_valid <= 1'b0;
      coefficient_valid <= 1'b0;
      partial_valid <= 1'b0;
      accumulator_fresh <= 1'b1;
      total_valid <= 1'b0;
      total_prediction <= '0;
      minimum_ready <= 1'b0;
      done <= 1'b0;
    end else begin
      predict_valid <= busy;
      horizontal_valid <= predict_valid;
      vertical_valid <= horizontal_valid;
      if (vertical_valid) begin
        lower_valid <= vertical_row_half;
      end
      coefficient_valid <= coefficient_release;
      partial_valid <= coefficient_valid;
      if (partial_valid) begin
        accumulator_fresh <= partial_last;
      end
      total_valid <= partial_valid & partial_last;
      if (partial_valid) begin
        total_prediction <= partial_prediction;
      end
      minimum_ready <= total_valid & (total_prediction == 2'd3);
      done <= minimum_ready;
    end
  end

endmodule
