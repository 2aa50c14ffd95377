// the derivative's design file sets its engine count here, since the bench overrides no parameter
`ifndef LAE_ENGINES
`define LAE_ENGINES 15
`endif

module lae #(
  parameter int ENGINES = `LAE_ENGINES
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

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

  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [63:0]  desc_data,

  output logic         res_valid,
  input  logic         res_ready,
  output logic [63:0]  res_data,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // resets
  logic rst;
  logic port_rst;
  logic apb_rst;
  logic apb_port_rst;

  lae_reset_sync u_rst_sync_core (
    .clk       (clk),
    .reset     (rst_n),
    .test_mode (test_mode),
    .port_rst  (port_rst),
    .rst       (rst)
  );

  lae_reset_sync u_rst_sync_apb (
    .clk       (pclk),
    .reset     (presetn),
    .test_mode (test_mode),
    .port_rst  (apb_port_rst),
    .rst       (apb_rst)
  );

  // pass control
  logic        pass_start;
  logic [1:0]  pass_kind;
  logic        pass_accumulate;
  logic [7:0]  pass_bw;
  logic [7:0]  pass_bh;
  logic [15:0] pass_stride;
  logic [39:0] pass_addr_a;
  logic [39:0] pass_addr_b;
  logic [39:0] pass_addr_c;
  logic [7:0]  cfg_lambda;
  logic [7:0]  cfg_strength;
  logic [15:0] cfg_bits_per_cost;
  logic        fetch_done;
  logic        axi_error;

  // estimate pass
  logic         win_wr_valid;
  logic         win_wr_ready;
  logic [1:0]   win_wr_mask;
  logic [7:0]   win_wr_addr;
  logic [255:0] win_wr_data;
  logic         crs_wr_valid;
  logic         crs_wr_ready;
  logic [7:0]   crs_wr_addr;
  logic [63:0]  crs_wr_data;
  logic         cur_wr_valid;
  logic         cur_wr_ready;
  logic [7:0]   cur_wr_addr;
  logic [63:0]  cur_wr_data;
  logic [15:0]  fill_blocks;
  logic [15:0]  free_blocks;
  logic [15:0]  read_blocks;
  logic         rec_valid;
  logic         rec_ready;
  logic [63:0]  rec_data;

  // propagate pass
  logic         pin_valid;
  logic         pin_ready;
  logic [63:0]  pin_record;
  logic [15:0]  pin_q;
  logic         drain_valid;
  logic         drain_ready;
  logic [7:0]   drain_row;
  logic [3:0]   drain_beat;
  logic [255:0] drain_data;

  // qp pass and sums
  logic         qin_valid;
  logic         qin_ready;
  logic [63:0]  qin_record;
  logic [15:0]  qin_q;
  logic         qres_valid;
  logic         qres_ready;
  logic [63:0]  qres_data;
  logic [31:0]  qp_budget;
  logic         qp_done;

  lae_seq #(
    .ENGINES (ENGINES)
  ) u_seq (
    .clk               (clk),
    .rst               (rst),
    .port_rst          (port_rst),
    .rst_n             (rst_n),
    .pclk              (pclk),
    .apb_rst           (apb_rst),
    .apb_port_rst      (apb_port_rst),
    .presetn           (presetn),
    .scan_en           (scan_en),
    .desc_valid        (desc_valid),
    .desc_ready        (desc_ready),
    .desc_data         (desc_data),
    .res_valid         (res_valid),
    .res_ready         (res_ready),
    .res_data          (res_data),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .pass_start        (pass_start),
    .pass_kind         (pass_kind),
    .pass_accumulate   (pass_accumulate),
    .pass_bw           (pass_bw),
    .pass_bh           (pass_bh),
    .pass_stride       (pass_stride),
    .pass_addr_a       (pass_addr_a),
    .pass_addr_b       (pass_addr_b),
    .pass_addr_c       (pass_addr_c),
    .cfg_lambda        (cfg_lambda),
    .cfg_strength      (cfg_strength),
    .cfg_bits_per_cost (cfg_bits_per_cost),
    .fetch_done        (fetch_done),
    .axi_error         (axi_error),
    .qres_valid        (qres_valid),
    .qres_ready        (qres_ready),
    .qres_data         (qres_data),
    .qp_budget         (qp_budget),
    .qp_done           (qp_done)
  );

  lae_fetch #(
    .ENGINES (ENGINES)
  ) u_fetch (
    .clk             (clk),
    .rst             (rst),
    .port_rst        (port_rst),
    .scan_en         (scan_en),
    .m_axi_arid      (m_axi_arid),
    .m_axi_araddr    (m_axi_araddr),
    .m_axi_arlen     (m_axi_arlen),
    .m_axi_arsize    (m_axi_arsize),
    .m_axi_arburst   (m_axi_arburst),
    .m_axi_arvalid   (m_axi_arvalid),
    .m_axi_arready   (m_axi_arready),
    .m_axi_rid       (m_axi_rid),
    .m_axi_rdata     (m_axi_rdata),
    .m_axi_rresp     (m_axi_rresp),
    .m_axi_rlast     (m_axi_rlast),
    .m_axi_rvalid    (m_axi_rvalid),
    .m_axi_rready    (m_axi_rready),
    .m_axi_awid      (m_axi_awid),
    .m_axi_awaddr    (m_axi_awaddr),
    .m_axi_awlen     (m_axi_awlen),
    .m_axi_awsize    (m_axi_awsize),
    .m_axi_awburst   (m_axi_awburst),
    .m_axi_awvalid   (m_axi_awvalid),
    .m_axi_awready   (m_axi_awready),
    .m_axi_wdata     (m_axi_wdata),
    .m_axi_wstrb     (m_axi_wstrb),
    .m_axi_wlast     (m_axi_wlast),
    .m_axi_wvalid    (m_axi_wvalid),
    .m_axi_wready    (m_axi_wready),
    .m_axi_bid       (m_axi_bid),
    .m_axi_bresp     (m_axi_bresp),
    .m_axi_bvalid    (m_axi_bvalid),
    .m_axi_bready    (m_axi_bready),
    .pass_start      (pass_start),
    .pass_kind       (pass_kind),
    .pass_accumulate (pass_accumulate),
    .pass_bw         (pass_bw),
    .pass_bh         (pass_bh),
    .pass_stride     (pass_stride),
    .pass_addr_a     (pass_addr_a),
    .pass_addr_b     (pass_addr_b),
    .pass_addr_c     (pass_addr_c),
    .fetch_done      (fetch_done),
    .axi_error       (axi_error),
    .win_wr_valid    (win_wr_valid),
    .win_wr_ready    (win_wr_ready),
    .win_wr_mask     (win_wr_mask),
    .win_wr_addr     (win_wr_addr),
    .win_wr_data     (win_wr_data),
    .crs_wr_valid    (crs_wr_valid),
    .crs_wr_ready    (crs_wr_ready),
    .crs_wr_addr     (crs_wr_addr),
    .crs_wr_data     (crs_wr_data),
    .cur_wr_valid    (cur_wr_valid),
    .cur_wr_ready    (cur_wr_ready),
    .cur_wr_addr     (cur_wr_addr),
    .cur_wr_data     (cur_wr_data),
    .fill_blocks     (fill_blocks),
    .free_blocks     (free_blocks),
    .read_blocks     (read_blocks),
    .rec_valid       (rec_valid),
    .rec_ready       (rec_ready),
    .rec_data        (rec_data),
    .pin_valid       (pin_valid),
    .pin_ready       (pin_ready),
    .pin_record      (pin_record),
    .pin_q           (pin_q),
    .drain_valid     (drain_valid),
    .drain_ready     (drain_ready),
    .drain_row       (drain_row),
    .drain_beat      (drain_beat),
    .drain_data      (drain_data),
    .qin_valid       (qin_valid),
    .qin_ready       (qin_ready),
    .qin_record      (qin_record),
    .qin_q           (qin_q)
  );

  lae_sad #(
    .ENGINES (ENGINES)
  ) u_sad (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .pass_start   (pass_start),
    .pass_kind    (pass_kind),
    .pass_bw      (pass_bw),
    .pass_bh      (pass_bh),
    .cfg_lambda   (cfg_lambda),
    .win_wr_valid (win_wr_valid),
    .win_wr_ready (win_wr_ready),
    .win_wr_mask  (win_wr_mask),
    .win_wr_addr  (win_wr_addr),
    .win_wr_data  (win_wr_data),
    .crs_wr_valid (crs_wr_valid),
    .crs_wr_ready (crs_wr_ready),
    .crs_wr_addr  (crs_wr_addr),
    .crs_wr_data  (crs_wr_data),
    .cur_wr_valid (cur_wr_valid),
    .cur_wr_ready (cur_wr_ready),
    .cur_wr_addr  (cur_wr_addr),
    .cur_wr_data  (cur_wr_data),
    .fill_blocks  (fill_blocks),
    .free_blocks  (free_blocks),
    .read_blocks  (read_blocks),
    .rec_valid    (rec_valid),
    .rec_ready    (rec_ready),
    .rec_data     (rec_data)
  );

  lae_prop u_prop (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .pass_start  (pass_start),
    .pass_kind   (pass_kind),
    .pass_bw     (pass_bw),
    .pass_bh     (pass_bh),
    .pin_valid   (pin_valid),
    .pin_ready   (pin_ready),
    .pin_record  (pin_record),
    .pin_q       (pin_q),
    .drain_valid (drain_valid),
    .drain_ready (drain_ready),
    .drain_row   (drain_row),
    .drain_beat  (drain_beat),
    .drain_data  (drain_data)
  );

  // the qp unit watches the record stream for the estimate sums
  logic est_rec_valid;

  assign est_rec_valid = rec_valid && rec_ready;

  lae_qp u_qp (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .pass_start        (pass_start),
    .pass_kind         (pass_kind),
    .pass_bw           (pass_bw),
    .pass_bh           (pass_bh),
    .cfg_strength      (cfg_strength),
    .cfg_bits_per_cost (cfg_bits_per_cost),
    .qin_valid         (qin_valid),
    .qin_ready         (qin_ready),
    .qin_record        (qin_record),
    .qin_q             (qin_q),
    .est_rec_valid     (est_rec_valid),
    .est_rec_data      (rec_data),
    .qres_valid        (qres_valid),
    .qres_ready        (qres_ready),
    .qres_data         (qres_data),
    .qp_budget         (qp_budget),
    .qp_done           (qp_done)
  );

  // the chains are stitched after placement
  assign scan_out = 16'd0;

endmodule
