module lae_prop (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         pass_start,
  input  logic [1:0]   pass_kind,
  input  logic [7:0]   pass_bw,
  input  logic [7:0]   pass_bh,
  input  logic         pin_valid,
  output logic         pin_ready,
  input  logic [63:0]  pin_record,
  input  logic [15:0]  pin_q,
  output logic         drain_valid,
  input  logic         drain_ready,
  output logic [7:0]   drain_row,
  output logic [3:0]   drain_beat,
  output logic [255:0] drain_data
);

  logic        start;
  logic        in_active;
  logic [7:0]  in_x;
  logic [7:0]  in_y;
  logic        in_row_end;
  logic        in_last;
  logic        row_wait;
  logic [3:0]  bank_room;
  logic        transfer;
  logic [7:1]  stage_valid;
  logic [2:0]  cycle;
  logic [7:0]  final_rows;
  logic [7:0]  drained_rows;

  assign start = pass_start && pass_kind == 2'd2;
  assign in_row_end = in_x == pass_bw - 8'd1;
  assign in_last = in_row_end && in_y == pass_bh - 8'd1;

  // row s + 4, the last row that source row s reaches, shares its band words
  // with row s - 12, so the first block of row s waits until row s - 12 has
  // been drained completely.
  assign row_wait = in_x == 8'd0 && {1'b0, drained_rows} + 9'd11 < {1'b0, in_y};
  assign pin_ready = in_active && !row_wait && &bank_room;
  assign transfer = pin_valid && pin_ready;

  // input position
  logic in_clk;

  lae_clock_gate u_gate_in (
    .clk         (clk),
    .enable      (transfer | start | rst),
    .test_enable (scan_en),
    .gated_clk   (in_clk)
  );

  always_ff @(posedge in_clk) begin
    if (rst) begin
      in_active <= 1'b0;
      in_x <= 8'd0;
      in_y <= 8'd0;
    end else if (start) begin
      in_active <= 1'b1;
      in_x <= 8'd0;
      in_y <= 8'd0;
    end else begin
      if (in_last) begin
        in_active <= 1'b0;
      end
      if (in_row_end) begin
        in_x <= 8'd0;
        in_y <= in_y + 8'd1;
      end else begin
        in_x <= in_x + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
      cycle <= 3'd0;
    end else begin
      stage_valid <= {stage_valid[6:1], transfer};
      cycle <= cycle + 3'd1;
    end
  end

  // stage 1, the transferred block
  logic              s1_clk;
  logic [15:0]       s1_intra;
  logic [15:0]       s1_inter;
  logic signed [7:0] s1_mvx;
  logic signed [7:0] s1_mvy;
  logic [15:0]       s1_q;
  logic [7:0]        s1_x;
  logic [7:0]        s1_y;
  logic              s1_row_start;
  logic              s1_last;

  lae_clock_gate u_gate_s1 (
    .clk         (clk),
    .enable      (transfer | rst),
    .test_enable (scan_en),
    .gated_clk   (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_intra <= pin_record[15:0];
    s1_inter <= pin_record[31:16];
    s1_mvx <= pin_record[39:32];
    s1_mvy <= pin_record[47:40];
    s1_q <= pin_q;
    s1_x <= in_x;
    s1_y <= in_y;
    s1_row_start <= in_x == 8'd0 && in_y >= 8'd5;
    s1_last <= in_last;
  end

  // vector clamp and the top-left target
  logic signed [7:0] mvx_clamped;
  logic signed [7:0] mvy_clamped;

  assign mvx_clamped = (s1_mvx < -8'sd48) ? -8'sd48 : (s1_mvx > 8'sd47) ? 8'sd47 : s1_mvx;
  assign mvy_clamped = (s1_mvy < -8'sd25) ? -8'sd25 : (s1_mvy > 8'sd25) ? 8'sd25 : s1_mvy;

  logic              s2_clk;
  logic signed [8:0] s2_rbx;
  logic signed [8:0] s2_rby;
  logic [2:0]        s2_fx;
  logic [2:0]        s2_fy;
  logic              s2_row_start;
  logic              s2_last;

  lae_clock_gate u_gate_s2 (
    .clk         (clk),
    .enable      (stage_valid[1] | rst),
    .test_enable (scan_en),
    .gated_clk   (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_rbx <= {1'b0, s1_x} + {{4{mvx_clamped[7]}}, mvx_clamped[7:3]};
    s2_rby <= {1'b0, s1_y} + {{4{mvy_clamped[7]}}, mvy_clamped[7:3]};
    s2_fx <= mvx_clamped[2:0];
    s2_fy <= mvy_clamped[2:0];
    s2_row_start <= s1_row_start;
    s2_last <= s1_last;
  end

  // row r is final once no update of source rows up to r + 4 is pending. The
  // drain uses a memory only in a cycle t that no update uses, and an update
  // still waiting then was scheduled at t - 5 or later, so row r may be read
  // from five cycles after the first block of source row r + 5 is scheduled.
  // The last block of the pass releases every row six cycles after its own
  // schedule.
  logic       s3_row_start;
  logic       s3_last;
  logic [4:1] final_start_delay;
  logic [5:1] final_last_delay;

  always_ff @(posedge clk) begin
    if (rst) begin
      s3_row_start <= 1'b0;
      s3_last <= 1'b0;
      final_start_delay <= '0;
      final_last_delay <= '0;
    end else begin
      s3_row_start <= stage_valid[2] && s2_row_start;
      s3_last <= stage_valid[2] && s2_last;
      final_start_delay <= {final_start_delay[3:1], s3_row_start};
      final_last_delay <= {final_last_delay[4:1], s3_last};
    end
  end

  logic final_clk;

  lae_clock_gate u_gate_final (
    .clk         (clk),
    .enable      (final_last_delay[5] | final_start_delay[4] | start | rst),
    .test_enable (scan_en),
    .gated_clk   (final_clk)
  );

  always_ff @(posedge final_clk) begin
    if (rst || start) begin
      final_rows <= 8'd0;
    end else if (final_last_delay[5]) begin
      final_rows <= pass_bh;
    end else begin
      final_rows <= final_rows + 8'd1;
    end
  end

  // amount
  logic [15:0] s8_amount;

  lae_prop_amount u_amount (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .stage_valid (stage_valid[7:1]),
    .intra       (s1_intra),
    .inter       (s1_inter),
    .q           (s1_q),
    .amount      (s8_amount)
  );

  // band memories
  logic [3:0]  drain_request;
  logic [2:0]  drain_slot;
  logic [4:0]  drain_column [4];
  logic [7:0]  drain_address [4];
  logic [3:0]  drain_slot_clear;
  logic [3:0]  drain_word_valid;
  logic [3:0]  drain_port_free;
  logic [3:0]  sram_ce;
  logic [3:0]  sram_we;
  logic [7:0]  sram_addr [4];
  logic [63:0] sram_wdata [4];
  logic [63:0] sram_rdata [4];

  for (genvar m = 0; m < 4; m++) begin : g_bank
    lae_prop_bank #(
      .COLUMN_PARITY (1'(m % 2)),
      .ROW_PARITY    (1'(m / 2))
    ) u_bank (
      .clk              (clk),
      .rst              (rst),
      .scan_en          (scan_en),
      .clear            (start),
      .frame_width      (pass_bw),
      .frame_height     (pass_bh),
      .cycle            (cycle),
      .stage_valid      (stage_valid[3:1]),
      .s2_rbx           (s2_rbx),
      .s2_rby           (s2_rby),
      .s2_fx            (s2_fx),
      .s2_fy            (s2_fy),
      .s8_amount        (s8_amount),
      .room             (bank_room[m]),
      .drain_request    (drain_request[m]),
      .drain_slot       (drain_slot),
      .drain_column     (drain_column[m]),
      .drain_address    (drain_address[m]),
      .drain_slot_clear (drain_slot_clear[m]),
      .drain_word_valid (drain_word_valid[m]),
      .drain_port_free  (drain_port_free[m]),
      .final_rows       (final_rows),
      .drained_rows     (drained_rows),
      .sram_ce          (sram_ce[m]),
      .sram_we          (sram_we[m]),
      .sram_addr        (sram_addr[m]),
      .sram_wdata       (sram_wdata[m]),
      .sram_rdata       (sram_rdata[m])
    );
  end

  lae_sram_256x64 u_band_mem0 (
    .clk          (clk),
    .clock_enable (sram_ce[0]),
    .test_enable  (scan_en),
    .ce           (sram_ce[0]),
    .we           (sram_we[0]),
    .addr         (sram_addr[0]),
    .wdata        (sram_wdata[0]),
    .rdata        (sram_rdata[0])
  );

  lae_sram_256x64 u_band_mem1 (
    .clk          (clk),
    .clock_enable (sram_ce[1]),
    .test_enable  (scan_en),
    .ce           (sram_ce[1]),
    .we           (sram_we[1]),
    .addr         (sram_addr[1]),
    .wdata        (sram_wdata[1]),
    .rdata        (sram_rdata[1])
  );

  lae_sram_256x64 u_band_mem2 (
    .clk          (clk),
    .clock_enable (sram_ce[2]),
    .test_enable  (scan_en),
    .ce           (sram_ce[2]),
    .we           (sram_we[2]),
    .addr         (sram_addr[2]),
    .wdata        (sram_wdata[2]),
    .rdata        (sram_rdata[2])
  );

  lae_sram_256x64 u_band_mem3 (
    .clk          (clk),
    .clock_enable (sram_ce[3]),
    .test_enable  (scan_en),
    .ce           (sram_ce[3]),
    .we           (sram_we[3]),
    .addr         (sram_addr[3]),
    .wdata        (sram_wdata[3]),
    .rdata        (sram_rdata[3])
  );

  // drain
  lae_prop_drain u_drain (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .clear           (start),
    .frame_width     (pass_bw),
    .final_rows      (final_rows),
    .drained_rows    (drained_rows),
    .bank_request    (drain_request),
    .bank_slot       (drain_slot),
    .bank_column     (drain_column),
    .bank_address    (drain_address),
    .bank_slot_clear (drain_slot_clear),
    .bank_word_valid (drain_word_valid),
    .bank_port_free  (drain_port_free),
    .bank_rdata      (sram_rdata),
    .drain_valid     (drain_valid),
    .drain_ready     (drain_ready),
    .drain_row       (drain_row),
    .drain_beat      (drain_beat),
    .drain_data      (drain_data)
  );

endmodule
