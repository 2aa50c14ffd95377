module lae_sad_select #(
  parameter int ENGINES = 16
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 in_valid,
  input  logic                 in_coarse,
  input  logic                 in_first,
  input  logic                 in_last,
  input  logic [3:0]           in_set,
  input  logic [ENGINES*15-1:0] costs,
  output logic                 coarse_done,
  output logic                 fine_done,
  output logic [14:0]          best_cost,
  output logic [4:0]           best_index,
  output logic [3:0]           best_set
);

  localparam int GROUPS1 = (ENGINES + 3) / 4;
  localparam int GROUPS2 = (GROUPS1 + 3) / 4;

  // A candidate is {cost, engine index}. Padding entries carry the largest
  // cost, which no real candidate reaches (at most 18,631), so they never win.
  typedef logic [19:0] candidate_t;

  logic          level1_clk;
  logic          level2_clk;
  logic          best_clk;
  candidate_t    leaf [GROUPS1*4];
  candidate_t    level1 [GROUPS1];
  candidate_t    level1_q [GROUPS1];
  candidate_t    level1_pad [GROUPS2*4];
  candidate_t    level2 [GROUPS2];
  candidate_t    level2_q [GROUPS2];
  candidate_t    final_candidate;
  logic          level1_valid;
  logic          level2_valid;
  logic          level1_coarse;
  logic          level2_coarse;
  logic          level1_first;
  logic          level2_first;
  logic          level1_last;
  logic          level2_last;
  logic [3:0]    level1_set;
  logic [3:0]    level2_set;
  logic          final_lower;
  logic          take;

  function automatic logic lower(input candidate_t a, input candidate_t b);
    return a[19:5] < b[19:5];
  endfunction

  // All six comparisons run side by side, so a group of four costs one
  // comparator delay; a later input wins only when strictly lower.
  function automatic candidate_t pick4(input candidate_t a, input candidate_t b, input candidate_t c,
                                       input candidate_t d);
    logic b_a;
    logic c_a;
    logic d_a;
    logic c_b;
    logic d_b;
    logic d_c;
    b_a = lower(b, a);
    c_a = lower(c, a);
    d_a = lower(d, a);
    c_b = lower(c, b);
    d_b = lower(d, b);
    d_c = lower(d, c);
    if (d_a && d_b && d_c) begin
      return d;
    end else if (c_a && c_b) begin
      return c;
    end else if (b_a) begin
      return b;
    end else begin
      return a;
    end
  endfunction

  always_comb begin
    for (int e = 0; e < GROUPS1 * 4; e++) begin
      if (e < ENGINES) begin
        leaf[e] = {costs[15*e +: 15], 5'(e)};
      end else begin
        leaf[e] = {15'h7fff, 5'(e)};
      end
    end
    for (int g = 0; g < GROUPS1; g++) begin
      level1[g] = pick4(leaf[4*g], leaf[4*g+1], leaf[4*g+2], leaf[4*g+3]);
    end
    for (int g = 0; g < GROUPS2 * 4; g++) begin
      if (g < GROUPS1) begin
        level1_pad[g] = level1_q[g];
      end else begin
        level1_pad[g] = {15'h7fff, 5'd0};
      end
    end
    for (int g = 0; g < GROUPS2; g++) begin
      level2[g] = pick4(level1_pad[4*g], level1_pad[4*g+1], level1_pad[4*g+2], level1_pad[4*g+3]);
    end
    if (GROUPS2 > 1 && lower(level2_q[GROUPS2-1], level2_q[0])) begin
      final_candidate = level2_q[GROUPS2-1];
      final_lower = lower(level2_q[GROUPS2-1], {best_cost, best_index});
    end else begin
      final_candidate = level2_q[0];
      final_lower = lower(level2_q[0], {best_cost, best_index});
    end
  end

  // two tree levels a cycle, then the running best, which compares in
  // parallel with the last level
  lae_clock_gate u_level1_gate (
    .clk         (clk),
    .enable      (in_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (level1_clk)
  );

  lae_clock_gate u_level2_gate (
    .clk         (clk),
    .enable      (level1_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (level2_clk)
  );

  always_ff @(posedge level1_clk) begin
    for (int g = 0; g < GROUPS1; g++) begin
      level1_q[g] <= level1[g];
    end
    level1_coarse <= in_coarse;
    level1_first <= in_first;
    level1_last <= in_last;
    level1_set <= in_set;
  end

  always_ff @(posedge level2_clk) begin
    for (int g = 0; g < GROUPS2; g++) begin
      level2_q[g] <= level2[g];
    end
    level2_coarse <= level1_coarse;
    level2_first <= level1_first;
    level2_last <= level1_last;
    level2_set <= level1_set;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      level1_valid <= 1'b0;
      level2_valid <= 1'b0;
      coarse_done <= 1'b0;
      fine_done <= 1'b0;
    end else begin
      level1_valid <= in_valid;
      level2_valid <= level1_valid;
      coarse_done <= level2_valid & level2_last & level2_coarse;
      fine_done <= level2_valid & level2_last & ~level2_coarse;
    end
  end

  // the first row set of a phase replaces the best, later ones only when lower
  assign take = level2_valid & (level2_first | final_lower);

  lae_clock_gate u_best_gate (
    .clk         (clk),
    .enable      (take | rst),
    .test_enable (scan_en),
    .gated_clk   (best_clk)
  );

  always_ff @(posedge best_clk) begin
    best_cost <= final_candidate[19:5];
    best_index <= final_candidate[4:0];
    best_set <= level2_set;
  end

endmodule
