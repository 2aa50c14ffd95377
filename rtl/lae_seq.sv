module lae_seq #(
  parameter int ENGINES = 16
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        port_rst,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        apb_rst,
  input  logic        apb_port_rst,
  input  logic        presetn,
  input  logic        scan_en,

  input  logic        desc_valid,
  output logic        desc_ready,
  input  logic [63:0] desc_data,

  output logic        res_valid,
  input  logic        res_ready,
  output logic [63:0] res_data,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        pass_start,
  output logic [1:0]  pass_kind,
  output logic        pass_accumulate,
  output logic [7:0]  pass_bw,
  output logic [7:0]  pass_bh,
  output logic [15:0] pass_stride,
  output logic [39:0] pass_addr_a,
  output logic [39:0] pass_addr_b,
  output logic [39:0] pass_addr_c,
  output logic [7:0]  cfg_lambda,
  output logic [7:0]  cfg_strength,
  output logic [15:0] cfg_bits_per_cost,

  input  logic        fetch_done,
  input  logic        axi_error,

  input  logic        qres_valid,
  output logic        qres_ready,
  input  logic [63:0] qres_data,
  input  logic [31:0] qp_budget,
  input  logic        qp_done
);

  localparam logic [1:0] STATE_IDLE = 2'd0;
  localparam logic [1:0] STATE_RUN = 2'd1;
  localparam logic [1:0] STATE_STATUS = 2'd2;
  localparam logic [1:0] STATE_DRAIN = 2'd3;

  localparam logic [3:0] KIND_ESTIMATE = 4'd1;
  localparam logic [3:0] KIND_QP = 4'd3;

  // apb register file
  logic        cfg_req;
  logic [31:0] cfg_hold;
  logic        cfg_ack;
  logic        cfg_need;
  logic        sts_req;
  logic [16:0] sts_hold;
  logic        sts_ack;

  lae_apb_regs #(
    .ENGINES (ENGINES)
  ) u_apb (
    .pclk         (pclk),
    .apb_rst      (apb_rst),
    .apb_port_rst (apb_port_rst),
    .scan_en      (scan_en),
    .rst_n        (rst_n),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .cfg_req      (cfg_req),
    .cfg_hold     (cfg_hold),
    .cfg_ack      (cfg_ack),
    .cfg_need     (cfg_need),
    .sts_req      (sts_req),
    .sts_hold     (sts_hold),
    .sts_ack      (sts_ack)
  );

  // synchronizers from the apb side
  logic cfg_req_sync;
  logic sts_ack_sync;
  logic presetn_sync;
  logic apb_in_reset;

  lae_sync u_sync_cfg_req (
    .clk (clk),
    .rst (1'b0),
    .d   (cfg_req),
    .q   (cfg_req_sync)
  );

  lae_sync u_sync_sts_ack (
    .clk (clk),
    .rst (1'b0),
    .d   (sts_ack),
    .q   (sts_ack_sync)
  );

  lae_sync u_sync_apb_in_reset (
    .clk (clk),
    .rst (1'b0),
    .d   (presetn),
    .q   (presetn_sync)
  );

  assign apb_in_reset = !presetn_sync;

  logic [1:0] state;
  logic       idle;

  assign idle = state == STATE_IDLE;

  // configuration from the apb side
  logic cfg_ack_q;
  logic cfg_wait_low;
  logic cfg_need_q;
  logic cfg_valid;
  logic cfg_apply;
  logic cfg_discard;
  logic cfg_clk;

  // A request already up when the core leaves reset, or still up when it sees
  // the APB reset end, is acknowledged but not applied. The configuration then
  // always comes from a request raised after the APB side saw the reset, and
  // the first pass after a core reset starts only after the APB side has seen
  // the status request from before the reset fall.
  assign cfg_apply = cfg_req_sync && !cfg_ack_q && !cfg_wait_low && !apb_in_reset && idle;
  assign cfg_discard = cfg_req_sync && !cfg_ack_q && cfg_wait_low && !apb_in_reset;

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_ack_q <= 1'b0;
      cfg_wait_low <= 1'b1;
      cfg_need_q <= 1'b1;
      cfg_valid <= 1'b0;
    end else begin
      cfg_ack_q <= cfg_req_sync && (cfg_ack_q || cfg_apply || cfg_discard);
      cfg_wait_low <= apb_in_reset || (cfg_wait_low && cfg_req_sync);
      cfg_need_q <= cfg_need_q && !cfg_apply;
      cfg_valid <= !apb_in_reset && (cfg_valid || cfg_apply);
    end
  end

  assign cfg_ack = cfg_ack_q;
  assign cfg_need = cfg_need_q;

  lae_clock_gate u_gate_cfg (
    .clk         (clk),
    .enable      (cfg_apply || rst),
    .test_enable (scan_en),
    .gated_clk   (cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    if (rst) begin
      cfg_lambda <= 8'h10;
      cfg_strength <= 8'h20;
      cfg_bits_per_cost <= 16'h0100;
    end else begin
      cfg_lambda <= cfg_hold[7:0];
      cfg_strength <= cfg_hold[15:8];
      cfg_bits_per_cost <= cfg_hold[31:16];
    end
  end

  // descriptor port
  logic        desc_valid_q;
  logic [47:0] desc_data_q;
  logic        desc_ready_q;
  logic        desc_ready_seen;
  logic        word_taken;
  logic [1:0]  word_count;
  logic [2:0]  words_committed;
  logic        descriptor_done;

  assign desc_ready = desc_ready_q && !port_rst;
  assign word_taken = desc_valid_q && desc_ready_seen;
  assign descriptor_done = word_taken && word_count == 2'd3;

  // Ready is computed before the current cycle's transfer is known, so a
  // word is counted for every cycle in which ready is high.
  assign words_committed = {1'b0, word_count} + {2'd0, word_taken} + {2'd0, desc_ready};

  always_ff @(posedge clk) begin
    desc_data_q <= desc_data[47:0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      desc_valid_q <= 1'b0;
      desc_ready_q <= 1'b0;
      desc_ready_seen <= 1'b0;
      word_count <= 2'd0;
    end else begin
      desc_valid_q <= desc_valid;
      desc_ready_q <= cfg_valid && !apb_in_reset && idle && words_committed < 3'd4;
      desc_ready_seen <= desc_ready;
      if (word_taken) begin
        word_count <= word_count + 2'd1;
      end
    end
  end

  // descriptor words 0 to 2
  logic        word0_clk;
  logic        word1_clk;
  logic        word2_clk;
  logic [3:0]  desc_kind;
  logic        desc_accumulate;
  logic [7:0]  desc_tag;
  logic [7:0]  desc_bw;
  logic [7:0]  desc_bh;
  logic [10:0] desc_stride;
  logic [34:0] desc_addr_a;
  logic [34:0] desc_addr_b;

  lae_clock_gate u_gate_word0 (
    .clk         (clk),
    .enable      ((word_taken && word_count == 2'd0) || rst),
    .test_enable (scan_en),
    .gated_clk   (word0_clk)
  );

  lae_clock_gate u_gate_word1 (
    .clk         (clk),
    .enable      ((word_taken && word_count == 2'd1) || rst),
    .test_enable (scan_en),
    .gated_clk   (word1_clk)
  );

  lae_clock_gate u_gate_word2 (
    .clk         (clk),
    .enable      ((word_taken && word_count == 2'd2) || rst),
    .test_enable (scan_en),
    .gated_clk   (word2_clk)
  );

  always_ff @(posedge word0_clk) begin
    desc_kind <= desc_data_q[3:0];
    desc_accumulate <= desc_data_q[4];
    desc_tag <= desc_data_q[15:8];
    desc_bw <= desc_data_q[23:16];
    desc_bh <= desc_data_q[31:24];
    desc_stride <= desc_data_q[47:37];
  end

  always_ff @(posedge word1_clk) begin
    desc_addr_a <= desc_data_q[39:5];
  end

  always_ff @(posedge word2_clk) begin
    desc_addr_b <= desc_data_q[39:5];
  end

  // validation
  logic desc_kind_ok;
  logic desc_size_ok;
  logic desc_accepted;
  logic pass_load;

  assign desc_kind_ok = desc_kind >= KIND_ESTIMATE && desc_kind <= KIND_QP;
  assign desc_size_ok = desc_bw != 8'd0 && desc_bh != 8'd0 && desc_bw <= 8'd240 && desc_bh <= 8'd135;
  assign desc_accepted = desc_kind_ok && desc_size_ok;
  assign pass_load = descriptor_done && desc_accepted;

  // pass registers, held until the next pass starts
  logic        pass_clk;
  logic [10:0] pass_stride_q;
  logic [34:0] pass_addr_a_q;
  logic [34:0] pass_addr_b_q;
  logic [34:0] pass_addr_c_q;

  lae_clock_gate u_gate_pass (
    .clk         (clk),
    .enable      (pass_load || rst),
    .test_enable (scan_en),
    .gated_clk   (pass_clk)
  );

  always_ff @(posedge pass_clk) begin
    if (rst) begin
      pass_kind <= 2'd0;
      pass_accumulate <= 1'b0;
      pass_bw <= 8'd0;
      pass_bh <= 8'd0;
    end else begin
      pass_kind <= desc_kind[1:0];
      pass_accumulate <= desc_accumulate;
      pass_bw <= desc_bw;
      pass_bh <= desc_bh;
    end
  end

  always_ff @(posedge pass_clk) begin
    pass_stride_q <= desc_stride;
    pass_addr_a_q <= desc_addr_a;
    pass_addr_b_q <= desc_addr_b;
    pass_addr_c_q <= desc_data_q[39:5];
  end

  assign pass_stride = {pass_stride_q, 5'd0};
  assign pass_addr_a = {pass_addr_a_q, 5'd0};
  assign pass_addr_b = {pass_addr_b_q, 5'd0};
  assign pass_addr_c = {pass_addr_c_q, 5'd0};

  // Block count for the status word, in two stages. Word 0 is held until the
  // next descriptor, and a status word leaves at least seven cycles after it.
  logic [11:0] area_low;
  logic [11:0] area_high;
  logic [15:0] block_area;

  always_ff @(posedge clk) begin
    area_low <= desc_bw * desc_bh[3:0];
    area_high <= desc_bw * desc_bh[7:4];
    block_area <= {4'd0, area_low} + {area_high, 4'd0};
  end

  // pass control
  logic pass_start_q;
  logic fetch_seen;
  logic qp_seen;
  logic pass_error;
  logic rejected;
  logic status_push;
  logic drain_done;
  logic result_up_fire;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= STATE_IDLE;
      pass_start_q <= 1'b0;
      fetch_seen <= 1'b0;
      qp_seen <= 1'b0;
      pass_error <= 1'b0;
      rejected <= 1'b0;
    end else begin
      pass_start_q <= pass_load;

      if (pass_load) begin
        fetch_seen <= 1'b0;
        qp_seen <= 1'b0;
      end else begin
        fetch_seen <= fetch_seen || fetch_done;
        qp_seen <= qp_seen || qp_done;
      end

      if (descriptor_done) begin
        pass_error <= 1'b0;
      end else if (axi_error) begin
        pass_error <= 1'b1;
      end

      if (descriptor_done) begin
        rejected <= !desc_accepted;
      end

      case (state)
        STATE_IDLE: begin
          if (descriptor_done) begin
            state <= desc_accepted ? STATE_RUN : STATE_STATUS;
          end
        end
        STATE_RUN: begin
          if (fetch_seen && qp_seen) begin
            state <= STATE_STATUS;
          end
        end
        STATE_STATUS: begin
          if (result_up_fire) begin
            state <= STATE_DRAIN;
          end
        end
        default: begin
          if (drain_done) begin
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  assign pass_start = pass_start_q;

  // status word
  logic [31:0] status_value;
  logic [63:0] status_word;

  always_comb begin
    if (rejected) begin
      status_value = 32'd0;
    end else if (desc_kind == KIND_QP) begin
      status_value = qp_budget;
    end else begin
      status_value = {16'd0, block_area};
    end
  end

  assign status_word = {status_value, 18'd0, rejected, pass_error, desc_kind, desc_tag};

  // result port, a skid register behind the port register
  logic        result_up_valid;
  logic [63:0] result_up_data;
  logic        skid_valid;
  logic [63:0] skid_data;
  logic        skid_clk;
  logic        res_valid_q;
  logic [63:0] res_data_q;
  logic        res_taken;
  logic        res_load;

  assign status_push = state == STATE_STATUS;
  assign result_up_valid = status_push || (state == STATE_RUN && qres_valid);
  assign result_up_data = status_push ? status_word : qres_data;
  assign result_up_fire = result_up_valid && !skid_valid;
  assign qres_ready = state == STATE_RUN && !skid_valid;

  // res_ready drives the load select of the port register directly, because
  // the next word must be in place in the cycle after a word is taken.
  assign res_valid = res_valid_q && !port_rst;
  assign res_taken = res_valid && res_ready;
  assign res_load = !res_valid_q || res_taken;
  assign drain_done = state == STATE_DRAIN && !skid_valid && res_load;

  lae_clock_gate u_gate_skid (
    .clk         (clk),
    .enable      (result_up_fire || rst),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= result_up_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      res_valid_q <= 1'b0;
      skid_valid <= 1'b0;
    end else if (res_load) begin
      res_valid_q <= skid_valid || result_up_fire;
      skid_valid <= 1'b0;
    end else if (result_up_fire) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (res_load) begin
      res_data_q <= skid_valid ? skid_data : result_up_data;
    end
  end

  assign res_data = res_data_q;

  // pass count and status handshake to the apb side
  logic [15:0] pass_count;
  logic        pass_done;
  logic        sts_dirty;
  logic        error_event;
  logic        sts_load;
  logic        sts_req_q;
  logic        sts_start;
  logic        count_clk;
  logic        status_clk;

  assign sts_start = !sts_req_q && !sts_load && !sts_ack_sync && (sts_dirty || error_event) && !apb_in_reset && !rst;

  // counted a cycle late to keep res_ready off the adder
  lae_clock_gate u_gate_count (
    .clk         (clk),
    .enable      (pass_done || rst),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (rst) begin
      pass_count <= 16'd0;
    end else begin
      pass_count <= pass_count + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pass_done <= 1'b0;
      sts_dirty <= 1'b0;
      error_event <= 1'b0;
      sts_load <= 1'b0;
      sts_req_q <= 1'b0;
    end else begin
      pass_done <= drain_done;

      // an apb reset clears the count there, so it is sent again
      if (pass_done || apb_in_reset) begin
        sts_dirty <= 1'b1;
      end else if (sts_start) begin
        sts_dirty <= 1'b0;
      end

      if (axi_error) begin
        error_event <= 1'b1;
      end else if (sts_start) begin
        error_event <= 1'b0;
      end

      sts_load <= sts_start;

      if (sts_load) begin
        sts_req_q <= 1'b1;
      end else if (sts_ack_sync) begin
        sts_req_q <= 1'b0;
      end
    end
  end

  // The word has no reset and its gate leaves rst out of the enable, so that a
  // core reset never changes it while the APB side may still capture it. After
  // a core reset it is loaded again only after a pass, and a pass waits for a
  // configuration requested afresh, by which time the APB side has seen the
  // request fall.
  lae_clock_gate u_gate_status (
    .clk         (clk),
    .enable      (sts_start),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk) begin
    sts_hold <= {error_event, pass_count};
  end

  assign sts_req = sts_req_q;

endmodule
