module lae_sad #(
  parameter int ENGINES = 16
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         pass_start,
  input  logic [1:0]   pass_kind,
  input  logic [7:0]   pass_bw,
  input  logic [7:0]   pass_bh,
  input  logic [7:0]   cfg_lambda,
  input  logic         win_wr_valid,
  output logic         win_wr_ready,
  input  logic [1:0]   win_wr_mask,
  input  logic [7:0]   win_wr_addr,
  input  logic [255:0] win_wr_data,
  input  logic         crs_wr_valid,
  output logic         crs_wr_ready,
  input  logic [7:0]   crs_wr_addr,
  input  logic [63:0]  crs_wr_data,
  input  logic         cur_wr_valid,
  output logic         cur_wr_ready,
  input  logic [7:0]   cur_wr_addr,
  input  logic [63:0]  cur_wr_data,
  input  logic [15:0]  fill_blocks,
  output logic [15:0]  free_blocks,
  output logic [15:0]  read_blocks,
  output logic         rec_valid,
  input  logic         rec_ready,
  output logic [63:0]  rec_data
);

  localparam int BUDGET = 1920 / ENGINES;
  localparam int COARSE_SETS = BUDGET / 8 - 4;
  localparam int PERIOD = 8 * COARSE_SETS + 32;
  localparam int SEGMENT = ENGINES + 7;
  localparam int RING_WORDS = (SEGMENT + 7) / 8;
  localparam int LAST_WORD_BITS = 8 * SEGMENT - 64 * (RING_WORDS - 1);
  localparam int UNITS = (ENGINES + 7) / 8;
  localparam int SHIFTS = 26 - ENGINES;
  localparam int CENTRE_ROWS = (COARSE_SETS - 1) / 2;

  // front schedule, in cycles of front_count
  localparam int RING_LOAD_END = 8 * RING_WORDS;
  localparam int COARSE_FIRST_LOAD = 31;
  localparam int COARSE_RATE_FIRST = 29;
  localparam int SURROUND_FIRST = 32;
  localparam int SURROUND_LAST = 50;
  localparam int INTRA_START = 52;
  localparam int ROW_LOAD_END = 32 + 8 * (COARSE_SETS - 1);

  // back schedule, in cycles of back_count
  localparam int REFINE_SETUP = 4;
  localparam int REFINE_OFFSETS = 5;
  localparam int WINDOW_FIRST = 5;
  localparam int WINDOW_LAST = 28;
  localparam int FINE_RATE_FIRST = 5;
  localparam int FINE_RATE_LAST = 28;
  localparam int FINE_FIRST_LOAD = 7;
  localparam int FINE_LAST_LOAD = 30;
  localparam int RESULT = 36;

  // Coarse start cs by {bx parity, pcx + 24}, the element of the allowed set
  // nearest to pcx - N/2, the smaller on a tie.
  typedef logic [127:0][5:0] coarse_table_t;

  function automatic coarse_table_t coarse_start_table();
    coarse_table_t entries;
    int parity;
    int centre;
    int target;
    int best;
    int best_distance;
    int distance;
    entries = '0;
    for (int index = 0; index < 128; index++) begin
      parity = index / 64;
      centre = index % 64 - 24;
      target = centre - ENGINES / 2;
      best = 0;
      best_distance = 1000;
      for (int start = -16; start <= 16 - ENGINES; start++) begin
        if ((4 * parity - 2 + start + 64) % 8 == 0) begin
          distance = (start > target) ? start - target : target - start;
          if (distance < best_distance) begin
            best = start;
            best_distance = distance;
          end
        end
      end
      entries[index] = 6'(best);
    end
    return entries;
  endfunction

  // Refinement start by {bx parity, cbx + 16}: {x0, group offset, shift},
  // where 8 bx + x0 = 16 (2 (bx >> 1) + group offset) + shift.
  typedef logic [63:0][13:0] refine_table_t;

  function automatic refine_table_t refine_start_table();
    refine_table_t entries;
    int parity;
    int centre;
    int target;
    int best;
    int best_distance;
    int distance;
    int position;
    entries = '0;
    for (int index = 0; index < 64; index++) begin
      parity = index / 32;
      centre = 2 * (index % 32 - 16);
      target = centre - ENGINES / 2;
      best = 0;
      best_distance = 1000;
      for (int start = -48; start <= 48 - ENGINES; start++) begin
        if (start <= centre - 1 && start + ENGINES - 1 >= centre + 1
            && (8 * parity + start + 64) % 16 <= 25 - ENGINES) begin
          distance = (start > target) ? start - target : target - start;
          if (distance < best_distance) begin
            best = start;
            best_distance = distance;
          end
        end
      end
      position = 8 * parity + best + 64;
      entries[index] = {7'(best), 3'(position / 16 - 4), 4'(position % 16)};
    end
    return entries;
  endfunction

  localparam coarse_table_t COARSE_START = coarse_start_table();
  localparam refine_table_t REFINE_START = refine_start_table();

  // pass and block counters
  logic                      pass_active;
  logic [15:0]               next_block;
  logic [7:0]                next_bx;
  logic [7:0]                next_by;
  logic [2:0]                next_slot;
  logic                      blocks_left;
  logic [15:0]               vector_count;
  logic [1:0]                outstanding;
  logic                      record_taken;
  logic                      block_clk;
  logic                      count_clk;
  logic                      window_row_clk;

  // final vectors of the last two blocks, by block parity
  logic signed [6:0]         final_x [2];
  logic signed [5:0]         final_y [2];

  // next block set-up
  logic [1:0]                prep_state;
  logic                      prep_begin;
  logic                      prediction_ready;
  logic                      prep1_clk;
  logic                      prep2_clk;
  logic                      prep3_clk;
  logic signed [6:0]         prep_px;
  logic signed [5:0]         prep_py;
  logic signed [5:0]         prep_pcx;
  logic signed [4:0]         prep_pcy;
  logic signed [5:0]         prep_cs;
  logic signed [4:0]         prep_cy0;
  logic signed [5:0]         centre_row;
  logic [2:0]                prep_column_word;
  logic [4:0]                prep_row_base;
  logic signed [7:0]         prep_offset_x;
  logic signed [6:0]         prep_offset_y;
  logic [5:0]                column_start;
  logic [4:0]                row_start;

  // front: ring load, coarse search, current block
  logic                      fill_ready;
  logic                      front_start;
  logic                      front_end;
  logic                      front_active;
  logic [6:0]                front_count;
  logic                      front_active_next;
  logic [6:0]                front_count_next;
  logic                      front_clk;
  logic                      front_parity;
  logic [2:0]                front_bx_half;
  logic [2:0]                front_by_low;
  logic                      front_block_parity;
  logic [7:0]                front_slot_base;
  logic signed [6:0]         front_px;
  logic signed [5:0]         front_py;
  logic signed [5:0]         front_cs;
  logic signed [4:0]         front_cy0;
  logic [2:0]                front_column_word;
  logic [4:0]                front_row_base;
  logic signed [7:0]         front_offset_x;
  logic signed [6:0]         front_offset_y;

  // back: refinement and result
  logic                      back_start;
  logic                      back_active;
  logic [5:0]                back_count;
  logic                      back_active_next;
  logic [5:0]                back_count_next;
  logic                      back_clk;
  logic                      back_parity;
  logic [2:0]                back_bx_half;
  logic [2:0]                back_by_low;
  logic                      back_block_parity;
  logic signed [6:0]         back_px;
  logic signed [5:0]         back_py;
  logic signed [5:0]         back_cs;
  logic signed [4:0]         back_cy0;

  // refinement set-up
  logic                      refine_clk;
  logic                      offsets_clk;
  logic signed [5:0]         coarse_best_x;
  logic signed [4:0]         coarse_best_y;
  logic [4:0]                refine_index;
  logic [13:0]               refine_entry;
  logic [2:0]                window_group;
  logic signed [6:0]         refine_x0;
  logic signed [5:0]         refine_dy;
  logic [SHIFTS-1:0]         align_select;
  logic                      align_swap;
  logic [1:0]                window_slot0;
  logic [1:0]                window_slot1;
  logic signed [7:0]         fine_offset_x;
  logic [5:0]                window_row;

  // memories
  logic                      window_read_next;
  logic                      window_read;
  logic                      window_read_q;
  logic                      window_ce0;
  logic                      window_ce1;
  logic                      window_we0;
  logic                      window_we1;
  logic [7:0]                window_addr0;
  logic [7:0]                window_addr1;
  logic [127:0]              window_rdata0;
  logic [127:0]              window_rdata1;
  logic                      raw_clk;
  logic [127:0]              raw0;
  logic [127:0]              raw1;

  logic                      coarse_read_next;
  logic [4:0]                coarse_ring_row_next;
  logic [1:0]                coarse_word_next;
  logic                      coarse_read;
  logic [4:0]                coarse_ring_row;
  logic [1:0]                coarse_word;
  logic                      coarse_ce;
  logic                      coarse_we;
  logic [7:0]                coarse_addr;
  logic [63:0]               coarse_rdata;
  logic                      coarse_read_q;
  logic [2:0]                coarse_slot_q;
  logic [1:0]                coarse_word_q;

  logic                      current_read_next;
  logic [7:0]                current_offset_next;
  logic                      current_read;
  logic [7:0]                current_offset;
  logic                      current_ce;
  logic                      current_we;
  logic [7:0]                current_addr;
  logic [63:0]               current_rdata;
  logic                      current_read_q;
  logic [5:0]                current_tag_q;

  // registers of the search
  wire  [8*SEGMENT-1:0]      ring [8];
  wire  [63:0]               coarse_block [8];
  wire  [63:0]               current_block [8];
  wire  [71:0]               top_row;
  wire  [71:0]               left_column;
  logic                      top_left_clk;
  logic                      top_right_clk;
  logic                      corner_clk;
  logic [31:0]               top_left;
  logic [39:0]               top_right;
  logic [7:0]                corner;
  logic [511:0]              current_flat;

  // engine pipeline
  logic                      row_load;
  logic                      row_coarse_load;
  logic [6:0]                row_count;
  logic [2:0]                row_index;
  logic [3:0]                row_set;
  logic                      load_coarse_next;
  logic                      load_fine_next;
  logic [6:0]                load_count_next;
  logic [2:0]                load_slot_next;
  logic [7:0]                ring_select;
  logic [8*SEGMENT-1:0]      ring_segment;
  logic [255:0]              window_pair;
  logic [8*SEGMENT-1:0]      aligned_segment;
  logic                      segment_clk;
  logic [8*SEGMENT-1:0]      segment;
  logic [63:0]               current_row;
  logic                      row_valid;
  logic [2:0]                row_valid_index;
  logic                      row_valid_coarse;
  logic                      row_valid_first;
  logic                      row_valid_last;
  logic [3:0]                row_valid_set;
  logic                      sum_valid;
  logic                      sum_last;
  logic                      sum_coarse;
  logic                      sum_set_first;
  logic                      sum_set_last;
  logic [3:0]                sum_set;
  logic                      tree_valid;
  logic                      tree_coarse;
  logic                      tree_first;
  logic                      tree_last;
  logic [3:0]                tree_set;
  logic [ENGINES*15-1:0]     costs;
  logic                      coarse_done;
  logic                      fine_done;
  logic [14:0]               best_cost;
  logic [4:0]                best_index;
  logic [3:0]                best_set;

  // rates
  logic                      rate_start;
  logic                      rate_coarse;
  logic [6:0]                rate_count;
  logic [2:0]                rate_column;
  logic signed [6:0]         rate_offset_y;
  logic [ENGINES-1:0]        rate_write;
  logic [UNITS*12-1:0]       rate;

  // intra and records
  logic                      intra_start;
  logic                      intra_done;
  logic [14:0]               intra_cost;
  logic                      intra_valid;
  logic                      intra_hold_clk;
  logic [14:0]               intra_hold;
  logic                      inter_valid;
  logic                      inter_clk;
  logic [14:0]               inter_hold;
  logic signed [6:0]         inter_mvx;
  logic signed [5:0]         inter_mvy;
  logic                      record_load;
  logic                      record_clk;
  logic [14:0]               record_intra;
  logic [14:0]               record_inter;
  logic signed [6:0]         record_mvx;
  logic signed [5:0]         record_mvy;
  logic                      result_now;

  // for assertions only
  logic [4:0]                rows_loaded;
  logic                      intra_running;
  logic                      front_head;
  logic                      back_head;
  logic signed [2:0]         refine_offset;
  logic                      window_reach;

  // pass control
  assign blocks_left = pass_active & (next_by != pass_bh);
  assign record_taken = rec_valid & rec_ready;

  lae_clock_gate u_block_gate (
    .clk         (clk),
    .enable      (front_start | pass_start | rst),
    .test_enable (scan_en),
    .gated_clk   (block_clk)
  );

  always_ff @(posedge block_clk) begin
    if (rst || pass_start) begin
      pass_active <= !rst && pass_kind == 2'd1;
      next_block <= '0;
      next_bx <= '0;
      next_by <= '0;
      next_slot <= '0;
    end else begin
      next_block <= next_block + 16'd1;
      if (next_bx == pass_bw - 8'd1) begin
        next_bx <= '0;
        next_by <= next_by + 8'd1;
      end else begin
        next_bx <= next_bx + 8'd1;
      end
      next_slot <= (next_slot == 3'd5) ? 3'd0 : next_slot + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || pass_start) begin
      outstanding <= '0;
    end else if (front_start && !record_taken) begin
      outstanding <= outstanding + 2'd1;
    end else if (record_taken && !front_start) begin
      outstanding <= outstanding - 2'd1;
    end
  end

  // set-up of the next block, once its predicting block (bx - 2) is final
  assign prediction_ready = (next_bx < 8'd2) | (vector_count + 16'd1 >= next_block);
  assign prep_begin = blocks_left & (prep_state == 2'd0) & prediction_ready;

  always_ff @(posedge clk) begin
    if (rst || pass_start) begin
      prep_state <= '0;
    end else if (front_start) begin
      prep_state <= '0;
    end else if (prep_begin || (prep_state != 2'd0 && prep_state != 2'd3)) begin
      prep_state <= prep_state + 2'd1;
    end
  end

  lae_clock_gate u_prep1_gate (
    .clk         (clk),
    .enable      (prep_begin | rst),
    .test_enable (scan_en),
    .gated_clk   (prep1_clk)
  );

  always_ff @(posedge prep1_clk) begin
    if (next_bx < 8'd2) begin
      prep_px <= '0;
      prep_py <= '0;
    end else begin
      prep_px <= final_x[next_block[0]];
      prep_py <= final_y[next_block[0]];
    end
  end

  assign prep_pcx = prep_px[6:1];
  assign prep_pcy = prep_py[5:1];
  assign centre_row = 6'(prep_pcy) - 6'(CENTRE_ROWS);

  lae_clock_gate u_prep2_gate (
    .clk         (clk),
    .enable      ((prep_state == 2'd1) | rst),
    .test_enable (scan_en),
    .gated_clk   (prep2_clk)
  );

  always_ff @(posedge prep2_clk) begin
    prep_cs <= COARSE_START[{next_bx[0], 6'(prep_pcx + 6'sd24)}];
    if (centre_row < -6'sd12) begin
      prep_cy0 <= -5'sd12;
    end else if (centre_row > 6'(13 - COARSE_SETS)) begin
      prep_cy0 <= 5'(13 - COARSE_SETS);
    end else begin
      prep_cy0 <= 5'(centre_row);
    end
  end

  // coarse column 4bx - 2 + cs is a multiple of 8, so its word is exact
  assign column_start = {next_bx[3:0], 2'b00} - 6'd2 + 6'(prep_cs);
  assign row_start = {next_by[2:0], 2'b00} - 5'd2 + 5'(prep_cy0);

  lae_clock_gate u_prep3_gate (
    .clk         (clk),
    .enable      ((prep_state == 2'd2) | rst),
    .test_enable (scan_en),
    .gated_clk   (prep3_clk)
  );

  always_ff @(posedge prep3_clk) begin
    prep_column_word <= column_start[5:3];
    prep_row_base <= row_start;
    prep_offset_x <= (8'(prep_cs) <<< 1) - 8'(prep_px);
    prep_offset_y <= (7'(prep_cy0) <<< 1) - 7'(prep_py);
  end

  // front sequencer
  assign front_end = front_active & (front_count == 7'(PERIOD - 1));

  // The fill compare is a cycle old. That is safe because a block cannot
  // start in the T - 1 cycles after the one before it, and fill only grows.
  assign front_start = (prep_state == 2'd3) & fill_ready & (outstanding < 2'd2)
                     & (!front_active | front_end);

  always_ff @(posedge clk) begin
    if (rst || pass_start) begin
      fill_ready <= 1'b0;
    end else begin
      fill_ready <= (fill_blocks > next_block) & !front_start;
    end
  end

  assign front_active_next = front_start | (front_active & !front_end);
  assign front_count_next = front_start ? 7'd0 : front_count + 7'd1;

  always_ff @(posedge clk) begin
    if (rst || pass_start) begin
      front_active <= 1'b0;
      front_count <= '0;
    end else begin
      front_active <= front_active_next;
      if (front_active_next) begin
        front_count <= front_count_next;
      end
    end
  end

  lae_clock_gate u_front_gate (
    .clk         (clk),
    .enable      (front_start | rst),
    .test_enable (scan_en),
    .gated_clk   (front_clk)
  );

  always_ff @(posedge front_clk) begin
    front_parity <= next_bx[0];
    front_head <= (next_bx < 8'd2);
    front_bx_half <= next_bx[3:1];
    front_by_low <= next_by[2:0];
    front_block_parity <= next_block[0];
    front_slot_base <= 8'(next_slot) * 8'd40;
    front_px <= prep_px;
    front_py <= prep_py;
    front_cs <= prep_cs;
    front_cy0 <= prep_cy0;
    front_column_word <= prep_column_word;
    front_row_base <= prep_row_base;
    front_offset_x <= prep_offset_x;
    front_offset_y <= prep_offset_y;
  end

  // back sequencer, from the end of the coarse search of the same block
  assign back_start = front_end;

  assign back_active_next = back_start | (back_active & (back_count != 6'(RESULT)));
  assign back_count_next = back_start ? 6'd0 : back_count + 6'd1;

  always_ff @(posedge clk) begin
    if (rst || pass_start) begin
      back_active <= 1'b0;
      back_count <= '0;
    end else begin
      back_active <= back_active_next;
      if (back_active_next) begin
        back_count <= back_count_next;
      end
    end
  end

  lae_clock_gate u_back_gate (
    .clk         (clk),
    .enable      (back_start | rst),
    .test_enable (scan_en),
    .gated_clk   (back_clk)
  );

  always_ff @(posedge back_clk) begin
    back_parity <= front_parity;
    back_bx_half <= front_bx_half;
    back_head <= front_head;
    back_by_low <= front_by_low;
    back_block_parity <= front_block_parity;
    back_px <= front_px;
    back_py <= front_py;
    back_cs <= front_cs;
    back_cy0 <= front_cy0;
  end

  // refinement start from the coarse winner
  assign coarse_best_x = back_cs + 6'(best_index);
  assign coarse_best_y = back_cy0 + 5'(best_set);
  assign refine_index = 5'(coarse_best_x + 6'sd16);
  assign refine_entry = REFINE_START[{back_parity, refine_index}];
  assign window_group = back_bx_half + refine_entry[6:4];

  lae_clock_gate u_refine_gate (
    .clk         (clk),
    .enable      ((back_active & (back_count == 6'(REFINE_SETUP))) | rst),
    .test_enable (scan_en),
    .gated_clk   (refine_clk)
  );

  // An even group lies in memory 0 with its odd neighbour at the same slot.
  // An odd group lies in memory 1, and memory 0 supplies the next slot.
  always_ff @(posedge refine_clk) begin
    refine_x0 <= refine_entry[13:7];
    refine_dy <= 6'({coarse_best_y, 1'b0}) - 6'sd1;
    for (int s = 0; s < SHIFTS; s++) begin
      align_select[s] <= (refine_entry[3:0] == 4'(s));
    end
    align_swap <= window_group[0];
    window_slot0 <= 2'((window_group + 3'd1) >> 1);
    window_slot1 <= window_group[2:1];
  end

  lae_clock_gate u_offsets_gate (
    .clk         (clk),
    .enable      ((back_active & (back_count == 6'(REFINE_OFFSETS))) | rst),
    .test_enable (scan_en),
    .gated_clk   (offsets_clk)
  );

  always_ff @(posedge offsets_clk) begin
    fine_offset_x <= 8'(refine_x0) - 8'(back_px);
  end

  // Window rows 8by + dy + j, one read of both memories a row. Reads of all
  // three memories are decided a cycle ahead, so the write readies are flops.
  assign window_read_next = back_active_next & (back_count_next >= 6'(WINDOW_FIRST))
                          & (back_count_next <= 6'(WINDOW_LAST));

  lae_clock_gate u_window_row_gate (
    .clk         (clk),
    .enable      ((back_active & (back_count == 6'(REFINE_SETUP))) | window_read),
    .test_enable (scan_en),
    .gated_clk   (window_row_clk)
  );

  always_ff @(posedge window_row_clk) begin
    if (back_active && back_count == 6'(REFINE_SETUP)) begin
      window_row <= {back_by_low, 3'b000} + 6'({coarse_best_y, 1'b0}) - 6'd1;
    end else if (3'(back_count - 6'(WINDOW_FIRST)) == 3'd7) begin
      window_row <= window_row - 6'd6;
    end else begin
      window_row <= window_row + 6'd1;
    end
  end

  assign win_wr_ready = !window_read;
  assign window_ce0 = window_read | (win_wr_valid & win_wr_mask[0]);
  assign window_ce1 = window_read | (win_wr_valid & win_wr_mask[1]);
  assign window_we0 = !window_read & win_wr_valid & win_wr_mask[0];
  assign window_we1 = !window_read & win_wr_valid & win_wr_mask[1];
  assign window_addr0 = window_read ? {window_row, window_slot0} : win_wr_addr;
  assign window_addr1 = window_read ? {window_row, window_slot1} : win_wr_addr;

  lae_sram_256x128 u_win_mem0 (
    .clk          (clk),
    .clock_enable (window_ce0),
    .test_enable  (scan_en),
    .ce           (window_ce0),
    .we           (window_we0),
    .addr         (window_addr0),
    .wdata        (win_wr_data[127:0]),
    .rdata        (window_rdata0)
  );

  lae_sram_256x128 u_win_mem1 (
    .clk          (clk),
    .clock_enable (window_ce1),
    .test_enable  (scan_en),
    .ce           (window_ce1),
    .we           (window_we1),
    .addr         (window_addr1),
    .wdata        (win_wr_data[255:128]),
    .rdata        (window_rdata1)
  );

  lae_clock_gate u_raw_gate (
    .clk         (clk),
    .enable      (window_read_q | rst),
    .test_enable (scan_en),
    .gated_clk   (raw_clk)
  );

  always_ff @(posedge raw_clk) begin
    raw0 <= window_rdata0;
    raw1 <= window_rdata1;
  end

  // coarse ring, eight rows first and then one row at the start of every
  // row set but the last
  always_comb begin
    coarse_read_next = 1'b0;
    coarse_ring_row_next = '0;
    coarse_word_next = '0;
    if (front_active_next) begin
      if (front_count_next < 7'(RING_LOAD_END)) begin
        coarse_read_next = 1'b1;
        coarse_ring_row_next = 5'(front_count_next / 7'(RING_WORDS));
        coarse_word_next = 2'(front_count_next % 7'(RING_WORDS));
      end else if (front_count_next >= 7'd32 && front_count_next < 7'(ROW_LOAD_END)
                   && front_count_next[2:0] < 3'(RING_WORDS)) begin
        coarse_read_next = 1'b1;
        coarse_ring_row_next = 5'(front_count_next[6:3]) + 5'd4;
        coarse_word_next = front_count_next[1:0];
      end
    end
  end

  assign crs_wr_ready = !coarse_read;
  assign coarse_ce = coarse_read | crs_wr_valid;
  assign coarse_we = !coarse_read & crs_wr_valid;
  assign coarse_addr = coarse_read ? {front_row_base + coarse_ring_row, front_column_word + 3'(coarse_word)}
                                   : crs_wr_addr;

  lae_sram_256x64 u_coarse_mem (
    .clk          (clk),
    .clock_enable (coarse_ce),
    .test_enable  (scan_en),
    .ce           (coarse_ce),
    .we           (coarse_we),
    .addr         (coarse_addr),
    .wdata        (crs_wr_data),
    .rdata        (coarse_rdata)
  );

  // current block: coarse rows at 8..15, surround rows 3..12 at 32..50
  assign current_read_next = front_active_next
                           & (((front_count_next >= 7'd8) & (front_count_next < 7'd16))
                           | ((front_count_next >= 7'(SURROUND_FIRST)) & (front_count_next <= 7'(SURROUND_LAST))));
  assign current_offset_next = (front_count_next < 7'd16) ? 8'(front_count_next) + 8'd24
                                                          : 8'(front_count_next) - 8'd26;
  assign cur_wr_ready = !current_read;
  assign current_ce = current_read | cur_wr_valid;
  assign current_we = !current_read & cur_wr_valid;
  assign current_addr = current_read ? front_slot_base + current_offset : cur_wr_addr;

  lae_sram_256x64 u_cur_mem (
    .clk          (clk),
    .clock_enable (current_ce),
    .test_enable  (scan_en),
    .ce           (current_ce),
    .we           (current_we),
    .addr         (current_addr),
    .wdata        (cur_wr_data),
    .rdata        (current_rdata)
  );

  always_ff @(posedge clk) begin
    if (rst || pass_start) begin
      window_read <= 1'b0;
      coarse_read <= 1'b0;
      current_read <= 1'b0;
      window_read_q <= 1'b0;
      coarse_read_q <= 1'b0;
      current_read_q <= 1'b0;
    end else begin
      window_read <= window_read_next;
      coarse_read <= coarse_read_next;
      current_read <= current_read_next;
      window_read_q <= window_read;
      coarse_read_q <= coarse_read;
      current_read_q <= current_read;
    end
    coarse_ring_row <= coarse_ring_row_next;
    coarse_word <= coarse_word_next;
    current_offset <= current_offset_next;
    coarse_slot_q <= coarse_ring_row[2:0];
    coarse_word_q <= coarse_word;
    current_tag_q <= front_count[5:0];
  end

  // ring rows, a word at a time, keeping the first N + 7 pixels
  for (genvar slot = 0; slot < 8; slot++) begin : g_ring
    for (genvar word = 0; word < RING_WORDS; word++) begin : g_word
      localparam int BITS = (word == RING_WORDS - 1) ? LAST_WORD_BITS : 64;
      logic            word_clk;
      logic [BITS-1:0] stored;

      lae_clock_gate u_gate (
        .clk         (clk),
        .enable      ((coarse_read_q & (coarse_slot_q == 3'(slot)) & (coarse_word_q == 2'(word))) | rst),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
      );

      always_ff @(posedge word_clk) begin
        stored <= coarse_rdata[BITS-1:0];
      end

      assign ring[slot][64*word +: BITS] = stored;
    end
  end

  // coarse block rows
  for (genvar j = 0; j < 8; j++) begin : g_coarse_block
    logic        row_clk;
    logic [63:0] stored;

    lae_clock_gate u_gate (
      .clk         (clk),
      .enable      ((current_read_q & (current_tag_q == 6'(8 + j))) | rst),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      stored <= current_rdata;
    end

    assign coarse_block[j] = stored;
  end

  // Surround row 4 + j: its left word carries block pixels 0..3 in bytes 4..7
  // and L[j] in byte 3, its right word pixels 4..7 in bytes 0..3.
  for (genvar j = 0; j < 8; j++) begin : g_current_block
    logic        left_clk;
    logic        right_clk;
    logic [31:0] left_half;
    logic [7:0]  left_pixel;
    logic [31:0] right_half;

    lae_clock_gate u_left_gate (
      .clk         (clk),
      .enable      ((current_read_q & (current_tag_q == 6'(SURROUND_FIRST + 2 + 2 * j))) | rst),
      .test_enable (scan_en),
      .gated_clk   (left_clk)
    );

    lae_clock_gate u_right_gate (
      .clk         (clk),
      .enable      ((current_read_q & (current_tag_q == 6'(SURROUND_FIRST + 3 + 2 * j))) | rst),
      .test_enable (scan_en),
      .gated_clk   (right_clk)
    );

    always_ff @(posedge left_clk) begin
      left_half <= current_rdata[63:32];
      left_pixel <= current_rdata[31:24];
    end

    always_ff @(posedge right_clk) begin
      right_half <= current_rdata[31:0];
    end

    assign current_block[j] = {right_half, left_half};
    assign left_column[8*j +: 8] = left_pixel;
  end

  // top row from surround row 3, L[8] from row 12
  lae_clock_gate u_top_left_gate (
    .clk         (clk),
    .enable      ((current_read_q & (current_tag_q == 6'(SURROUND_FIRST))) | rst),
    .test_enable (scan_en),
    .gated_clk   (top_left_clk)
  );

  lae_clock_gate u_top_right_gate (
    .clk         (clk),
    .enable      ((current_read_q & (current_tag_q == 6'(SURROUND_FIRST + 1))) | rst),
    .test_enable (scan_en),
    .gated_clk   (top_right_clk)
  );

  lae_clock_gate u_corner_gate (
    .clk         (clk),
    .enable      ((current_read_q & (current_tag_q == 6'(SURROUND_LAST))) | rst),
    .test_enable (scan_en),
    .gated_clk   (corner_clk)
  );

  always_ff @(posedge top_left_clk) begin
    top_left <= current_rdata[63:32];
  end

  always_ff @(posedge top_right_clk) begin
    top_right <= current_rdata[39:0];
  end

  always_ff @(posedge corner_clk) begin
    corner <= current_rdata[31:24];
  end

  assign top_row = {top_right, top_left};
  assign left_column[71:64] = corner;

  // Segment for the next engine cycle: a ring row in the coarse search, the
  // aligned window read in the refinement. The selects are decoded a cycle
  // ahead, which holds because neither counter restarts inside a load range,
  // so that the 184-bit muxes hang off registers.
  assign load_coarse_next = front_active & (front_count >= 7'(COARSE_FIRST_LOAD - 1))
                          & (front_count <= 7'(PERIOD - 3));
  assign load_fine_next = back_active & (back_count >= 6'(FINE_FIRST_LOAD - 1))
                        & (back_count <= 6'(FINE_LAST_LOAD - 1));
  assign load_count_next = load_coarse_next ? front_count + 7'd2 : 7'(back_count) + 7'd2;
  assign load_slot_next = load_count_next[5:3] + load_count_next[2:0] + 3'd4;

  always_ff @(posedge clk) begin
    if (rst || pass_start) begin
      row_load <= 1'b0;
      row_coarse_load <= 1'b0;
    end else begin
      row_load <= load_coarse_next | load_fine_next;
      row_coarse_load <= load_coarse_next;
    end
    row_count <= load_count_next;
    for (int s = 0; s < 8; s++) begin
      ring_select[s] <= (load_slot_next == 3'(s));
    end
  end

  assign row_index = row_count[2:0];
  assign row_set = row_coarse_load ? 4'(row_count[6:3]) - 4'd4 : 4'(row_count[6:3]) - 4'd1;

  always_comb begin
    ring_segment = '0;
    for (int s = 0; s < 8; s++) begin
      ring_segment |= {8*SEGMENT{ring_select[s]}} & ring[s];
    end
  end

  assign window_pair = align_swap ? {raw0, raw1} : {raw1, raw0};

  always_comb begin
    aligned_segment = '0;
    for (int s = 0; s < SHIFTS; s++) begin
      aligned_segment |= {8*SEGMENT{align_select[s]}} & window_pair[8*s +: 8*SEGMENT];
    end
  end

  lae_clock_gate u_segment_gate (
    .clk         (clk),
    .enable      (row_load | rst),
    .test_enable (scan_en),
    .gated_clk   (segment_clk)
  );

  always_ff @(posedge segment_clk) begin
    segment <= row_coarse_load ? ring_segment : aligned_segment;
    current_row <= row_coarse_load ? coarse_block[row_index] : current_block[row_index];
    row_valid_index <= row_index;
    row_valid_coarse <= row_coarse_load;
    row_valid_set <= row_set;
    row_valid_first <= (row_set == 4'd0);
    row_valid_last <= row_coarse_load ? (row_set == 4'(COARSE_SETS - 1)) : (row_set == 4'd2);
  end

  always_ff @(posedge clk) begin
    if (rst || pass_start) begin
      row_valid <= 1'b0;
      sum_valid <= 1'b0;
      tree_valid <= 1'b0;
    end else begin
      row_valid <= row_load;
      sum_valid <= row_valid;
      tree_valid <= sum_valid & sum_last;
    end
    sum_last <= (row_valid_index == 3'd7);
    sum_coarse <= row_valid_coarse;
    sum_set_first <= row_valid_first;
    sum_set_last <= row_valid_last;
    sum_set <= row_valid_set;
    tree_coarse <= sum_coarse;
    tree_first <= sum_set_first;
    tree_last <= sum_set_last;
    tree_set <= sum_set;
  end

  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    lae_sad_engine u_engine (
      .clk       (clk),
      .rst       (rst),
      .scan_en   (scan_en),
      .row_valid (row_valid),
      .sum_valid (sum_valid),
      .row_first (row_valid_index == 3'd0),
      .row_last  (row_valid_index == 3'd7),
      .candidate (segment[8*e +: 64]),
      .current   (current_row),
      .rate_write(rate_write[e]),
      .rate_in   (rate[12*(e/8) +: 12]),
      .cost      (costs[15*e +: 15])
    );
  end

  lae_sad_select #(
    .ENGINES (ENGINES)
  ) u_select (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .in_valid    (tree_valid),
    .in_coarse   (tree_coarse),
    .in_first    (tree_first),
    .in_last     (tree_last),
    .in_set      (tree_set),
    .costs       (costs),
    .coarse_done (coarse_done),
    .fine_done   (fine_done),
    .best_cost   (best_cost),
    .best_index  (best_index),
    .best_set    (best_set)
  );

  // Rates are written in the eight cycles before the last row of their row
  // set: coarse rates from the front, refinement rates from the back.
  assign rate_coarse = front_active & (front_count >= 7'(COARSE_RATE_FIRST))
                     & (front_count <= 7'(PERIOD - 4));
  assign rate_start = rate_coarse
                    | (back_active & (back_count >= 6'(FINE_RATE_FIRST)) & (back_count <= 6'(FINE_RATE_LAST)));
  assign rate_count = rate_coarse ? front_count + 7'd3 : 7'(back_count) + 7'd3;
  assign rate_column = rate_count[2:0];
  assign rate_offset_y = rate_coarse ? front_offset_y + 7'({rate_count[6:3] - 4'd4, 1'b0})
                                     : 7'(refine_dy) - 7'(back_py) + 7'(rate_count[6:3] - 4'd1);

  lae_sad_rate #(
    .ENGINES (ENGINES)
  ) u_rate (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .start           (rate_start),
    .coarse          (rate_coarse),
    .column          (rate_column),
    .offset_y        (rate_offset_y),
    .coarse_offset_x (front_offset_x),
    .fine_offset_x   (fine_offset_x),
    .lambda          (cfg_lambda),
    .rate_write      (rate_write),
    .rate            (rate)
  );

  // intra estimate, from the registers loaded at 33..51
  assign intra_start = front_active & (front_count == 7'(INTRA_START));

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      current_flat[64*j +: 64] = current_block[j];
    end
  end

  lae_intra u_intra (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .start      (intra_start),
    .cfg_lambda (cfg_lambda),
    .current    (current_flat),
    .top        (top_row),
    .left       (left_column),
    .done       (intra_done),
    .cost       (intra_cost)
  );

  // records
  assign result_now = back_active & (back_count == 6'(RESULT));
  assign record_load = intra_valid & inter_valid & (!rec_valid | rec_ready);

  lae_clock_gate u_intra_hold_gate (
    .clk         (clk),
    .enable      (intra_done | rst),
    .test_enable (scan_en),
    .gated_clk   (intra_hold_clk)
  );

  always_ff @(posedge intra_hold_clk) begin
    intra_hold <= intra_cost;
  end

  lae_clock_gate u_inter_gate (
    .clk         (clk),
    .enable      (result_now | rst),
    .test_enable (scan_en),
    .gated_clk   (inter_clk)
  );

  always_ff @(posedge inter_clk) begin
    inter_hold <= best_cost;
    inter_mvx <= refine_x0 + 7'(best_index);
    inter_mvy <= refine_dy + 6'(best_set);
  end

  lae_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (record_load | rst),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    record_intra <= intra_hold;
    record_inter <= inter_hold;
    record_mvx <= inter_mvx;
    record_mvy <= inter_mvy;
  end

  assign rec_data = {16'h0000, 8'(record_mvy), 8'(record_mvx), 1'b0, record_inter, 1'b0, record_intra};

  always_ff @(posedge clk) begin
    if (rst || pass_start) begin
      intra_valid <= 1'b0;
      inter_valid <= 1'b0;
      rec_valid <= 1'b0;
    end else begin
      if (intra_done) begin
        intra_valid <= 1'b1;
      end else if (record_load) begin
        intra_valid <= 1'b0;
      end
      if (result_now) begin
        inter_valid <= 1'b1;
      end else if (record_load) begin
        inter_valid <= 1'b0;
      end
      if (record_load) begin
        rec_valid <= 1'b1;
      end else if (rec_ready) begin
        rec_valid <= 1'b0;
      end
    end
  end

  // final vectors for the prediction, and the block counts
  lae_clock_gate u_count_gate (
    .clk         (clk),
    .enable      ((front_active & (front_count == 7'(SURROUND_LAST)))
                  | (back_active & (back_count == 6'(WINDOW_LAST))) | result_now | pass_start | rst),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (result_now) begin
      final_x[back_block_parity] <= refine_x0 + 7'(best_index);
      final_y[back_block_parity] <= refine_dy + 6'(best_set);
    end
  end

  always_ff @(posedge count_clk) begin
    if (rst || pass_start) begin
      free_blocks <= '0;
      read_blocks <= '0;
      vector_count <= '0;
    end else begin
      if (front_active && front_count == 7'(SURROUND_LAST)) begin
        read_blocks <= read_blocks + 16'd1;
      end
      if (back_active && back_count == 6'(WINDOW_LAST)) begin
        free_blocks <= free_blocks + 16'd1;
      end
      if (result_now) begin
        vector_count <= vector_count + 16'd1;
      end
    end
  end

  // assertions

  // The fetch unit counts a block's window as written once the groups that the block can read
  // are, so every refinement read must stay inside them: from -3 to 1 or 2 about bx >> 1 for an
  // even block, from -2 to 2 or 3 for an odd one, and for blocks 0 and 1 from -2, or -3 from 20
  // engines on, to 1 or 2.
  localparam int EVEN_HIGH = (ENGINES >= 18 && ENGINES <= 22) ? 2 : 1;
  localparam int ODD_HIGH = (ENGINES == 18) ? 3 : 2;
  localparam int HEAD_HIGH = (ENGINES >= 18) ? 2 : 1;
  localparam int HEAD_LOW = (ENGINES >= 20) ? -3 : -2;

  assign refine_offset = $signed(refine_entry[6:4]);

  always_comb begin
    if (back_head) begin
      window_reach = (refine_offset >= 3'(HEAD_LOW)) && (refine_offset <= 3'(HEAD_HIGH - 1));
    end else if (back_parity) begin
      window_reach = (refine_offset >= -3'sd2) && (refine_offset <= 3'(ODD_HIGH - 1));
    end else begin
      window_reach = (refine_offset >= -3'sd3) && (refine_offset <= 3'(EVEN_HIGH - 1));
    end
  end

  always_ff @(posedge clk) begin
    if (rst || front_start) begin
      rows_loaded <= '0;
    end else if (coarse_read_q && coarse_word_q == 2'(RING_WORDS - 1)) begin
      rows_loaded <= rows_loaded + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      intra_running <= 1'b0;
    end else if (intra_start) begin
      intra_running <= 1'b1;
    end else if (intra_done) begin
      intra_running <= 1'b0;
    end
  end

  // checks start once the reset has been low for three cycles. $past(!rst, 3)
  // is not true in the first three cycles either, so the reset synchronizer's
  // unknown power-up cycles are never checked.
  intra_inputs_held: assert property (@(posedge clk) disable iff (rst !== 1'b0) !$past(!rst, 3) ||
    !intra_running || !current_read_q || current_tag_q < 6'(SURROUND_FIRST));

  ring_row_loaded: assert property (@(posedge clk) disable iff (rst !== 1'b0) !$past(!rst, 3) ||
    !row_coarse_load || (5'(row_set) + 5'(row_index) < rows_loaded));

  coarse_result_on_time: assert property (@(posedge clk) disable iff (rst !== 1'b0) !$past(!rst, 3) ||
    !(back_active && back_count == 6'(REFINE_SETUP)) || coarse_done);

  block_filled: assert property (@(posedge clk) disable iff (rst !== 1'b0) !$past(!rst, 3) ||
    !front_start || fill_blocks > next_block);

  fine_result_on_time: assert property (@(posedge clk) disable iff (rst !== 1'b0) !$past(!rst, 3) ||
    !result_now || fine_done);

  window_read_in_reach: assert property (@(posedge clk) disable iff (rst !== 1'b0) !$past(!rst, 3) ||
    !(back_active && back_count == 6'(REFINE_SETUP)) || window_reach);

  one_window_read_a_row: assert property (@(posedge clk) disable iff (rst !== 1'b0) !$past(!rst, 3) ||
    !(window_read_q && back_count == 6'(WINDOW_FIRST + 1))
    || (align_select != '0 && (align_select & (align_select - 1'b1)) == '0));

  inter_hold_free: assert property (@(posedge clk) disable iff (rst !== 1'b0) !$past(!rst, 3) ||
    !result_now || !inter_valid || record_load);

  // a slot of the current memory is rewritten only after its block's last read
  current_slot_read: assert property (@(posedge clk) disable iff (rst !== 1'b0) !$past(!rst, 3) ||
    !(current_we && front_active && front_count <= 7'(SURROUND_LAST)
      && cur_wr_addr >= front_slot_base && cur_wr_addr < front_slot_base + 8'd40));

  block_counts_ordered: assert property (@(posedge clk) disable iff (rst !== 1'b0) !$past(!rst, 3) ||
    (free_blocks <= read_blocks && read_blocks <= next_block));

  intra_hold_free: assert property (@(posedge clk) disable iff (rst !== 1'b0) !$past(!rst, 3) ||
    !intra_done || !intra_valid || record_load);

endmodule
