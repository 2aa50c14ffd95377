module lae_fetch_window_order (
  input  logic              clk,
  input  logic              rst,
  input  logic              restart,
  input  logic              advance,
  input  logic [7:0]        bw,
  input  logic [7:0]        bh,
  input  logic [7:0]        last_index,
  input  logic signed [7:0] prefetch_group,
  output logic [7:0]        index,
  output logic [7:0]        row,
  output logic [15:0]       row_base,
  output logic signed [7:0] group,
  output logic signed [7:0] next_group,
  output logic              row_end,
  output logic              pass_end
);

  logic signed [8:0] offset;
  logic signed [8:0] shifted;
  logic signed [8:0] next_offset;
  logic signed [8:0] next_shifted;

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      index <= 8'd0;
      row <= 8'd0;
      row_base <= 16'd0;
    end else if (advance) begin
      if (row_end) begin
        index <= 8'd0;
        row <= row + 8'd1;
        row_base <= row_base + {8'd0, bw};
      end else begin
        index <= index + 8'd1;
      end
    end
  end

  // job 0 of a row is the group whose slot frees first, then the rest in ascending order
  assign offset = $signed({1'b0, index}) - 9'sd4;
  assign shifted = (offset >= $signed({prefetch_group[7], prefetch_group})) ? offset + 9'sd1 : offset;
  assign group = (index == 8'd0) ? prefetch_group : shifted[7:0];
  assign next_offset = $signed({1'b0, index}) - 9'sd3;
  assign next_shifted = (next_offset >= $signed({prefetch_group[7], prefetch_group})) ? next_offset + 9'sd1 : next_offset;
  assign next_group = row_end ? prefetch_group : next_shifted[7:0];
  assign row_end = (index == last_index);
  assign pass_end = row_end && (row == bh - 8'd1);

endmodule
