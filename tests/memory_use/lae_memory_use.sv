module lae_memory_use #(
  parameter int ENGINES = 16
) (
  input logic clk,
  input logic rst,
  input logic pass_start
);

  // Every enabled cycle of a memory is a read or a write. A write is used when it
  // stores data that the design needs, a read when the consumer named for its memory
  // below takes the read data at the read latency and keeps it. Whatever is left of
  // the enabled cycles is wasted.
  localparam int MEMORIES = 10;
  localparam int STAGE0 = 0;
  localparam int STAGE1 = 1;
  localparam int BAND0 = 2;
  localparam int COARSE = 6;
  localparam int CURRENT = 7;
  localparam int WINDOW0 = 8;
  localparam int SEGMENT_BYTES = ENGINES + 7;
  localparam int SHIFTS = 26 - ENGINES;

  localparam string NAMES [MEMORIES] = '{
    "u_fetch.u_stage_mem0", "u_fetch.u_stage_mem1",
    "u_prop.u_band_mem0", "u_prop.u_band_mem1", "u_prop.u_band_mem2", "u_prop.u_band_mem3",
    "u_sad.u_coarse_mem", "u_sad.u_cur_mem", "u_sad.u_win_mem0", "u_sad.u_win_mem1"
  };

  // memory pins
  logic [MEMORIES-1:0] enable;
  logic [MEMORIES-1:0] write;
  logic [MEMORIES-1:0] read;

  assign enable[STAGE0] = u_fetch.u_stage_mem0.ce === 1'b1;
  assign enable[STAGE1] = u_fetch.u_stage_mem1.ce === 1'b1;
  assign enable[BAND0] = u_prop.u_band_mem0.ce === 1'b1;
  assign enable[BAND0 + 1] = u_prop.u_band_mem1.ce === 1'b1;
  assign enable[BAND0 + 2] = u_prop.u_band_mem2.ce === 1'b1;
  assign enable[BAND0 + 3] = u_prop.u_band_mem3.ce === 1'b1;
  assign enable[COARSE] = u_sad.u_coarse_mem.ce === 1'b1;
  assign enable[CURRENT] = u_sad.u_cur_mem.ce === 1'b1;
  assign enable[WINDOW0] = u_sad.u_win_mem0.ce === 1'b1;
  assign enable[WINDOW0 + 1] = u_sad.u_win_mem1.ce === 1'b1;

  assign write[STAGE0] = enable[STAGE0] && u_fetch.u_stage_mem0.we === 1'b1;
  assign write[STAGE1] = enable[STAGE1] && u_fetch.u_stage_mem1.we === 1'b1;
  assign write[BAND0] = enable[BAND0] && u_prop.u_band_mem0.we === 1'b1;
  assign write[BAND0 + 1] = enable[BAND0 + 1] && u_prop.u_band_mem1.we === 1'b1;
  assign write[BAND0 + 2] = enable[BAND0 + 2] && u_prop.u_band_mem2.we === 1'b1;
  assign write[BAND0 + 3] = enable[BAND0 + 3] && u_prop.u_band_mem3.we === 1'b1;
  assign write[COARSE] = enable[COARSE] && u_sad.u_coarse_mem.we === 1'b1;
  assign write[CURRENT] = enable[CURRENT] && u_sad.u_cur_mem.we === 1'b1;
  assign write[WINDOW0] = enable[WINDOW0] && u_sad.u_win_mem0.we === 1'b1;
  assign write[WINDOW0 + 1] = enable[WINDOW0 + 1] && u_sad.u_win_mem1.we === 1'b1;

  assign read = enable & ~write;

  // gate enables
  logic [MEMORIES-1:0] gate_open;

  assign gate_open[STAGE0] = u_fetch.u_stage_mem0.clock_enable === 1'b1;
  assign gate_open[STAGE1] = u_fetch.u_stage_mem1.clock_enable === 1'b1;
  assign gate_open[BAND0] = u_prop.u_band_mem0.clock_enable === 1'b1;
  assign gate_open[BAND0 + 1] = u_prop.u_band_mem1.clock_enable === 1'b1;
  assign gate_open[BAND0 + 2] = u_prop.u_band_mem2.clock_enable === 1'b1;
  assign gate_open[BAND0 + 3] = u_prop.u_band_mem3.clock_enable === 1'b1;
  assign gate_open[COARSE] = u_sad.u_coarse_mem.clock_enable === 1'b1;
  assign gate_open[CURRENT] = u_sad.u_cur_mem.clock_enable === 1'b1;
  assign gate_open[WINDOW0] = u_sad.u_win_mem0.clock_enable === 1'b1;
  assign gate_open[WINDOW0 + 1] = u_sad.u_win_mem1.clock_enable === 1'b1;

  logic [MEMORIES-1:0] read_q;
  logic [6:0]          stage_addr_q [2];
  logic                in_reset;
  logic                fault;
  logic                fault_done;

  assign in_reset = rst !== 1'b0;

  initial begin
    fault = $test$plusargs("memory_use_fault");
    fault_done = 1'b0;
  end

  longint enabled [MEMORIES];
  longint writes [MEMORIES];
  longint wider [MEMORIES];
  longint cycles;

  // The fault counts one idle cycle of the current memory as enabled.
  always @(posedge clk) begin
    cycles <= cycles + 1;
    for (int m = 0; m < MEMORIES; m++) begin
      enabled[m] <= enabled[m] + longint'(enable[m]);
      writes[m] <= writes[m] + longint'(write[m]);
      wider[m] <= wider[m] + longint'(gate_open[m] && !enable[m]);
    end
    if (fault && !fault_done && !in_reset && !enable[CURRENT]) begin
      enabled[CURRENT] <= enabled[CURRENT] + 1;
      fault_done <= 1'b1;
    end
    read_q <= read;
    stage_addr_q[0] <= u_fetch.u_stage_mem0.addr;
    stage_addr_q[1] <= u_fetch.u_stage_mem1.addr;
  end

  // staging memories
  // A write is used only when a used read takes the word afterwards, because the
  // memories only buffer beats between the AXI port and the units. A read is used when
  // it takes a word written since the last pass start and not read since, and its
  // consumer keeps the word:
  // - memory 0, estimate pass: the record writer loads it into a lane of the AXI write
  //   register in the next cycle, and that beat is committed with the lane's strobes on
  // - memory 0, propagate and QP passes: the feeder loads it into its output queue in the
  //   next cycle as the record of an even block, or the stream loads it into its register
  //   of existing values in the next cycle, and the drain beat that takes the register
  //   loads it into a lane of the write register, committed with strobes on
  // - memory 1, estimate pass: the coarse queue loads it into its output queue in the next
  //   cycle
  // - memory 1, propagate and QP passes: the feeder loads it into its output queue in the
  //   next cycle as the record of an odd block or as the value word of a group of four
  logic [127:0] live [2];
  logic         lane_pending [4];
  logic [6:0]   lane_addr [4];
  logic         existing_pending [4];
  logic [6:0]   existing_addr [4];
  longint       stage_read_used [2];
  longint       stage_write_used [2];
  longint       stage_orphan;

  logic         feed_capture;
  logic         record_capture;
  logic         existing_capture;
  logic         queue_capture;
  logic [1:0]   lane_capture;
  logic         lane_capture_valid;

  assign feed_capture = u_fetch.u_stream.read_valid === 1'b1;
  assign record_capture = u_fetch.u_record.read_valid === 1'b1;
  assign existing_capture = u_fetch.u_stream.existing_data_valid === 1'b1;
  assign queue_capture = u_fetch.u_window.queue_data_valid === 1'b1;
  assign lane_capture_valid = record_capture;
  assign lane_capture = u_fetch.u_record.read_lane;

  always @(posedge clk) begin
    if (pass_start === 1'b1) begin
      live[0] <= '0;
      live[1] <= '0;
      for (int lane = 0; lane < 4; lane++) begin
        lane_pending[lane] <= 1'b0;
        existing_pending[lane] <= 1'b0;
      end
    end else begin
      automatic logic [127:0] live0 = live[0];
      automatic logic [127:0] live1 = live[1];
      automatic logic         pending [4] = lane_pending;
      automatic logic         held [4] = existing_pending;
      automatic longint       used0 = 0;
      automatic longint       used1 = 0;
      automatic longint       orphans = 0;

      // memory 0, captures of the read of the cycle before
      if (feed_capture && u_fetch.u_stream.read_memory === 1'b0) begin
        if (!read_q[STAGE0]) begin
          orphans++;
        end else if (live0[stage_addr_q[0]]) begin
          live0[stage_addr_q[0]] = 1'b0;
          used0++;
        end
      end
      if (lane_capture_valid) begin
        if (!read_q[STAGE0] || u_fetch.w_lane_load[lane_capture] !== 1'b1) begin
          orphans++;
        end else begin
          pending[lane_capture] = 1'b1;
          lane_addr[lane_capture] <= stage_addr_q[0];
        end
      end
      if (existing_capture) begin
        if (!read_q[STAGE0]) begin
          orphans++;
        end else begin
          held[u_fetch.u_stream.existing_data_word] = 1'b1;
          existing_addr[u_fetch.u_stream.existing_data_word] <= stage_addr_q[0];
        end
      end

      // an accumulating drain beat takes the register of existing values into the lanes
      if (u_fetch.u_drain.existing_take === 1'b1) begin
        for (int lane = 0; lane < 4; lane++) begin
          pending[lane] = held[lane];
          lane_addr[lane] <= existing_addr[lane];
          held[lane] = 1'b0;
        end
      end

      // write beat committed, lanes without strobes dropped
      if (u_fetch.w_commit === 1'b1) begin
        for (int lane = 0; lane < 4; lane++) begin
          automatic logic [6:0] address = (lane_capture_valid && lane_capture == 2'(lane)) ? stage_addr_q[0] : lane_addr[lane];
          if (pending[lane] && u_fetch.w_commit_strb[8*lane +: 8] != 8'd0 && live0[address]) begin
            live0[address] = 1'b0;
            used0++;
          end
          pending[lane] = 1'b0;
        end
      end

      // memory 1
      if ((feed_capture && (u_fetch.u_stream.read_memory === 1'b1 || u_fetch.u_stream.read_new_word === 1'b1))
          || queue_capture) begin
        if (!read_q[STAGE1]) begin
          orphans++;
        end else if (live1[stage_addr_q[1]]) begin
          live1[stage_addr_q[1]] = 1'b0;
          used1++;
        end
      end

      // new words, after the reads of the old ones
      if (write[STAGE0]) begin
        live0[u_fetch.u_stage_mem0.addr] = 1'b1;
      end
      if (write[STAGE1]) begin
        live1[u_fetch.u_stage_mem1.addr] = 1'b1;
      end

      // a used read also uses the write that it takes
      stage_read_used[0] <= stage_read_used[0] + used0;
      stage_read_used[1] <= stage_read_used[1] + used1;
      stage_write_used[0] <= stage_write_used[0] + used0;
      stage_write_used[1] <= stage_write_used[1] + used1;
      stage_orphan <= stage_orphan + orphans;
      live[0] <= live0;
      live[1] <= live1;
      lane_pending <= pending;
      existing_pending <= held;
    end
  end

  // band memories
  // Every write stores an accumulated value. A read is used when, in the next cycle,
  // the accumulator of its memory takes the read data as the base of the update it
  // writes, or the drain loads it into a half of the beat it assembles, from a word
  // that is valid.
  logic [3:0] band_capture;
  longint     band_read_used [4];
  longint     band_orphan;

  for (genvar m = 0; m < 4; m++) begin : g_band
    logic accumulate;
    logic drain;

    assign accumulate = u_prop.g_bank[m].u_bank.write_now === 1'b1 && u_prop.g_bank[m].u_bank.current.read === 1'b1;
    assign drain = (u_prop.u_drain.issued[m % 2] === 1'b1) && (u_prop.u_drain.issued_zero[m % 2] === 1'b0)
                   && (u_prop.u_drain.issued_parity[m % 2] === 1'(m / 2));
    assign band_capture[m] = accumulate || drain;
  end

  always @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      band_read_used[m] <= band_read_used[m] + longint'(band_capture[m] && read_q[BAND0 + m]);
    end
    band_orphan <= band_orphan + longint'($countones(band_capture & ~read_q[BAND0 +: 4]));
  end

  // coarse memory
  // Every write stores a coarse word from the fetch unit. A read is used when its word
  // is loaded into the ring in the next cycle, and a coarse row set then takes that
  // ring row into the engines' segment before the word is loaded again.
  logic [3:0] ring_pending [8];
  longint     coarse_read_used;
  longint     coarse_orphan;

  always @(posedge clk) begin
    automatic logic [3:0] pending [8] = ring_pending;
    if (u_sad.row_load === 1'b1 && u_sad.row_coarse_load === 1'b1) begin
      for (int slot = 0; slot < 8; slot++) begin
        if (u_sad.ring_select[slot] === 1'b1) begin
          coarse_read_used <= coarse_read_used + longint'($countones(pending[slot]));
          pending[slot] = '0;
        end
      end
    end
    if (u_sad.coarse_read_q === 1'b1 && !in_reset) begin
      if (!read_q[COARSE]) begin
        coarse_orphan <= coarse_orphan + 1;
      end else begin
        pending[u_sad.coarse_slot_q][u_sad.coarse_word_q] = 1'b1;
      end
    end
    ring_pending <= pending;
  end

  // current memory
  // Every write stores a word of a current block slot. A read is used when one of the
  // SAD array's block registers (coarse block rows, block rows, top row, left column,
  // corner) loads it in the next cycle.
  logic   current_capture;
  longint current_read_used;
  longint current_orphan;

  always_comb begin
    current_capture = u_sad.u_top_left_gate.enable === 1'b1 || u_sad.u_top_right_gate.enable === 1'b1
                      || u_sad.u_corner_gate.enable === 1'b1;
    current_capture |= u_sad.g_coarse_block[0].u_gate.enable === 1'b1 || u_sad.g_coarse_block[1].u_gate.enable === 1'b1
                       || u_sad.g_coarse_block[2].u_gate.enable === 1'b1 || u_sad.g_coarse_block[3].u_gate.enable === 1'b1
                       || u_sad.g_coarse_block[4].u_gate.enable === 1'b1 || u_sad.g_coarse_block[5].u_gate.enable === 1'b1
                       || u_sad.g_coarse_block[6].u_gate.enable === 1'b1 || u_sad.g_coarse_block[7].u_gate.enable === 1'b1;
    current_capture |= u_sad.g_current_block[0].u_left_gate.enable === 1'b1 || u_sad.g_current_block[0].u_right_gate.enable === 1'b1
                       || u_sad.g_current_block[1].u_left_gate.enable === 1'b1 || u_sad.g_current_block[1].u_right_gate.enable === 1'b1
                       || u_sad.g_current_block[2].u_left_gate.enable === 1'b1 || u_sad.g_current_block[2].u_right_gate.enable === 1'b1
                       || u_sad.g_current_block[3].u_left_gate.enable === 1'b1 || u_sad.g_current_block[3].u_right_gate.enable === 1'b1
                       || u_sad.g_current_block[4].u_left_gate.enable === 1'b1 || u_sad.g_current_block[4].u_right_gate.enable === 1'b1
                       || u_sad.g_current_block[5].u_left_gate.enable === 1'b1 || u_sad.g_current_block[5].u_right_gate.enable === 1'b1
                       || u_sad.g_current_block[6].u_left_gate.enable === 1'b1 || u_sad.g_current_block[6].u_right_gate.enable === 1'b1
                       || u_sad.g_current_block[7].u_left_gate.enable === 1'b1 || u_sad.g_current_block[7].u_right_gate.enable === 1'b1;
    current_capture &= !in_reset;
  end

  always @(posedge clk) begin
    if (current_capture && read_q[CURRENT]) begin
      current_read_used <= current_read_used + 1;
    end else if (current_capture) begin
      current_orphan <= current_orphan + 1;
    end
  end

  // window memories
  // Every write stores reference pixels from the fetch unit. A read is used when the
  // raw registers load it in the next cycle and, a cycle later, a refinement row load
  // takes the aligned segment with at least one pixel from this memory.
  logic   raw_load;
  logic   fine_load;
  logic   raw_q [2];
  logic   low_taken;
  logic   high_taken;
  logic   takes [2];
  longint window_read_used [2];
  longint window_orphan;

  assign raw_load = u_sad.u_raw_gate.enable === 1'b1 && !in_reset;
  assign fine_load = u_sad.row_load === 1'b1 && u_sad.row_coarse_load === 1'b0;

  // the pair is {memory 1, memory 0}, or {memory 0, memory 1} when swapped
  always_comb begin
    low_taken = 1'b0;
    high_taken = 1'b0;
    for (int shift = 0; shift < SHIFTS; shift++) begin
      if (u_sad.align_select[shift] === 1'b1) begin
        low_taken |= (shift < 16);
        high_taken |= (shift + SEGMENT_BYTES > 16);
      end
    end
    takes[0] = (u_sad.align_swap === 1'b1) ? high_taken : low_taken;
    takes[1] = (u_sad.align_swap === 1'b1) ? low_taken : high_taken;
  end

  always @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      raw_q[k] <= raw_load && read_q[WINDOW0 + k];
      window_read_used[k] <= window_read_used[k] + longint'(fine_load && raw_q[k] && takes[k]);
    end
    window_orphan <= window_orphan + longint'(raw_load && !read_q[WINDOW0]) + longint'(raw_load && !read_q[WINDOW0 + 1]);
  end

  initial begin
    cycles = 0;
    stage_orphan = 0;
    band_orphan = 0;
    coarse_orphan = 0;
    current_orphan = 0;
    window_orphan = 0;
    coarse_read_used = 0;
    current_read_used = 0;
    read_q = '0;
    for (int m = 0; m < MEMORIES; m++) begin
      enabled[m] = 0;
      writes[m] = 0;
      wider[m] = 0;
    end
    for (int k = 0; k < 2; k++) begin
      stage_read_used[k] = 0;
      stage_write_used[k] = 0;
      window_read_used[k] = 0;
      raw_q[k] = 1'b0;
      live[k] = '0;
    end
    for (int m = 0; m < 4; m++) begin
      band_read_used[m] = 0;
      lane_pending[m] = 1'b0;
    end
    for (int slot = 0; slot < 8; slot++) begin
      ring_pending[slot] = '0;
    end
  end

  // report
  final begin
    longint read_used [MEMORIES];
    longint write_used [MEMORIES];
    longint orphans;

    for (int m = 0; m < MEMORIES; m++) begin
      write_used[m] = writes[m];
    end
    read_used[STAGE0] = stage_read_used[0];
    read_used[STAGE1] = stage_read_used[1];
    write_used[STAGE0] = stage_write_used[0];
    write_used[STAGE1] = stage_write_used[1];
    for (int m = 0; m < 4; m++) begin
      read_used[BAND0 + m] = band_read_used[m];
    end
    read_used[COARSE] = coarse_read_used;
    read_used[CURRENT] = current_read_used;
    read_used[WINDOW0] = window_read_used[0];
    read_used[WINDOW0 + 1] = window_read_used[1];

    for (int m = 0; m < MEMORIES; m++) begin
      $display("MEMORY %s enabled %0d read_used %0d write %0d wasted %0d", NAMES[m], enabled[m], read_used[m],
               write_used[m], enabled[m] - read_used[m] - write_used[m]);
    end

    // edges that the gate lets through beyond the enabled cycles
    for (int m = 0; m < MEMORIES; m++) begin
      $display("MEMORY_GATE %s enabled %0d wider %0d", NAMES[m], enabled[m], wider[m]);
    end

    // a capture without a read means that the probe has lost the read latency
    orphans = stage_orphan + band_orphan + coarse_orphan + current_orphan + window_orphan;
    $display("MEMORY_USE cycles %0d captures_without_read %0d", cycles, orphans);
  end

endmodule

bind lae lae_memory_use #(
  .ENGINES (ENGINES)
) u_memory_use (
  .clk        (clk),
  .rst        (rst),
  .pass_start (pass_start)
);
