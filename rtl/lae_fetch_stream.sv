module lae_fetch_stream (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         pass_start,
  input  logic [1:0]   pass_kind,
  input  logic         pass_accumulate,
  input  logic         active,
  input  logic [7:0]   pass_bw,
  input  logic [7:0]   pass_bh,
  input  logic [39:0]  pass_addr_a,
  input  logic [39:0]  pass_addr_b,
  input  logic [39:0]  pass_addr_c,

  output logic         record_ar_valid,
  output logic [39:0]  record_ar_addr,
  output logic [3:0]   record_ar_len,
  input  logic         record_ar_grant,
  output logic         value_ar_valid,
  output logic [39:0]  value_ar_addr,
  output logic [3:0]   value_ar_len,
  input  logic         value_ar_grant,
  output logic         existing_ar_valid,
  output logic [39:0]  existing_ar_addr,
  output logic [3:0]   existing_ar_len,
  input  logic         existing_ar_grant,

  input  logic         r_valid,
  input  logic [2:0]   r_id,
  input  logic [255:0] r_data,
  output logic         r_pop,

  output logic [1:0]   stage_ce,
  output logic [1:0]   stage_we,
  output logic [6:0]   stage_addr0,
  output logic [6:0]   stage_addr1,
  output logic [63:0]  stage_wdata0,
  output logic [63:0]  stage_wdata1,
  input  logic [63:0]  stage_rdata0,
  input  logic [63:0]  stage_rdata1,

  output logic         existing_valid,
  output logic [255:0] existing_values,
  input  logic         existing_take,

  output logic         pin_valid,
  input  logic         pin_ready,
  output logic [63:0]  pin_record,
  output logic [15:0]  pin_q,
  output logic         qin_valid,
  input  logic         qin_ready,
  output logic [63:0]  qin_record,
  output logic [15:0]  qin_q,

  output logic         done
);

  // Staging map: 40 record beats in words 0 to 79 of both memories, lane parity picking the
  // memory, 12 propagate-in beats in words 80 to 127 of memory 1 and 12 existing beats in
  // words 80 to 127 of memory 0, all 32 slots of memory 0 once the feeder has finished. Ring
  // counts are kept modulo 64, and each end of a ring keeps its slot as well.
  localparam logic [5:0] RECORD_LAST = 6'd39;
  localparam logic [4:0] VALUE_FIRST = 5'd20;
  localparam logic [4:0] VALUE_LAST = 5'd31;

  // pass constants
  logic        constant_clk;
  logic [7:0]  bw_last;
  logic [7:0]  bh_last;
  logic [5:0]  record_row_beats;
  logic [5:0]  value_row_beats;
  logic        feed_propagate;
  logic        feed_qp;
  logic [5:0]  record_written;
  logic [5:0]  value_written;
  logic [5:0]  record_retired;
  logic [5:0]  value_retired;
  logic [5:0]  existing_retired;

  lae_clock_gate u_constant_gate (
    .clk         (clk),
    .enable      (rst || pass_start),
    .test_enable (scan_en),
    .gated_clk   (constant_clk)
  );

  always_ff @(posedge constant_clk) begin
    bw_last <= pass_bw - 8'd1;
    bh_last <= pass_bh - 8'd1;
    record_row_beats <= 6'((pass_bw + 8'd3) >> 2);
    value_row_beats <= {2'd0, 4'((pass_bw + 8'd15) >> 4)};
    feed_propagate <= (pass_kind == 2'd2);
    feed_qp <= (pass_kind == 2'd3);
  end

  lae_fetch_linear #(
    .BURST (4)
  ) u_record_reader (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .start     (pass_start),
    .enable    (pass_kind == 2'd2 || pass_kind == 2'd3),
    .base      (pass_addr_a),
    .row_beats (record_row_beats),
    .rows_last (bh_last),
    .capacity  (6'd40),
    .retired   (record_retired),
    .single    (1'b0),
    .ar_valid  (record_ar_valid),
    .ar_addr   (record_ar_addr),
    .ar_len    (record_ar_len),
    .ar_grant  (record_ar_grant)
  );

  // value reads are single beats, so that eleven of the twelve ring beats can be on their way
  // at a time
  lae_fetch_linear #(
    .BURST (1)
  ) u_value_reader (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .start     (pass_start),
    .enable    (pass_kind == 2'd2 || pass_kind == 2'd3),
    .base      (pass_addr_b),
    .row_beats (value_row_beats),
    .rows_last (bh_last),
    .capacity  (6'd12),
    .retired   (value_retired),
    .single    (1'b0),
    .ar_valid  (value_ar_valid),
    .ar_addr   (value_ar_addr),
    .ar_len    (value_ar_len),
    .ar_grant  (value_ar_grant)
  );

  // existing reads, single beats into slots 20 to 31 while the feeder runs, then bursts of two
  // beats into all 32 slots
  logic        existing_wide;
  logic        existing_switch;
  logic        existing_caught;
  logic [5:0]  existing_first_wide;
  logic [5:0]  reader_retired;
  logic        reader_ar_valid;
  logic [5:0]  existing_issued;
  logic [11:0] existing_bursts_two;
  logic [3:0]  existing_bursts;
  logic        existing_second;

  lae_fetch_linear #(
    .BURST (2)
  ) u_existing_reader (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .start     (pass_start),
    .enable    (pass_kind == 2'd2 && pass_accumulate),
    .base      (pass_addr_c),
    .row_beats (value_row_beats),
    .rows_last (bh_last),
    .capacity  (!existing_wide ? 6'd12 : existing_caught ? 6'd32 : 6'd20),
    .retired   (reader_retired),
    .single    (!existing_wide),
    .ar_valid  (reader_ar_valid),
    .ar_addr   (existing_ar_addr),
    .ar_len    (existing_ar_len),
    .ar_grant  (existing_ar_grant)
  );

  // at most 12 bursts of ID 4 outstanding
  assign existing_ar_valid = reader_ar_valid && !existing_switch && existing_bursts != 4'd12;

  // feeder: one block a read, in raster order
  logic [7:0]  feed_bx;
  logic [7:0]  feed_by;
  logic [5:0]  feed_record_beat;
  logic [5:0]  feed_value_beat;
  logic        feed_finished;
  logic        feed_issue;
  logic        feed_new_word;
  logic        feed_available;
  logic [1:0]  queue_count;
  logic        queue_pop;
  logic        read_valid;
  logic        read_memory;
  logic        read_new_word;
  logic [1:0]  read_lane;
  logic        feed_row_end;
  logic [5:0]  feed_record_slot;
  logic [4:0]  feed_value_slot;

  assign feed_new_word = (feed_bx[1:0] == 2'd0);
  assign feed_row_end = (feed_bx == bw_last);
  assign feed_available = (record_written != feed_record_beat) && (!feed_new_word || value_written != feed_value_beat);
  assign feed_issue = active && !feed_finished && feed_available
                      && ({1'b0, queue_count} + {2'd0, read_valid} - {2'd0, queue_pop} < 3'd2);

  always_ff @(posedge clk) begin
    if (rst || pass_start) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= feed_issue;
      read_memory <= feed_bx[0];
      read_new_word <= feed_new_word;
      read_lane <= feed_bx[1:0];
    end
  end

  // the queue's room is left out of the enable, because it waits on the
  // ready of the prop or the QP, which arrives late in the cycle
  logic feed_clk;

  lae_clock_gate u_feed_gate (
    .clk         (clk),
    .enable      (rst || pass_start || (active && !feed_finished && feed_available)),
    .test_enable (scan_en),
    .gated_clk   (feed_clk)
  );

  always_ff @(posedge feed_clk) begin
    if (rst || pass_start) begin
      feed_bx <= 8'd0;
      feed_by <= 8'd0;
      feed_record_beat <= 6'd0;
      feed_value_beat <= 6'd0;
      feed_record_slot <= 6'd0;
      feed_value_slot <= VALUE_FIRST;
      feed_finished <= 1'b0;
    end else if (feed_issue) begin
      feed_bx <= feed_row_end ? 8'd0 : feed_bx + 8'd1;
      if (feed_row_end) begin
        feed_by <= feed_by + 8'd1;
        if (feed_by == bh_last) begin
          feed_finished <= 1'b1;
        end
      end
      if (feed_bx[1:0] == 2'd3 || feed_row_end) begin
        feed_record_beat <= feed_record_beat + 6'd1;
        feed_record_slot <= (feed_record_slot == RECORD_LAST) ? 6'd0 : feed_record_slot + 6'd1;
      end
      if (feed_bx[3:0] == 4'd15 || feed_row_end) begin
        feed_value_beat <= feed_value_beat + 6'd1;
        feed_value_slot <= (feed_value_slot == VALUE_LAST) ? VALUE_FIRST : feed_value_slot + 5'd1;
      end
    end
  end

  assign record_retired = feed_record_beat;
  assign value_retired = feed_value_beat;

  logic [63:0] value_word;
  logic        value_word_clk;
  logic [63:0] read_record;
  logic [15:0] read_value;

  lae_clock_gate u_value_word_gate (
    .clk         (clk),
    .enable      (rst || (read_valid && read_new_word)),
    .test_enable (scan_en),
    .gated_clk   (value_word_clk)
  );

  always_ff @(posedge value_word_clk) begin
    value_word <= stage_rdata1;
  end

  assign read_record = read_memory ? stage_rdata1 : stage_rdata0;
  assign read_value = read_new_word ? stage_rdata1[15:0] : value_word[16*read_lane +: 16];

  // two-entry output queue
  logic [79:0] queue_entry0;
  logic [79:0] queue_entry1;
  logic        queue_write_index;
  logic        queue_read_index;
  logic        queue_entry0_clk;
  logic        queue_entry1_clk;
  logic [79:0] queue_head;
  logic        queue_valid;

  lae_clock_gate u_queue_entry0_gate (
    .clk         (clk),
    .enable      (rst || (read_valid && !queue_write_index)),
    .test_enable (scan_en),
    .gated_clk   (queue_entry0_clk)
  );

  lae_clock_gate u_queue_entry1_gate (
    .clk         (clk),
    .enable      (rst || (read_valid && queue_write_index)),
    .test_enable (scan_en),
    .gated_clk   (queue_entry1_clk)
  );

  always_ff @(posedge queue_entry0_clk) begin
    queue_entry0 <= {read_value, read_record};
  end

  always_ff @(posedge queue_entry1_clk) begin
    queue_entry1 <= {read_value, read_record};
  end

  always_ff @(posedge clk) begin
    if (rst || pass_start) begin
      queue_write_index <= 1'b0;
      queue_read_index <= 1'b0;
      queue_count <= 2'd0;
    end else begin
      if (read_valid) begin
        queue_write_index <= !queue_write_index;
      end
      if (queue_pop) begin
        queue_read_index <= !queue_read_index;
      end
      queue_count <= queue_count + {1'b0, read_valid} - {1'b0, queue_pop};
    end
  end

  assign queue_head = queue_read_index ? queue_entry1 : queue_entry0;
  assign queue_valid = (queue_count != 2'd0);
  assign pin_valid = queue_valid && feed_propagate;
  assign qin_valid = queue_valid && feed_qp;
  assign pin_record = queue_head[63:0];
  assign pin_q = queue_head[79:64];
  assign qin_record = queue_head[63:0];
  assign qin_q = queue_head[79:64];
  assign queue_pop = (pin_valid && pin_ready) || (qin_valid && qin_ready);

  assign done = feed_finished && !read_valid && !queue_valid;

  // incoming beats: records as four lanes, values and existing words as four words
  logic        use0_feed;
  logic        use1_feed;
  logic        use0_existing;
  logic [3:0]  lanes_done;
  logic [3:0]  lanes_now;
  logic [1:0]  even_lane;
  logic [1:0]  odd_lane;
  logic        write0;
  logic        write1;
  logic        beat_complete;
  logic        is_record;
  logic        is_value;
  logic        is_existing;
  logic [5:0]  existing_count;
  logic [5:0]  record_slot;
  logic [4:0]  value_slot;
  logic [4:0]  existing_slot;
  logic        existing_read;
  logic        existing_granted;
  logic        existing_direct;
  logic        existing_last;
  logic        existing_empty;
  logic [4:0]  existing_read_slot;
  logic [1:0]  existing_word;
  logic        existing_data_valid;
  logic [1:0]  existing_data_word;

  // word index of the next value or existing word
  logic [1:0] word_next;

  always_comb begin
    if (!lanes_done[0]) begin
      word_next = 2'd0;
    end else if (!lanes_done[1]) begin
      word_next = 2'd1;
    end else if (!lanes_done[2]) begin
      word_next = 2'd2;
    end else begin
      word_next = 2'd3;
    end
  end

  assign use0_feed = feed_issue && !feed_bx[0];
  assign use1_feed = feed_issue && (feed_bx[0] || feed_new_word);
  assign existing_granted = existing_read && !use0_feed;
  assign use0_existing = existing_granted;

  assign is_record = r_valid && active && r_id == 3'd2;
  assign is_value = r_valid && active && r_id == 3'd3;
  assign is_existing = r_valid && active && r_id == 3'd4;

  always_comb begin
    even_lane = lanes_done[0] ? 2'd2 : 2'd0;
    odd_lane = lanes_done[1] ? 2'd3 : 2'd1;
    write0 = 1'b0;
    write1 = 1'b0;
    lanes_now = 4'd0;
    if (is_record) begin
      write0 = !use0_feed && !use0_existing && !(lanes_done[0] && lanes_done[2]);
      write1 = !use1_feed && !(lanes_done[1] && lanes_done[3]);
      if (write0) begin
        lanes_now[even_lane] = 1'b1;
      end
      if (write1) begin
        lanes_now[odd_lane] = 1'b1;
      end
    end else if (existing_direct) begin
      lanes_now = 4'hf;
    end else if (is_existing) begin
      write0 = !use0_feed && !use0_existing;
      lanes_now[word_next] = write0;
    end else if (is_value) begin
      write1 = !use1_feed;
      lanes_now[word_next] = write1;
    end
  end

  assign beat_complete = ((lanes_done | lanes_now) == 4'hf);
  assign r_pop = (is_record || is_value || is_existing) && beat_complete;

  always_ff @(posedge clk) begin
    if (rst || pass_start) begin
      lanes_done <= 4'd0;
    end else begin
      lanes_done <= r_pop ? 4'd0 : (lanes_done | lanes_now);
    end
  end

  // ring write counts and slots
  logic written_clk;

  lae_clock_gate u_written_gate (
    .clk         (clk),
    .enable      (rst || pass_start || is_record || is_value || is_existing),
    .test_enable (scan_en),
    .gated_clk   (written_clk)
  );

  always_ff @(posedge written_clk) begin
    if (rst || pass_start) begin
      record_written <= 6'd0;
      value_written <= 6'd0;
      existing_count <= 6'd0;
      record_slot <= 6'd0;
      value_slot <= VALUE_FIRST;
    end else begin
      if (r_pop && is_record) begin
        record_written <= record_written + 6'd1;
        record_slot <= (record_slot == RECORD_LAST) ? 6'd0 : record_slot + 6'd1;
      end
      if (r_pop && is_value) begin
        value_written <= value_written + 6'd1;
        value_slot <= (value_slot == VALUE_LAST) ? VALUE_FIRST : value_slot + 5'd1;
      end
      if (r_pop && is_existing) begin
        existing_count <= existing_count + 6'd1;
      end
    end
  end

  // existing values of the next drain beat
  // A beat that arrives while the ring is empty and the register is free is loaded directly,
  // which saves four writes and four reads of staging memory 0. Its slot is skipped.
  assign existing_empty = (existing_count == existing_retired);
  assign existing_direct = is_existing && lanes_done == 4'd0 && existing_empty && !existing_valid;
  assign existing_last = existing_data_valid && existing_data_word == 2'd3;
  assign existing_read = !existing_valid && !existing_last && !existing_empty;

  always_ff @(posedge clk) begin
    if (rst || pass_start) begin
      existing_word <= 2'd0;
      existing_data_valid <= 1'b0;
      existing_valid <= 1'b0;
    end else begin
      existing_data_valid <= existing_granted;
      existing_data_word <= existing_word;
      if (existing_granted) begin
        existing_word <= existing_word + 2'd1;
      end
      if (existing_last || existing_direct) begin
        existing_valid <= 1'b1;
      end else if (existing_take) begin
        existing_valid <= 1'b0;
      end
    end
  end

  logic existing_retired_clk;

  lae_clock_gate u_existing_retired_gate (
    .clk         (clk),
    .enable      (rst || pass_start || existing_last || existing_direct),
    .test_enable (scan_en),
    .gated_clk   (existing_retired_clk)
  );

  always_ff @(posedge existing_retired_clk) begin
    if (rst || pass_start) begin
      existing_retired <= 6'd0;
    end else begin
      existing_retired <= existing_retired + 6'd1;
    end
  end

  // wide ring once the feeder has finished
  // Slots 20 to 31 can still hold beats issued before the switch, so the first wide beats go to
  // the 20 record slots alone until every earlier beat has left the ring.
  logic [5:0] first_wide;
  logic       wide_now;
  logic       wide_clk;

  assign existing_switch = feed_finished && !existing_wide;
  assign wide_now = existing_wide || existing_switch;
  assign first_wide = existing_wide ? existing_first_wide : existing_issued;
  assign reader_retired = (!existing_wide || existing_caught) ? existing_retired : existing_first_wide;

  lae_clock_gate u_wide_gate (
    .clk         (clk),
    .enable      (rst || pass_start || existing_ar_grant || existing_switch || (existing_wide && !existing_caught)),
    .test_enable (scan_en),
    .gated_clk   (wide_clk)
  );

  always_ff @(posedge wide_clk) begin
    if (rst || pass_start) begin
      existing_wide <= 1'b0;
      existing_caught <= 1'b0;
      existing_issued <= 6'd0;
    end else begin
      if (existing_switch) begin
        existing_wide <= 1'b1;
        existing_first_wide <= existing_issued;
      end
      if (existing_wide && existing_retired == existing_first_wide) begin
        existing_caught <= 1'b1;
      end
      if (existing_ar_grant) begin
        existing_issued <= existing_issued + {2'd0, existing_ar_len} + 6'd1;
      end
    end
  end

  // ring slots of the writer and the reader
  // The pop settles late, so it only picks between two slots worked out ahead of it.
  logic       writer_advance;
  logic       writer_at;
  logic       writer_before;
  logic [4:0] writer_stay;
  logic [4:0] writer_step;
  logic       reader_advance;
  logic       reader_at;
  logic       reader_before;
  logic [4:0] reader_stay;
  logic [4:0] reader_step;
  logic       writer_wide;
  logic       reader_wide;
  logic       slots_clk;

  assign writer_advance = r_pop && is_existing;
  assign writer_at = wide_now && !writer_wide && existing_count == first_wide;
  assign writer_before = wide_now && !writer_wide && existing_count + 6'd1 == first_wide;
  assign writer_stay = writer_at ? 5'd0 : existing_slot;
  assign writer_step = writer_before ? 5'd0
                       : (existing_slot == VALUE_LAST) ? (writer_wide ? 5'd0 : VALUE_FIRST) : existing_slot + 5'd1;
  assign reader_advance = existing_last || existing_direct;
  assign reader_at = wide_now && !reader_wide && existing_retired == first_wide;
  assign reader_before = wide_now && !reader_wide && existing_retired + 6'd1 == first_wide;
  assign reader_stay = reader_at ? 5'd0 : existing_read_slot;
  assign reader_step = reader_before ? 5'd0
                       : (existing_read_slot == VALUE_LAST) ? (reader_wide ? 5'd0 : VALUE_FIRST) : existing_read_slot + 5'd1;

  lae_clock_gate u_slots_gate (
    .clk         (clk),
    .enable      (rst || pass_start || writer_advance || reader_advance || existing_switch),
    .test_enable (scan_en),
    .gated_clk   (slots_clk)
  );

  always_ff @(posedge slots_clk) begin
    if (rst || pass_start) begin
      existing_slot <= VALUE_FIRST;
      existing_read_slot <= VALUE_FIRST;
      writer_wide <= 1'b0;
      reader_wide <= 1'b0;
    end else begin
      existing_slot <= writer_advance ? writer_step : writer_stay;
      writer_wide <= writer_wide || (writer_advance ? writer_before : writer_at);
      existing_read_slot <= reader_advance ? reader_step : reader_stay;
      reader_wide <= reader_wide || (reader_advance ? reader_before : reader_at);
    end
  end

  // outstanding bursts, two-beat ones marked, the oldest in bit 0
  // A burst stays counted for a cycle after its last beat leaves the read data slot, so that
  // the late pop only sets a register.
  logic        existing_popped;
  logic        existing_burst_end;
  logic [11:0] bursts_two_left;
  logic [3:0]  bursts_left;
  logic        bursts_clk;

  always_ff @(posedge clk) begin
    if (rst || pass_start) begin
      existing_popped <= 1'b0;
    end else begin
      existing_popped <= r_pop && is_existing;
    end
  end

  assign existing_burst_end = existing_popped && (!existing_bursts_two[0] || existing_second);
  assign bursts_two_left = existing_burst_end ? existing_bursts_two >> 1 : existing_bursts_two;
  assign bursts_left = existing_burst_end ? existing_bursts - 4'd1 : existing_bursts;

  lae_clock_gate u_bursts_gate (
    .clk         (clk),
    .enable      (rst || pass_start || existing_ar_grant || existing_popped),
    .test_enable (scan_en),
    .gated_clk   (bursts_clk)
  );

  always_ff @(posedge bursts_clk) begin
    if (rst || pass_start) begin
      existing_bursts_two <= 12'd0;
      existing_bursts <= 4'd0;
      existing_second <= 1'b0;
    end else begin
      for (int burst = 0; burst < 12; burst++) begin
        existing_bursts_two[burst] <= (existing_ar_grant && bursts_left == 4'(burst)) ? existing_ar_len[0]
                                      : bursts_two_left[burst];
      end
      existing_bursts <= bursts_left + {3'd0, existing_ar_grant};
      if (existing_popped) begin
        existing_second <= !existing_burst_end;
      end
    end
  end

  for (genvar word = 0; word < 4; word++) begin : g_existing
    logic word_clk;

    lae_clock_gate u_word_gate (
      .clk         (clk),
      .enable      (rst || existing_direct || (existing_data_valid && existing_data_word == 2'(word))),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      existing_values[64*word +: 64] <= existing_direct ? r_data[64*word +: 64] : stage_rdata0;
    end
  end

  always_comb begin
    stage_ce = 2'b00;
    stage_we = 2'b00;
    stage_addr0 = {feed_record_slot, feed_bx[1]};
    stage_addr1 = {feed_record_slot, feed_bx[1]};
    stage_wdata0 = r_data[64*even_lane +: 64];
    stage_wdata1 = r_data[64*odd_lane +: 64];

    if (use0_feed) begin
      stage_ce[0] = 1'b1;
    end else if (use0_existing) begin
      stage_ce[0] = 1'b1;
      stage_addr0 = {existing_read_slot, existing_word};
    end else if (write0) begin
      stage_ce[0] = 1'b1;
      stage_we[0] = 1'b1;
      if (is_record) begin
        stage_addr0 = {record_slot, even_lane[1]};
      end else begin
        stage_addr0 = {existing_slot, word_next};
        stage_wdata0 = r_data[64*word_next +: 64];
      end
    end

    if (use1_feed) begin
      stage_ce[1] = 1'b1;
      if (feed_new_word) begin
        stage_addr1 = {feed_value_slot, feed_bx[3:2]};
      end
    end else if (write1) begin
      stage_ce[1] = 1'b1;
      stage_we[1] = 1'b1;
      if (is_record) begin
        stage_addr1 = {record_slot, odd_lane[1]};
      end else begin
        stage_addr1 = {value_slot, word_next};
        stage_wdata1 = r_data[64*word_next +: 64];
      end
    end
`ifdef LAE_1GHZ

    // Write data is chosen by the kind of beat alone, so that it does not wait for the
    // feeder's request. A memory takes it only where the choice above writes.
    stage_wdata0 = is_record ? r_data[64*even_lane +: 64] : r_data[64*word_next +: 64];
    stage_wdata1 = is_record ? r_data[64*odd_lane +: 64] : r_data[64*word_next +: 64];
`endif
  end

  // checks start once the reset has been low for three cycles. $past(!rst, 3)
  // is not true in the first three cycles either, so the reset synchronizer's
  // unknown power-up cycles are never checked.
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !$past(!rst, 3) || !(existing_read && existing_granted && use0_feed));

endmodule
