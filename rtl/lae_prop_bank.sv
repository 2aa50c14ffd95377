module lae_prop_bank #(
  parameter bit COLUMN_PARITY = 1'b0,
  parameter bit ROW_PARITY = 1'b0
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              clear,
  input  logic [7:0]        frame_width,
  input  logic [7:0]        frame_height,
  input  logic [2:0]        cycle,
  input  logic [3:1]        stage_valid,
  input  logic signed [8:0] s2_rbx,
  input  logic signed [8:0] s2_rby,
  input  logic [2:0]        s2_fx,
  input  logic [2:0]        s2_fy,
  input  logic [15:0]       s8_amount,
  output logic              room,
  input  logic              drain_request,
  input  logic [2:0]        drain_slot,
  input  logic [4:0]        drain_column,
  input  logic [7:0]        drain_address,
  input  logic              drain_slot_clear,
  output logic              drain_word_valid,
  output logic              drain_port_free,
  input  logic [7:0]        final_rows,
  input  logic [7:0]        drained_rows,
  output logic              sram_ce,
  output logic              sram_we,
  output logic [7:0]        sram_addr,
  output logic [63:0]       sram_wdata,
  input  logic [63:0]       sram_rdata
);

  typedef struct packed {
    logic [7:0] address;
    logic [1:0] lane;
    logic       read;
    logic       forward;
    logic [2:0] write_slot;
    logic [6:0] weight;
  } update_t;

  typedef struct packed {
    logic [7:0]  address;
    logic [1:0]  lane;
    logic        read;
    logic        forward;
    logic [2:0]  write_slot;
    logic [15:0] share;
  } pending_t;

  typedef struct packed {
    logic [7:0]  address;
    logic [1:0]  lane;
    logic        read;
    logic        forward;
    logic [15:0] share;
  } write_t;

  // target of this memory and its weight
  logic              column_is_base;
  logic              row_is_base;
  logic signed [9:0] target_x;
  logic signed [9:0] target_y;
  logic [3:0]        weight_x;
  logic [3:0]        weight_y;
  logic              in_frame;
  logic              target_active;

  assign column_is_base = s2_rbx[0] == COLUMN_PARITY;
  assign row_is_base = s2_rby[0] == ROW_PARITY;
  assign target_x = column_is_base ? 10'(s2_rbx) : 10'(s2_rbx) + 10'sd1;
  assign target_y = row_is_base ? 10'(s2_rby) : 10'(s2_rby) + 10'sd1;
  assign weight_x = column_is_base ? 4'd8 - {1'b0, s2_fx} : {1'b0, s2_fx};
  assign weight_y = row_is_base ? 4'd8 - {1'b0, s2_fy} : {1'b0, s2_fy};
  assign in_frame = target_x >= 10'sd0 && target_x < $signed({2'b00, frame_width}) && target_y >= 10'sd0 && target_y < $signed({2'b00, frame_height});
  assign target_active = stage_valid[2] && weight_x != 4'd0 && weight_y != 4'd0 && in_frame;

  logic       s3_clk;
  logic       s3_active;
  logic [7:0] s3_row;
  logic [4:0] s3_column;
  logic [1:0] s3_lane;
  logic [7:0] s3_address;
  logic [6:0] s3_weight;

  lae_clock_gate u_gate_s3 (
    .clk         (clk),
    .enable      (stage_valid[2] | rst),
    .test_enable (scan_en),
    .gated_clk   (s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    s3_row <= target_y[7:0];
    s3_column <= target_x[7:3];
    s3_lane <= target_x[2:1];
    s3_address <= 8'(target_y[3:1]) * 8'd30 + 8'(target_x[7:3]);
    s3_weight <= {3'd0, weight_x} * {3'd0, weight_y};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s3_active <= 1'b0;
    end else begin
      s3_active <= target_active;
    end
  end

  // valid flags, one clock gate per band row slot
  logic [29:0] slot_flags [8];
  logic [2:0]  s3_slot;

  assign s3_slot = s3_row[3:1];

  for (genvar k = 0; k < 8; k++) begin : g_slot
    logic        slot_clk;
    logic        slot_set;
    logic        slot_clear;
    logic [29:0] flags;

    assign slot_set = s3_active && s3_slot == 3'(k);
    assign slot_clear = drain_slot_clear && drain_slot == 3'(k);

    lae_clock_gate u_gate (
      .clk         (clk),
      .enable      (rst | clear | slot_set | slot_clear),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (rst || clear || slot_clear) begin
        flags <= '0;
      end else if (slot_set) begin
        flags[s3_column] <= 1'b1;
      end
    end

    assign slot_flags[k] = flags;
  end

  // schedule and write cycle
  logic       flag;
  logic       forward_hit;
  logic       read;
  logic [7:0] last_word;
  logic [2:0] backlog;
  logic [2:0] backlog_next;
  logic [2:0] write_slot;

  assign flag = slot_flags[s3_slot][s3_column];
  assign forward_hit = flag && last_word == {s3_slot, s3_column};
  assign read = s3_active && flag && !forward_hit;

  always_comb begin
    if (s3_active) begin
      backlog_next = backlog + 3'(read);
      if (backlog_next == 3'd0) begin
        backlog_next = 3'd1;
      end
    end else begin
      backlog_next = (backlog == 3'd0) ? 3'd0 : backlog - 3'd1;
    end
  end

  assign write_slot = cycle + 3'd5 + backlog_next;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      backlog <= 3'd0;
    end else begin
      backlog <= backlog_next;
    end
  end

  logic last_word_clk;

  lae_clock_gate u_gate_last_word (
    .clk         (clk),
    .enable      (s3_active | rst),
    .test_enable (scan_en),
    .gated_clk   (last_word_clk)
  );

  always_ff @(posedge last_word_clk) begin
    last_word <= {s3_slot, s3_column};
  end

  // admission assumes that each block still ahead of the schedule stage
  // reads this memory, so that a block let in now meets its write deadline.
  function automatic logic [3:0] backlog_step(input logic [3:0] value, input logic busy);
    if (busy) begin
      return value + 4'd1;
    end
    return (value == 4'd0) ? 4'd0 : value - 4'd1;
  endfunction

  assign room = backlog_step(backlog_step(backlog_step({1'b0, backlog}, stage_valid[3]), stage_valid[2]), stage_valid[1]) <= 4'd4;

  // update records, stages 4 to 8
  update_t    record [4:8];
  logic [8:4] record_active;
  update_t    record_in;

  assign record_in = '{address: s3_address, lane: s3_lane, read: read, forward: s3_active && forward_hit, write_slot: write_slot, weight: s3_weight};

  always_ff @(posedge clk) begin
    if (rst) begin
      record_active <= '0;
    end else begin
      record_active <= {record_active[7:4], s3_active};
    end
  end

  for (genvar k = 4; k <= 8; k++) begin : g_record
    logic    record_clk;
    logic    load;
    update_t source;
    update_t stage;

    if (k == 4) begin : g_first
      assign load = s3_active;
      assign source = record_in;
    end else begin : g_next
      assign load = record_active[k-1];
      assign source = record[k-1];
    end

    lae_clock_gate u_gate (
      .clk         (clk),
      .enable      (load | rst),
      .test_enable (scan_en),
      .gated_clk   (record_clk)
    );

    always_ff @(posedge record_clk) begin
      stage <= source;
    end

    assign record[k] = stage;
  end

  // share, write queue and write register
  logic [15:0] share;
  logic [22:0] share_product;
  pending_t    arriving;
  pending_t    queue [4];
  logic [1:0]  queue_head;
  logic [1:0]  queue_tail;
  logic [2:0]  queue_count;
  pending_t    head;
  logic        head_next;
  logic        arriving_next;
  logic        push;
  logic        load;
  pending_t    next_update;

  assign share_product = s8_amount * record[8].weight;
  assign share = share_product[21:6];
  assign arriving = '{address: record[8].address, lane: record[8].lane, read: record[8].read, forward: record[8].forward, write_slot: record[8].write_slot, share: share};
  assign head = queue[queue_head];

  // the update that writes in the next cycle moves to the write register now
  // and takes its read in this cycle. An update that writes as early as
  // possible goes there straight from stage 8.
  assign head_next = queue_count != 3'd0 && head.write_slot == cycle + 3'd1;
  assign arriving_next = record_active[8] && record[8].write_slot == cycle + 3'd1;
  assign push = record_active[8] && !arriving_next;
  assign load = head_next || arriving_next;
  assign next_update = head_next ? head : arriving;

  for (genvar k = 0; k < 4; k++) begin : g_queue
    logic     entry_clk;
    logic     entry_load;
    pending_t entry;

    assign entry_load = push && queue_tail == 2'(k);

    lae_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load | rst),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= arriving;
    end

    assign queue[k] = entry;
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      queue_head <= 2'd0;
      queue_tail <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (push) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (head_next) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count + 3'(push) - 3'(head_next);
    end
  end

  logic   write_clk;
  logic   write_now;
  write_t current;

  lae_clock_gate u_gate_write (
    .clk         (clk),
    .enable      (load | rst),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    current <= '{address: next_update.address, lane: next_update.lane, read: next_update.read, forward: next_update.forward, share: next_update.share};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_now <= 1'b0;
    end else begin
      write_now <= load;
    end
  end

  // port use, updates before the drain
  logic update_read;
  logic drain_read;

  assign update_read = load && next_update.read;
  assign drain_word_valid = slot_flags[drain_slot][drain_column];
  assign drain_port_free = !write_now && !update_read;
  assign drain_read = drain_request && drain_word_valid && drain_port_free;

  always_comb begin
    if (write_now) begin
      sram_addr = current.address;
    end else if (update_read) begin
      sram_addr = next_update.address;
    end else begin
      sram_addr = drain_address;
    end
  end

  assign sram_ce = write_now || update_read || drain_read;
  assign sram_we = write_now;

  // single-cycle accumulate
  logic        forward_clk;
  logic [63:0] forward_word;
  logic [63:0] base_word;
  logic [15:0] old_value;
  logic [16:0] new_sum;
  logic [15:0] new_value;

  always_comb begin
    if (current.read) begin
      base_word = sram_rdata;
    end else if (current.forward) begin
      base_word = forward_word;
    end else begin
      base_word = '0;
    end
  end

  assign old_value = base_word[16*current.lane +: 16];
  assign new_sum = {1'b0, old_value} + {1'b0, current.share};
  assign new_value = new_sum[16] ? 16'hffff : new_sum[15:0];

  // lane insert, decoded because Verilator simulates the Yosys netlist of an
  // indexed part-select write wrongly
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      sram_wdata[16*lane +: 16] = (current.lane == 2'(lane)) ? new_value : base_word[16*lane +: 16];
    end
  end

  lae_clock_gate u_gate_forward (
    .clk         (clk),
    .enable      (write_now | rst),
    .test_enable (scan_en),
    .gated_clk   (forward_clk)
  );

  always_ff @(posedge forward_clk) begin
    forward_word <= sram_wdata;
  end

  // checks start once the reset has been low for three cycles. $past(!rst, 3)
  // is not true in the first three cycles either, so the reset synchronizer's
  // unknown power-up cycles are never checked.

  // updates enter stage 8 eight cycles after their block's input transfer,
  // leave the queue within four cycles and write in the cycle after, so each
  // is written within 13 cycles of the transfer.
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !$past(!rst, 3) ||
    queue_count <= 3'($past(push, 1)) + 3'($past(push, 2)) + 3'($past(push, 3)) + 3'($past(push, 4)));

  assert property (@(posedge clk) disable iff (rst !== 1'b0) !$past(!rst, 3) ||
    !record_active[8] || $past(stage_valid[1], 7));

  assert property (@(posedge clk) disable iff (rst !== 1'b0) !$past(!rst, 3) ||
    !s3_active || backlog_next <= 3'd5);

  assert property (@(posedge clk) disable iff (rst !== 1'b0) !$past(!rst, 3) ||
    queue_count == 3'd0 || 3'(head.write_slot - cycle) inside {3'd1, 3'd2, 3'd3, 3'd4});

  assert property (@(posedge clk) disable iff (rst !== 1'b0) !$past(!rst, 3) ||
    !(push && queue_count == 3'd4 && !head_next));

  assert property (@(posedge clk) disable iff (rst !== 1'b0) !$past(!rst, 3) ||
    !(head_next && arriving_next));

  assert property (@(posedge clk) disable iff (rst !== 1'b0) !$past(!rst, 3) ||
    !(write_now && update_read));

  // updates only to rows not yet final, in slots free of undrained rows
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !$past(!rst, 3) ||
    !s3_active || (s3_row >= final_rows && {1'b0, s3_row} < {1'b0, drained_rows} + 9'd16));

  assert property (@(posedge clk) disable iff (rst !== 1'b0) !$past(!rst, 3) ||
    !(s3_active && drain_slot_clear && drain_slot == s3_slot));

  // a drained word has no update pending
  logic pending_match;

  always_comb begin
    pending_match = s3_active && s3_address == drain_address;
    for (int k = 4; k <= 8; k++) begin
      if (record_active[k] && record[k].address == drain_address) begin
        pending_match = 1'b1;
      end
    end
    for (int i = 0; i < 4; i++) begin
      if (3'(i) < queue_count && queue[2'(queue_head + 2'(i))].address == drain_address) begin
        pending_match = 1'b1;
      end
    end
    if (write_now && current.address == drain_address) begin
      pending_match = 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (rst !== 1'b0) !$past(!rst, 3) ||
    !(drain_read && pending_match));

endmodule
