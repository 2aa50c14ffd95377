module lae_fetch #(
  parameter int ENGINES = 16
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         port_rst,
  input  logic         scan_en,

  output logic [3:0]   m_axi_arid,
  output logic [39:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic [2:0]   m_axi_arsize,
  output logic [1:0]   m_axi_arburst,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  input  logic [3:0]   m_axi_rid,
  input  logic [255:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,
  output logic [3:0]   m_axi_awid,
  output logic [39:0]  m_axi_awaddr,
  output logic [7:0]   m_axi_awlen,
  output logic [2:0]   m_axi_awsize,
  output logic [1:0]   m_axi_awburst,
  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  output logic [255:0] m_axi_wdata,
  output logic [31:0]  m_axi_wstrb,
  output logic         m_axi_wlast,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  input  logic [3:0]   m_axi_bid,
  input  logic [1:0]   m_axi_bresp,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,

  input  logic         pass_start,
  input  logic [1:0]   pass_kind,
  input  logic         pass_accumulate,
  input  logic [7:0]   pass_bw,
  input  logic [7:0]   pass_bh,
  input  logic [15:0]  pass_stride,
  input  logic [39:0]  pass_addr_a,
  input  logic [39:0]  pass_addr_b,
  input  logic [39:0]  pass_addr_c,
  output logic         fetch_done,
  output logic         axi_error,

  output logic         win_wr_valid,
  input  logic         win_wr_ready,
  output logic [1:0]   win_wr_mask,
  output logic [7:0]   win_wr_addr,
  output logic [255:0] win_wr_data,
  output logic         crs_wr_valid,
  input  logic         crs_wr_ready,
  output logic [7:0]   crs_wr_addr,
  output logic [63:0]  crs_wr_data,
  output logic         cur_wr_valid,
  input  logic         cur_wr_ready,
  output logic [7:0]   cur_wr_addr,
  output logic [63:0]  cur_wr_data,
  output logic [15:0]  fill_blocks,
  input  logic [15:0]  free_blocks,
  input  logic [15:0]  read_blocks,

  input  logic         rec_valid,
  output logic         rec_ready,
  input  logic [63:0]  rec_data,

  output logic         pin_valid,
  input  logic         pin_ready,
  output logic [63:0]  pin_record,
  output logic [15:0]  pin_q,

  input  logic         drain_valid,
  output logic         drain_ready,
  input  logic [7:0]   drain_row,
  input  logic [3:0]   drain_beat,
  input  logic [255:0] drain_data,

  output logic         qin_valid,
  input  logic         qin_ready,
  output logic [63:0]  qin_record,
  output logic [15:0]  qin_q
);

  // pass state
  logic        running;
  logic        estimate;
  logic        propagate;
  logic        stream;
  logic [1:0]  free_hold;
  logic [15:0] free_count;
  logic [15:0] read_count;
  logic        finish;

  // the block counts of the previous pass are ignored until the SAD array has cleared them
  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      estimate <= 1'b0;
      propagate <= 1'b0;
      stream <= 1'b0;
      free_hold <= 2'd0;
      fetch_done <= 1'b0;
    end else begin
      fetch_done <= finish;
      if (pass_start) begin
        running <= (pass_kind != 2'd0);
        estimate <= (pass_kind == 2'd1);
        propagate <= (pass_kind == 2'd2);
        stream <= (pass_kind == 2'd2 || pass_kind == 2'd3);
        free_hold <= 2'd3;
      end else begin
        if (finish) begin
          running <= 1'b0;
          estimate <= 1'b0;
          propagate <= 1'b0;
          stream <= 1'b0;
        end
        if (free_hold != 2'd0) begin
          free_hold <= free_hold - 2'd1;
        end
      end
    end
  end

  assign free_count = (free_hold != 2'd0) ? 16'd0 : free_blocks;
  assign read_count = (free_hold != 2'd0) ? 16'd0 : read_blocks;

  // port
  logic         ar_push;
  logic [39:0]  ar_push_addr;
  logic [3:0]   ar_push_len;
  logic [2:0]   ar_push_id;
  logic         ar_space;
  logic         r_valid;
  logic [2:0]   r_id;
  logic [255:0] r_data;
  logic         r_error;
  logic         r_pop;
  logic         r_burst_end;
  logic         r2_valid;
  logic [2:0]   r2_id;
  logic [255:0] r2_data;
  logic         r2_error;
  logic         r2_pop;
  logic         aw_load;
  logic [39:0]  aw_load_addr;
  logic [3:0]   aw_load_len;
  logic         aw_free;
  logic         write_room;
  logic [3:0]   w_lane_load;
  logic [255:0] w_lane_data;
  logic         w_commit;
  logic [31:0]  w_commit_strb;
  logic         w_commit_last;
  logic         w_free;
  logic         b_done;
  logic         b_error;

  lae_fetch_port u_port (
    .clk           (clk),
    .rst           (rst),
    .port_rst      (port_rst),
    .scan_en       (scan_en),
    .ar_push       (ar_push),
    .ar_push_addr  (ar_push_addr),
    .ar_push_len   (ar_push_len),
    .ar_push_id    (ar_push_id),
    .ar_space      (ar_space),
    .r_valid       (r_valid),
    .r_id          (r_id),
    .r_data        (r_data),
    .r_error       (r_error),
    .r_pop         (r_pop),
    .r_burst_end   (r_burst_end),
    .r2_valid      (r2_valid),
    .r2_id         (r2_id),
    .r2_data       (r2_data),
    .r2_error      (r2_error),
    .r2_pop        (r2_pop),
    .aw_load       (aw_load),
    .aw_load_addr  (aw_load_addr),
    .aw_load_len   (aw_load_len),
    .aw_load_id    (!estimate),
    .aw_free       (aw_free),
    .w_lane_load   (w_lane_load),
    .w_lane_data   (w_lane_data),
    .w_commit      (w_commit),
    .w_commit_strb (w_commit_strb),
    .w_commit_last (w_commit_last),
    .w_free        (w_free),
    .b_done        (b_done),
    .b_error       (b_error),
    .m_axi_arid    (m_axi_arid),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arsize  (m_axi_arsize),
    .m_axi_arburst (m_axi_arburst),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_rid     (m_axi_rid),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rlast   (m_axi_rlast),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready),
    .m_axi_awid    (m_axi_awid),
    .m_axi_awaddr  (m_axi_awaddr),
    .m_axi_awlen   (m_axi_awlen),
    .m_axi_awsize  (m_axi_awsize),
    .m_axi_awburst (m_axi_awburst),
    .m_axi_awvalid (m_axi_awvalid),
    .m_axi_awready (m_axi_awready),
    .m_axi_wdata   (m_axi_wdata),
    .m_axi_wstrb   (m_axi_wstrb),
    .m_axi_wlast   (m_axi_wlast),
    .m_axi_wvalid  (m_axi_wvalid),
    .m_axi_wready  (m_axi_wready),
    .m_axi_bid     (m_axi_bid),
    .m_axi_bresp   (m_axi_bresp),
    .m_axi_bvalid  (m_axi_bvalid),
    .m_axi_bready  (m_axi_bready)
  );

  // estimate pass: window, coarse and current memories
  logic         window_ar_valid;
  logic [39:0]  window_ar_addr;
  logic         window_ar_grant;
  logic         window_pop;
  logic [15:0]  window_fill;
  logic         window_done;
  logic         window_stage_ce;
  logic         window_stage_we;
  logic [6:0]   window_stage_addr;
  logic [63:0]  window_stage_wdata;
  logic [63:0]  stage_rdata0;
  logic [63:0]  stage_rdata1;
  logic         current_ar_valid;
  logic [39:0]  current_ar_addr;
  logic [3:0]   current_ar_len;
  logic         current_ar_grant;
  logic         current_pop;
  logic [15:0]  current_fill;
  logic         current_done;

  // each estimate consumer takes the oldest beat of its own ID, which may be the second slot
  logic         window_from_second;
  logic         window_valid;
  logic [255:0] window_data;
  logic         current_from_second;
  logic         current_valid;
  logic [255:0] current_data;

  assign window_from_second = !(r_valid && r_id == 3'd0);
  assign window_valid = (r_valid && r_id == 3'd0) || (r2_valid && r2_id == 3'd0);
  assign window_data = window_from_second ? r2_data : r_data;
  assign current_from_second = !(r_valid && r_id == 3'd1);
  assign current_valid = (r_valid && r_id == 3'd1) || (r2_valid && r2_id == 3'd1);
  assign current_data = current_from_second ? r2_data : r_data;

  lae_fetch_window #(
    .ENGINES (ENGINES)
  ) u_window (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .pass_start   (pass_start),
    .active       (estimate),
    .pass_bw      (pass_bw),
    .pass_bh      (pass_bh),
    .pass_stride  (pass_stride),
    .pass_addr_b  (pass_addr_b),
    .free_count   (free_count),
    .ar_valid     (window_ar_valid),
    .ar_addr      (window_ar_addr),
    .ar_grant     (window_ar_grant),
    .r_valid      (window_valid),
    .r_data       (window_data),
    .r_pop        (window_pop),
    .win_wr_valid (win_wr_valid),
    .win_wr_ready (win_wr_ready),
    .win_wr_mask  (win_wr_mask),
    .win_wr_addr  (win_wr_addr),
    .win_wr_data  (win_wr_data),
    .crs_wr_valid (crs_wr_valid),
    .crs_wr_ready (crs_wr_ready),
    .crs_wr_addr  (crs_wr_addr),
    .crs_wr_data  (crs_wr_data),
    .stage_ce     (window_stage_ce),
    .stage_we     (window_stage_we),
    .stage_addr   (window_stage_addr),
    .stage_wdata  (window_stage_wdata),
    .stage_rdata  (stage_rdata1),
    .fill         (window_fill),
    .done         (window_done)
  );

  lae_fetch_current u_current (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .pass_start   (pass_start),
    .active       (estimate),
    .pass_bw      (pass_bw),
    .pass_bh      (pass_bh),
    .pass_stride  (pass_stride),
    .pass_addr_a  (pass_addr_a),
    .read_count   (read_count),
    .ar_valid     (current_ar_valid),
    .ar_addr      (current_ar_addr),
    .ar_len       (current_ar_len),
    .ar_grant     (current_ar_grant),
    .r_valid      (current_valid),
    .r_data       (current_data),
    .r_pop        (current_pop),
    .cur_wr_valid (cur_wr_valid),
    .cur_wr_ready (cur_wr_ready),
    .cur_wr_addr  (cur_wr_addr),
    .cur_wr_data  (cur_wr_data),
    .fill         (current_fill),
    .done         (current_done)
  );

  // the register is clocked only when the smaller count differs from it
  logic fill_blocks_clk;
  logic window_smaller;
  logic fill_moved;

  assign window_smaller = (window_fill < current_fill);
  assign fill_moved = window_smaller ? (window_fill != fill_blocks) : (current_fill != fill_blocks);

  lae_clock_gate u_fill_blocks_gate (
    .clk         (clk),
    .enable      (rst || pass_start || fill_moved),
    .test_enable (scan_en),
    .gated_clk   (fill_blocks_clk)
  );

  always_ff @(posedge fill_blocks_clk) begin
    if (rst || pass_start) begin
      fill_blocks <= 16'd0;
    end else begin
      fill_blocks <= window_smaller ? window_fill : current_fill;
    end
  end

  // estimate pass: records
  logic         record_stage_ce;
  logic         record_stage_we;
  logic [6:0]   record_stage_addr;
  logic [63:0]  record_stage_wdata;
  logic         record_aw_valid;
  logic [39:0]  record_aw_addr;
  logic [3:0]   record_aw_len;
  logic [3:0]   record_w_lane_load;
  logic [255:0] record_w_lane_data;
  logic         record_w_commit;
  logic [31:0]  record_w_commit_strb;
  logic         record_w_commit_last;
  logic         record_done;

  lae_fetch_record u_record (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .pass_start    (pass_start),
    .active        (estimate),
    .pass_bw       (pass_bw),
    .pass_bh       (pass_bh),
    .pass_addr_c   (pass_addr_c),
    .rec_valid     (rec_valid),
    .rec_ready     (rec_ready),
    .rec_data      (rec_data),
    .stage_ce      (record_stage_ce),
    .stage_we      (record_stage_we),
    .stage_addr    (record_stage_addr),
    .stage_wdata   (record_stage_wdata),
    .stage_rdata   (stage_rdata0),
    .aw_valid      (record_aw_valid),
    .aw_addr       (record_aw_addr),
    .aw_len        (record_aw_len),
    .aw_free       (aw_free),
    .write_room    (write_room),
    .w_lane_load   (record_w_lane_load),
    .w_lane_data   (record_w_lane_data),
    .w_commit      (record_w_commit),
    .w_commit_strb (record_w_commit_strb),
    .w_commit_last (record_w_commit_last),
    .w_free        (w_free),
    .done          (record_done)
  );

  // propagate and QP passes: input streams and drain
  logic         record_ar_valid;
  logic [39:0]  record_ar_addr;
  logic [3:0]   record_ar_len;
  logic         record_ar_grant;
  logic         value_ar_valid;
  logic [39:0]  value_ar_addr;
  logic [3:0]   value_ar_len;
  logic         value_ar_grant;
  logic         existing_ar_valid;
  logic [39:0]  existing_ar_addr;
  logic [3:0]   existing_ar_len;
  logic         existing_ar_grant;
  logic         stream_pop;
  logic [1:0]   stream_stage_ce;
  logic [1:0]   stream_stage_we;
  logic [6:0]   stream_stage_addr0;
  logic [6:0]   stream_stage_addr1;
  logic [63:0]  stream_stage_wdata0;
  logic [63:0]  stream_stage_wdata1;
  logic         existing_valid;
  logic [255:0] existing_values;
  logic         existing_take;
  logic         stream_done;
  logic         drain_aw_valid;
  logic [39:0]  drain_aw_addr;
  logic [3:0]   drain_w_lane_load;
  logic [255:0] drain_w_lane_data;
  logic         drain_w_commit;
  logic [31:0]  drain_w_commit_strb;
  logic         drain_done;

  lae_fetch_stream u_stream (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .pass_start         (pass_start),
    .pass_kind          (pass_kind),
    .pass_accumulate    (pass_accumulate),
    .active             (stream),
    .pass_bw            (pass_bw),
    .pass_bh            (pass_bh),
    .pass_addr_a        (pass_addr_a),
    .pass_addr_b        (pass_addr_b),
    .pass_addr_c        (pass_addr_c),
    .record_ar_valid    (record_ar_valid),
    .record_ar_addr     (record_ar_addr),
    .record_ar_len      (record_ar_len),
    .record_ar_grant    (record_ar_grant),
    .value_ar_valid     (value_ar_valid),
    .value_ar_addr      (value_ar_addr),
    .value_ar_len       (value_ar_len),
    .value_ar_grant     (value_ar_grant),
    .existing_ar_valid  (existing_ar_valid),
    .existing_ar_addr   (existing_ar_addr),
    .existing_ar_len    (existing_ar_len),
    .existing_ar_grant  (existing_ar_grant),
    .r_valid            (r_valid),
    .r_id               (r_id),
    .r_data             (r_data),
    .r_pop              (stream_pop),
    .stage_ce           (stream_stage_ce),
    .stage_we           (stream_stage_we),
    .stage_addr0        (stream_stage_addr0),
    .stage_addr1        (stream_stage_addr1),
    .stage_wdata0       (stream_stage_wdata0),
    .stage_wdata1       (stream_stage_wdata1),
    .stage_rdata0       (stage_rdata0),
    .stage_rdata1       (stage_rdata1),
    .existing_valid     (existing_valid),
    .existing_values    (existing_values),
    .existing_take      (existing_take),
    .pin_valid          (pin_valid),
    .pin_ready          (pin_ready),
    .pin_record         (pin_record),
    .pin_q              (pin_q),
    .qin_valid          (qin_valid),
    .qin_ready          (qin_ready),
    .qin_record         (qin_record),
    .qin_q              (qin_q),
    .done               (stream_done)
  );

  lae_fetch_drain u_drain (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .pass_start         (pass_start),
    .active             (propagate),
    .pass_accumulate    (pass_accumulate),
    .pass_bw            (pass_bw),
    .pass_bh            (pass_bh),
    .pass_addr_c        (pass_addr_c),
    .drain_valid        (drain_valid),
    .drain_ready        (drain_ready),
    .drain_row          (drain_row),
    .drain_beat         (drain_beat),
    .drain_data         (drain_data),
    .existing_valid     (existing_valid),
    .existing_values    (existing_values),
    .existing_take      (existing_take),
    .aw_valid           (drain_aw_valid),
    .aw_addr            (drain_aw_addr),
    .aw_free            (aw_free),
    .write_room         (write_room),
    .w_lane_load        (drain_w_lane_load),
    .w_lane_data        (drain_w_lane_data),
    .w_commit           (drain_w_commit),
    .w_commit_strb      (drain_w_commit_strb),
    .w_free             (w_free),
    .done               (drain_done)
  );

  // staging memories
  logic [1:0]  stage_ce;
  logic [1:0]  stage_we;
  logic [6:0]  stage_addr0;
  logic [6:0]  stage_addr1;
  logic [63:0] stage_wdata0;
  logic [63:0] stage_wdata1;

  // estimate pass: records in memory 0, coarse queue in memory 1
  assign stage_ce = estimate ? {window_stage_ce, record_stage_ce} : stream_stage_ce;
  assign stage_we = estimate ? {window_stage_we, record_stage_we} : stream_stage_we;
  assign stage_addr0 = estimate ? record_stage_addr : stream_stage_addr0;
  assign stage_addr1 = estimate ? window_stage_addr : stream_stage_addr1;
  assign stage_wdata0 = estimate ? record_stage_wdata : stream_stage_wdata0;
  assign stage_wdata1 = estimate ? window_stage_wdata : stream_stage_wdata1;

  lae_sram_128x64 u_stage_mem0 (
    .clk          (clk),
    .clock_enable (stage_ce[0]),
    .test_enable  (scan_en),
    .ce           (stage_ce[0]),
    .we           (stage_we[0]),
    .addr         (stage_addr0),
    .wdata        (stage_wdata0),
    .rdata        (stage_rdata0)
  );

  lae_sram_128x64 u_stage_mem1 (
    .clk          (clk),
    .clock_enable (stage_ce[1]),
    .test_enable  (scan_en),
    .ce           (stage_ce[1]),
    .we           (stage_we[1]),
    .addr         (stage_addr1),
    .wdata        (stage_wdata1),
    .rdata        (stage_rdata1)
  );

  // read address arbitration
  logic [7:0] reads_out;
  logic       read_room;

  // 128 bursts cover 200 cycles of read latency at N = 24
  assign read_room = ar_space && !reads_out[7];
  assign current_ar_grant = read_room && current_ar_valid;
  assign window_ar_grant = read_room && window_ar_valid && !current_ar_valid;

  assign record_ar_grant = read_room && record_ar_valid && !window_ar_valid && !current_ar_valid;
  assign existing_ar_grant = read_room && existing_ar_valid && !record_ar_valid && !window_ar_valid && !current_ar_valid;
  assign value_ar_grant = read_room && value_ar_valid && !existing_ar_valid && !record_ar_valid
                          && !window_ar_valid && !current_ar_valid;
  assign ar_push = window_ar_grant || current_ar_grant || record_ar_grant || existing_ar_grant || value_ar_grant;

  always_comb begin
    ar_push_addr = value_ar_addr;
    ar_push_len = value_ar_len;
    ar_push_id = 3'd3;
    if (window_ar_grant) begin
      ar_push_addr = window_ar_addr;
      ar_push_len = 4'd0;
      ar_push_id = 3'd0;
    end else if (current_ar_grant) begin
      ar_push_addr = current_ar_addr;
      ar_push_len = current_ar_len;
      ar_push_id = 3'd1;
    end else if (record_ar_grant) begin
      ar_push_addr = record_ar_addr;
      ar_push_len = record_ar_len;
      ar_push_id = 3'd2;
    end else if (existing_ar_grant) begin
      ar_push_addr = existing_ar_addr;
      ar_push_len = existing_ar_len;
      ar_push_id = 3'd4;
    end
  end

`ifdef LAE_1GHZ
  // The steps are summed from the register alone, because the last beat arrives late
  // from the port. Kept nets stop synthesis from folding them back into one sum.
  (* keep *) logic [7:0] reads_up;
  (* keep *) logic [7:0] reads_down;

  assign reads_up = reads_out + 8'd1;
  assign reads_down = reads_out - 8'd1;

`endif
  // a burst counts as outstanding from its grant until its last beat arrives at the port
  always_ff @(posedge clk) begin
    if (rst) begin
      reads_out <= 8'd0;
    end else begin
`ifdef LAE_1GHZ
      if (ar_push != r_burst_end) begin
        reads_out <= ar_push ? reads_up : reads_down;
      end
`else
      reads_out <= reads_out + {7'd0, ar_push} - {7'd0, r_burst_end};
`endif
    end
  end

  // beats of an ID that no requester uses are dropped
  assign r_pop = (window_pop && !window_from_second) || (current_pop && !current_from_second) || stream_pop
                 || (r_valid && r_id > 3'd4);
  assign r2_pop = (window_pop && window_from_second) || (current_pop && current_from_second);

  // write address and data
  assign aw_load = (estimate ? record_aw_valid : drain_aw_valid) && aw_free;
  assign aw_load_addr = estimate ? record_aw_addr : drain_aw_addr;
  assign aw_load_len = estimate ? record_aw_len : 4'd0;
  assign w_lane_load = estimate ? record_w_lane_load : drain_w_lane_load;
  assign w_lane_data = estimate ? record_w_lane_data : drain_w_lane_data;
  assign w_commit = estimate ? record_w_commit : drain_w_commit;
  assign w_commit_strb = estimate ? record_w_commit_strb : drain_w_commit_strb;
  assign w_commit_last = estimate ? record_w_commit_last : 1'b1;

  logic [6:0] writes_out;
  logic       writes_out_clk;

  lae_clock_gate u_writes_out_gate (
    .clk         (clk),
    .enable      (rst || aw_load || b_done),
    .test_enable (scan_en),
    .gated_clk   (writes_out_clk)
  );

  always_ff @(posedge writes_out_clk) begin
    if (rst) begin
      writes_out <= 7'd0;
    end else begin
      writes_out <= writes_out + {6'd0, aw_load} - {6'd0, b_done};
    end
  end

  // a writer starts a burst only below the limit of 127 unanswered bursts
  assign write_room = (writes_out != 7'd127);

  // end of pass
  logic quiet;

  assign quiet = (reads_out == 8'd0) && !r_valid && (writes_out == 7'd0) && aw_free && w_free && !pass_start;

  always_comb begin
    finish = 1'b0;
    if (running && quiet) begin
      if (estimate) begin
        finish = window_done && current_done && record_done;
      end else if (propagate) begin
        finish = stream_done && drain_done;
      end else begin
        finish = stream_done;
      end
    end
  end

  // one pulse for every response that is not OKAY
  logic [2:0] error_count;
  logic [2:0] error_total;

  assign error_total = error_count + {2'd0, r_pop && r_error} + {2'd0, r2_pop && r2_error} + {2'd0, b_error};

  always_ff @(posedge clk) begin
    if (rst) begin
      error_count <= 3'd0;
      axi_error <= 1'b0;
    end else begin
      axi_error <= (error_total != 3'd0);
      error_count <= (error_total != 3'd0) ? error_total - 3'd1 : 3'd0;
    end
  end

  // checks start once the reset has been low for three cycles. $past(!rst, 3)
  // is not true in the first three cycles either, so the reset synchronizer's
  // unknown power-up cycles are never checked.
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !$past(!rst, 3) || !(r_pop && !r_valid));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !$past(!rst, 3) || (error_count < 3'd6));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !$past(!rst, 3) || (reads_out <= 8'd128));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !$past(!rst, 3) || !(r_burst_end && !ar_push && reads_out == 8'd0));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !$past(!rst, 3) || !(b_done && !aw_load && writes_out == 7'd0));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !$past(!rst, 3) || !(aw_load && !b_done && writes_out == 7'd127));

endmodule
