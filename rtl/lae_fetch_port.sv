module lae_fetch_port (
  input  logic         clk,
  input  logic         rst,
  input  logic         port_rst,
  input  logic         scan_en,

  input  logic         ar_push,
  input  logic [39:0]  ar_push_addr,
  input  logic [3:0]   ar_push_len,
  input  logic [2:0]   ar_push_id,
  output logic         ar_space,

  output logic         r_valid,
  output logic [2:0]   r_id,
  output logic [255:0] r_data,
  output logic         r_error,
  input  logic         r_pop,

  output logic         r_burst_end,

  output logic         r2_valid,
  output logic [2:0]   r2_id,
  output logic [255:0] r2_data,
  output logic         r2_error,
  input  logic         r2_pop,

  input  logic         aw_load,
  input  logic [39:0]  aw_load_addr,
  input  logic [3:0]   aw_load_len,
  input  logic         aw_load_id,
  output logic         aw_free,

  input  logic [3:0]   w_lane_load,
  input  logic [255:0] w_lane_data,
  input  logic         w_commit,
  input  logic [31:0]  w_commit_strb,
  input  logic         w_commit_last,
  output logic         w_free,

  output logic         b_done,
  output logic         b_error,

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
  output logic         m_axi_bready
);

  // read address queue
  logic [46:0] ar_entry0;
  logic [46:0] ar_entry1;
  logic        ar_write_index;
  logic        ar_read_index;
  logic [1:0]  ar_count;
  logic        ar_valid_q;
  logic [46:0] ar_port_q;
  logic        ar_fire;
  logic        ar_take;
  logic        ar_entry0_clk;
  logic        ar_entry1_clk;
  logic        ar_port_clk;

  assign ar_space = (ar_count != 2'd2);
  assign ar_fire = m_axi_arvalid && m_axi_arready;
  assign ar_take = (ar_count != 2'd0) && (!ar_valid_q || ar_fire);

  lae_clock_gate u_ar_entry0_gate (
    .clk         (clk),
    .enable      (rst || (ar_push && !ar_write_index)),
    .test_enable (scan_en),
    .gated_clk   (ar_entry0_clk)
  );

  lae_clock_gate u_ar_entry1_gate (
    .clk         (clk),
    .enable      (rst || (ar_push && ar_write_index)),
    .test_enable (scan_en),
    .gated_clk   (ar_entry1_clk)
  );

  lae_clock_gate u_ar_port_gate (
    .clk         (clk),
    .enable      (rst || ar_take),
    .test_enable (scan_en),
    .gated_clk   (ar_port_clk)
  );

  always_ff @(posedge ar_entry0_clk) begin
    ar_entry0 <= {ar_push_id, ar_push_len, ar_push_addr};
  end

  always_ff @(posedge ar_entry1_clk) begin
    ar_entry1 <= {ar_push_id, ar_push_len, ar_push_addr};
  end

  always_ff @(posedge ar_port_clk) begin
    ar_port_q <= ar_read_index ? ar_entry1 : ar_entry0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ar_write_index <= 1'b0;
      ar_read_index <= 1'b0;
      ar_count <= 2'd0;
      ar_valid_q <= 1'b0;
    end else begin
      if (ar_push) begin
        ar_write_index <= !ar_write_index;
      end
      if (ar_take) begin
        ar_read_index <= !ar_read_index;
      end
      ar_count <= ar_count + {1'b0, ar_push} - {1'b0, ar_take};
      if (ar_take) begin
        ar_valid_q <= 1'b1;
      end else if (ar_fire) begin
        ar_valid_q <= 1'b0;
      end
    end
  end

  assign m_axi_arvalid = ar_valid_q && !port_rst;
  assign m_axi_araddr = ar_port_q[39:0];
  assign m_axi_arlen = {4'd0, ar_port_q[43:40]};
  assign m_axi_arid = {1'b0, ar_port_q[46:44]};
  assign m_axi_arsize = 3'd5;
  assign m_axi_arburst = 2'b01;

  // Read data: two slots loaded straight from the port. Either slot can leave first, so a
  // beat whose consumer is busy does not hold up a beat of another ID behind it. Beats of
  // one ID still leave in order.
  logic [258:0] r_slot0;
  logic [258:0] r_slot1;
  logic [1:0]   r_full;
  logic         r_oldest;
  logic         r_ready_q;
  logic         r_fire;
  logic         r_target;
  logic         r_slot0_clk;
  logic         r_slot1_clk;
  logic [258:0] r_head;
  logic [258:0] r_second;
  logic [1:0]   r_leave;
  logic [1:0]   r_full_next;
  logic [2:0]   r_count_worst;

  assign m_axi_rready = r_ready_q && !port_rst;
  assign r_fire = m_axi_rvalid && m_axi_rready;
  assign r_target = r_full[0];
  assign r_burst_end = r_fire && m_axi_rlast;

  lae_clock_gate u_r_slot0_gate (
    .clk         (clk),
    .enable      (rst || (r_fire && !r_target)),
    .test_enable (scan_en),
    .gated_clk   (r_slot0_clk)
  );

  lae_clock_gate u_r_slot1_gate (
    .clk         (clk),
    .enable      (rst || (r_fire && r_target)),
    .test_enable (scan_en),
    .gated_clk   (r_slot1_clk)
  );

  always_ff @(posedge r_slot0_clk) begin
    r_slot0 <= {m_axi_rid[2:0], m_axi_rdata};
  end

  always_ff @(posedge r_slot1_clk) begin
    r_slot1 <= {m_axi_rid[2:0], m_axi_rdata};
  end

  logic [1:0] r_error_slot;

  always_ff @(posedge clk) begin
    if (r_fire) begin
      r_error_slot[r_target] <= m_axi_rresp[1];
    end
  end

  // rready assumes a beat arrives whenever it was high, so it never waits on rvalid
  assign r_leave[0] = (r_oldest == 1'b0) ? r_pop : r2_pop;
  assign r_leave[1] = (r_oldest == 1'b1) ? r_pop : r2_pop;
  assign r_full_next = (r_full & ~r_leave) | ({r_target, !r_target} & {2{r_fire}});
  assign r_count_worst = {2'd0, r_full[0]} + {2'd0, r_full[1]} + {2'd0, m_axi_rready}
                         - {2'd0, r_pop} - {2'd0, r2_pop};

  always_ff @(posedge clk) begin
    if (rst) begin
      r_full <= 2'd0;
      r_oldest <= 1'b0;
      r_ready_q <= 1'b0;
    end else begin
      r_full <= r_full_next;
      if (r_full_next == 2'b11) begin
        r_oldest <= r_fire ? !r_target : r_oldest;
      end else begin
        r_oldest <= r_full_next[1];
      end
      r_ready_q <= (r_count_worst < 3'd2);
    end
  end

  assign r_head = r_oldest ? r_slot1 : r_slot0;
  assign r_second = r_oldest ? r_slot0 : r_slot1;
  assign r_valid = r_full[r_oldest];
  assign r_id = r_head[258:256];
  assign r_error = r_error_slot[r_oldest];
  assign r_data = r_error ? 256'd0 : r_head[255:0];
  assign r2_valid = (r_full == 2'b11);
  assign r2_id = r_second[258:256];
  assign r2_error = r_error_slot[!r_oldest];
  assign r2_data = r2_error ? 256'd0 : r_second[255:0];

  // write address
  logic        aw_valid_q;
  logic [44:0] aw_port_q;
  logic        aw_fire;
  logic        aw_port_clk;

  assign aw_free = !aw_valid_q;
  assign aw_fire = m_axi_awvalid && m_axi_awready;

  lae_clock_gate u_aw_port_gate (
    .clk         (clk),
    .enable      (rst || aw_load),
    .test_enable (scan_en),
    .gated_clk   (aw_port_clk)
  );

  always_ff @(posedge aw_port_clk) begin
    aw_port_q <= {aw_load_id, aw_load_len, aw_load_addr};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      aw_valid_q <= 1'b0;
    end else if (aw_load) begin
      aw_valid_q <= 1'b1;
    end else if (aw_fire) begin
      aw_valid_q <= 1'b0;
    end
  end

  assign m_axi_awvalid = aw_valid_q && !port_rst;
  assign m_axi_awaddr = aw_port_q[39:0];
  assign m_axi_awlen = {4'd0, aw_port_q[43:40]};
  assign m_axi_awid = {3'd0, aw_port_q[44]};
  assign m_axi_awsize = 3'd5;
  assign m_axi_awburst = 2'b01;

  // write data, filled a lane at a time while empty
  logic         w_valid_q;
  logic [255:0] w_data_q;
  logic [32:0]  w_tail_q;
  logic         w_fire;
  logic         w_tail_clk;

  assign w_free = !w_valid_q;
  assign w_fire = m_axi_wvalid && m_axi_wready;

  for (genvar lane = 0; lane < 4; lane++) begin : g_w_lane
    logic        lane_clk;
    logic [63:0] lane_q;

    lae_clock_gate u_gate (
      .clk         (clk),
      .enable      (rst || w_lane_load[lane]),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      lane_q <= w_lane_data[64*lane +: 64];
    end

    assign w_data_q[64*lane +: 64] = lane_q;
  end

  lae_clock_gate u_w_tail_gate (
    .clk         (clk),
    .enable      (rst || w_commit),
    .test_enable (scan_en),
    .gated_clk   (w_tail_clk)
  );

  always_ff @(posedge w_tail_clk) begin
    w_tail_q <= {w_commit_last, w_commit_strb};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      w_valid_q <= 1'b0;
    end else if (w_commit) begin
      w_valid_q <= 1'b1;
    end else if (w_fire) begin
      w_valid_q <= 1'b0;
    end
  end

  assign m_axi_wvalid = w_valid_q && !port_rst;
  assign m_axi_wdata = w_data_q;
  assign m_axi_wstrb = w_tail_q[31:0];
  assign m_axi_wlast = w_tail_q[32];

  // write response, always accepted
  logic       b_ready_q;
  logic       b_valid_q;
  logic       b_error_q;

  assign m_axi_bready = b_ready_q && !port_rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      b_ready_q <= 1'b0;
      b_valid_q <= 1'b0;
      b_error_q <= 1'b0;
    end else begin
      b_ready_q <= 1'b1;
      b_valid_q <= m_axi_bvalid && m_axi_bready;
      b_error_q <= m_axi_bresp[1];
    end
  end

  assign b_done = b_valid_q;
  assign b_error = b_valid_q && b_error_q;

  // checks start once the reset has been low for three cycles. $past(!rst, 3)
  // is not true in the first three cycles either, so the reset synchronizer's
  // unknown power-up cycles are never checked.

  // the queue never overflows and the output holds until taken
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !$past(!rst, 3) || (!ar_push || ar_space));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !$past(!rst, 3) || !(r_pop && !r_valid));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !$past(!rst, 3) || !(w_commit && !w_free));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !$past(!rst, 3) || !(aw_load && !aw_free));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !$past(!rst, 3) || !(r_fire && r_full == 2'b11));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !$past(!rst, 3) || !(r2_pop && !r2_valid));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !$past(!rst, 3) || !(r2_pop && r2_id == r_id));

endmodule
