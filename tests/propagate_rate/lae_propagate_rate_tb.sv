module lae_propagate_rate_tb;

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

  // cycles a block from the durations that the main bench measures, from the last descriptor word
  // to the status word: the larger pass alone, and the difference of the two
  final begin
    int smaller;
    int larger;
    smaller = 0;
    larger = 1;
    foreach (bench.case_desc[i]) begin
      if (bench.pass_end_cycle.exists(i)) begin
        $display("FIGURE pass %0d %0dx%0d blocks: %0d cycles", i, bench.width_of(i), bench.height_of(i),
                 bench.pass_end_cycle[i] - bench.pass_start_cycle[i]);
      end
    end
    if (bench.case_desc.size() == 2 && bench.pass_end_cycle.exists(smaller) && bench.pass_end_cycle.exists(larger)) begin
      if (bench.blocks_of(bench.case_desc[smaller]) > bench.blocks_of(bench.case_desc[larger])) begin
        smaller = 1;
        larger = 0;
      end
      $display("FIGURE pass_cycles_per_block %0.2f", bench.duration_of(larger) / real'(bench.blocks_of(bench.case_desc[larger])));
      $display("FIGURE difference_cycles_per_block %0.2f", (bench.duration_of(larger) - bench.duration_of(smaller))
               / real'(bench.blocks_of(bench.case_desc[larger]) - bench.blocks_of(bench.case_desc[smaller])));
    end
  end

endmodule
