module lae_prop_amount (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [7:1]  stage_valid,
  input  logic [15:0] intra,
  input  logic [15:0] inter,
  input  logic [15:0] q,
  output logic [15:0] amount
);

  // reciprocal table for m = 128..255, built at elaboration
  function automatic logic [2047:0] recip_table();
    logic [2047:0] table_bits;
    for (int m = 128; m < 256; m++) begin
      table_bits[16*(m-128) +: 16] = 16'(((1 << 22) + m / 2) / m);
    end
    return table_bits;
  endfunction

  localparam logic [2047:0] RECIP = recip_table();

  logic [7:2] stage_clk;

  for (genvar k = 2; k <= 7; k++) begin : g_gate
    lae_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_valid[k-1] | rst),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[k])
    );
  end

  logic        clock_amount;

  lae_clock_gate u_gate_amount (
    .clk         (clk),
    .enable      (stage_valid[7] | rst),
    .test_enable (scan_en),
    .gated_clk   (clock_amount)
  );

  // intra', diff, bit length and mantissa
  logic [15:0] intra_floor;
  logic [16:0] intra_less_inter;
  logic [4:0]  intra_length;
  logic [15:0] intra_aligned;

  assign intra_floor = (intra == 16'd0) ? 16'd1 : intra;
  assign intra_less_inter = {1'b0, intra_floor} - {1'b0, inter};

  always_comb begin
    intra_length = 5'd1;
    for (int i = 1; i < 16; i++) begin
      if (intra_floor[i]) begin
        intra_length = 5'(i + 1);
      end
    end
  end

  assign intra_aligned = intra_floor << (5'd16 - intra_length);

  logic [15:0] s2_diff;
  logic [4:0]  s2_length;
  logic [6:0]  s2_index;
  logic [16:0] s2_sum;

  always_ff @(posedge stage_clk[2]) begin
    s2_diff <= intra_less_inter[16] ? 16'd0 : intra_less_inter[15:0];
    s2_length <= intra_length;
    s2_index <= intra_aligned[14:8];
    s2_sum <= {1'b0, intra_floor} + {1'b0, q};
  end

  // reciprocal
  logic [15:0] s3_diff;
  logic [4:0]  s3_length;
  logic [15:0] s3_recip;
  logic [16:0] s3_sum;

  always_ff @(posedge stage_clk[3]) begin
    s3_diff <= s2_diff;
    s3_length <= s2_length;
    s3_recip <= RECIP[16*s2_index +: 16];
    s3_sum <= s2_sum;
  end

  // diff * RECIP[m] as four 8x8 products
  logic [15:0] s4_low_low;
  logic [15:0] s4_low_high;
  logic [15:0] s4_high_low;
  logic [15:0] s4_high_high;
  logic [4:0]  s4_length;
  logic [16:0] s4_sum;

  always_ff @(posedge stage_clk[4]) begin
    s4_low_low <= s3_diff[7:0] * s3_recip[7:0];
    s4_low_high <= s3_diff[7:0] * s3_recip[15:8];
    s4_high_low <= s3_diff[15:8] * s3_recip[7:0];
    s4_high_high <= s3_diff[15:8] * s3_recip[15:8];
    s4_length <= s3_length;
    s4_sum <= s3_sum;
  end

  logic [31:0] s5_product;
  logic [4:0]  s5_length;
  logic [16:0] s5_sum;

  always_ff @(posedge stage_clk[5]) begin
    s5_product <= {16'd0, s4_low_low} + {8'd0, s4_low_high, 8'd0} + {8'd0, s4_high_low, 8'd0} + {s4_high_high, 16'd0};
    s5_length <= s4_length;
    s5_sum <= s4_sum;
  end

  // frac
  logic [31:0] product_scaled;

  assign product_scaled = s5_product >> s5_length;

  logic [14:0] s6_frac;
  logic [16:0] s6_sum;

  always_ff @(posedge stage_clk[6]) begin
    s6_frac <= (|product_scaled[31:14]) ? 15'd16384 : {1'b0, product_scaled[13:0]};
    s6_sum <= s5_sum;
  end

  // (intra' + q) * frac as four partial products
  logic [15:0] s7_low_low;
  logic [14:0] s7_low_high;
  logic [16:0] s7_high_low;
  logic [15:0] s7_high_high;

  always_ff @(posedge stage_clk[7]) begin
    s7_low_low <= s6_sum[7:0] * s6_frac[7:0];
    s7_low_high <= s6_sum[7:0] * s6_frac[14:8];
    s7_high_low <= s6_sum[16:8] * s6_frac[7:0];
    s7_high_high <= s6_sum[16:8] * s6_frac[14:8];
  end

  logic [31:0] weighted;

  assign weighted = {16'd0, s7_low_low} + {9'd0, s7_low_high, 8'd0} + {7'd0, s7_high_low, 8'd0} + {s7_high_high, 16'd0};

  always_ff @(posedge clock_amount) begin
    amount <= (|weighted[31:30]) ? 16'hffff : weighted[29:14];
  end

endmodule
