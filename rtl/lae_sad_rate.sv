module lae_sad_rate #(
  parameter int ENGINES = 16,
  localparam int UNITS = (ENGINES + 7) / 8
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic                start,
  input  logic                coarse,
  input  logic [2:0]          column,
  input  logic signed [6:0]   offset_y,
  input  logic signed [7:0]   coarse_offset_x,
  input  logic signed [7:0]   fine_offset_x,
  input  logic [7:0]          lambda,
  output logic [ENGINES-1:0]  rate_write,
  output logic [UNITS*12-1:0] rate
);

  // Unit m serves engines column + 8m, one engine each a cycle, so that every
  // engine gets its rate once in the eight cycles of a row set.
  logic                select_clk;
  logic                distance_clk;
  logic                product_clk;
  logic                select_valid;
  logic                distance_valid;
  logic                product_valid;
  logic                select_coarse;
  logic [2:0]          select_column;
  logic [2:0]          distance_column;
  logic [2:0]          product_column;
  logic [6:0]          vertical;
  logic [6:0]          vertical_q;
  logic signed [7:0]   offset_x;
  logic signed [7:0]   offset [UNITS];
  logic [7:0]          distance [UNITS];
  logic [7:0]          distance_q [UNITS];
  logic [15:0]         product_q [UNITS];

  function automatic logic [7:0] magnitude(input logic signed [7:0] value);
    return value[7] ? 8'(-value) : 8'(value);
  endfunction

  // phase and vertical distance
  assign vertical = offset_y[6] ? 7'(-offset_y) : 7'(offset_y);

  lae_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (start | rst),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    select_coarse <= coarse;
    select_column <= column;
    vertical_q <= vertical;
  end

  // distance from the prediction
  assign offset_x = select_coarse ? coarse_offset_x : fine_offset_x;

  always_comb begin
    for (int m = 0; m < UNITS; m++) begin
      if (select_coarse) begin
        offset[m] = offset_x + 8'(16 * m) + 8'({select_column, 1'b0});
      end else begin
        offset[m] = offset_x + 8'(8 * m) + 8'(select_column);
      end
      distance[m] = magnitude(offset[m]) + 8'(vertical_q);
    end
  end

  lae_clock_gate u_distance_gate (
    .clk         (clk),
    .enable      (select_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (distance_clk)
  );

  always_ff @(posedge distance_clk) begin
    for (int m = 0; m < UNITS; m++) begin
      distance_q[m] <= distance[m];
    end
    distance_column <= select_column;
  end

  // lambda times distance, 8 by 8 bits
  lae_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (distance_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    for (int m = 0; m < UNITS; m++) begin
      product_q[m] <= 16'(lambda) * 16'(distance_q[m]);
    end
    product_column <= distance_column;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      select_valid <= 1'b0;
      distance_valid <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      select_valid <= start;
      distance_valid <= select_valid;
      product_valid <= distance_valid;
    end
  end

  always_comb begin
    for (int m = 0; m < UNITS; m++) begin
      rate[12*m +: 12] = 12'd1 + product_q[m][15:4];
    end
    for (int e = 0; e < ENGINES; e++) begin
      rate_write[e] = product_valid & (product_column == 3'(e % 8));
    end
  end

endmodule
