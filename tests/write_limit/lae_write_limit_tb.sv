module lae_write_limit_tb;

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

  // write bursts unanswered, from the address handshake to the response
  int           write_limit = 127;
  int           unanswered = 0;
  int           pass_peak = 0;
  int           run_peak = 0;
  longint       limit_cycles = 0;
  longint       cycle = 0;

  // the running pass, from the descriptor and result ports
  int           desc_words = 0;
  logic [63:0]  pass_word;
  int           results_due = 0;
  int           results_seen = 0;
  longint       pass_start;
  int           passes = 0;

  initial void'($value$plusargs("write_limit=%d", write_limit));

  function automatic int result_words(logic [63:0] word);
    int blocks;
    blocks = int'(word[23:16]) * int'(word[31:24]);
    case (word[3:0])
      4'd1: return 2;
      4'd2: return 1;
      default: return (blocks + 7) / 8 + 2;
    endcase
  endfunction

  // A response in the same cycle as a handshake was not seen by the block when it
  // drove that handshake, so both checks take the count from before the cycle.
  always @(posedge clk) begin
    cycle++;
    if (rst_n) begin
      if (desc_valid && desc_ready) begin
        if (desc_words == 0) pass_word = desc_data;
        desc_words = (desc_words + 1) % 4;
        if (desc_words == 0) begin
          pass_start = cycle;
          results_due = result_words(pass_word);
          results_seen = 0;
          pass_peak = unanswered;
          limit_cycles = 0;
        end
      end

      if (res_valid && res_ready && results_due > 0) begin
        results_seen++;
        if (results_seen == results_due) begin
          passes++;
          results_due = 0;
          $display("FIGURE pass %0d kind %0d %0dx%0d: write_bursts_unanswered_max %0d, cycles_at_limit %0d, duration %0d",
                   passes - 1, pass_word[3:0], pass_word[23:16], pass_word[31:24], pass_peak, limit_cycles,
                   cycle - pass_start);
          if (unanswered != 0) begin
            bench.fail($sformatf("pass %0d status word with %0d write bursts unanswered", passes - 1, unanswered));
          end
          if (pass_peak < write_limit) begin
            bench.fail($sformatf("pass %0d reached %0d write bursts unanswered, never the limit of %0d", passes - 1,
                                 pass_peak, write_limit));
          end
        end
      end

      if (m_axi_awvalid && m_axi_awready) begin
        if (unanswered >= write_limit) begin
          bench.fail($sformatf("write address %h (ID %0d) taken with %0d bursts unanswered, the limit is %0d",
                               m_axi_awaddr, m_axi_awid, unanswered, write_limit));
        end
        unanswered++;
      end
      if (unanswered > pass_peak) pass_peak = unanswered;
      if (unanswered > run_peak) run_peak = unanswered;
      if (unanswered >= write_limit) limit_cycles++;
      if (m_axi_bvalid && m_axi_bready) unanswered--;
    end
  end

  final $display("FIGURE write_bursts_unanswered_max %0d", run_peak);

endmodule
