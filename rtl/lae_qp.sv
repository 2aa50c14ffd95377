module lae_qp (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        pass_start,
  input  logic [1:0]  pass_kind,
  input  logic [7:0]  pass_bw,
  input  logic [7:0]  pass_bh,
  input  logic [7:0]  cfg_strength,
  input  logic [15:0] cfg_bits_per_cost,
  input  logic        qin_valid,
  output logic        qin_ready,
  input  logic [63:0] qin_record,
  input  logic [15:0] qin_q,
  input  logic        est_rec_valid,
  input  logic [63:0] est_rec_data,
  output logic        qres_valid,
  input  logic        qres_ready,
  output logic [63:0] qres_data,
  output logic [31:0] qp_budget,
  output logic        qp_done
);

  // LOGT[f] = floor(256 log2(1 + f/64) + 0.5)
  function automatic logic [7:0] logt(input logic [5:0] f);
    case (f)
      6'd0: logt = 8'd0;
      6'd1: logt = 8'd6;
      6'd2: logt = 8'd11;
      6'd3: logt = 8'd17;
      6'd4: logt = 8'd22;
      6'd5: logt = 8'd28;
      6'd6: logt = 8'd33;
      6'd7: logt = 8'd38;
      6'd8: logt = 8'd44;
      6'd9: logt = 8'd49;
      6'd10: logt = 8'd54;
      6'd11: logt = 8'd59;
      6'd12: logt = 8'd63;
      6'd13: logt = 8'd68;
      6'd14: logt = 8'd73;
      6'd15: logt = 8'd78;
      6'd16: logt = 8'd82;
      6'd17: logt = 8'd87;
      6'd18: logt = 8'd92;
      6'd19: logt = 8'd96;
      6'd20: logt = 8'd100;
      6'd21: logt = 8'd105;
      6'd22: logt = 8'd109;
      6'd23: logt = 8'd113;
      6'd24: logt = 8'd118;
      6'd25: logt = 8'd122;
      6'd26: logt = 8'd126;
      6'd27: logt = 8'd130;
      6'd28: logt = 8'd134;
      6'd29: logt = 8'd138;
      6'd30: logt = 8'd142;
      6'd31: logt = 8'd146;
      6'd32: logt = 8'd150;
      6'd33: logt = 8'd154;
      6'd34: logt = 8'd157;
      6'd35: logt = 8'd161;
      6'd36: logt = 8'd165;
      6'd37: logt = 8'd169;
      6'd38: logt = 8'd172;
      6'd39: logt = 8'd176;
      6'd40: logt = 8'd179;
      6'd41: logt = 8'd183;
      6'd42: logt = 8'd186;
      6'd43: logt = 8'd190;
      6'd44: logt = 8'd193;
      6'd45: logt = 8'd197;
      6'd46: logt = 8'd200;
      6'd47: logt = 8'd203;
      6'd48: logt = 8'd207;
      6'd49: logt = 8'd210;
      6'd50: logt = 8'd213;
      6'd51: logt = 8'd216;
      6'd52: logt = 8'd220;
      6'd53: logt = 8'd223;
      6'd54: logt = 8'd226;
      6'd55: logt = 8'd229;
      6'd56: logt = 8'd232;
      6'd57: logt = 8'd235;
      6'd58: logt = 8'd238;
      6'd59: logt = 8'd241;
      6'd60: logt = 8'd244;
      6'd61: logt = 8'd247;
      6'd62: logt = 8'd250;
      6'd63: logt = 8'd253;
      default: logt = 8'd0;
    endcase
  endfunction

  // bit length and the six bits below the leading one
  function automatic logic [10:0] log2_parts(input logic [16:0] value);
    logic [4:0]  length;
    logic [16:0] aligned;
    length = 5'd1;
    for (int i = 1; i < 17; i++) begin
      if (value[i]) begin
        length = 5'(i + 1);
      end
    end
    aligned = value << (5'd17 - length);
    return {length, aligned[15:10]};
  endfunction

  typedef enum logic [2:0] {
    IDLE,
    RUN,
    BUDGET,
    SUMS,
    TAKE
  } phase_t;

  phase_t      phase;
  logic        qp_mode;
  logic [7:0]  in_x;
  logic [7:0]  in_y;
  logic        in_done;
  logic        in_last;
  logic        take;
  logic        advance;
  logic [6:1]  stage_valid;
  logic        pack_full;
  logic        pack_last;
  logic        pack_move;

  assign in_last = in_x == pass_bw - 8'd1 && in_y == pass_bh - 8'd1;

  // the pipeline stalls only on registered state, so that qres_ready has no
  // combinational path to qin_ready
  assign advance = !(pack_full && qres_valid);
  assign qin_ready = phase == RUN && qp_mode && !in_done && advance;
  assign take = phase == RUN && !in_done && (qp_mode ? qin_valid && qin_ready : est_rec_valid);

  logic in_clk;

  lae_clock_gate u_gate_in (
    .clk         (clk),
    .enable      (take | pass_start | rst),
    .test_enable (scan_en),
    .gated_clk   (in_clk)
  );

  always_ff @(posedge in_clk) begin
    if (rst) begin
      in_x <= 8'd0;
      in_y <= 8'd0;
      in_done <= 1'b0;
    end else if (pass_start) begin
      in_x <= 8'd0;
      in_y <= 8'd0;
      in_done <= 1'b0;
    end else begin
      if (in_last) begin
        in_done <= 1'b1;
      end
      if (in_x == pass_bw - 8'd1) begin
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
    end else if (advance) begin
      stage_valid <= {stage_valid[5:3], stage_valid[2] && qp_mode, stage_valid[1], take};
    end
  end

  // stage 1, the input record
  logic        s1_clk;
  logic [15:0] s1_intra;
  logic [15:0] s1_inter;
  logic [15:0] s1_q;
  logic        s1_last;

  lae_clock_gate u_gate_s1 (
    .clk         (clk),
    .enable      (take | rst),
    .test_enable (scan_en),
    .gated_clk   (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_intra <= qp_mode ? qin_record[15:0] : est_rec_data[15:0];
    s1_inter <= qp_mode ? qin_record[31:16] : est_rec_data[31:16];
    s1_q <= qp_mode ? qin_q : 16'd0;
    s1_last <= in_last;
  end

  // intra', s and the summed terms
  logic [15:0] intra_floor;
  logic [15:0] sum_term;

  assign intra_floor = (s1_intra == 16'd0) ? 16'd1 : s1_intra;
  assign sum_term = qp_mode ? intra_floor : s1_intra;

  logic        s2_clk;
  logic [15:0] s2_sum_term;
  logic [15:0] s2_min_term;
  logic [16:0] s2_s;
  logic [15:0] s2_intra;
  logic        s2_last;

  lae_clock_gate u_gate_s2 (
    .clk         (clk),
    .enable      ((stage_valid[1] && advance) | rst),
    .test_enable (scan_en),
    .gated_clk   (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_sum_term <= sum_term;
    s2_min_term <= (s1_inter < sum_term) ? s1_inter : sum_term;
    s2_s <= {1'b0, intra_floor} + {1'b0, s1_q};
    s2_intra <= intra_floor;
    s2_last <= s1_last;
  end

  // sums need no saturation, because 240 x 135 blocks of at most 65,535 stay below 2^32
  logic        sums_clk;
  logic [31:0] sum_intra;
  logic [31:0] sum_min;

  lae_clock_gate u_gate_sums (
    .clk         (clk),
    .enable      ((stage_valid[2] && advance) | pass_start | rst),
    .test_enable (scan_en),
    .gated_clk   (sums_clk)
  );

  always_ff @(posedge sums_clk) begin
    if (rst || pass_start) begin
      sum_intra <= 32'd0;
      sum_min <= 32'd0;
    end else begin
      sum_intra <= sum_intra + 32'(s2_sum_term);
      sum_min <= sum_min + 32'(s2_min_term);
    end
  end

  // LOG2 operands
  logic        s3_clk;
  logic [10:0] s3_parts_s;
  logic [10:0] s3_parts_intra;
  logic        s3_last;

  lae_clock_gate u_gate_s3 (
    .clk         (clk),
    .enable      ((stage_valid[2] && qp_mode && advance) | rst),
    .test_enable (scan_en),
    .gated_clk   (s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    s3_parts_s <= log2_parts(s2_s);
    s3_parts_intra <= log2_parts({1'b0, s2_intra});
    s3_last <= s2_last;
  end

  // delta = LOG2(s) - LOG2(intra')
  logic [12:0] log_s;
  logic [12:0] log_intra;

  assign log_s = {s3_parts_s[10:6] - 5'd1, logt(s3_parts_s[5:0])};
  assign log_intra = {s3_parts_intra[10:6] - 5'd1, logt(s3_parts_intra[5:0])};

  logic        s4_clk;
  logic [12:0] s4_delta;
  logic        s4_last;

  lae_clock_gate u_gate_s4 (
    .clk         (clk),
    .enable      ((stage_valid[3] && advance) | rst),
    .test_enable (scan_en),
    .gated_clk   (s4_clk)
  );

  always_ff @(posedge s4_clk) begin
    s4_delta <= log_s - log_intra;
    s4_last <= s3_last;
  end

  // strength * delta in 8x4 pieces
  logic        s5_clk;
  logic [11:0] s5_part [3];
  logic [7:0]  s5_top;
  logic        s5_last;

  lae_clock_gate u_gate_s5 (
    .clk         (clk),
    .enable      ((stage_valid[4] && advance) | rst),
    .test_enable (scan_en),
    .gated_clk   (s5_clk)
  );

  always_ff @(posedge s5_clk) begin
    s5_part[0] <= cfg_strength * s4_delta[3:0];
    s5_part[1] <= cfg_strength * s4_delta[7:4];
    s5_part[2] <= cfg_strength * s4_delta[11:8];
    s5_top <= s4_delta[12] ? cfg_strength : 8'd0;
    s5_last <= s4_last;
  end

  logic [20:0] scaled;

  assign scaled = {9'd0, s5_part[0]} + {5'd0, s5_part[1], 4'd0} + {1'd0, s5_part[2], 8'd0} + {1'd0, s5_top, 12'd0};

  // bits 20:9 of the sum stay nets of their own, so that the offset step can
  // later be changed on metal layers with spare cells
  (* keep *) logic [11:0] scaled_top;

  assign scaled_top = scaled[20:9];

  // the offset is the scaled sum rounded to the nearest step and limited to 63
  logic [11:0] rounded;
  logic [6:0]  offset_next;

  assign rounded = {1'b0, scaled_top[11:1]} + {11'd0, scaled_top[0]};
  assign offset_next = (rounded > 12'd63) ? 7'd63 : rounded[6:0];

  logic       s6_clk;
  logic [6:0] s6_offset;
  logic       s6_last;

  lae_clock_gate u_gate_s6 (
    .clk         (clk),
    .enable      ((stage_valid[5] && advance) | rst),
    .test_enable (scan_en),
    .gated_clk   (s6_clk)
  );

  always_ff @(posedge s6_clk) begin
    s6_offset <= offset_next;
    s6_last <= s5_last;
  end

  // pack eight offsets a word, block k in byte k mod 8
  logic        pack_clk;
  logic        pack_write;
  logic        pack_close;
  logic [63:0] pack_data;
  logic [2:0]  pack_index;
  logic [7:0]  offset_byte;

  assign offset_byte = 8'd0 - {1'b0, s6_offset};
  assign pack_write = stage_valid[6] && advance;
  assign pack_close = pack_write && (pack_index == 3'd7 || s6_last);
  assign pack_move = pack_full && (!qres_valid || qres_ready);

  // the byte index shares the word's gated clock, so that both see the same edge
  lae_clock_gate u_gate_pack (
    .clk         (clk),
    .enable      (pack_write | pass_start | rst),
    .test_enable (scan_en),
    .gated_clk   (pack_clk)
  );

  always_ff @(posedge pack_clk) begin
    if (pack_write) begin
      if (pack_index == 3'd0) begin
        pack_data <= {56'd0, offset_byte};
      end else begin
        // decoded bytes, because Verilator simulates the Yosys netlist of an
        // indexed part-select write wrongly
        for (int k = 1; k < 8; k++) begin
          if (pack_index == 3'(k)) begin
            pack_data[8*k +: 8] <= offset_byte;
          end
        end
      end
    end
  end

  always_ff @(posedge pack_clk) begin
    if (rst || pass_start) begin
      pack_index <= 3'd0;
    end else if (pack_write) begin
      pack_index <= pack_close ? 3'd0 : pack_index + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || pass_start) begin
      pack_full <= 1'b0;
      pack_last <= 1'b0;
    end else begin
      if (pack_close) begin
        pack_full <= 1'b1;
        pack_last <= s6_last;
      end else if (pack_move) begin
        pack_full <= 1'b0;
      end
    end
  end

  // budget, bits_per_cost * sum min one bit a cycle, low bit first so that
  // the adder is 33 bits wide rather than 48
  logic        budget_clk;
  logic [31:0] budget_high;
  logic [15:0] budget_low;
  logic [32:0] budget_sum;
  logic [15:0] budget_bits;
  logic [4:0]  budget_count;
  logic        budget_begin;

  assign budget_begin = phase == RUN && qp_mode && pack_move && pack_last;

  lae_clock_gate u_gate_budget (
    .clk         (clk),
    .enable      (budget_begin | phase == BUDGET | rst),
    .test_enable (scan_en),
    .gated_clk   (budget_clk)
  );

`ifdef LAE_1GHZ
  // carry select on the upper half, because a ripple over 33 bits misses
  // the 1 ns cycle. The set low bits of the carry one sum act as its carry in.
  logic [31:0] budget_addend;
  logic [16:0] budget_sum_low;
  logic [16:0] budget_sum_carry_zero;
  logic [17:0] budget_sum_carry_one;

  assign budget_addend = budget_bits[0] ? sum_min : 32'd0;
  assign budget_sum_low = {1'b0, budget_high[15:0]} + {1'b0, budget_addend[15:0]};
  assign budget_sum_carry_zero = {1'b0, budget_high[31:16]} + {1'b0, budget_addend[31:16]};
  assign budget_sum_carry_one = {1'b0, budget_high[31:16], 1'b1} + {1'b0, budget_addend[31:16], 1'b1};
  assign budget_sum = {budget_sum_low[16] ? budget_sum_carry_one[17:1] : budget_sum_carry_zero, budget_sum_low[15:0]};
`else
  assign budget_sum = {1'b0, budget_high} + (budget_bits[0] ? {1'b0, sum_min} : 33'd0);
`endif

  always_ff @(posedge budget_clk) begin
    if (budget_begin) begin
      budget_high <= 32'd0;
      budget_low <= 16'd0;
      budget_bits <= cfg_bits_per_cost;
    end else begin
      budget_high <= budget_sum[32:1];
      budget_low <= {budget_sum[0], budget_low[15:1]};
      budget_bits <= {1'b0, budget_bits[15:1]};
    end
  end

  // saturation in a cycle of its own after sixteen steps
  always_ff @(posedge budget_clk) begin
    if (rst) begin
      budget_count <= 5'd0;
      qp_budget <= 32'd0;
    end else if (budget_begin) begin
      budget_count <= 5'd0;
    end else begin
      budget_count <= budget_count + 5'd1;
      if (budget_count == 5'd16) begin
        qp_budget <= (|budget_high[31:24]) ? 32'hffffffff : {budget_high[23:0], budget_low[15:8]};
      end
    end
  end

  // pass phases and the result register
  logic        out_clk;
  logic        out_load;
  logic        sums_load;

  assign sums_load = phase == SUMS && (!qres_valid || qres_ready);
  assign out_load = pack_move || sums_load;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= IDLE;
      qp_mode <= 1'b0;
      qp_done <= 1'b0;
    end else begin
      qp_done <= (phase == TAKE && qres_ready) || (pass_start && pass_kind == 2'd2);
      case (phase)
        IDLE: begin
          if (pass_start && (pass_kind == 2'd1 || pass_kind == 2'd3)) begin
            phase <= RUN;
            qp_mode <= pass_kind == 2'd3;
          end
        end
        RUN: begin
          if (budget_begin) begin
            phase <= BUDGET;
          end else if (!qp_mode && stage_valid[2] && s2_last) begin
            phase <= SUMS;
          end
        end
        BUDGET: begin
          if (budget_count == 5'd16) begin
            phase <= SUMS;
          end
        end
        SUMS: begin
          if (sums_load) begin
            phase <= TAKE;
          end
        end
        default: begin
          if (qres_ready) begin
            phase <= IDLE;
          end
        end
      endcase
    end
  end

  lae_clock_gate u_gate_out (
    .clk         (clk),
    .enable      (out_load | rst),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    qres_data <= pack_move ? pack_data : {sum_min, sum_intra};
  end

  always_ff @(posedge clk) begin
    if (rst || pass_start) begin
      qres_valid <= 1'b0;
    end else if (out_load) begin
      qres_valid <= 1'b1;
    end else if (qres_ready) begin
      qres_valid <= 1'b0;
    end
  end

endmodule
