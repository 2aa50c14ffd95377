module lae_fetch_current_mutant_forms (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         pass_start,
  input  logic         active,
  input  logic [7:0]   pass_bw,
  input  logic [7:0]   pass_bh,
  input  logic [15:0]  pass_stride,
  input  logic [39:0]  pass_addr_a,
  input  logic [15:0]  read_count,
  input  logic         ar_grant,
  input  logic         r_valid,
  input  logic [255:0] r_data,
  input  logic         cur_wr_ready
);

  // original
  logic         ar_valid;
  logic [39:0]  ar_addr;
  logic [3:0]   ar_len;
  logic         r_pop;
  logic         cur_wr_valid;
  logic [7:0]   cur_wr_addr;
  logic [63:0]  cur_wr_data;
  logic [15:0]  fill;
  logic         done;

  lae_fetch_current base (.*);

  // mutant
  logic         mutant_ar_valid;
  logic [39:0]  mutant_ar_addr;
  logic [3:0]   mutant_ar_len;
  logic         mutant_r_pop;
  logic         mutant_cur_wr_valid;
  logic [7:0]   mutant_cur_wr_addr;
  logic [63:0]  mutant_cur_wr_data;
  logic [15:0]  mutant_fill;
  logic         mutant_done;

  lae_fetch_current_mutant mutant (
    .*,
    .ar_valid     (mutant_ar_valid),
    .ar_addr      (mutant_ar_addr),
    .ar_len       (mutant_ar_len),
    .r_pop        (mutant_r_pop),
    .cur_wr_valid (mutant_cur_wr_valid),
    .cur_wr_addr  (mutant_cur_wr_addr),
    .cur_wr_data  (mutant_cur_wr_data),
    .fill         (mutant_fill),
    .done         (mutant_done)
  );

  logic outputs_equal;
  logic request_equal;

  assign outputs_equal =
    {ar_valid, r_pop, cur_wr_valid, cur_wr_addr, cur_wr_data, fill, done} ==
    {mutant_ar_valid, mutant_r_pop, mutant_cur_wr_valid, mutant_cur_wr_addr, mutant_cur_wr_data,
     mutant_fill, mutant_done};
  assign request_equal = {ar_addr, ar_len} == {mutant_ar_addr, mutant_ar_len};

  // registers outside the pair walk
  logic shared_equal;
  logic sums_equal;

  assign shared_equal =
    {base.bw, base.bh, base.frame_last, base.stride_beats, base.row_limit,
     base.pre_age, base.pre_last, base.pre_free_need, base.pre_coloff, base.pre_two,
     base.pre_row_start, base.pre_pass_end, base.pre_y0,
     base.next_pair, base.next_by, base.next_row_base, base.read_finished,
     base.pair_active, base.top_addr, base.next_top_addr, base.pair_two,
     base.write_pair, base.write_by, base.write_slot, base.write_left, base.write_right,
     base.write_two, base.write_left_edge, base.write_first_last, base.write_second_last,
     base.write_pass_end, base.write_row, base.write_phase, base.write_finished, base.hold,
     base.wait_valid, base.wait_data, base.wait_index, base.wait_slot, base.wait_left,
     base.wait_right, base.wait_pass_end,
     base.row_valid, base.row_data, base.row_index, base.row_slot, base.row_left,
     base.row_right, base.row_pass_end, base.row_steps,
     base.cur_wr_data, base.cur_wr_addr, base.word_blocks, base.word_pass_end,
     base.word_valid, base.fill, base.done,
     base.u_constant_gate.u_icg.enable_latched, base.u_hold_gate.u_icg.enable_latched,
     base.u_wait_gate.u_icg.enable_latched, base.u_row_gate.u_icg.enable_latched,
     base.u_even_sums_gate.u_icg.enable_latched, base.u_word_gate.u_icg.enable_latched} ==
    {mutant.bw, mutant.bh, mutant.frame_last, mutant.stride_beats, mutant.row_limit,
     mutant.pre_age, mutant.pre_last, mutant.pre_free_need, mutant.pre_coloff, mutant.pre_two,
     mutant.pre_row_start, mutant.pre_pass_end, mutant.pre_y0,
     mutant.next_pair, mutant.next_by, mutant.next_row_base, mutant.read_finished,
     mutant.pair_active, mutant.top_addr, mutant.next_top_addr, mutant.pair_two,
     mutant.write_pair, mutant.write_by, mutant.write_slot, mutant.write_left, mutant.write_right,
     mutant.write_two, mutant.write_left_edge, mutant.write_first_last, mutant.write_second_last,
     mutant.write_pass_end, mutant.write_row, mutant.write_phase, mutant.write_finished, mutant.hold,
     mutant.wait_valid, mutant.wait_data, mutant.wait_index, mutant.wait_slot, mutant.wait_left,
     mutant.wait_right, mutant.wait_pass_end,
     mutant.row_valid, mutant.row_data, mutant.row_index, mutant.row_slot, mutant.row_left,
     mutant.row_right, mutant.row_pass_end, mutant.row_steps,
     mutant.cur_wr_data, mutant.cur_wr_addr, mutant.word_blocks, mutant.word_pass_end,
     mutant.word_valid, mutant.fill, mutant.done,
     mutant.u_constant_gate.u_icg.enable_latched, mutant.u_hold_gate.u_icg.enable_latched,
     mutant.u_wait_gate.u_icg.enable_latched, mutant.u_row_gate.u_icg.enable_latched,
     mutant.u_even_sums_gate.u_icg.enable_latched, mutant.u_word_gate.u_icg.enable_latched};

  always_comb begin
    sums_equal = 1'b1;
    for (int pixel = 0; pixel < 12; pixel++) begin
      sums_equal = sums_equal && (base.even_sums[pixel] == mutant.even_sums[pixel]);
    end
  end

  // pair walk
  logic pair_equal;

  assign pair_equal =
    {base.pair_addr, base.pair_part, base.pair_row, base.pair_y, base.pair_row_addr} ==
    {mutant.pair_addr, mutant.pair_part, mutant.pair_row, mutant.pair_y, mutant.pair_row_addr};

  // The copies start from one power-up state in a reset cycle. Every register
  // starts free, and the pair walk keeps its power-up value through the reset.
  logic first_cycle = 1'b1;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  always_comb begin
    if (first_cycle) begin
      assume (rst);
      assume (shared_equal && sums_equal && pair_equal);
    end
  end

  // The fetch grants a read only while it is requested, in the reset cycle too.
  always_comb begin
    assume (!ar_grant || ar_valid);
  end

  // A grant in the reset cycle, from a power-up request, can move the two walks
  // apart. Both are idle after the reset and reloaded by the next pair, so the
  // walk and the request's address and length are compared while a pair is active.
  always_comb begin
    assert (outputs_equal);
    assert (shared_equal && sums_equal);
    assert (!ar_valid || request_equal);
    assert (!base.pair_active || pair_equal);
    // a split leaves the walk at the start of a 4 KB line
    if (!first_cycle) begin
      assert (!(base.pair_active && base.pair_part) || base.pair_addr[11:5] == 7'h00);
    end
  end

endmodule
