module lae_fourstate_tb;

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

  int           errors;
  int           clk_edges;
  int           pclk_edges;
  logic [63:0]  status_word;
  logic [31:0]  id_value;

  function automatic void report(string text);
    errors++;
    if (errors <= 10) $display("ERROR %0t: %s", $realtime, text);
  endfunction

  initial begin
    clk = 0;
    forever #0.625 clk = !clk;
  end

  initial begin
    pclk = 0;
    #0.3;
    forever #5.0 pclk = !pclk;
  end

  // control outputs, from the cycle after the ports have closed
  always @(posedge clk) begin
    clk_edges++;
    if (clk_edges > 4) begin
      if ($isunknown({m_axi_arvalid, m_axi_rready, m_axi_awvalid, m_axi_wvalid, m_axi_bready, desc_ready, res_valid})) begin
        report($sformatf("unknown clk control output: arvalid %b rready %b awvalid %b wvalid %b bready %b desc_ready %b res_valid %b",
                         m_axi_arvalid, m_axi_rready, m_axi_awvalid, m_axi_wvalid, m_axi_bready, desc_ready, res_valid));
      end
      if ($isunknown(scan_out)) report($sformatf("unknown scan_out %b", scan_out));
    end
  end

  always @(posedge pclk) begin
    pclk_edges++;
    if (pclk_edges > 4 && $isunknown({apb_pready, apb_pslverr})) begin
      report($sformatf("unknown APB control output: pready %b pslverr %b", apb_pready, apb_pslverr));
    end
  end

  initial begin
    errors = 0;
    clk_edges = 0;
    pclk_edges = 0;
    rst_n = 0;
    presetn = 0;
    m_axi_arready = 0;
    m_axi_rid = 0;
    m_axi_rdata = 0;
    m_axi_rresp = 0;
    m_axi_rlast = 0;
    m_axi_rvalid = 0;
    m_axi_awready = 0;
    m_axi_wready = 0;
    m_axi_bid = 0;
    m_axi_bresp = 0;
    m_axi_bvalid = 0;
    desc_valid = 0;
    desc_data = 0;
    res_ready = 0;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = 0;
    apb_pwdata = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = 0;

    // both resets from the unknown start
    repeat (5) @(negedge pclk);
    presetn = 1;

    // a core reset pin left unknown must show up as unknown outputs
    rst_n = $test$plusargs("bad_input") ? 1'bx : 1'b1;

    // the configuration handshake after reset, then one APB read and one rejected descriptor
    repeat (200) @(negedge clk);
    @(negedge pclk);
    apb_psel = 1;
    apb_paddr = 12'h000;
    @(negedge pclk);
    apb_penable = 1;
    @(negedge pclk);
    while (apb_pready !== 1'b1 && pclk_edges < 100) @(negedge pclk);
    id_value = apb_prdata;
    @(negedge pclk);
    apb_psel = 0;
    apb_penable = 0;
    if (id_value !== 32'h4C414531) report($sformatf("ID reads %h", id_value));

    for (int word = 0; word < 4; word++) begin
      @(negedge clk);
      desc_valid = 1;
      desc_data = word == 0 ? 64'h0000_0000_0101_5A00 : 64'h0;
      @(negedge clk);
      while (desc_ready !== 1'b1 && clk_edges < 2000) @(negedge clk);
    end
    @(negedge clk);
    desc_valid = 0;
    res_ready = 1;
    while (res_valid !== 1'b1 && clk_edges < 3000) @(negedge clk);
    status_word = res_data;
    @(negedge clk);
    res_ready = 0;
    if (status_word !== 64'h0000_0000_0000_205A) report($sformatf("status word of a rejected descriptor %h", status_word));
    repeat (20) @(negedge clk);

    if (errors != 0) begin
      $display("FOURSTATE FAIL: %0d errors", errors);
      $fatal(1, "unknown outputs after reset");
    end
    $display("FOURSTATE PASS");
    $finish;
  end

endmodule
