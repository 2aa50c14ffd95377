module lae_fetch_current (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         pass_start,
  input  logic         active,
  input  logic [7:0]   pass_bw,
  input  logic [7:0]   pass_bh,
  input  logic [15:0]  pass_stride,
  input  logic [39:0]  pass_addr_a,
  input  logic [15:0]  read_count,

  output logic         ar_valid,
  output logic [39:0]  ar_addr,
  output logic [3:0]   ar_len,
  input  logic         ar_grant,

  input  logic         r_valid,
  input  logic [255:0] r_data,
  output logic         r_pop,

  output logic         cur_wr_valid,
  input  logic         cur_wr_ready,
  output logic [7:0]   cur_wr_addr,
  output logic [63:0]  cur_wr_data,

  output logic [15:0]  fill,
  output logic         done
);

  // Blocks are fetched in pairs (2m - 1, 2m), pair 0 being block 0 alone. A pair's 24
  // surround columns start 4 or 20 bytes into a beat, so its rows take 1.5 beats on
  // average where single blocks would take 2.

  // pass constants
  logic        constant_clk;
  logic [7:0]  bw;
  logic [7:0]  bh;
  logic [10:0] frame_last;
  logic [10:0] stride_beats;
  logic [10:0] row_limit;

  lae_clock_gate u_constant_gate (
    .clk         (clk),
    .enable      (rst || pass_start),
    .test_enable (scan_en),
    .gated_clk   (constant_clk)
  );

  always_ff @(posedge constant_clk) begin
    bw <= pass_bw;
    bh <= pass_bh;
    frame_last <= {pass_bw, 3'd0} - 11'd1;
    stride_beats <= pass_stride[15:5];
    row_limit <= {pass_bh, 3'd0} - 11'd2;
  end

  // read side: 16 surround rows a pair, one or two beats a row
  logic [6:0]  next_pair;
  logic [7:0]  next_by;
  logic [15:0] next_row_base;
  logic        read_finished;
  logic        pair_load;
  logic [7:0]  next_first;
  logic [7:0]  next_last;
  logic        next_row_end;
  logic [10:0] first_column;
  logic [10:0] last_column;
  logic [1:0]  pre_age;
  logic        pre_valid;
  logic [15:0] pre_last;
  logic [15:0] pre_free_need;
  logic [10:0] pre_coloff;
  logic        pre_two;
  logic        pre_row_start;

  logic        pre_pass_end;
  logic signed [11:0] pre_y0;
  logic        next_clk;

  assign next_first = (next_pair == 7'd0) ? 8'd0 : {next_pair, 1'b0} - 8'd1;
  assign next_last = ({next_pair, 1'b0} > bw - 8'd1) ? bw - 8'd1 : {next_pair, 1'b0};
  assign next_row_end = ({next_pair, 1'b1} >= bw);
  assign first_column = (next_pair == 7'd0) ? 11'd0 : {next_first, 3'd0} - 11'd4;
  assign last_column = ({next_last, 3'd0} + 11'd11 > frame_last) ? frame_last : {next_last, 3'd0} + 11'd11;

  assign pre_valid = (pre_age == 2'd2);

  // the prefetched values take two cycles to follow a new pair
  lae_clock_gate u_next_gate (
    .clk         (clk),
    .enable      (rst || pass_start || pair_load || !pre_valid),
    .test_enable (scan_en),
    .gated_clk   (next_clk)
  );

  always_ff @(posedge next_clk) begin
    if (rst || pass_start || pair_load) begin
      pre_age <= 2'd0;
    end else begin
      pre_age <= pre_age + 2'd1;
    end
  end

  // a pair may be written once the blocks six before it, which held its slots, have made their
  // last current-memory read, so read_count must reach its last block less five
  always_ff @(posedge clk) begin
    pre_last <= next_row_base + {8'd0, next_last};
    pre_free_need <= (pre_last > 16'd5) ? pre_last - 16'd5 : 16'd0;
    pre_coloff <= {first_column[10:5], 5'd0};
    pre_two <= (last_column[10:5] != first_column[10:5]);
    pre_row_start <= (next_pair == 7'd0);
    pre_pass_end <= next_row_end && (next_by == bh - 8'd1);
    pre_y0 <= $signed({1'b0, next_by, 3'd0}) - 12'sd4;
  end

  always_ff @(posedge next_clk) begin
    if (rst || pass_start) begin
      next_pair <= 7'd0;
      next_by <= 8'd0;
      next_row_base <= 16'd0;
      read_finished <= 1'b0;
    end else if (pair_load) begin
      read_finished <= pre_pass_end;
      if (next_row_end) begin
        next_pair <= 7'd0;
        next_by <= next_by + 8'd1;
        next_row_base <= next_row_base + {8'd0, bw};
      end else begin
        next_pair <= next_pair + 7'd1;
      end
    end
  end

  logic              pair_active;
  logic [3:0]        pair_row;
  logic signed [11:0] pair_y;
  logic [39:0]       pair_addr;
  logic [39:0]       pair_row_addr;
  logic              pair_two;
  logic              pair_part;
  logic [39:0]       top_addr;
  logic [39:0]       next_top_addr;
  logic [39:0]       pair_top;
  logic              row_step;
  logic              split;
  logic [23:0]       high;
`ifdef LAE_1GHZ
  // the increment and decrement stay nets of their own, or synthesis folds the
  // carry's select back into one 24-bit adder behind the low sum
  (* keep *) logic [23:0] high_up;
  (* keep *) logic [23:0] high_down;
`else
  logic [23:0]       high_up;
  logic [23:0]       high_down;
`endif
  logic [23:0]       row_high;
  logic [23:0]       row_high_up;
  logic [11:0]       low_split;
  logic [11:0]       low_down;
  logic [12:0]       low_down_back;
  logic [11:0]       low_back;
  logic [11:0]       row_low_down;
  logic [39:0]       addr_split;
  logic [39:0]       addr_down;
  logic [39:0]       addr_down_back;
  logic [39:0]       addr_back;
  logic [39:0]       row_addr_down;
  logic              pair_clk;
  logic              top_clk;

  assign pair_load = active && !read_finished && !pair_active && pre_valid && (read_count >= pre_free_need);
  assign pair_top = pre_row_start ? next_top_addr : top_addr;
  assign row_step = (pair_y >= 12'sd0) && (pair_y <= $signed({1'b0, row_limit}));

  // a two-beat row that would cross 4 KB goes out as two single beats
  assign split = pair_two && !pair_part && (pair_addr[11:5] == 7'h7f);

  // Every candidate address is summed in parallel and the walk only selects.
  // The steps are whole beats below 64 KB, so each sum covers bits 15:5 and
  // its carry picks bits 39:16 from the address, its increment or its
  // decrement, which keeps the 24-bit carry out of the walk's cycle.
  assign high = pair_addr[39:16];
`ifdef LAE_1GHZ
  // The increment and decrement take their carries from groups of six bits,
  // because synthesis leaves the adders as ripple chains.
  always_comb begin
    logic [3:0] group_ones;
    logic [3:0] group_zeros;
    logic       ones_below;
    logic       zeros_below;

    for (int group = 0; group < 4; group++) begin
      group_ones[group] = &high[6*group +: 6];
      group_zeros[group] = ~|high[6*group +: 6];
    end
    for (int group = 0; group < 4; group++) begin
      for (int bit_index = 0; bit_index < 6; bit_index++) begin
        ones_below = 1'b1;
        zeros_below = 1'b1;
        for (int lower = 0; lower < group; lower++) begin
          ones_below = ones_below && group_ones[lower];
          zeros_below = zeros_below && group_zeros[lower];
        end
        for (int lower = 0; lower < bit_index; lower++) begin
          ones_below = ones_below && high[6*group + lower];
          zeros_below = zeros_below && !high[6*group + lower];
        end
        high_up[6*group + bit_index] = high[6*group + bit_index] ^ ones_below;
        high_down[6*group + bit_index] = high[6*group + bit_index] ^ zeros_below;
      end
    end
  end
`else
  assign high_up = high + 24'd1;
  assign high_down = high - 24'd1;
`endif
  assign row_high = pair_row_addr[39:16];
  assign row_high_up = row_high + 24'd1;

  assign low_split = {1'b0, pair_addr[15:5]} + 12'd1;
  assign low_down = {1'b0, pair_addr[15:5]} + {1'b0, stride_beats};
  assign low_down_back = {2'b00, pair_addr[15:5]} + {2'b00, stride_beats} - 13'd1;
  assign low_back = {1'b0, pair_addr[15:5]} - 12'd1;
  assign row_low_down = {1'b0, pair_row_addr[15:5]} + {1'b0, stride_beats};

`ifdef LAE_1GHZ
  // high part select
  logic        high_step_up;
  logic        high_step_down;
  logic [23:0] high_next;

  always_comb begin
    high_step_up = 1'b0;
    high_step_down = 1'b0;
    if (split) begin
      high_step_up = low_split[11];
    end else if (row_step && pair_part) begin
      high_step_up = low_down_back[11] && !low_down_back[12];
      high_step_down = low_down_back[12];
    end else if (row_step) begin
      high_step_up = low_down[11];
    end else if (pair_part) begin
      high_step_down = low_back[11];
    end
  end

  assign high_next = high_step_up ? high_up : (high_step_down ? high_down : high);

  assign addr_split = {high_next, low_split[10:0], pair_addr[4:0]};
  assign addr_down = {high_next, low_down[10:0], pair_addr[4:0]};
  assign addr_down_back = {high_next, low_down_back[10:0], pair_addr[4:0]};
  assign addr_back = {high_next, low_back[10:0], pair_addr[4:0]};
`else
  assign addr_split = {low_split[11] ? high_up : high, low_split[10:0], pair_addr[4:0]};
  assign addr_down = {low_down[11] ? high_up : high, low_down[10:0], pair_addr[4:0]};
  assign addr_down_back = {low_down_back[12] ? high_down : (low_down_back[11] ? high_up : high),
                           low_down_back[10:0], pair_addr[4:0]};
  assign addr_back = {low_back[11] ? high_down : high, low_back[10:0], pair_addr[4:0]};
`endif
  assign row_addr_down = {row_low_down[11] ? row_high_up : row_high, row_low_down[10:0], pair_row_addr[4:0]};

  lae_clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (rst || pass_start || pair_load || ar_grant),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    if (rst || pass_start) begin
      pair_active <= 1'b0;
    end else if (pair_load) begin
      pair_active <= 1'b1;
    end else if (ar_grant && !split && pair_row == 4'd15) begin
      pair_active <= 1'b0;
    end
  end

  // the walk passes row 8by + 4 at step 8, which starts the next block row
  lae_clock_gate u_top_gate (
    .clk         (clk),
    .enable      (rst || pass_start || (pair_load && pre_row_start) || (pair_active && pair_row == 4'd8)),
    .test_enable (scan_en),
    .gated_clk   (top_clk)
  );

  always_ff @(posedge top_clk) begin
    if (pass_start) begin
      top_addr <= pass_addr_a;
      next_top_addr <= pass_addr_a;
    end else begin
      if (pair_load && pre_row_start) begin
        top_addr <= next_top_addr;
      end
      if (pair_active && pair_row == 4'd8) begin
        next_top_addr <= pair_row_addr;
      end
    end
  end

  always_ff @(posedge pair_clk) begin
    if (pair_load) begin
      pair_row <= 4'd0;
      pair_y <= pre_y0;
      pair_addr <= pair_top + {29'd0, pre_coloff};
      pair_row_addr <= pair_top;
      pair_two <= pre_two;
      pair_part <= 1'b0;
    end else if (ar_grant) begin
      if (split) begin
        pair_part <= 1'b1;
        pair_addr <= addr_split;
      end else begin
        pair_part <= 1'b0;
        pair_row <= pair_row + 4'd1;
        pair_y <= pair_y + 12'sd1;
        if (row_step) begin
          pair_addr <= pair_part ? addr_down_back : addr_down;
          pair_row_addr <= row_addr_down;
        end else if (pair_part) begin
          pair_addr <= addr_back;
        end
      end
    end
  end

  assign ar_valid = pair_active;
  assign ar_addr = pair_addr;
  assign ar_len = (pair_two && !pair_part && !split) ? 4'd1 : 4'd0;

  // write side
  logic [6:0]  write_pair;
  logic [7:0]  write_by;
  logic [2:0]  write_slot;
  logic        write_left;
  logic        write_right;
  logic        write_two;
  logic        write_left_edge;
  logic        write_first_last;
  logic        write_second_last;
  logic        write_pass_end;
  logic [3:0]  write_row;
  logic        write_phase;
  logic        write_finished;
  logic        pair_end;
  logic [6:0]  advance_pair;
  logic [7:0]  advance_by;
  logic        write_row_end;
  logic [7:0]  advance_first;
  logic [7:0]  advance_last;
  logic [10:0] advance_first_column;
  logic [10:0] advance_last_column;
  logic [2:0]  slot_step;
  logic        write_clk;

  assign write_row_end = ({write_pair, 1'b1} >= bw);
  assign advance_pair = write_row_end ? 7'd0 : write_pair + 7'd1;
  assign advance_by = write_row_end ? write_by + 8'd1 : write_by;
  assign advance_first = (advance_pair == 7'd0) ? 8'd0 : {advance_pair, 1'b0} - 8'd1;
  assign advance_last = ({advance_pair, 1'b0} > bw - 8'd1) ? bw - 8'd1 : {advance_pair, 1'b0};
  assign advance_first_column = (advance_pair == 7'd0) ? 11'd0 : {advance_first, 3'd0} - 11'd4;
  assign advance_last_column = ({advance_last, 3'd0} + 11'd11 > frame_last) ? frame_last
                               : {advance_last, 3'd0} + 11'd11;
  assign slot_step = {2'd0, write_left} + {2'd0, write_right};

  lae_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (rst || pass_start || r_pop),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (rst || pass_start) begin
      write_pair <= 7'd0;
      write_by <= 8'd0;
      write_slot <= 3'd0;
      write_left <= 1'b0;
      write_right <= 1'b1;
      write_two <= 1'b0;
      write_left_edge <= 1'b1;
      write_first_last <= 1'b0;
      write_second_last <= (pass_bw == 8'd1);
      write_pass_end <= (pass_bw == 8'd1) && (pass_bh == 8'd1);
      write_row <= 4'd0;
      write_phase <= 1'b0;
      write_finished <= 1'b0;
    end else if (write_two && !write_phase) begin
      write_phase <= 1'b1;
    end else begin
      write_phase <= 1'b0;
      write_row <= write_row + 4'd1;
      if (pair_end) begin
        write_finished <= write_pass_end;
        write_pair <= advance_pair;
        write_by <= advance_by;
        write_slot <= (write_slot + slot_step >= 3'd6) ? write_slot + slot_step - 3'd6 : write_slot + slot_step;
        write_left <= (advance_pair != 7'd0);
        write_right <= ({advance_pair, 1'b0} <= bw - 8'd1);
        write_two <= (advance_last_column[10:5] != advance_first_column[10:5]);
        write_left_edge <= (advance_pair == 7'd0);
        write_first_last <= ({advance_pair, 1'b0} > bw - 8'd1);
        write_second_last <= ({advance_pair, 1'b0} == bw - 8'd1);
        write_pass_end <= ({advance_pair, 1'b1} >= bw) && (advance_by == bh - 8'd1);
      end
    end
  end

  assign pair_end = (write_row == 4'd15);

  // first beat of a two-beat row: keep bytes 20 to 31
  logic [95:0] hold;
  logic        hold_clk;
  logic        first_part;

  assign first_part = write_two && !write_phase;

  lae_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (rst || (r_pop && first_part)),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold <= r_data[255:160];
  end

  // pair row: 24 pixels from column 16m - 12, edges repeated
  logic [191:0] row_pixels;
  logic [191:0] aligned;

  always_comb begin
    if (write_pair[0]) begin
      aligned = r_data[223:32];
    end else begin
      aligned = {r_data[95:0], write_two ? hold : r_data[255:160]};
    end
    row_pixels = aligned;
    if (write_left_edge) begin
      row_pixels[95:64] = {4{aligned[103:96]}};
    end
    if (write_first_last) begin
      row_pixels[127:96] = {4{aligned[95:88]}};
    end
    if (write_second_last) begin
      row_pixels[191:160] = {4{aligned[159:152]}};
    end
  end

  // Two row registers: the waiting row and the row whose words are going out. The SAD
  // array reads only words 6 to 24 and the coarse rows of a slot, so surround rows 0 to 2
  // and 13 to 15 and the right half of row 12 are fetched for the coarse blocks but never
  // written, which keeps the current port below two thirds busy at T = 80.
  logic         wait_valid;
  logic [191:0] wait_data;
  logic [3:0]   wait_index;
  logic [2:0]   wait_slot;
  logic         wait_left;
  logic         wait_right;
  logic         wait_pass_end;
  logic         wait_clk;
  logic         wait_load;
  logic [5:0]   wait_steps;
  logic         wait_half0;
  logic         wait_half1;
  logic         row_valid;
  logic [191:0] row_data;
  logic [3:0]   row_index;
  logic [2:0]   row_slot;
  logic         row_left;
  logic         row_right;
  logic [5:0]   row_steps;
  logic         row_pass_end;
  logic         row_clk;
  logic         row_load;
  logic         row_final;
  logic [2:0]   word_step;
  logic         word_load;
  logic         word_valid;
  logic [1:0]   word_blocks;
  logic         word_pass_end;
  logic         word_clk;

  // steps: left block halves, right block halves, left coarse row, right coarse row
  assign wait_half0 = (wait_index >= 4'd3) && (wait_index <= 4'd12);
  assign wait_half1 = (wait_index >= 4'd3) && (wait_index <= 4'd11);
  assign wait_steps = {wait_right && wait_index[0], wait_left && wait_index[0],
                       wait_right && wait_half1, wait_right && wait_half0,
                       wait_left && wait_half1, wait_left && wait_half0};

  always_comb begin
    word_step = 3'd5;
    for (int step = 4; step >= 0; step--) begin
      if (row_steps[step]) begin
        word_step = 3'(step);
      end
    end
  end

  assign row_final = ((row_steps & (row_steps - 6'd1)) == 6'd0);
  assign word_load = row_valid && (!word_valid || cur_wr_ready);
  assign row_load = wait_valid && (!row_valid || (word_load && row_final));
  assign r_pop = r_valid && active && !write_finished && (first_part || !wait_valid || row_load);
  assign wait_load = r_pop && !first_part;

  lae_clock_gate u_wait_gate (
    .clk         (clk),
    .enable      (rst || wait_load),
    .test_enable (scan_en),
    .gated_clk   (wait_clk)
  );

  always_ff @(posedge wait_clk) begin
    wait_data <= row_pixels;
    wait_index <= write_row;
    wait_slot <= write_slot;
    wait_left <= write_left;
    wait_right <= write_right;
    wait_pass_end <= write_pass_end && pair_end;
  end

  lae_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (rst || row_load),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_data <= wait_data;
    row_index <= wait_index;
    row_slot <= wait_slot;
    row_left <= wait_left;
    row_right <= wait_right;
    row_pass_end <= wait_pass_end;
  end

  always_ff @(posedge clk) begin
    if (rst || pass_start) begin
      wait_valid <= 1'b0;
      row_valid <= 1'b0;
      row_steps <= 6'd0;
    end else begin
      if (wait_load) begin
        wait_valid <= 1'b1;
      end else if (row_load) begin
        wait_valid <= 1'b0;
      end
      if (row_load) begin
        row_valid <= (wait_steps != 6'd0);
        row_steps <= wait_steps;
      end else if (word_load) begin
        if (row_final) begin
          row_valid <= 1'b0;
        end
        row_steps[word_step] <= 1'b0;
      end
    end
  end

  // pair sums of an even row, taken as it moves up, for the coarse rows of the odd row after it
  logic [9:0]  even_sums [12];
  logic        even_sums_clk;
  logic [63:0] coarse_left;
  logic [63:0] coarse_right;

  lae_clock_gate u_even_sums_gate (
    .clk         (clk),
    .enable      (rst || (row_load && !wait_index[0])),
    .test_enable (scan_en),
    .gated_clk   (even_sums_clk)
  );

  always_ff @(posedge even_sums_clk) begin
    for (int pixel = 0; pixel < 12; pixel++) begin
      even_sums[pixel] <= {2'd0, wait_data[16*pixel +: 8]} + {2'd0, wait_data[16*pixel+8 +: 8]} + 10'd2;
    end
  end

  always_comb begin
    for (int pixel = 0; pixel < 8; pixel++) begin
      logic [9:0] left_total;
      logic [9:0] right_total;
      left_total = even_sums[pixel] + {2'd0, row_data[16*pixel +: 8]} + {2'd0, row_data[16*pixel+8 +: 8]};
      right_total = even_sums[pixel+4] + {2'd0, row_data[16*pixel+64 +: 8]} + {2'd0, row_data[16*pixel+72 +: 8]};
      coarse_left[8*pixel +: 8] = left_total[9:2];
      coarse_right[8*pixel +: 8] = right_total[9:2];
    end
  end

  // slot bases: the left block's slot, then the next one round the ring of six
  logic [2:0] right_slot;
  logic [7:0] left_base;
  logic [7:0] right_base;

  assign right_slot = !row_left ? row_slot : ((row_slot == 3'd5) ? 3'd0 : row_slot + 3'd1);

  always_comb begin
    case (row_slot)
      3'd1: left_base = 8'd40;
      3'd2: left_base = 8'd80;
      3'd3: left_base = 8'd120;
      3'd4: left_base = 8'd160;
      3'd5: left_base = 8'd200;
      default: left_base = 8'd0;
    endcase
    case (right_slot)
      3'd1: right_base = 8'd40;
      3'd2: right_base = 8'd80;
      3'd3: right_base = 8'd120;
      3'd4: right_base = 8'd160;
      3'd5: right_base = 8'd200;
      default: right_base = 8'd0;
    endcase
  end

  lae_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (rst || word_load),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    case (word_step)
      3'd0: begin
        cur_wr_data <= row_data[63:0];
        cur_wr_addr <= left_base + {3'd0, row_index, 1'b0};
      end
      3'd1: begin
        cur_wr_data <= row_data[127:64];
        cur_wr_addr <= left_base + {3'd0, row_index, 1'b1};
      end
      3'd2: begin
        cur_wr_data <= row_data[127:64];
        cur_wr_addr <= right_base + {3'd0, row_index, 1'b0};
      end
      3'd3: begin
        cur_wr_data <= row_data[191:128];
        cur_wr_addr <= right_base + {3'd0, row_index, 1'b1};
      end
      3'd4: begin
        cur_wr_data <= coarse_left;
        cur_wr_addr <= left_base + {5'd4, row_index[3:1]};
      end
      default: begin
        cur_wr_data <= coarse_right;
        cur_wr_addr <= right_base + {5'd4, row_index[3:1]};
      end
    endcase
    word_blocks <= (row_final && row_index == 4'd15) ? {1'b0, row_left} + {1'b0, row_right} : 2'd0;
    word_pass_end <= row_final && row_pass_end;
  end

  always_ff @(posedge clk) begin
    if (rst || pass_start) begin
      word_valid <= 1'b0;
    end else if (word_load) begin
      word_valid <= 1'b1;
    end else if (cur_wr_ready) begin
      word_valid <= 1'b0;
    end
  end

  // most words add no block, so the count is clocked only for those that do
  logic fill_clk;

  lae_clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (rst || pass_start || (word_valid && cur_wr_ready && (word_blocks != 2'd0 || word_pass_end))),
    .test_enable (scan_en),
    .gated_clk   (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    if (rst || pass_start) begin
      fill <= 16'd0;
      done <= 1'b0;
    end else begin
      fill <= fill + {14'd0, word_blocks};
      if (word_pass_end) begin
        done <= 1'b1;
      end
    end
  end

  assign cur_wr_valid = word_valid;

  // checks start once the reset has been low for three cycles. $past(!rst, 3)
  // is not true in the first three cycles either, so the reset synchronizer's
  // unknown power-up cycles are never checked.
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !$past(!rst, 3) || (!ar_grant || ar_valid));

endmodule
