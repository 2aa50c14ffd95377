module lae_fetch_window (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         pass_start,
  input  logic         active,
  input  logic [7:0]   pass_bw,
  input  logic [7:0]   pass_bh,
  input  logic [15:0]  pass_stride,
  input  logic [39:0]  pass_addr_b,
  input  logic [15:0]  free_count,

  output logic         ar_valid,
  output logic [39:0]  ar_addr,
  input  logic         ar_grant,
  output logic [15:0]  need,

  input  logic         r_valid,
  input  logic [255:0] r_data,
  output logic         r_pop,

  output logic         win_wr_valid,
  input  logic         win_wr_ready,
  output logic         win_wr_mem,
  output logic [7:0]   win_wr_addr,
  output logic [127:0] win_wr_data,

  output logic         crs_wr_valid,
  input  logic         crs_wr_ready,
  output logic [7:0]   crs_wr_addr,
  output logic [63:0]  crs_wr_data,

  output logic         stage_ce,
  output logic         stage_we,
  output logic [6:0]   stage_addr,
  output logic [63:0]  stage_wdata,
  input  logic [63:0]  stage_rdata,

  output logic [15:0]  fill,
  output logic         done
);

  localparam logic [1:0] MODE_NORMAL = 2'd0;
  localparam logic [1:0] MODE_PARTIAL = 2'd1;
  localparam logic [1:0] MODE_LEFT = 2'd2;
  localparam logic [1:0] MODE_RIGHT = 2'd3;

  // pass constants
  logic              constant_clk;
  logic [7:0]        bw;
  logic [7:0]        bh;
  logic [15:0]       stride;
  logic [10:0]       row_limit;
  logic [7:0]        last_index;
  logic signed [7:0] prefetch_group;
  logic [1:0]        edge_lane;
  logic [10:0]       last_beat_offset;
  logic [7:0]        group_max_next;
  logic signed [7:0] prefetch_next;

  assign group_max_next = ((pass_bw - 8'd1) >> 1) + 8'd3;
  assign prefetch_next = $signed({5'd0, group_max_next[2:0] + 3'd4}) - 8'sd3;

  lae_clock_gate u_constant_gate (
    .clk         (clk),
    .enable      (rst || pass_start),
    .test_enable (scan_en),
    .gated_clk   (constant_clk)
  );

  // with only groups -3 to 3 in a row no slot frees early, and -3 keeps the order ascending
  always_ff @(posedge constant_clk) begin
    bw <= pass_bw;
    bh <= pass_bh;
    stride <= {pass_stride[15:5], 5'd0};
    row_limit <= {pass_bh, 3'd0} - 11'd2;
    last_index <= group_max_next + 8'd3;
    prefetch_group <= ($signed({1'b0, group_max_next}) < $signed({prefetch_next[7], prefetch_next})) ? -8'sd3 : prefetch_next;
    edge_lane <= pass_bw[1:0] - 2'd1;
    last_beat_offset <= {6'((pass_bw - 8'd1) >> 2), 5'd0};
  end

  // read side: one job is one group over the 64 window rows
  logic [7:0]        order_a_index;
  logic [7:0]        order_a_row;
  logic [15:0]       order_a_row_base;
  logic signed [7:0] order_a_group;
  logic signed [7:0] order_a_next_group;
  logic              order_a_row_end;
  logic              order_a_pass_end;
  logic              job_load;

  lae_fetch_window_order u_order_read (
    .clk            (clk),
    .rst            (rst),
    .restart        (pass_start),
    .advance        (job_load),
    .bw             (bw),
    .bh             (bh),
    .last_index     (last_index),
    .prefetch_group (prefetch_group),
    .index          (order_a_index),
    .row            (order_a_row),
    .row_base       (order_a_row_base),
    .group          (order_a_group),
    .next_group     (order_a_next_group),
    .row_end        (order_a_row_end),
    .pass_end       (order_a_pass_end)
  );

  logic [15:0]       slot_release [8];
  logic              pre_valid;
  logic [2:0]        pre_slot;
  logic [10:0]       pre_coloff;
  logic [15:0]       pre_release;
  logic              pre_row_start;
  logic [15:0]       pre_need;
  logic [15:0]       pre_release_need;
  logic              pre_pass_end;
  logic signed [11:0] pre_y0;
  logic signed [8:0] group_wide;
  logic [8:0]        reader_span;
  logic [8:0]        need_offset;

  // the last block of the row that reads group g is 2g + 7
  assign group_wide = $signed({order_a_group[7], order_a_group});
  assign reader_span = group_wide + group_wide + 9'sd8;
  assign need_offset = (group_wide > 9'sd3) ? group_wide + group_wide - 9'sd6 : 9'sd0;

  always_ff @(posedge clk) begin
    if (rst || pass_start || job_load) begin
      pre_valid <= 1'b0;
    end else begin
      pre_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    pre_slot <= order_a_group[2:0];
    pre_row_start <= (order_a_index == 8'd0);
    pre_pass_end <= order_a_pass_end;
    pre_y0 <= $signed({1'b0, order_a_row, 3'd0}) - 12'sd28;
    pre_need <= order_a_row_base + {7'd0, need_offset};
    pre_release <= order_a_row_base + ((reader_span > {1'b0, bw}) ? {8'd0, bw} : {7'd0, reader_span});
    pre_release_need <= slot_release[order_a_group[2:0]];
    if (order_a_group < 0) begin
      pre_coloff <= 11'd0;
    end else if ({order_a_group[6:0], 1'b0} >= bw) begin
      pre_coloff <= last_beat_offset;
    end else begin
      pre_coloff <= {order_a_group[6:1], 5'd0};
    end
  end

  logic              read_finished;
  logic              job_active;
  logic [5:0]        job_row;
  logic signed [11:0] job_y;
  logic [39:0]       job_addr;
  logic [39:0]       job_row_addr;
  logic [15:0]       job_need;
  logic [39:0]       top_addr;
  logic [39:0]       next_top_addr;
  logic [39:0]       job_top;
  logic              row_step;
  logic [39:0]       step_amount;

  // the next job loads in the cycle its predecessor issues its last row
  assign job_load = active && !read_finished && (!job_active || (ar_grant && job_row == 6'd63)) && pre_valid
                    && (free_count >= pre_release_need);
  assign job_top = pre_row_start ? next_top_addr : top_addr;
  assign row_step = (job_y >= 12'sd0) && (job_y <= $signed({1'b0, row_limit}));
  assign step_amount = row_step ? {24'd0, stride} : 40'd0;

  always_ff @(posedge clk) begin
    if (rst || pass_start) begin
      for (int slot = 0; slot < 8; slot++) begin
        slot_release[slot] <= 16'd0;
      end
      read_finished <= 1'b0;
      job_active <= 1'b0;
    end else begin
      if (job_load) begin
        slot_release[pre_slot] <= pre_release;
        read_finished <= pre_pass_end;
        job_active <= 1'b1;
      end else if (ar_grant && job_row == 6'd63) begin
        job_active <= 1'b0;
      end
    end
  end

  // the walk passes row 8by - 20 at step 8, which starts the next block row
  always_ff @(posedge clk) begin
    if (pass_start) begin
      top_addr <= pass_addr_b;
      next_top_addr <= pass_addr_b;
    end else begin
      if (job_load && pre_row_start) begin
        top_addr <= next_top_addr;
      end
      if (job_active && job_row == 6'd8) begin
        next_top_addr <= job_row_addr;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (job_load) begin
      job_row <= 6'd0;
      job_y <= pre_y0;
      job_addr <= job_top + {29'd0, pre_coloff};
      job_row_addr <= job_top;
      job_need <= pre_need;
    end else if (ar_grant) begin
      job_row <= job_row + 6'd1;
      job_y <= job_y + 12'sd1;
      job_addr <= job_addr + step_amount;
      job_row_addr <= job_row_addr + step_amount;
    end
  end

  assign ar_valid = job_active;
  assign ar_addr = job_addr;
  assign need = job_active ? job_need : 16'hffff;

  // write side follows the same job order
  logic [7:0]        order_w_index;
  logic [7:0]        order_w_row;
  logic [15:0]       order_w_row_base;
  logic signed [7:0] order_w_group;
  logic signed [7:0] order_w_next_group;
  logic              order_w_row_end;
  logic              order_w_pass_end;
  logic              write_job_end;
  logic              param_valid;
  logic [1:0]        param_mode;
  logic [1:0]        param_word;
  logic              param_mem;
  logic [5:0]        param_row0;
  logic              param_pass_end;
  logic [5:0]        write_row;
  logic              write_finished;

  lae_fetch_window_order u_order_write (
    .clk            (clk),
    .rst            (rst),
    .restart        (pass_start),
    .advance        (write_job_end),
    .bw             (bw),
    .bh             (bh),
    .last_index     (last_index),
    .prefetch_group (prefetch_group),
    .index          (order_w_index),
    .row            (order_w_row),
    .row_base       (order_w_row_base),
    .group          (order_w_group),
    .next_group     (order_w_next_group),
    .row_end        (order_w_row_end),
    .pass_end       (order_w_pass_end)
  );

  logic signed [7:0] param_group;
  logic [7:0]        param_row;

  // parameters of the job being written, loaded from the order state as it advances
  assign param_group = write_job_end ? order_w_next_group : order_w_group;
  assign param_row = (write_job_end && order_w_row_end) ? order_w_row + 8'd1 : order_w_row;

  always_ff @(posedge clk) begin
    if (rst || pass_start) begin
      param_valid <= 1'b0;
    end else begin
      param_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (param_group < 0) begin
      param_mode <= MODE_LEFT;
    end else if ({param_group[6:0], 1'b0} >= bw) begin
      param_mode <= MODE_RIGHT;
    end else if ({param_group[6:0], 1'b1} == bw) begin
      param_mode <= MODE_PARTIAL;
    end else begin
      param_mode <= MODE_NORMAL;
    end
    param_word <= param_group[2:1];
    param_mem <= param_group[0];
    param_row0 <= {param_row[2:0], 3'd0} + 6'd36;
    param_pass_end <= write_job_end ? !order_w_row_end && (order_w_index + 8'd1 == last_index) && (order_w_row == bh - 8'd1)
                                    : order_w_pass_end;
  end

  // window word: the group's half of the beat, with out-of-frame pixels replaced
  logic [127:0] half_data;
  logic [7:0]   edge_pixel;
  logic [127:0] window_word;

  assign half_data = param_mem ? r_data[255:128] : r_data[127:0];
  assign edge_pixel = (param_mode == MODE_LEFT) ? r_data[7:0] : r_data[{edge_lane, 3'd7, 3'd0} +: 8];

  always_comb begin
    for (int pixel = 0; pixel < 16; pixel++) begin
      if (param_mode == MODE_LEFT || param_mode == MODE_RIGHT || (param_mode == MODE_PARTIAL && pixel >= 8)) begin
        window_word[8*pixel +: 8] = edge_pixel;
      end else begin
        window_word[8*pixel +: 8] = half_data[8*pixel +: 8];
      end
    end
  end

  logic        word_valid;
  logic        word_last;
  logic        word_fresh;
  logic        word_odd;
  logic        word_clk;
  logic        word_accept;
  logic [7:0]  queue_count;

  assign word_accept = word_valid && win_wr_ready;
  assign r_pop = r_valid && active && !write_finished && param_valid && (!word_valid || win_wr_ready)
                 && (!write_row[0] || queue_count != 8'd128);
  assign write_job_end = r_pop && (write_row == 6'd63);

  lae_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (rst || r_pop),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    win_wr_data <= window_word;
    win_wr_addr <= {param_row0 + write_row, param_word};
    win_wr_mem <= param_mem;
    word_last <= (write_row == 6'd63);
    word_odd <= write_row[0];
  end

  always_ff @(posedge clk) begin
    if (rst || pass_start) begin
      word_valid <= 1'b0;
      word_fresh <= 1'b0;
      write_row <= 6'd0;
      write_finished <= 1'b0;
    end else begin
      word_fresh <= r_pop;
      if (r_pop) begin
        word_valid <= 1'b1;
        write_row <= write_row + 6'd1;
        if (write_row == 6'd63 && param_pass_end) begin
          write_finished <= 1'b1;
        end
      end else if (word_accept) begin
        word_valid <= 1'b0;
      end
    end
  end

  assign win_wr_valid = word_valid;

  // coarse word from the pair sums of the even row held over to the odd row
  logic [9:0]  even_sums [8];
  logic [63:0] coarse_word;
  logic        even_sums_clk;

  lae_clock_gate u_even_sums_gate (
    .clk         (clk),
    .enable      (rst || (word_fresh && !word_odd)),
    .test_enable (scan_en),
    .gated_clk   (even_sums_clk)
  );

  always_ff @(posedge even_sums_clk) begin
    for (int pixel = 0; pixel < 8; pixel++) begin
      even_sums[pixel] <= {2'd0, win_wr_data[16*pixel +: 8]} + {2'd0, win_wr_data[16*pixel+8 +: 8]} + 10'd2;
    end
  end

  always_comb begin
    for (int pixel = 0; pixel < 8; pixel++) begin
      logic [9:0] total;
      total = even_sums[pixel] + {2'd0, win_wr_data[16*pixel +: 8]} + {2'd0, win_wr_data[16*pixel+8 +: 8]};
      coarse_word[8*pixel +: 8] = total[9:2];
    end
  end

  // Coarse words queue in staging memory 1, which holds nothing else in this pass. The
  // coarse port is busy for most of the SAD array's ring load, and a queue in flops deep
  // enough to ride that out would cost more than the memory's spare words.
  logic [6:0]        queue_write_addr;
  logic [6:0]        queue_read_addr;
  logic              coarse_push;
  logic              queue_read;
  logic              queue_data_valid;
  logic [7:0]        queue_data_addr;
  logic              queue_data_last;
  logic [7:0]        order_c_index;
  logic [7:0]        order_c_row;
  logic [15:0]       order_c_row_base;
  logic signed [7:0] order_c_group;
  logic signed [7:0] order_c_next_group;
  logic              order_c_row_end;
  logic              order_c_pass_end;
  logic              read_param_valid;
  logic [4:0]        read_row0;
  logic [2:0]        read_word;
  logic [4:0]        read_row;
  logic              read_job_end;
  logic [1:0]        out_count;
  logic              coarse_pop;

  assign coarse_push = word_fresh && word_odd;
  assign coarse_pop = crs_wr_valid && crs_wr_ready;
  assign queue_read = (queue_count != 8'd0) && !coarse_push && read_param_valid
                      && ({1'b0, out_count} + {2'd0, queue_data_valid} - {2'd0, coarse_pop} < 3'd2);
  assign read_job_end = queue_read && (read_row == 5'd31);

  assign stage_ce = coarse_push || queue_read;
  assign stage_we = coarse_push;
  assign stage_addr = coarse_push ? queue_write_addr : queue_read_addr;
  assign stage_wdata = coarse_word;

  always_ff @(posedge clk) begin
    if (rst || pass_start) begin
      queue_write_addr <= 7'd0;
      queue_read_addr <= 7'd0;
      queue_count <= 8'd0;
      read_row <= 5'd0;
      queue_data_valid <= 1'b0;
    end else begin
      if (coarse_push) begin
        queue_write_addr <= queue_write_addr + 7'd1;
      end
      if (queue_read) begin
        queue_read_addr <= queue_read_addr + 7'd1;
        read_row <= read_row + 5'd1;
      end
      queue_count <= queue_count + {7'd0, coarse_push} - {7'd0, queue_read};
      queue_data_valid <= queue_read;
    end
  end

  always_ff @(posedge clk) begin
    queue_data_addr <= {read_row0 + read_row, read_word};
    queue_data_last <= (read_row == 5'd31);
  end

  // the read side recomputes each word's address from the job order
  lae_fetch_window_order u_order_coarse (
    .clk            (clk),
    .rst            (rst),
    .restart        (pass_start),
    .advance        (read_job_end),
    .bw             (bw),
    .bh             (bh),
    .last_index     (last_index),
    .prefetch_group (prefetch_group),
    .index          (order_c_index),
    .row            (order_c_row),
    .row_base       (order_c_row_base),
    .group          (order_c_group),
    .next_group     (order_c_next_group),
    .row_end        (order_c_row_end),
    .pass_end       (order_c_pass_end)
  );

  always_ff @(posedge clk) begin
    if (rst || pass_start || read_job_end) begin
      read_param_valid <= 1'b0;
    end else begin
      read_param_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    read_row0 <= {order_c_row[2:0], 2'd0} + 5'd18;
    read_word <= order_c_group[2:0];
  end

  // two-entry output queue to the coarse port
  logic [72:0] out_entry0;
  logic [72:0] out_entry1;
  logic        out_write_index;
  logic        out_read_index;
  logic        out_entry0_clk;
  logic        out_entry1_clk;
  logic [72:0] coarse_head;

  lae_clock_gate u_out_entry0_gate (
    .clk         (clk),
    .enable      (rst || (queue_data_valid && !out_write_index)),
    .test_enable (scan_en),
    .gated_clk   (out_entry0_clk)
  );

  lae_clock_gate u_out_entry1_gate (
    .clk         (clk),
    .enable      (rst || (queue_data_valid && out_write_index)),
    .test_enable (scan_en),
    .gated_clk   (out_entry1_clk)
  );

  always_ff @(posedge out_entry0_clk) begin
    out_entry0 <= {queue_data_last, queue_data_addr, stage_rdata};
  end

  always_ff @(posedge out_entry1_clk) begin
    out_entry1 <= {queue_data_last, queue_data_addr, stage_rdata};
  end

  always_ff @(posedge clk) begin
    if (rst || pass_start) begin
      out_write_index <= 1'b0;
      out_read_index <= 1'b0;
      out_count <= 2'd0;
    end else begin
      if (queue_data_valid) begin
        out_write_index <= !out_write_index;
      end
      if (coarse_pop) begin
        out_read_index <= !out_read_index;
      end
      out_count <= out_count + {1'b0, queue_data_valid} - {1'b0, coarse_pop};
    end
  end

  assign coarse_head = out_read_index ? out_entry1 : out_entry0;
  assign crs_wr_valid = (out_count != 2'd0);
  assign crs_wr_data = coarse_head[63:0];
  assign crs_wr_addr = coarse_head[71:64];

  // a job is complete when its last window word and its last coarse word are both taken
  logic [1:0]        window_jobs;
  logic [1:0]        coarse_jobs;
  logic              job_done;
  logic [7:0]        order_d_index;
  logic [7:0]        order_d_row;
  logic [15:0]       order_d_row_base;
  logic signed [7:0] order_d_group;
  logic signed [7:0] order_d_next_group;
  logic              order_d_row_end;
  logic              order_d_pass_end;
  logic              done_q;

  assign job_done = (window_jobs != 2'd0) && (coarse_jobs != 2'd0);

  always_ff @(posedge clk) begin
    if (rst || pass_start) begin
      window_jobs <= 2'd0;
      coarse_jobs <= 2'd0;
      done_q <= 1'b0;
    end else begin
      window_jobs <= window_jobs + {1'b0, word_accept && word_last} - {1'b0, job_done};
      coarse_jobs <= coarse_jobs + {1'b0, coarse_pop && coarse_head[72]} - {1'b0, job_done};
      if (job_done && order_d_pass_end) begin
        done_q <= 1'b1;
      end
    end
  end

  lae_fetch_window_order u_order_done (
    .clk            (clk),
    .rst            (rst),
    .restart        (pass_start),
    .advance        (job_done),
    .bw             (bw),
    .bh             (bh),
    .last_index     (last_index),
    .prefetch_group (prefetch_group),
    .index          (order_d_index),
    .row            (order_d_row),
    .row_base       (order_d_row_base),
    .group          (order_d_group),
    .next_group     (order_d_next_group),
    .row_end        (order_d_row_end),
    .pass_end       (order_d_pass_end)
  );

  // blocks 0 to 2c - 5 of the row have their window once groups -3 to c are written
  logic signed [9:0]  jobs_done;
  logic signed [9:0]  contiguous_group;
  logic signed [9:0]  ready_span;
  logic [15:0]        ready_blocks;

  assign jobs_done = $signed({2'd0, order_d_index});
  assign contiguous_group = (jobs_done - 10'sd5 < $signed({{2{prefetch_group[7]}}, prefetch_group}) - 10'sd1)
                            ? jobs_done - 10'sd5 : jobs_done - 10'sd4;
  assign ready_span = contiguous_group + contiguous_group - 10'sd4;

  always_comb begin
    if (ready_span <= 10'sd0) begin
      ready_blocks = 16'd0;
    end else if (ready_span >= $signed({2'd0, bw})) begin
      ready_blocks = {8'd0, bw};
    end else begin
      ready_blocks = {7'd0, ready_span[8:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst || pass_start) begin
      fill <= 16'd0;
    end else begin
      fill <= order_d_row_base + ready_blocks;
    end
  end

  assign done = done_q;

  // checks start once the reset has been low for three cycles. $past(!rst, 3)
  // is not true in the first three cycles either, so the reset synchronizer's
  // unknown power-up cycles are never checked.
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !$past(!rst, 3) || (!ar_grant || ar_valid));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !$past(!rst, 3) || (!coarse_push || queue_count != 8'd128));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !$past(!rst, 3) || (window_jobs != 2'd3 && coarse_jobs != 2'd3));

endmodule
