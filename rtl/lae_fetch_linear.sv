module lae_fetch_linear #(
  parameter int BURST = 8
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         start,
  input  logic         enable,
  input  logic [39:0]  base,
  input  logic [5:0]   row_beats,
  input  logic [7:0]   rows_last,
  input  logic [5:0]   capacity,
  input  logic [5:0]   retired,
  input  logic         single,

  output logic         ar_valid,
  output logic [39:0]  ar_addr,
  output logic [3:0]   ar_len,
  input  logic         ar_grant
);

  // Bursts of up to BURST beats (8 at most) that stay inside a row and a 4 KB page, issued
  // while the ring has room. Counts are modulo 64, which is enough for rings of up to 63 beats.
  logic        running;
  logic [27:0] addr_page;
  logic [6:0]  addr_beat;
  logic        page_carry;
  logic [7:0]  row;
  logic [5:0]  beat;
  logic [5:0]  issued;
  logic        length_valid;
  logic [3:0]  length;
  logic        candidate_valid;
  logic [5:0]  row_left;
  logic [7:0]  page_left;
  logic [3:0]  length_next;
  logic [5:0]  in_flight;

  assign row_left = row_beats - beat;
  assign page_left = 8'd128 - {1'b0, addr_beat};
  assign in_flight = issued - retired;

  always_comb begin
    length_next = single ? 4'd1 : 4'(BURST);
    if (row_left < {2'd0, length_next}) begin
      length_next = row_left[3:0];
    end
    if (page_left < {4'd0, length_next}) begin
      length_next = page_left[3:0];
    end
  end

  logic grant_clk;

  lae_clock_gate u_grant_gate (
    .clk         (clk),
    .enable      (rst || start || ar_grant),
    .test_enable (scan_en),
    .gated_clk   (grant_clk)
  );

  always_ff @(posedge grant_clk) begin
    if (rst || start) begin
      running <= start && enable;
      row <= 8'd0;
      beat <= 6'd0;
      issued <= 6'd0;
    end else begin
      issued <= issued + {2'd0, length};
      if (beat + {2'd0, length} == row_beats) begin
        beat <= 6'd0;
        row <= row + 8'd1;
        if (row == rows_last) begin
          running <= 1'b0;
        end
      end else begin
        beat <= beat + {2'd0, length};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start || ar_grant) begin
      length_valid <= 1'b0;
      candidate_valid <= 1'b0;
    end else if (running && !length_valid) begin
      length <= length_next;
      length_valid <= 1'b1;
    end else if (length_valid && !candidate_valid) begin
      candidate_valid <= ({1'b0, capacity} >= {1'b0, in_flight} + {3'd0, length});
    end
  end

  // a burst never crosses 4 KB, so the page part steps a cycle after the beat part wraps,
  // before the next candidate is ready
  always_ff @(posedge grant_clk) begin
    if (start) begin
      addr_beat <= base[11:5];
    end else if (ar_grant) begin
      addr_beat <= addr_beat + {3'd0, length};
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      page_carry <= 1'b0;
    end else begin
      page_carry <= ar_grant && ({1'b0, addr_beat} + {4'd0, length} == 8'd128);
    end
  end

  logic page_clk;

  lae_clock_gate u_page_gate (
    .clk         (clk),
    .enable      (rst || start || page_carry),
    .test_enable (scan_en),
    .gated_clk   (page_clk)
  );

  always_ff @(posedge page_clk) begin
    if (start) begin
      addr_page <= base[39:12];
    end else if (page_carry) begin
      addr_page <= addr_page + 28'd1;
    end
  end

  assign ar_valid = candidate_valid;
  assign ar_addr = {addr_page, addr_beat, 5'd0};
  assign ar_len = length - 4'd1;

endmodule
