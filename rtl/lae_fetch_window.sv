module lae_fetch_window #(
  parameter int ENGINES = 16
) (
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

  input  logic         r_valid,
  input  logic [255:0] r_data,
  output logic         r_pop,

  output logic         win_wr_valid,
  input  logic         win_wr_ready,
  output logic [1:0]   win_wr_mask,
  output logic [7:0]   win_wr_addr,
  output logic [255:0] win_wr_data,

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

  // Window groups that a block can read, relative to bx >> 1: from -3 to EVEN_HIGH for an even
  // block and from -2 to ODD_HIGH for an odd one. Blocks 0 and 1 search about the zero vector,
  // so they read up to HEAD_HIGH only, and group -3 only from 20 engines on.
  localparam int EVEN_HIGH = (ENGINES >= 18 && ENGINES <= 22) ? 2 : 1;
  localparam int ODD_HIGH = (ENGINES == 18) ? 3 : 2;
  localparam int HEAD_HIGH = (ENGINES >= 18) ? 2 : 1;
  localparam bit FAR_LEFT = (ENGINES >= 20);
  localparam bit HEAD_EARLY = (HEAD_HIGH == 1);
  localparam int SPAN_OFFSET = (ODD_HIGH == EVEN_HIGH) ? 2 - 2 * EVEN_HIGH : 1 - 2 * EVEN_HIGH;

  // pass constants
  logic              constant_clk;
  logic [7:0]        bw;
  logic [7:0]        bh;
  logic [15:0]       stride;
  logic [10:0]       row_limit;
  logic [7:0]        last_index;
  logic [7:0]        prefetch_position;
  logic [1:0]        edge_lane;
  logic [10:0]       last_beat_offset;
  logic [7:0]        group_max_next;
  logic signed [7:0] prefetch_next;
  logic [7:0]        prefetch_position_next;

  // the last group that a block of the row reads
  always_comb begin
    if (pass_bw < 8'd3) begin
      group_max_next = 8'(HEAD_HIGH);
    end else if (pass_bw[0]) begin
      group_max_next = ((pass_bw - 8'd1) >> 1) + 8'(EVEN_HIGH);
    end else begin
      group_max_next = ((pass_bw - 8'd1) >> 1) + 8'(ODD_HIGH);
    end
  end

  // the slot that the last blocks of a row leave free takes group prefetch_next of the next row
  assign prefetch_next = $signed({5'd0, group_max_next[2:0] + 3'd4}) - 8'sd3;

  // position of that group in the row order, or 0 when it is in a pair, not fetched or beyond the row
  always_comb begin
    if (prefetch_next >= 8'sd2 && $signed({1'b0, group_max_next}) >= $signed({prefetch_next[7], prefetch_next})) begin
      prefetch_position_next = prefetch_next + 8'(FAR_LEFT);
    end else if (FAR_LEFT && prefetch_next == -8'sd3) begin
      prefetch_position_next = 8'd2;
    end else begin
      prefetch_position_next = 8'd0;
    end
  end

  lae_clock_gate u_constant_gate (
    .clk         (clk),
    .enable      (rst || pass_start),
    .test_enable (scan_en),
    .gated_clk   (constant_clk)
  );

  always_ff @(posedge constant_clk) begin
    bw <= pass_bw;
    bh <= pass_bh;
    stride <= {pass_stride[15:5], 5'd0};
    row_limit <= {pass_bh, 3'd0} - 11'd2;
    last_index <= ((group_max_next > 8'd1) ? group_max_next - 8'd1 : 8'd0) + 8'd1 + 8'(FAR_LEFT);
    prefetch_position <= prefetch_position_next;
    edge_lane <= pass_bw[1:0] - 2'd1;
    last_beat_offset <= {6'((pass_bw - 8'd1) >> 2), 5'd0};
  end

  // read side: one job is one group, or a pair of groups from the same beats, over the 64 window rows
  logic [7:0]        order_a_index;
  logic [7:0]        order_a_position;
  logic [7:0]        order_a_row;
  logic [15:0]       order_a_row_base;
  logic signed [7:0] order_a_group;
  logic              order_a_pair;
  logic              order_a_rotated;
  logic signed [7:0] order_a_next_group;
  logic              order_a_next_pair;
  logic              order_a_next_rotated;
  logic              order_a_row_end;
  logic              order_a_pass_end;
  logic              job_load;

  lae_fetch_window_order #(
    .FAR_LEFT (FAR_LEFT)
  ) u_order_read (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .restart           (pass_start),
    .advance           (job_load),
    .bw                (bw),
    .bh                (bh),
    .last_index        (last_index),
    .prefetch_position (prefetch_position),
    .index             (order_a_index),
    .position          (order_a_position),
    .row               (order_a_row),
    .row_base          (order_a_row_base),
    .group             (order_a_group),
    .pair              (order_a_pair),
    .rotated           (order_a_rotated),
    .next_group        (order_a_next_group),
    .next_pair         (order_a_next_pair),
    .next_rotated      (order_a_next_rotated),
    .row_end           (order_a_row_end),
    .pass_end          (order_a_pass_end)
  );

  logic [15:0]       slot_release [8];
  logic              pre_valid;
  logic [2:0]        pre_slot;
  logic [2:0]        pre_slot_odd;
  logic              pre_pair;
  logic              pre_rotated;
  logic [10:0]       pre_coloff;
  logic [15:0]       pre_row_base;
  logic [7:0]        pre_span;
  logic [7:0]        pre_span_odd;
  logic              pre_row_start;
  logic [15:0]       pre_release_need;
  logic              pre_pass_end;
  logic signed [11:0] pre_y0;
  logic signed [8:0] group_wide;
  logic [8:0]        reader_span;
  logic [8:0]        reader_span_odd;
  logic [15:0]       release_even_need;
  logic [15:0]       release_odd_need;

  // the last block of the row that reads group g is 2g + 6
  assign group_wide = $signed({order_a_group[7], order_a_group});
  assign reader_span = group_wide + group_wide + 9'sd7;
  assign reader_span_odd = group_wide + group_wide + 9'sd9;
  assign release_even_need = slot_release[order_a_group[2:0]];
  assign release_odd_need = slot_release[order_a_group[2:0] + 3'd1];

  always_ff @(posedge clk) begin
    if (rst || pass_start || job_load) begin
      pre_valid <= 1'b0;
    end else begin
      pre_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    pre_slot <= order_a_group[2:0];
    pre_slot_odd <= order_a_group[2:0] + 3'd1;
    pre_pair <= order_a_pair;
    pre_rotated <= order_a_rotated;
    pre_row_start <= (order_a_index == 8'd0);
    pre_pass_end <= order_a_pass_end;
    pre_y0 <= $signed({1'b0, order_a_row, 3'd0}) - 12'sd28;
    pre_row_base <= order_a_row_base;
    pre_span <= (reader_span > {1'b0, bw}) ? bw : reader_span[7:0];
    pre_span_odd <= (reader_span_odd > {1'b0, bw}) ? bw : reader_span_odd[7:0];
    if (order_a_pair && release_odd_need > release_even_need) begin
      pre_release_need <= release_odd_need;
    end else begin
      pre_release_need <= release_even_need;
    end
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
  logic [5:0]        job_count;
  logic signed [11:0] job_y;
  logic [39:0]       job_addr;
  logic [39:0]       job_row_addr;
  logic [39:0]       top_addr;
  logic [39:0]       next_top_addr;
  logic [39:0]       middle_addr;
  logic [39:0]       job_top;
  logic [39:0]       job_start;
  logic              row_step;
  logic [39:0]       step_amount;
  logic              job_wrap;
  logic              release_clk;
  logic              job_clk;
  logic              row_addr_clk;

  // the next job loads in the cycle its predecessor issues its last row
  assign job_load = active && !read_finished && (!job_active || (ar_grant && job_count == 6'd63)) && pre_valid
                    && (free_count >= pre_release_need);
  assign job_top = pre_row_start ? next_top_addr : top_addr;
  assign job_start = pre_rotated ? middle_addr : job_top;
  assign row_step = (job_y >= 12'sd0) && (job_y <= $signed({1'b0, row_limit}));
  assign step_amount = row_step ? {24'd0, stride} : 40'd0;
  assign job_wrap = (job_row == 6'd63);

  lae_clock_gate u_release_gate (
    .clk         (clk),
    .enable      (rst || pass_start || job_load),
    .test_enable (scan_en),
    .gated_clk   (release_clk)
  );

  always_ff @(posedge release_clk) begin
    if (rst || pass_start) begin
      for (int slot = 0; slot < 8; slot++) begin
        slot_release[slot] <= 16'd0;
      end
      read_finished <= 1'b0;
    end else begin
      slot_release[pre_slot] <= pre_row_base + {8'd0, pre_span};
      if (pre_pair) begin
        slot_release[pre_slot_odd] <= pre_row_base + {8'd0, pre_span_odd};
      end
      read_finished <= pre_pass_end;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || pass_start) begin
      job_active <= 1'b0;
    end else begin
      if (job_load) begin
        job_active <= 1'b1;
      end else if (ar_grant && job_count == 6'd63) begin
        job_active <= 1'b0;
      end
    end
  end

  // The walk passes row 8by - 20 at row 8, which starts the next block row. The rotated pair
  // starts at row 14, which the row's first job has passed before it.
  lae_clock_gate u_row_addr_gate (
    .clk         (clk),
    .enable      (rst || pass_start || (job_load && pre_row_start)
                  || (job_active && (job_row == 6'd8 || job_row == 6'd14))),
    .test_enable (scan_en),
    .gated_clk   (row_addr_clk)
  );

  always_ff @(posedge row_addr_clk) begin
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

  always_ff @(posedge row_addr_clk) begin
    if (job_active && job_row == 6'd14) begin
      middle_addr <= job_row_addr;
    end
  end

  // a rotated job starts at row 14 and wraps from row 63 to row 0, at column offset 0
  lae_clock_gate u_job_gate (
    .clk         (clk),
    .enable      (rst || job_load || ar_grant),
    .test_enable (scan_en),
    .gated_clk   (job_clk)
  );

  always_ff @(posedge job_clk) begin
    if (job_load) begin
      job_row <= pre_rotated ? 6'd14 : 6'd0;
      job_count <= 6'd0;
      job_y <= pre_rotated ? pre_y0 + 12'sd14 : pre_y0;
      job_addr <= job_start + {29'd0, pre_coloff};
      job_row_addr <= job_start;
    end else if (ar_grant) begin
      job_row <= job_row + 6'd1;
      job_count <= job_count + 6'd1;
      if (job_wrap) begin
        job_y <= job_y - 12'sd63;
        job_addr <= top_addr;
        job_row_addr <= top_addr;
      end else begin
        job_y <= job_y + 12'sd1;
        job_addr <= job_addr + step_amount;
        job_row_addr <= job_row_addr + step_amount;
      end
    end
  end

  assign ar_valid = job_active;
  assign ar_addr = job_addr;

  // write side follows the same job order
  logic [7:0]        order_w_index;
  logic [7:0]        order_w_position;
  logic [7:0]        order_w_row;
  logic [15:0]       order_w_row_base;
  logic signed [7:0] order_w_group;
  logic              order_w_pair;
  logic              order_w_rotated;
  logic signed [7:0] order_w_next_group;
  logic              order_w_next_pair;
  logic              order_w_next_rotated;
  logic              order_w_row_end;
  logic              order_w_pass_end;
  logic              write_job_end;
  logic              param_valid;
  logic [1:0]        param_mode_even;
  logic [1:0]        param_mode_odd;
  logic [1:0]        param_word;
  logic [1:0]        param_mask;
  logic              param_rotated;
  logic [5:0]        param_row0;
  logic              param_pass_end;
  logic [5:0]        write_row;
  logic              write_finished;

  lae_fetch_window_order #(
    .FAR_LEFT (FAR_LEFT)
  ) u_order_write (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .restart           (pass_start),
    .advance           (write_job_end),
    .bw                (bw),
    .bh                (bh),
    .last_index        (last_index),
    .prefetch_position (prefetch_position),
    .index             (order_w_index),
    .position          (order_w_position),
    .row               (order_w_row),
    .row_base          (order_w_row_base),
    .group             (order_w_group),
    .pair              (order_w_pair),
    .rotated           (order_w_rotated),
    .next_group        (order_w_next_group),
    .next_pair         (order_w_next_pair),
    .next_rotated      (order_w_next_rotated),
    .row_end           (order_w_row_end),
    .pass_end          (order_w_pass_end)
  );

  logic signed [7:0] param_group;
  logic              param_pair;
  logic              param_rotated_next;
  logic [7:0]        param_row;
  logic signed [7:0] param_even;
  logic signed [7:0] param_odd;

  // parameters of the job being written, loaded from the order state as it advances
  assign param_group = write_job_end ? order_w_next_group : order_w_group;
  assign param_pair = write_job_end ? order_w_next_pair : order_w_pair;
  assign param_rotated_next = write_job_end ? order_w_next_rotated : order_w_rotated;
  assign param_row = (write_job_end && order_w_row_end) ? order_w_row + 8'd1 : order_w_row;
  assign param_even = {param_group[7:1], 1'b0};
  assign param_odd = {param_group[7:1], 1'b1};

  function automatic logic [1:0] group_mode(input logic signed [7:0] value, input logic [7:0] width);
    if (value < 0) begin
      return MODE_LEFT;
    end else if ({value[6:0], 1'b0} >= width) begin
      return MODE_RIGHT;
    end else if ({value[6:0], 1'b1} == width) begin
      return MODE_PARTIAL;
    end else begin
      return MODE_NORMAL;
    end
  endfunction

  always_ff @(posedge clk) begin
    if (rst || pass_start) begin
      param_valid <= 1'b0;
    end else begin
      param_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    param_mode_even <= group_mode(param_even, bw);
    param_mode_odd <= group_mode(param_odd, bw);
    param_word <= param_group[2:1];
    param_mask <= {param_pair || param_group[0], param_pair || !param_group[0]};
    param_rotated <= param_rotated_next;
    param_row0 <= {param_row[2:0], 3'd0} + 6'd36;
    param_pass_end <= write_job_end ? !order_w_row_end && (order_w_index + 8'd1 == last_index) && (order_w_row == bh - 8'd1)
                                    : order_w_pass_end;
  end

  // Beat buffer. The refinement holds the window memory for 24 cycles a block, and the
  // interconnect keeps a refused window beat ahead of every other ID's, so window beats are
  // taken while the memory is held, into 22 entries.
  localparam int BUFFER_BEATS = 22;

  logic [4:0]              buffer_write;
  logic [BUFFER_BEATS-1:0] buffer_read;
  logic [4:0]              buffer_count;
  logic                    buffer_empty;
  logic                    buffer_push;
  logic                    buffer_pop;
  logic [255:0]            buffer_head;
  logic                    beat_valid;
  logic [255:0]            beat_data;
  logic                    beat_take;

  // an empty buffer passes the port's beat straight on
  assign buffer_empty = (buffer_count == 5'd0);
  assign r_pop = r_valid && active && (buffer_count != 5'(BUFFER_BEATS));
  assign buffer_push = r_pop && !(buffer_empty && beat_take);
  assign buffer_pop = beat_take && !buffer_empty;

  // each entry a register of its own, selected onto the head by the one-hot read pointer,
  // which comes straight from a register
  logic [BUFFER_BEATS-1:0][255:0] entry_head;

  for (genvar entry = 0; entry < BUFFER_BEATS; entry++) begin : g_buffer
    logic         entry_clk;
    logic [255:0] data_q;

    lae_clock_gate u_gate (
      .clk         (clk),
      .enable      (rst || (buffer_push && buffer_write == 5'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q <= r_data;
    end

    if (entry == 0) begin : g_first
      assign entry_head[entry] = data_q & {256{buffer_read[entry]}};
    end else begin : g_next
      assign entry_head[entry] = entry_head[entry - 1] | (data_q & {256{buffer_read[entry]}});
    end
  end

  always_ff @(posedge clk) begin
    if (rst || pass_start) begin
      buffer_write <= 5'd0;
      buffer_read <= BUFFER_BEATS'(1);
      buffer_count <= 5'd0;
    end else begin
      if (buffer_push) begin
        buffer_write <= (buffer_write == 5'(BUFFER_BEATS - 1)) ? 5'd0 : buffer_write + 5'd1;
      end
      if (buffer_pop) begin
        buffer_read <= {buffer_read[BUFFER_BEATS-2:0], buffer_read[BUFFER_BEATS-1]};
      end
      buffer_count <= buffer_count + {4'd0, buffer_push} - {4'd0, buffer_pop};
    end
  end

  assign buffer_head = entry_head[BUFFER_BEATS - 1];

  assign beat_valid = buffer_empty ? r_valid : 1'b1;
  assign beat_data = buffer_empty ? r_data : buffer_head;

  // window words: both halves of the beat, with out-of-frame pixels replaced
  logic [7:0]   left_pixel;
  logic [7:0]   right_pixel;
  logic [255:0] window_word;

  assign left_pixel = beat_data[7:0];
  assign right_pixel = beat_data[{edge_lane, 3'd7, 3'd0} +: 8];

  always_comb begin
    for (int pixel = 0; pixel < 16; pixel++) begin
      if (param_mode_even == MODE_LEFT) begin
        window_word[8*pixel +: 8] = left_pixel;
      end else if (param_mode_even == MODE_RIGHT || (param_mode_even == MODE_PARTIAL && pixel >= 8)) begin
        window_word[8*pixel +: 8] = right_pixel;
      end else begin
        window_word[8*pixel +: 8] = beat_data[8*pixel +: 8];
      end
      if (param_mode_odd == MODE_LEFT) begin
        window_word[128 + 8*pixel +: 8] = left_pixel;
      end else if (param_mode_odd == MODE_RIGHT || (param_mode_odd == MODE_PARTIAL && pixel >= 8)) begin
        window_word[128 + 8*pixel +: 8] = right_pixel;
      end else begin
        window_word[128 + 8*pixel +: 8] = beat_data[128 + 8*pixel +: 8];
      end
    end
  end

  logic        word_valid;
  logic        word_last;
  logic        word_mark;
  logic        word_fresh;
  logic        word_odd;
  logic        word_clk;
  logic        word_accept;
  logic [7:0]  queue_count;
  logic        coarse_held;
  logic [8:0]  queue_demand;

  // an odd row adds one coarse word, or two for a pair, and a held word may still be on its way
  assign queue_demand = {1'b0, queue_count} + {8'd0, coarse_held} + ((param_mask == 2'b11) ? 9'd2 : 9'd1);
  assign word_accept = word_valid && win_wr_ready;
  assign beat_take = beat_valid && active && !write_finished && param_valid && (!word_valid || win_wr_ready)
                     && (!write_row[0] || queue_demand <= 9'd128);
  assign write_job_end = beat_take && (write_row == (param_rotated ? 6'd13 : 6'd63));

  lae_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (rst || beat_take),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  // blocks 0 and 1 of a row read window rows 14 to 51 at most, which the rotated pair writes first
  always_ff @(posedge word_clk) begin
    win_wr_data <= window_word;
    win_wr_addr <= {param_row0 + write_row, param_word};
    win_wr_mask <= param_mask;
    word_last <= write_job_end;
    word_mark <= param_rotated && (write_row == 6'd51);
    word_odd <= write_row[0];
  end

  always_ff @(posedge clk) begin
    if (rst || pass_start) begin
      word_valid <= 1'b0;
      word_fresh <= 1'b0;
      write_row <= 6'd0;
      write_finished <= 1'b0;
    end else begin
      word_fresh <= beat_take;
      if (beat_take) begin
        word_valid <= 1'b1;
        if (write_job_end) begin
          write_row <= order_w_next_rotated ? 6'd14 : 6'd0;
        end else begin
          write_row <= write_row + 6'd1;
        end
        if (write_job_end && param_pass_end) begin
          write_finished <= 1'b1;
        end
      end else if (word_accept) begin
        word_valid <= 1'b0;
      end
    end
  end

  assign win_wr_valid = word_valid;

  // coarse words from the pair sums of the even row held over to the odd row
  logic [9:0]  even_sums [16];
  logic [63:0] coarse_even;
  logic [63:0] coarse_odd;
  logic        even_sums_clk;

  lae_clock_gate u_even_sums_gate (
    .clk         (clk),
    .enable      (rst || (word_fresh && !word_odd)),
    .test_enable (scan_en),
    .gated_clk   (even_sums_clk)
  );

  always_ff @(posedge even_sums_clk) begin
    for (int pixel = 0; pixel < 16; pixel++) begin
      even_sums[pixel] <= {2'd0, win_wr_data[16*pixel +: 8]} + {2'd0, win_wr_data[16*pixel+8 +: 8]} + 10'd2;
    end
  end

`ifdef LAE_1GHZ
  // The three sums are carried apart and the upper bits chosen by the carry out of the
  // lower six, because a rippled sum from the window word does not reach staging memory 1
  // in the cycle.
  function automatic logic [7:0] coarse_pixel(input logic [9:0] held, input logic [7:0] first,
                                               input logic [7:0] second);
    logic [9:0] sum_bits;
    logic [9:0] carry_bits;
    logic [6:0] low;
    logic [3:0] high;
    logic [3:0] high_carried;

    sum_bits = held ^ {2'd0, first} ^ {2'd0, second};
    carry_bits = {(held[8:0] & {1'b0, first}) | (held[8:0] & {1'b0, second}) | {1'b0, first & second}, 1'b0};
    low = {1'b0, sum_bits[5:0]} + {1'b0, carry_bits[5:0]};
    high = sum_bits[9:6] + carry_bits[9:6];
    high_carried = sum_bits[9:6] + carry_bits[9:6] + 4'd1;
    return {low[6] ? high_carried : high, low[5:2]};
  endfunction

  always_comb begin
    for (int pixel = 0; pixel < 8; pixel++) begin
      coarse_even[8*pixel +: 8] = coarse_pixel(even_sums[pixel], win_wr_data[16*pixel +: 8], win_wr_data[16*pixel+8 +: 8]);
      coarse_odd[8*pixel +: 8] = coarse_pixel(even_sums[8 + pixel], win_wr_data[128 + 16*pixel +: 8],
                                              win_wr_data[128 + 16*pixel+8 +: 8]);
    end
  end
`else
  always_comb begin
    for (int pixel = 0; pixel < 8; pixel++) begin
      logic [9:0] total_even;
      logic [9:0] total_odd;
      total_even = even_sums[pixel] + {2'd0, win_wr_data[16*pixel +: 8]} + {2'd0, win_wr_data[16*pixel+8 +: 8]};
      total_odd = even_sums[8 + pixel] + {2'd0, win_wr_data[128 + 16*pixel +: 8]} + {2'd0, win_wr_data[128 + 16*pixel+8 +: 8]};
      coarse_even[8*pixel +: 8] = total_even[9:2];
      coarse_odd[8*pixel +: 8] = total_odd[9:2];
    end
  end
`endif

  // A pair gives two coarse words on its odd rows. The odd group's word is held for a cycle,
  // which the next odd row never needs, so the coarse words leave at one a cycle.
  logic        coarse_new;
  logic        coarse_valid;
  logic [63:0] coarse_word;
  logic [63:0] coarse_hold;
  logic        coarse_hold_clk;

  assign coarse_new = word_fresh && word_odd;
  assign coarse_valid = coarse_new || coarse_held;

  lae_clock_gate u_coarse_hold_gate (
    .clk         (clk),
    .enable      (rst || (coarse_new && win_wr_mask == 2'b11)),
    .test_enable (scan_en),
    .gated_clk   (coarse_hold_clk)
  );

  always_ff @(posedge coarse_hold_clk) begin
    coarse_hold <= coarse_odd;
  end

  always_ff @(posedge clk) begin
    if (rst || pass_start) begin
      coarse_held <= 1'b0;
    end else begin
      coarse_held <= coarse_new && (win_wr_mask == 2'b11);
    end
  end

  always_comb begin
    if (coarse_held) begin
      coarse_word = coarse_hold;
    end else if (win_wr_mask == 2'b10) begin
      coarse_word = coarse_odd;
    end else begin
      coarse_word = coarse_even;
    end
  end

  // Coarse words queue in staging memory 1, which holds nothing else in this pass. The
  // coarse port is busy for most of the SAD array's ring load, and a queue in flops deep
  // enough to ride that out would cost more than the memory's spare words. A word that
  // finds the queue empty and the output queue free goes straight to the output queue.
  logic [6:0]        queue_write_addr;
  logic [6:0]        queue_read_addr;
  logic              coarse_push;
  logic              coarse_direct;
  logic              coarse_take;
  logic              queue_read;
  logic              queue_data_valid;
  logic [7:0]        queue_data_addr;
  logic              queue_data_last;
  logic              queue_data_mark;
  logic [7:0]        order_c_index;
  logic [7:0]        order_c_position;
  logic [7:0]        order_c_row;
  logic [15:0]       order_c_row_base;
  logic signed [7:0] order_c_group;
  logic              order_c_pair;
  logic              order_c_rotated;
  logic signed [7:0] order_c_next_group;
  logic              order_c_next_pair;
  logic              order_c_next_rotated;
  logic              order_c_row_end;
  logic              order_c_pass_end;
  logic              read_param_valid;
  logic [4:0]        read_row0;
  logic [2:0]        read_word;
  logic              read_pair;
  logic              read_rotated;
  logic [4:0]        read_row;
  logic              read_half;
  logic              read_last;
  logic              read_mark;
  logic              read_job_end;
  logic [7:0]        read_addr;
  logic [1:0]        out_count;
  logic              coarse_pop;
  logic              queue_clk;

  assign coarse_pop = crs_wr_valid && crs_wr_ready;
  assign coarse_direct = coarse_valid && (queue_count == 8'd0) && !queue_data_valid && read_param_valid
                         && ({1'b0, out_count} - {2'd0, coarse_pop} < 3'd2);
  assign coarse_push = coarse_valid && !coarse_direct;
  assign queue_read = (queue_count != 8'd0) && !coarse_push && read_param_valid
                      && ({1'b0, out_count} + {2'd0, queue_data_valid} - {2'd0, coarse_pop} < 3'd2);
  assign coarse_take = queue_read || coarse_direct;
  assign read_last = (read_row == (read_rotated ? 5'd6 : 5'd31)) && (read_half || !read_pair);
  assign read_mark = read_rotated && (read_row == 5'd25) && read_half;
  assign read_job_end = coarse_take && read_last;
  assign read_addr = {read_row0 + read_row, read_word + {2'd0, read_half}};

  assign stage_ce = coarse_push || queue_read;
  assign stage_we = coarse_push;
  assign stage_addr = coarse_push ? queue_write_addr : queue_read_addr;
  assign stage_wdata = coarse_word;

  lae_clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (rst || pass_start || coarse_push || queue_read),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    if (rst || pass_start) begin
      queue_write_addr <= 7'd0;
      queue_read_addr <= 7'd0;
      queue_count <= 8'd0;
    end else begin
      if (coarse_push) begin
        queue_write_addr <= queue_write_addr + 7'd1;
      end
      if (queue_read) begin
        queue_read_addr <= queue_read_addr + 7'd1;
      end
      queue_count <= queue_count + {7'd0, coarse_push} - {7'd0, queue_read};
    end
  end

  always_ff @(posedge clk) begin
    if (rst || pass_start) begin
      read_row <= 5'd0;
      read_half <= 1'b0;
      queue_data_valid <= 1'b0;
    end else begin
      if (read_job_end) begin
        read_row <= order_c_next_rotated ? 5'd7 : 5'd0;
        read_half <= 1'b0;
      end else if (coarse_take) begin
        read_half <= read_pair && !read_half;
        if (read_half || !read_pair) begin
          read_row <= read_row + 5'd1;
        end
      end
      queue_data_valid <= queue_read;
    end
  end

  always_ff @(posedge clk) begin
    queue_data_addr <= read_addr;
    queue_data_last <= read_last;
    queue_data_mark <= read_mark;
  end

  // the read side recomputes each word's address from the job order
  lae_fetch_window_order #(
    .FAR_LEFT (FAR_LEFT)
  ) u_order_coarse (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .restart           (pass_start),
    .advance           (read_job_end),
    .bw                (bw),
    .bh                (bh),
    .last_index        (last_index),
    .prefetch_position (prefetch_position),
    .index             (order_c_index),
    .position          (order_c_position),
    .row               (order_c_row),
    .row_base          (order_c_row_base),
    .group             (order_c_group),
    .pair              (order_c_pair),
    .rotated           (order_c_rotated),
    .next_group        (order_c_next_group),
    .next_pair         (order_c_next_pair),
    .next_rotated      (order_c_next_rotated),
    .row_end           (order_c_row_end),
    .pass_end          (order_c_pass_end)
  );

  // parameters of the job being read, loaded ahead as the order advances so that a pair's words
  // can follow the previous job's last word in the next cycle
  logic [7:0] read_order_row;

  assign read_order_row = (read_job_end && order_c_row_end) ? order_c_row + 8'd1 : order_c_row;

  always_ff @(posedge clk) begin
    if (rst || pass_start) begin
      read_param_valid <= 1'b0;
    end else begin
      read_param_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    read_row0 <= {read_order_row[2:0], 2'd0} + 5'd18;
    read_word <= read_job_end ? order_c_next_group[2:0] : order_c_group[2:0];
    read_pair <= read_job_end ? order_c_next_pair : order_c_pair;
    read_rotated <= read_job_end ? order_c_next_rotated : order_c_rotated;
  end

  // two-entry output queue to the coarse port
  logic [73:0] out_entry0;
  logic [73:0] out_entry1;
  logic [73:0] out_input;
  logic        out_load;
  logic        out_write_index;
  logic        out_read_index;
  logic        out_entry0_clk;
  logic        out_entry1_clk;
  logic [73:0] coarse_head;

  assign out_load = queue_data_valid || coarse_direct;
  assign out_input = coarse_direct ? {read_mark, read_last, read_addr, coarse_word}
                                   : {queue_data_mark, queue_data_last, queue_data_addr, stage_rdata};

  lae_clock_gate u_out_entry0_gate (
    .clk         (clk),
    .enable      (rst || (out_load && !out_write_index)),
    .test_enable (scan_en),
    .gated_clk   (out_entry0_clk)
  );

  lae_clock_gate u_out_entry1_gate (
    .clk         (clk),
    .enable      (rst || (out_load && out_write_index)),
    .test_enable (scan_en),
    .gated_clk   (out_entry1_clk)
  );

  always_ff @(posedge out_entry0_clk) begin
    out_entry0 <= out_input;
  end

  always_ff @(posedge out_entry1_clk) begin
    out_entry1 <= out_input;
  end

  always_ff @(posedge clk) begin
    if (rst || pass_start) begin
      out_write_index <= 1'b0;
      out_read_index <= 1'b0;
      out_count <= 2'd0;
    end else begin
      if (out_load) begin
        out_write_index <= !out_write_index;
      end
      if (coarse_pop) begin
        out_read_index <= !out_read_index;
      end
      out_count <= out_count + {1'b0, out_load} - {1'b0, coarse_pop};
    end
  end

  assign coarse_head = out_read_index ? out_entry1 : out_entry0;
  assign crs_wr_valid = (out_count != 2'd0);
  assign crs_wr_data = coarse_head[63:0];
  assign crs_wr_addr = coarse_head[71:64];

  // A job is complete when its last window word and its last coarse word are both taken. The
  // coarse words of at most four jobs fit in the queue, so the window runs at most five ahead.
  logic [2:0]        window_jobs;
  logic [2:0]        coarse_jobs;
  logic              job_done;
  logic [7:0]        order_d_index;
  logic [7:0]        order_d_position;
  logic [7:0]        order_d_row;
  logic [15:0]       order_d_row_base;
  logic signed [7:0] order_d_group;
  logic              order_d_pair;
  logic              order_d_rotated;
  logic signed [7:0] order_d_next_group;
  logic              order_d_next_pair;
  logic              order_d_next_rotated;
  logic              order_d_row_end;
  logic              order_d_pass_end;
  logic              window_marked;
  logic              coarse_marked;
  logic              done_q;

  assign job_done = (window_jobs != 3'd0) && (coarse_jobs != 3'd0);

  always_ff @(posedge clk) begin
    if (rst || pass_start) begin
      window_jobs <= 3'd0;
      coarse_jobs <= 3'd0;
      window_marked <= 1'b0;
      coarse_marked <= 1'b0;
      done_q <= 1'b0;
    end else begin
      window_jobs <= window_jobs + {2'd0, word_accept && word_last} - {2'd0, job_done};
      coarse_jobs <= coarse_jobs + {2'd0, coarse_pop && coarse_head[72]} - {2'd0, job_done};
      if (job_done && order_d_rotated) begin
        window_marked <= 1'b0;
        coarse_marked <= 1'b0;
      end else begin
        if (word_accept && word_mark) begin
          window_marked <= 1'b1;
        end
        if (coarse_pop && coarse_head[73]) begin
          coarse_marked <= 1'b1;
        end
      end
      if (job_done && order_d_pass_end) begin
        done_q <= 1'b1;
      end
    end
  end

  lae_fetch_window_order #(
    .FAR_LEFT (FAR_LEFT)
  ) u_order_done (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .restart           (pass_start),
    .advance           (job_done),
    .bw                (bw),
    .bh                (bh),
    .last_index        (last_index),
    .prefetch_position (prefetch_position),
    .index             (order_d_index),
    .position          (order_d_position),
    .row               (order_d_row),
    .row_base          (order_d_row_base),
    .group             (order_d_group),
    .pair              (order_d_pair),
    .rotated           (order_d_rotated),
    .next_group        (order_d_next_group),
    .next_pair         (order_d_next_pair),
    .next_rotated      (order_d_next_rotated),
    .row_end           (order_d_row_end),
    .pass_end          (order_d_pass_end)
  );

  // After job 0 of a row, the prefetch, positions 0 to done_positions - 1 of the row order are
  // written. Once the pairs and group -3 are, groups up to done_positions - 1 - FAR_LEFT are,
  // and a block is ready when every group that it can read is written. Blocks 0 and 1 read
  // rows 14 to 51 only, which the rotated pair writes first.
  logic [7:0]         done_positions;
  logic               head_written;
  logic               head_ready;
  logic signed [9:0]  ready_span;
  logic [15:0]        ready_blocks;

  assign done_positions = (order_d_index == 8'd0) ? 8'd0 : order_d_position;
  assign head_written = (done_positions >= 8'(1 + FAR_LEFT + HEAD_HIGH));
  assign head_ready = head_written || (HEAD_EARLY && order_d_rotated && window_marked && coarse_marked);

  always_comb begin
    ready_span = $signed({1'b0, done_positions, 1'b0}) - 10'(2 + 2 * FAR_LEFT - SPAN_OFFSET);
    if (done_positions < 8'(2 + FAR_LEFT)) begin
      ready_span = 10'sd0;
    end
    if (head_ready && ready_span < 10'sd2) begin
      ready_span = 10'sd2;
    end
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
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !$past(!rst, 3) || (window_jobs < 3'd6 && coarse_jobs < 3'd2));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !$past(!rst, 3) || !(coarse_new && coarse_held));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !$past(!rst, 3) || (buffer_count <= 5'(BUFFER_BEATS) && buffer_read != '0 && (buffer_read & (buffer_read - 1'b1)) == '0));

endmodule
