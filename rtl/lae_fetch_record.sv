module lae_fetch_record (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         pass_start,
  input  logic         active,
  input  logic [7:0]   pass_bw,
  input  logic [7:0]   pass_bh,
  input  logic [39:0]  pass_addr_c,

  input  logic         rec_valid,
  output logic         rec_ready,
  input  logic [63:0]  rec_data,

  output logic         stage_ce,
  output logic         stage_we,
  output logic [6:0]   stage_addr,
  output logic [63:0]  stage_wdata,
  input  logic [63:0]  stage_rdata,

  output logic         aw_valid,
  output logic [39:0]  aw_addr,
  output logic [3:0]   aw_len,
  input  logic         aw_free,
  input  logic         write_room,

  output logic [3:0]   w_lane_load,
  output logic [255:0] w_lane_data,
  output logic         w_commit,
  output logic [31:0]  w_commit_strb,
  output logic         w_commit_last,
  input  logic         w_free,

  output logic         done
);

  localparam logic [1:0] DRAIN_IDLE = 2'd0;
  localparam logic [1:0] DRAIN_WAIT = 2'd1;
  localparam logic [1:0] DRAIN_READ = 2'd2;
  localparam logic [1:0] DRAIN_SEND = 2'd3;

  logic [1:0]  drain_state;

  // Staging memory 0 is a ring of 32 beats of four records. Record (bx, by) goes to beat
  // q = by * ceil(bw / 4) + bx / 4, word 4 (q mod 32) + bx mod 4. Beats are written out as
  // soon as they are complete, so that the end of a pass waits for one beat at most. Beat
  // counts are kept modulo 64.
  logic [7:0]  fill_bx;
  logic [7:0]  fill_by;
  logic [5:0]  fill_beat;
  logic        fill_finished;
  logic [5:0]  sent_beat;
  logic        rec_take;
  logic        beat_end;
  logic        pass_end;
  logic [5:0]  ring_used;

  assign ring_used = fill_beat - sent_beat;
  assign rec_ready = active && !fill_finished && (ring_used != 6'd32) && (drain_state != DRAIN_READ);
  assign rec_take = rec_valid && rec_ready;
  assign beat_end = (fill_bx[1:0] == 2'd3) || (fill_bx == pass_bw - 8'd1);
  assign pass_end = (fill_bx == pass_bw - 8'd1) && (fill_by == pass_bh - 8'd1);

  logic fill_clk;

  lae_clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (rst || pass_start || rec_take),
    .test_enable (scan_en),
    .gated_clk   (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    if (rst || pass_start) begin
      fill_bx <= 8'd0;
      fill_by <= 8'd0;
      fill_beat <= 6'd0;
      fill_finished <= 1'b0;
    end else begin
      if (fill_bx == pass_bw - 8'd1) begin
        fill_bx <= 8'd0;
        fill_by <= fill_by + 8'd1;
      end else begin
        fill_bx <= fill_bx + 8'd1;
      end
      if (beat_end) begin
        fill_beat <= fill_beat + 6'd1;
      end
      if (pass_end) begin
        fill_finished <= 1'b1;
      end
    end
  end

  // drain: bursts of the complete beats, at most 16, stopping at 4 KB
  logic [27:0] drain_page;
  logic [6:0]  drain_beat;
  logic        page_carry;
  logic [4:0]  burst_next;
  logic [4:0]  burst_left;
  logic [2:0]  drain_lane;
  logic        read_valid;
  logic [1:0]  read_lane;
  logic [5:0]  row_beat;
  logic [5:0]  row_beats;
  logic [2:0]  last_lanes;
  logic [7:0]  page_left;
  logic [5:0]  ready_beats;
  logic [4:0]  burst_beats;

`ifdef LAE_1GHZ
  // page_carry is never set in two cycles running, so the carry out of the low
  // half of the page can be taken from the page a cycle old
  logic page_low_full;

  always_ff @(posedge clk) begin
    page_low_full <= (drain_page[13:0] == 14'h3fff);
  end

`endif
  assign row_beats = 6'((pass_bw + 8'd3) >> 2);
  assign last_lanes = {1'b0, pass_bw[1:0] - 2'd1} + 3'd1;
  assign page_left = 8'd128 - {1'b0, drain_beat};
  assign ready_beats = fill_beat - sent_beat;

  // the burst length is a cycle old, which only shortens a burst, because beats only complete
  always_comb begin
    burst_next = (ready_beats > 6'd16) ? 5'd16 : ready_beats[4:0];
    if (page_left < {3'd0, burst_next}) begin
      burst_next = page_left[4:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || pass_start || drain_state != DRAIN_IDLE) begin
      burst_beats <= 5'd0;
    end else begin
      burst_beats <= burst_next;
    end
  end

  assign aw_valid = (drain_state == DRAIN_IDLE) && active && (burst_beats != 5'd0) && w_free && write_room;
  assign aw_addr = {drain_page, drain_beat, 5'd0};
  assign aw_len = 4'(burst_beats - 5'd1);

  logic page_clk;

  lae_clock_gate u_page_gate (
    .clk         (clk),
    .enable      (rst || pass_start || page_carry),
    .test_enable (scan_en),
    .gated_clk   (page_clk)
  );

  always_ff @(posedge page_clk) begin
    if (rst || pass_start) begin
      drain_page <= pass_addr_c[39:12];
    end else begin
`ifdef LAE_1GHZ
      drain_page <= {drain_page[27:14] + {13'd0, page_low_full}, drain_page[13:0] + 14'd1};
`else
      drain_page <= drain_page + 28'd1;
`endif
    end
  end

  always_ff @(posedge clk) begin
    if (rst || pass_start) begin
      drain_state <= DRAIN_IDLE;
      page_carry <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      read_valid <= (drain_state == DRAIN_READ);
      read_lane <= drain_lane[1:0];
      page_carry <= (drain_state == DRAIN_READ) && (drain_lane == 3'd3) && (drain_beat == 7'h7f);
      case (drain_state)
        DRAIN_IDLE: begin
          if (aw_valid && aw_free) begin
            burst_left <= burst_beats;
            drain_state <= DRAIN_WAIT;
          end
        end
        DRAIN_WAIT: begin
          // the burst's data waits until its address has been taken
          if (aw_free && w_free) begin
            drain_lane <= 3'd0;
            drain_state <= DRAIN_READ;
          end
        end
        DRAIN_READ: begin
          drain_lane <= drain_lane + 3'd1;
          if (drain_lane == 3'd3) begin
            drain_state <= DRAIN_SEND;
          end
        end
        default: begin
          if (w_free && !read_valid) begin
            drain_lane <= 3'd0;
            drain_state <= (burst_left != 5'd0) ? DRAIN_READ : DRAIN_IDLE;
          end
        end
      endcase
      if (drain_state == DRAIN_READ && drain_lane == 3'd3) begin
        burst_left <= burst_left - 5'd1;
      end
    end
  end

  // a beat is four reads of the ring, one lane of the write register each
  logic [31:0] beat_strb;
  logic        beat_last;
  logic        beat_clk;

  lae_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (rst || pass_start || (drain_state == DRAIN_READ && drain_lane == 3'd3)),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    if (rst || pass_start) begin
      drain_beat <= pass_addr_c[11:5];
      sent_beat <= 6'd0;
      row_beat <= 6'd0;
    end else begin
      drain_beat <= drain_beat + 7'd1;
      sent_beat <= sent_beat + 6'd1;
      row_beat <= (row_beat == row_beats - 6'd1) ? 6'd0 : row_beat + 6'd1;
    end
  end

  always_ff @(posedge beat_clk) begin
    if (drain_state == DRAIN_READ && drain_lane == 3'd3) begin
      beat_last <= (burst_left == 5'd1);
      if (row_beat == row_beats - 6'd1) begin
        beat_strb <= (last_lanes == 3'd1) ? 32'h0000_00ff :
                     (last_lanes == 3'd2) ? 32'h0000_ffff :
                     (last_lanes == 3'd3) ? 32'h00ff_ffff : 32'hffff_ffff;
      end else begin
        beat_strb <= 32'hffff_ffff;
      end
    end
  end

  assign stage_ce = rec_take || (drain_state == DRAIN_READ);
  assign stage_we = rec_take;
  assign stage_addr = rec_take ? {fill_beat[4:0], fill_bx[1:0]} : {sent_beat[4:0], drain_lane[1:0]};
  assign stage_wdata = rec_data;

  always_comb begin
    w_lane_load = 4'd0;
    w_lane_load[read_lane] = read_valid;
    w_lane_data = {4{stage_rdata}};
  end

  assign w_commit = read_valid && read_lane == 2'd3;
`ifdef LAE_1GHZ
  // the page's low half is full exactly when the flag of the cycle before says so
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !$past(!rst, 3) ||
    !page_carry || page_low_full == (drain_page[13:0] == 14'h3fff));

`endif
  assign w_commit_strb = beat_strb;
  assign w_commit_last = beat_last;
  assign done = fill_finished && (sent_beat == fill_beat) && (drain_state == DRAIN_IDLE);

endmodule
