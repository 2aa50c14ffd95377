module lae_scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  `include "lae_scan_chains.svh"

  // pclk rises first, so that a clk flop right behind a pclk flop would take
  // its new bit a cycle early without the lockup latch between them
  localparam realtime PERIOD = 10.0;
  localparam realtime CLK_OFFSET = 2.3;
  localparam int PASSES = 3;
  localparam int RECORD = PASSES * LONGEST;
  localparam int MIN_OVERLAP = 64;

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

  // Both clocks give the same number of rising edges. Index k of shifted_out
  // is scan_out after k edges, and index k of shifted_in is the bit taken at
  // edge k.
  logic               shifted_in  [CHAINS][RECORD];
  logic               shifted_out [CHAINS][RECORD + 1];
  logic [LONGEST-1:0] loaded      [CHAINS];
  int                 recorded    [CHAINS];
  int unsigned        pattern     [CHAINS];
  int unsigned        seed;

  function automatic logic next_bit(int chain);
    int unsigned state = pattern[chain];
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    pattern[chain] = state;
    return state[31];
  endfunction

  // one clock for PASSES times the longest chain, driving the chains that
  // start on it and recording those that end on it
  task automatic shift(input bit apb);
    int cycles = PASSES * LONGEST;

    if (!apb) #(CLK_OFFSET);
    for (int edge_count = 0; edge_count <= cycles; edge_count++) begin
      #(PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (OUT_PCLK[chain] == apb) begin
          shifted_out[chain][edge_count] = scan_out[chain];
          recorded[chain] = edge_count;
          if (edge_count == 2 * LENGTH[chain]) read_chain(chain, loaded[chain]);
        end
        if (IN_PCLK[chain] == apb && edge_count < cycles) begin
          shifted_in[chain][edge_count] = next_bit(chain);
          scan_in[chain] = shifted_in[chain][edge_count];
        end
      end
      if (edge_count == cycles) break;

      #(PERIOD / 4);
      if (apb) pclk = 1;
      else clk = 1;
      #(PERIOD / 2);
      if (apb) pclk = 0;
      else clk = 0;
    end
  endtask

  function automatic string grouped(int value);
    string text = "";
    do begin
      string part = value >= 1000 ? $sformatf("%03d", value % 1000) : $sformatf("%0d", value);
      text = text.len() == 0 ? part : {part, ",", text};
      value /= 1000;
    end while (value > 0);
    return text;
  endfunction

  // another chain's input, or its own at another delay, that explains the output
  function automatic string traced_source(int chain);
    for (int source = 0; source < CHAINS; source++) begin
      for (int delay = 1; delay + MIN_OVERLAP <= recorded[chain]; delay++) begin
        for (int invert = 0; invert < 2; invert++) begin
          bit alike = 1;
          for (int k = delay; k <= recorded[chain] && k - delay < recorded[source]; k++) begin
            if (shifted_out[chain][k] !== (shifted_in[source][k - delay] ^ invert[0])) begin
              alike = 0;
              break;
            end
          end
          if (alike) begin
            return $sformatf("scan_out[%0d] returns scan_in[%0d] after %0d cycles, %s", chain, source, delay,
                             invert ? "inverted" : "not inverted");
          end
        end
      end
    end
    return $sformatf("scan_out[%0d] returns no scan_in stream", chain);
  endfunction

  function automatic bit check_chain(int chain);
    int length = LENGTH[chain];
    logic parity = length[0];
    int early = -1;
    int wrong = 0;
    int first_wrong = -1;
    int unknown = 0;
    int off = 0;
    int first_off = -1;
    string clocks = IN_PCLK[chain] == OUT_PCLK[chain] ? (IN_PCLK[chain] ? "pclk" : "clk")
                                                      : (IN_PCLK[chain] ? "pclk then clk" : "clk then pclk");
    string name = $sformatf("chain %0d (%s, %0d flops)", chain, clocks, length);

    // unknown until the first bit has passed every flop
    for (int k = 0; k < length; k++) begin
      if (!$isunknown(shifted_out[chain][k])) begin
        early = k;
        break;
      end
    end

    for (int k = length; k <= recorded[chain]; k++) begin
      logic expected = shifted_in[chain][k - length] ^ parity;
      if (shifted_out[chain][k] !== expected) begin
        wrong++;
        if ($isunknown(shifted_out[chain][k])) unknown++;
        if (first_wrong < 0) first_wrong = k;
      end
    end

    // after two lengths each flop holds the bit taken p + 1 edges before, inverted p + 1 times
    for (int position = 0; position < length; position++) begin
      logic expected = shifted_in[chain][2 * length - 1 - position] ^ !position[0];
      if (loaded[chain][position] !== expected) begin
        off++;
        if (first_off < 0) first_off = position;
      end
    end

    if (early < 0 && wrong == 0 && off == 0) begin
      $display("%s: pass, %0d bits compared at scan_out, %0d flops read after the load", name,
               recorded[chain] - length + 1, length);
      return 1;
    end
    if (early >= 0) begin
      $display("ERROR %s: scan_out[%0d] known after %0d cycles, before the chain length", name, chain, early);
    end
    if (wrong > 0) begin
      $display("ERROR %s: %0d of %0d bits wrong (%0d unknown) from cycle %0d, first at cycle %0d (expected %b, read %b)",
               name, wrong, recorded[chain] - length + 1, unknown, length, first_wrong,
               shifted_in[chain][first_wrong - length] ^ parity, shifted_out[chain][first_wrong]);
    end
    if (off > 0) begin
      $display("ERROR %s: %0d flops off the loaded pattern, first at position %0d (expected %b, read %b)",
               name, off, first_off, shifted_in[chain][2 * length - 1 - first_off] ^ !first_off[0],
               loaded[chain][first_off]);
    end
    if (early >= 0 || wrong > 0) $display("ERROR %s: %s", name, traced_source(chain));
    return 0;
  endfunction

  initial begin
    automatic int failed = 0;
    automatic string failures = "";

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = (seed + 1) * 32'h9E37_79B9 ^ (chain + 1) * 32'h85EB_CA6B;
      if (pattern[chain] == 0) pattern[chain] = 1;
      recorded[chain] = 0;
    end

    clk = 0;
    pclk = 0;
    rst_n = 1;
    presetn = 1;
    scan_en = 1;
    test_mode = 1;
    scan_in = '0;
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

    fork
      shift(0);
      shift(1);
    join

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!check_chain(chain)) begin
        failed++;
        failures = {failures, $sformatf(" %0d", chain)};
      end
    end

    if (failed != 0) begin
      $display("scan shift: %0d chains, %s flops, FAIL on chain%s%s", CHAINS, grouped(FLOPS),
               failed > 1 ? "s" : "", failures);
      $fatal(1, "scan chains do not shift as the chain order report lists them");
    end
    $display("scan shift: %0d chains, %s flops, pass", CHAINS, grouped(FLOPS));
    $finish;
  end

endmodule
