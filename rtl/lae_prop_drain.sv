module lae_prop_drain (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         clear,
  input  logic [7:0]   frame_width,
  input  logic [7:0]   final_rows,
  output logic [7:0]   drained_rows,
  output logic [3:0]   bank_request,
  output logic [2:0]   bank_slot,
  output logic [4:0]   bank_column [4],
  output logic [7:0]   bank_address [4],
  output logic [3:0]   bank_slot_clear,
  input  logic [3:0]   bank_word_valid,
  input  logic [3:0]   bank_port_free,
  input  logic [63:0]  bank_rdata [4],
  output logic         drain_valid,
  input  logic         drain_ready,
  output logic [7:0]   drain_row,
  output logic [3:0]   drain_beat,
  output logic [255:0] drain_data
);

  // side 0 is the memory of even block columns and side 1 that of odd ones,
  // both of the parity of the row being read. A beat takes two words of each.
  logic [3:0] beats;
  logic [4:0] words;
  logic [7:0] read_row;
  logic       parity;
  logic       row_open;
  logic       row_complete;
  logic [1:0][4:0] pointer;
  logic [1:0][7:0] address;
  logic [7:0] next_row;
  logic [7:0] next_base;

  assign words = {beats, 1'b0};
  assign parity = read_row[0];
  assign row_open = read_row < final_rows;
  assign row_complete = row_open && pointer[0] == words && pointer[1] == words;
  assign next_row = read_row + 8'd1;
  assign next_base = 8'(next_row[3:1]) * 8'd30;
  assign drained_rows = read_row;

  // beat assembly, also the output register
  logic [63:0] half_data [2][2];
  logic        half_full [2][2];
  logic        issued [2];
  logic        issued_zero [2];
  logic        issued_half [2];
  logic        issued_parity [2];
  logic        taken;
  logic        half_free [2];
  logic        want [2];
  logic        word_valid [2];
  logic        port_free [2];
  logic        go [2];

  assign drain_valid = half_full[0][0] && half_full[0][1] && half_full[1][0] && half_full[1][1];
  assign taken = drain_valid && drain_ready;

  for (genvar j = 0; j < 2; j++) begin : g_side
    assign word_valid[j] = bank_word_valid[{parity, 1'(j)}];
    assign port_free[j] = bank_port_free[{parity, 1'(j)}];
    assign half_free[j] = !half_full[j][pointer[j][0]] && !(issued[j] && issued_half[j] == pointer[j][0]);
    assign want[j] = row_open && pointer[j] != words && half_free[j];
    assign go[j] = want[j] && (!word_valid[j] || port_free[j]);
  end

  for (genvar m = 0; m < 4; m++) begin : g_bank
    assign bank_request[m] = want[m % 2] && parity == 1'(m / 2);
    assign bank_column[m] = pointer[m % 2];
    assign bank_address[m] = address[m % 2];
    assign bank_slot_clear[m] = row_complete && parity == 1'(m / 2);
  end

  assign bank_slot = read_row[3:1];

  // read pointers
  logic read_clk;

  lae_clock_gate u_gate_read (
    .clk         (clk),
    .enable      (rst || clear || row_complete || want[0] || want[1]),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (rst || clear) begin
      read_row <= 8'd0;
      for (int j = 0; j < 2; j++) begin
        pointer[j] <= 5'd0;
        address[j] <= 8'd0;
      end
    end else begin
      if (row_complete) begin
        read_row <= next_row;
      end
      for (int j = 0; j < 2; j++) begin
        if (row_complete) begin
          pointer[j] <= 5'd0;
          address[j] <= next_base;
        end else if (go[j]) begin
          pointer[j] <= pointer[j] + 5'd1;
          address[j] <= address[j] + 8'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 2; j++) begin
      if (rst || clear) begin
        issued[j] <= 1'b0;
      end else begin
        issued[j] <= go[j];
      end
    end
  end

  always_ff @(posedge read_clk) begin
    for (int j = 0; j < 2; j++) begin
      if (go[j]) begin
        issued_zero[j] <= !word_valid[j];
        issued_half[j] <= pointer[j][0];
        issued_parity[j] <= parity;
      end
    end
  end

  // fill halves from the memory read of the cycle before
  for (genvar j = 0; j < 2; j++) begin : g_fill
    for (genvar h = 0; h < 2; h++) begin : g_half
      logic        half_clk;
      logic        fill;
      logic [63:0] data;

      assign fill = issued[j] && issued_half[j] == 1'(h);

      lae_clock_gate u_gate (
        .clk         (clk),
        .enable      (fill | rst),
        .test_enable (scan_en),
        .gated_clk   (half_clk)
      );

      always_ff @(posedge half_clk) begin
        data <= issued_zero[j] ? 64'd0 : bank_rdata[{issued_parity[j], 1'(j)}];
      end

      assign half_data[j][h] = data;

      always_ff @(posedge clk) begin
        if (rst || clear || taken) begin
          half_full[j][h] <= 1'b0;
        end else if (fill) begin
          half_full[j][h] <= 1'b1;
        end
      end
    end
  end

  // output beat
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      drain_data[16*i +: 16] = half_data[i % 2][i / 8][16*((i / 2) % 4) +: 16];
    end
  end

  // beats a row and the beat on the port
  logic beat_clk;

  lae_clock_gate u_gate_beat (
    .clk         (clk),
    .enable      (rst || clear || taken),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    if (rst) begin
      beats <= 4'd1;
    end else if (clear) begin
      beats <= 4'((9'(frame_width) + 9'd15) >> 4);
    end
  end

  always_ff @(posedge beat_clk) begin
    if (rst || clear) begin
      drain_row <= 8'd0;
      drain_beat <= 4'd0;
    end else if (drain_beat == beats - 4'd1) begin
      drain_row <= drain_row + 8'd1;
      drain_beat <= 4'd0;
    end else begin
      drain_beat <= drain_beat + 4'd1;
    end
  end

  // checks start once the reset has been low for three cycles. $past(!rst, 3)
  // is not true in the first three cycles either, so the reset synchronizer's
  // unknown power-up cycles are never checked.

  // final rows only, strictly in order
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !$past(!rst, 3) ||
    !drain_valid || (drain_row < final_rows && drain_row <= read_row));

  assert property (@(posedge clk) disable iff (rst !== 1'b0) !$past(!rst, 3) ||
    !$past(taken) ||
    (drain_row == $past(drain_row) && drain_beat == $past(drain_beat) + 4'd1) ||
    (drain_row == $past(drain_row) + 8'd1 && drain_beat == 4'd0 && $past(drain_beat) == beats - 4'd1));

  // each word read belongs to the beat on the port
  for (genvar j = 0; j < 2; j++) begin : g_check
    assert property (@(posedge clk) disable iff (rst !== 1'b0) !$past(!rst, 3) ||
      !go[j] || (drain_row == read_row && drain_beat == pointer[j][4:1]));
  end

endmodule
