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

  input  logic         existing_valid,
  input  logic [255:0] existing_values,
  output logic         existing_take,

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

  localparam logic [1:0] STATE_IDLE = 2'd0;
  localparam logic [1:0] STATE_TAKE = 2'd1;
  localparam logic [1:0] STATE_ADDRESS = 2'd2;
  localparam logic [1:0] STATE_DATA = 2'd3;

  // beats arrive row by row and are written back to back from C, rows being contiguous
  logic [1:0]  state;
  logic [27:0] addr_page;
  logic [6:0]  addr_beat;
  logic        page_carry;
  logic [31:0] strb;
  logic        last_beat;
  logic        finished;
  logic [3:0]  row_beats;
  logic [7:0]  bh_last;
  logic [8:0]  lanes_left;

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
      finished <= 1'b0;
    end else if (last_beat) begin
      finished <= 1'b1;
    end
  end

  // an accumulating beat is taken only once the stream holds its existing values
  always_ff @(posedge clk) begin
    if (rst || pass_start) begin
      state <= STATE_IDLE;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (active && !finished && drain_valid && aw_free && w_free && write_room
              && (!pass_accumulate || existing_valid)) begin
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

  assign existing_take = (state == STATE_TAKE) && pass_accumulate;

  assign drain_ready = (state == STATE_TAKE);
  assign aw_valid = (state == STATE_TAKE);
  assign aw_addr = {addr_page, addr_beat, 5'd0};

  // saturating add of the existing values
  logic [255:0] sum_data;

  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      logic [16:0] total;
      total = {1'b0, drain_data[16*lane +: 16]} + {1'b0, existing_values[16*lane +: 16]};
      sum_data[16*lane +: 16] = total[16] ? 16'hffff : total[15:0];
    end
  end

  assign w_lane_load = {4{state == STATE_TAKE}};
  assign w_lane_data = pass_accumulate ? sum_data : drain_data;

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
