module lae_fetch_drain (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         pass_start,
  input  logic         active,
  input  logic         pass_accumulate,
  input  logic [7:0]   pass_bw,
  input  logic [7:0]   pass_bh,
  input  logic [39:0]  pass_addr_c,

  input  logic         drain_valid,
  output logic         drain_ready,
  input  logic [7:0]   drain_row,
  input  logic [3:0]   drain_beat,
  input  logic [255:0] drain_data,

  output logic         existing_read,
  output logic [6:0]   existing_read_addr,
  input  logic         existing_granted,
  input  logic [63:0]  existing_data,
  input  logic [5:0]   existing_written,
  output logic [5:0]   existing_retired,

  output logic         aw_valid,
  output logic [39:0]  aw_addr,
  input  logic         aw_free,
  input  logic         write_room,

  output logic [3:0]   w_lane_load,
  output logic [255:0] w_lane_data,
  output logic         w_commit,
  output logic [31:0]  w_commit_strb,
  input  logic         w_free,

  output logic         done
);

  localparam logic [2:0] STATE_IDLE = 3'd0;
  localparam logic [2:0] STATE_READ = 3'd1;
  localparam logic [2:0] STATE_TAKE = 3'd2;
  localparam logic [2:0] STATE_ADDRESS = 3'd3;
  localparam logic [2:0] STATE_DATA = 3'd4;

  // existing values are read from words 80 to 127 of staging memory 0, four to a slot
  localparam logic [4:0] EXISTING_FIRST = 5'd20;
  localparam logic [4:0] EXISTING_LAST = 5'd31;

  // beats arrive row by row and are written back to back from C, rows being contiguous
  logic [2:0]  state;
  logic [5:0]  beat_count;
  logic [27:0] addr_page;
  logic [6:0]  addr_beat;
  logic        page_carry;
  logic [2:0]  read_word;
  logic        data_valid;
  logic [1:0]  data_word;
  logic [31:0] strb;
  logic        last_beat;
  logic        finished;
  logic [3:0]  row_beats;
  logic [7:0]  bh_last;
  logic [8:0]  lanes_left;
  logic [4:0]  existing_slot;

  // pass constants and the page part of the address
  logic page_clk;

  lae_clock_gate u_gate_page (
    .clk         (clk),
    .enable      (rst || pass_start || page_carry),
    .test_enable (scan_en),
    .gated_clk   (page_clk)
  );

  always_ff @(posedge page_clk) begin
    if (pass_start) begin
      row_beats <= 4'((pass_bw + 8'd15) >> 4);
      bh_last <= pass_bh - 8'd1;
    end
  end

  // beat counts, beat address and strobes
  logic take_clk;

  lae_clock_gate u_gate_take (
    .clk         (clk),
    .enable      (rst || pass_start || state == STATE_TAKE),
    .test_enable (scan_en),
    .gated_clk   (take_clk)
  );

  assign lanes_left = {1'b0, pass_bw} - {1'b0, drain_beat, 4'd0};

  always_ff @(posedge take_clk) begin
    if (rst || pass_start) begin
      beat_count <= 6'd0;
      existing_slot <= EXISTING_FIRST;
      finished <= 1'b0;
    end else begin
      beat_count <= beat_count + 6'd1;
      existing_slot <= (existing_slot == EXISTING_LAST) ? EXISTING_FIRST : existing_slot + 5'd1;
      if (last_beat) begin
        finished <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || pass_start) begin
      state <= STATE_IDLE;
      read_word <= 3'd0;
      data_valid <= 1'b0;
    end else begin
      data_valid <= existing_read && existing_granted;
      data_word <= read_word[1:0];
      case (state)
        STATE_IDLE: begin
          if (active && !finished && drain_valid && aw_free && w_free && write_room
              && (!pass_accumulate || existing_written != beat_count)) begin
            read_word <= 3'd0;
            state <= pass_accumulate ? STATE_READ : STATE_TAKE;
          end
        end
        STATE_READ: begin
          if (existing_granted) begin
            read_word <= read_word + 3'd1;
          end
          if (data_valid && data_word == 2'd3) begin
            state <= STATE_TAKE;
          end
        end
        STATE_TAKE: begin
          state <= STATE_ADDRESS;
        end
        STATE_ADDRESS: begin
          if (aw_free) begin
            state <= STATE_DATA;
          end
        end
        default: begin
          if (w_free && !w_commit) begin
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  // the page part of the address steps a cycle after the beat part wraps, long before the next beat
  always_ff @(posedge clk) begin
    if (pass_start) begin
      page_carry <= 1'b0;
    end else begin
      page_carry <= (state == STATE_TAKE) && (addr_beat == 7'h7f);
    end
  end

  always_ff @(posedge take_clk) begin
    if (pass_start) begin
      addr_beat <= pass_addr_c[11:5];
    end else if (state == STATE_TAKE) begin
      addr_beat <= addr_beat + 7'd1;
    end
  end

  always_ff @(posedge page_clk) begin
    if (pass_start) begin
      addr_page <= pass_addr_c[39:12];
    end else if (page_carry) begin
      addr_page <= addr_page + 28'd1;
    end
  end

  // lanes at or beyond bw keep their strobes low
  always_ff @(posedge take_clk) begin
    if (state == STATE_TAKE) begin
      for (int lane = 0; lane < 16; lane++) begin
        strb[2*lane +: 2] <= (lanes_left > 9'(lane)) ? 2'b11 : 2'b00;
      end
    end
  end

  assign last_beat = (drain_row == bh_last) && (drain_beat == row_beats - 4'd1);

  assign existing_read = (state == STATE_READ) && (read_word != 3'd4);
  assign existing_read_addr = {existing_slot, read_word[1:0]};
  assign existing_retired = beat_count;

  assign drain_ready = (state == STATE_TAKE);
  assign aw_valid = (state == STATE_TAKE);
  assign aw_addr = {addr_page, addr_beat, 5'd0};

  // saturating add of the existing values, four lanes a word
  logic [63:0] sum_word;
  logic [63:0] drain_word;

  // the drain word is picked as its existing word is read, a cycle before the add;
  // a clock gate takes the load enable off its 64 data inputs
  logic drain_word_clk;

  lae_clock_gate u_gate_drain_word (
    .clk         (clk),
    .enable      (existing_read && existing_granted || rst),
    .test_enable (scan_en),
    .gated_clk   (drain_word_clk)
  );

  always_ff @(posedge drain_word_clk) begin
    drain_word <= drain_data[64*read_word[1:0] +: 64];
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      logic [16:0] total;
      total = {1'b0, drain_word[16*lane +: 16]} + {1'b0, existing_data[16*lane +: 16]};
      sum_word[16*lane +: 16] = total[16] ? 16'hffff : total[15:0];
    end
  end

  always_comb begin
    w_lane_load = 4'd0;
    w_lane_data = drain_data;
    if (pass_accumulate) begin
      w_lane_load[data_word] = data_valid;
      w_lane_data = {4{sum_word}};
    end else begin
      w_lane_load = {4{state == STATE_TAKE}};
    end
  end

  assign w_commit = (state == STATE_ADDRESS) && aw_free;
  assign w_commit_strb = strb;
  assign done = finished && (state == STATE_IDLE);

  // drain beats come in row order, every beat of every row
  logic [7:0] expect_row;
  logic [3:0] expect_beat;

  always_ff @(posedge take_clk) begin
    if (rst || pass_start) begin
      expect_row <= 8'd0;
      expect_beat <= 4'd0;
    end else if (drain_valid && drain_ready) begin
      if (expect_beat == row_beats - 4'd1) begin
        expect_beat <= 4'd0;
        expect_row <= expect_row + 8'd1;
      end else begin
        expect_beat <= expect_beat + 4'd1;
      end
    end
  end

  // checks start once the reset has been low for three cycles. $past(!rst, 3)
  // is not true in the first three cycles either, so the reset synchronizer's
  // unknown power-up cycles are never checked.
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !$past(!rst, 3) || (!(drain_valid && drain_ready) || (drain_row == expect_row && drain_beat == expect_beat)));

endmodule
