module lae_fetch_record_forms (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         pass_start,
  input  logic         active,
  input  logic [7:0]   pass_bw,
  input  logic [7:0]   pass_bh,
  input  logic [39:0]  pass_addr_c,
  input  logic         rec_valid,
  input  logic [63:0]  rec_data,
  input  logic [63:0]  stage_rdata,
  input  logic         aw_free,
  input  logic         write_room,
  input  logic         w_free
);

  // base form
  logic         rec_ready;
  logic         stage_ce;
  logic         stage_we;
  logic [6:0]   stage_addr;
  logic [63:0]  stage_wdata;
  logic         aw_valid;
  logic [39:0]  aw_addr;
  logic [3:0]   aw_len;
  logic [3:0]   w_lane_load;
  logic [255:0] w_lane_data;
  logic         w_commit;
  logic [31:0]  w_commit_strb;
  logic         w_commit_last;
  logic         done;

  lae_fetch_record base (.*);

  // speed grade form
  logic         fast_rec_ready;
  logic         fast_stage_ce;
  logic         fast_stage_we;
  logic [6:0]   fast_stage_addr;
  logic [63:0]  fast_stage_wdata;
  logic         fast_aw_valid;
  logic [39:0]  fast_aw_addr;
  logic [3:0]   fast_aw_len;
  logic [3:0]   fast_w_lane_load;
  logic [255:0] fast_w_lane_data;
  logic         fast_w_commit;
  logic [31:0]  fast_w_commit_strb;
  logic         fast_w_commit_last;
  logic         fast_done;

  lae_fetch_record_fast fast (
    .*,
    .rec_ready     (fast_rec_ready),
    .stage_ce      (fast_stage_ce),
    .stage_we      (fast_stage_we),
    .stage_addr    (fast_stage_addr),
    .stage_wdata   (fast_stage_wdata),
    .aw_valid      (fast_aw_valid),
    .aw_addr       (fast_aw_addr),
    .aw_len        (fast_aw_len),
    .w_lane_load   (fast_w_lane_load),
    .w_lane_data   (fast_w_lane_data),
    .w_commit      (fast_w_commit),
    .w_commit_strb (fast_w_commit_strb),
    .w_commit_last (fast_w_commit_last),
    .done          (fast_done)
  );

  logic outputs_equal;
  logic state_equal;

  assign outputs_equal =
    {rec_ready, stage_ce, stage_we, stage_addr, stage_wdata, aw_valid, aw_addr, aw_len,
     w_lane_load, w_lane_data, w_commit, w_commit_strb, w_commit_last, done} ==
    {fast_rec_ready, fast_stage_ce, fast_stage_we, fast_stage_addr, fast_stage_wdata,
     fast_aw_valid, fast_aw_addr, fast_aw_len, fast_w_lane_load, fast_w_lane_data,
     fast_w_commit, fast_w_commit_strb, fast_w_commit_last, fast_done};

  // every register the two forms share
  assign state_equal =
    {base.drain_state, base.fill_bx, base.fill_by, base.fill_beat, base.fill_finished,
     base.sent_beat, base.burst_beats, base.drain_page, base.drain_beat, base.page_carry,
     base.row_beat, base.read_valid, base.read_lane, base.burst_left, base.drain_lane,
     base.beat_strb, base.beat_last} ==
    {fast.drain_state, fast.fill_bx, fast.fill_by, fast.fill_beat, fast.fill_finished,
     fast.sent_beat, fast.burst_beats, fast.drain_page, fast.drain_beat, fast.page_carry,
     fast.row_beat, fast.read_valid, fast.read_lane, fast.burst_left, fast.drain_lane,
     fast.beat_strb, fast.beat_last};

  // The forms start from one power-up state in a reset cycle. page_low_full has no
  // reset and starts free.
  logic first_cycle = 1'b1;
  logic page_carry_before = 1'b0;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
    page_carry_before <= fast.page_carry;
  end

  always_comb begin
    if (first_cycle) begin
      assume (rst);
      assume (state_equal);
    end
  end

  // checks
  always_comb begin
    assert (outputs_equal);
    assert (state_equal);
    assert (!(page_carry_before && fast.page_carry));
  end

endmodule
