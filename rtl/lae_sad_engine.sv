module lae_sad_engine (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        row_valid,
  input  logic        sum_valid,
  input  logic        row_first,
  input  logic        row_last,
  input  logic [63:0] candidate,
  input  logic [63:0] current,
  input  logic        rate_write,
  input  logic [11:0] rate_in,
  output logic [14:0] cost
);

  logic        pipe_clk;
  logic        rate_clk;
  logic [7:0]  difference [8];
  logic [9:0]  half_sum [2];
  logic [9:0]  half_sum_q [2];
  logic        sum_first;
  logic        sum_last;
  logic [11:0] rate;
  logic [14:0] cost_base;
  logic [11:0] rate_term;

  function automatic logic [7:0] absolute_difference(input logic [7:0] a, input logic [7:0] b);
    return (a >= b) ? a - b : b - a;
  endfunction

  // A stray cost update in a cycle where only the first stage runs is
  // harmless. The tree samples cost in the cycle after the last row, before
  // the next row set's first sum replaces it.
  lae_clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (row_valid | sum_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  lae_clock_gate u_rate_gate (
    .clk         (clk),
    .enable      (rate_write | rst),
    .test_enable (scan_en),
    .gated_clk   (rate_clk)
  );

  // row of eight absolute differences
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      difference[i] = absolute_difference(current[8*i +: 8], candidate[8*i +: 8]);
    end
    half_sum[0] = 10'(difference[0]) + 10'(difference[1]) + 10'(difference[2]) + 10'(difference[3]);
    half_sum[1] = 10'(difference[4]) + 10'(difference[5]) + 10'(difference[6]) + 10'(difference[7]);
  end

  // accumulate, adding the rate with the last row
  assign cost_base = sum_first ? '0 : cost;
  assign rate_term = sum_last ? rate : '0;

  // row flags are kept in every engine, so the accumulator select does not
  // wait for a broadcast buffer tree
  always_ff @(posedge pipe_clk) begin
    sum_first <= row_first;
    sum_last <= row_last;
    half_sum_q[0] <= half_sum[0];
    half_sum_q[1] <= half_sum[1];
    cost <= cost_base + 15'(half_sum_q[0]) + 15'(half_sum_q[1]) + 15'(rate_term);
  end

  always_ff @(posedge rate_clk) begin
    rate <= rate_in;
  end

endmodule
