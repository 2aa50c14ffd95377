module lae_read_order_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic         clk;
  logic         rst_n;
  logic         pclk;
  logic         presetn;

  logic [3:0]   m_axi_arid;
  logic [39:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [3:0]   m_axi_rid;
  logic [255:0] m_axi_rdata;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;
  logic         m_axi_rvalid;
  logic         m_axi_rready;
  logic [3:0]   m_axi_awid;
  logic [39:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic [2:0]   m_axi_awsize;
  logic [1:0]   m_axi_awburst;
  logic         m_axi_awvalid;
  logic         m_axi_awready;
  logic [255:0] m_axi_wdata;
  logic [31:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_wvalid;
  logic         m_axi_wready;
  logic [3:0]   m_axi_bid;
  logic [1:0]   m_axi_bresp;
  logic         m_axi_bvalid;
  logic         m_axi_bready;

  logic         desc_valid;
  logic         desc_ready;
  logic [63:0]  desc_data;
  logic         res_valid;
  logic         res_ready;
  logic [63:0]  res_data;

  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  logic         scan_en;
  logic         test_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  lae dut (.*);

  lae_bench bench (.*);

  // The SAD array starts a block at the clk edge after a cycle with front_start high, its next_bx
  // and next_by naming the block. Inside a row each block from first_inside on must start T
  // cycles after the one before it, and any cycle beyond T is a wait. first_inside is 1 unless
  // a plusarg sets it; 2 leaves block 1 to the row start-up, which rows of 8 and 40 blocks
  // lengthen from N = 20 on.

  wire          block_start = dut.u_sad.front_start;
  wire [7:0]    block_x = dut.u_sad.next_bx;
  wire [7:0]    block_y = dut.u_sad.next_by;

  int           block_cycles;
  int           first_inside = 1;
  longint       cycle = 0;
  longint       last_start = -1;
  int           last_x;
  int           last_y;
  int           blocks = 0;
  int           waiting_blocks = 0;
  longint       wait_cycles = 0;
  longint       wait_max = 0;
  int           pass_blocks = 0;
  int           pass_waiting = 0;
  longint       pass_wait = 0;
  longint       row_wait = 0;
  longint       pass_row_max = 0;
  int           pass_rows_waiting = 0;
  int           passes = 0;
  bit           running = 0;

  initial begin
    block_cycles = 8 * (1920 / dut.ENGINES / 8 - 4) + 32;
    void'($value$plusargs("block_cycles=%d", block_cycles));
    void'($value$plusargs("first_inside=%d", first_inside));
  end

  // cycles in which the port presents a beat that the block does not take, by the beat's ID
  longint       refused_id0 = 0;
  longint       refused_id1 = 0;
  longint       refused_other = 0;

  always @(negedge clk) begin
    if (m_axi_rvalid === 1'b1 && m_axi_rready !== 1'b1) begin
      if (m_axi_rid == 4'd0) refused_id0++;
      else if (m_axi_rid == 4'd1) refused_id1++;
      else refused_other++;
    end
  end

  always @(negedge clk) begin
    cycle++;
    if (dut.u_sad.pass_start) begin
      last_start = -1;
      pass_blocks = 0;
      pass_waiting = 0;
      pass_wait = 0;
      row_wait = 0;
      pass_row_max = 0;
      pass_rows_waiting = 0;
      running = 1;
    end
    if (block_start) begin
      if (last_start >= 0 && int'(block_y) != last_y) row_wait = 0;
      if (last_start >= 0 && int'(block_y) == last_y && int'(block_x) == last_x + 1 && int'(block_x) >= first_inside
          && cycle - last_start > block_cycles) begin
        longint late;
        late = cycle - last_start - block_cycles;
        pass_waiting++;
        pass_wait += late;
        if (row_wait == 0) pass_rows_waiting++;
        row_wait += late;
        if (row_wait > pass_row_max) pass_row_max = row_wait;
        waiting_blocks++;
        wait_cycles += late;
        if (late > wait_max) wait_max = late;
        if (pass_waiting <= 8) begin
          bench.note($sformatf("block (%0d, %0d) started %0d cycles after block (%0d, %0d), %0d beyond T",
                               block_x, block_y, cycle - last_start, last_x, last_y, late));
        end
      end
      last_start = cycle;
      last_x = int'(block_x);
      last_y = int'(block_y);
      pass_blocks++;
      blocks++;
    end
    if (running && !bench.pass_running && bench.descriptors_finished > passes) begin
      passes = bench.descriptors_finished;
      running = 0;
      $display("FIGURE pass %0d: %0d blocks, %0d waited inside a row, %0d cycles in all, %0d rows waited, at most %0d cycles in a row",
               passes - 1, pass_blocks, pass_waiting, pass_wait, pass_rows_waiting, pass_row_max);
    end
  end

  // block_cycles from the durations that the main bench measures, from the last descriptor word
  // to the status word, of the 16x2 and 48x2 passes
  final begin
    if (bench.pass_end_cycle.exists(0) && bench.pass_end_cycle.exists(1)) begin
      $display("FIGURE block_cycles %0.2f", (bench.duration_of(1) - bench.duration_of(0))
                                             / real'(bench.blocks_of(bench.case_desc[1]) - bench.blocks_of(bench.case_desc[0])));
    end
    $display("FIGURE T %0d", block_cycles);
    $display("FIGURE row_wait_cycles %0d", wait_cycles);
    $display("FIGURE row_wait_blocks %0d", waiting_blocks);
    $display("FIGURE row_wait_max %0d", wait_max);
    $display("FIGURE sad_blocks %0d", blocks);
    $display("FIGURE refused_beat_cycles id0 %0d id1 %0d other %0d", refused_id0, refused_id1, refused_other);
  end

endmodule
