module lae_fetch_window_order #(
  parameter bit FAR_LEFT = 1'b1
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              restart,
  input  logic              advance,
  input  logic [7:0]        bw,
  input  logic [7:0]        bh,
  input  logic [7:0]        last_index,
  input  logic [7:0]        prefetch_position,
  output logic [7:0]        index,
  output logic [7:0]        position,
  output logic [7:0]        row,
  output logic [15:0]       row_base,
  output logic signed [7:0] group,
  output logic              pair,
  output logic              rotated,
  output logic signed [7:0] next_group,
  output logic              next_pair,
  output logic              next_rotated,
  output logic              row_end,
  output logic              pass_end
);

  logic [7:0] later_position;
  logic [7:0] next_position;
  logic       order_clk;

  // Job 0 of a row is the one at the prefetch position, then the rest in row order. The row
  // order is the pair of groups -2 and -1, the pair 0 and 1, group -3 when FAR_LEFT is set,
  // then 2, 3 and so on.
  assign position = (index == 8'd0) ? prefetch_position : later_position;

  always_comb begin
    if (row_end) begin
      next_position = prefetch_position;
    end else if (index == 8'd0) begin
      next_position = (prefetch_position == 8'd0) ? 8'd1 : 8'd0;
    end else if (position + 8'd1 == prefetch_position) begin
      next_position = position + 8'd2;
    end else begin
      next_position = position + 8'd1;
    end
  end

  lae_clock_gate u_order_gate (
    .clk         (clk),
    .enable      (rst || restart || advance),
    .test_enable (scan_en),
    .gated_clk   (order_clk)
  );

  always_ff @(posedge order_clk) begin
    if (rst || restart) begin
      index <= 8'd0;
      later_position <= 8'd0;
      row <= 8'd0;
      row_base <= 16'd0;
    end else begin
      later_position <= next_position;
      if (row_end) begin
        index <= 8'd0;
        row <= row + 8'd1;
        row_base <= row_base + {8'd0, bw};
      end else begin
        index <= index + 8'd1;
      end
    end
  end

  function automatic logic signed [7:0] position_group(input logic [7:0] value);
    if (value == 8'd0) begin
      return -8'sd2;
    end else if (value == 8'd1) begin
      return 8'sd0;
    end else if (FAR_LEFT && value == 8'd2) begin
      return -8'sd3;
    end else if (FAR_LEFT) begin
      return $signed(value - 8'd1);
    end else begin
      return $signed(value);
    end
  endfunction

  assign group = position_group(position);
  assign pair = (position < 8'd2);
  assign rotated = (position == 8'd1);
  assign next_group = position_group(next_position);
  assign next_pair = (next_position < 8'd2);
  assign next_rotated = (next_position == 8'd1);
  assign row_end = (index == last_index);
  assign pass_end = row_end && (row == bh - 8'd1);

endmodule
