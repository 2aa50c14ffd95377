module lae_reset_status_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic         clk = 1'b0;
  logic         rst_n;
  logic         pclk = 1'b0;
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

  // registers
  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] STATUS_ADDRESS = 12'h010;
  localparam logic [11:0] PASS_COUNT_ADDRESS = 12'h014;
  localparam logic [31:0] ID_VALUE = 32'h4C414531;

  // clocks of the 1 GHz speed grade, and the core reset's minimum in both
  localparam real CLK_PERIOD = 1.0;
  localparam real PCLK_PERIOD = 10.0;
  localparam real MIN_PULSE = (8 * CLK_PERIOD > 2 * PCLK_PERIOD) ? 8 * CLK_PERIOD : 2 * PCLK_PERIOD;

  localparam int PHASES = 10;
  localparam int STREAMS = 3;
  localparam int SETTLE_PERIODS = 4;
  localparam int MAX_POLLS = 60;
  localparam int MAX_ERRORS = 20;

  real          pulse_ns;
  int           errors = 0;
  string        first_error = "";
  bit           power_up_done = 0;
  int           sent = 0;
  int           results = 0;

  // reporting

  function automatic void fail(string text);
    errors++;
    if (first_error == "") first_error = text;
    if (errors <= MAX_ERRORS) $display("ERROR %0.2f ns: %s", $realtime, text);
  endfunction

  function automatic void stop_failed(string text);
    $display("ERROR %0.2f ns: %s", $realtime, text);
    $display("RESET STATUS FAIL: %s (%0d errors before)", text, errors);
    $fatal(1, "%s", text);
  endfunction

  // clocks

  // pclk edges lie a quarter of a clk period off the clk edges, so a change of rst_n at a falling
  // clk edge never meets a pclk edge
  initial begin
    forever #(CLK_PERIOD / 2) clk = !clk;
  end

  initial begin
    #(CLK_PERIOD / 4);
    forever #(PCLK_PERIOD / 2) pclk = !pclk;
  end

  // core reset pulse

  bit           pulse_go = 0;
  bit           pulse_done = 0;
  int           pulse_phase;
  realtime      edge_time;
  realtime      fall_time;
  realtime      rise_time;

  // falls at the phase's falling clk edge after the next rising pclk edge
  initial begin
    forever begin
      wait (pulse_go);
      pulse_go = 0;
      @(posedge pclk);
      edge_time = $realtime;
      repeat (pulse_phase + 1) @(negedge clk);
      rst_n = 0;
      fall_time = $realtime;
      #(pulse_ns);
      rst_n = 1;
      rise_time = $realtime;
      pulse_done = 1;
    end
  end

  // APB

  // starts at a falling pclk edge and returns at the falling edge after the transfer's last
  // rising edge, so a next call in the same time step runs back to back
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] value,
                            output logic [31:0] data, output realtime started, output realtime ended);
    int waits;
    started = $realtime;
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? value : 32'h0;
    @(negedge pclk);
    apb_penable = 1;
    waits = 0;
    while (!apb_pready) begin
      @(negedge pclk);
      waits++;
      if (waits > 8) stop_failed($sformatf("APB access to %h not answered", address));
    end
    data = apb_prdata;
    if (apb_pslverr) fail($sformatf("pslverr on an access to %h", address));
    @(posedge pclk);
    ended = $realtime;
    @(negedge pclk);
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    realtime started;
    realtime ended;
    @(negedge pclk);
    apb_access(0, address, 0, data, started, ended);
  endtask

  task automatic wait_status(input logic [31:0] wanted, input string when);
    logic [31:0] status;
    for (int i = 0; i < MAX_POLLS; i++) begin
      apb_read(STATUS_ADDRESS, status);
      if (status === wanted) return;
    end
    stop_failed($sformatf("STATUS reads %h, not %h, after %0d reads %s", status, wanted, MAX_POLLS, when));
  endtask

  task automatic wait_pass_count(input int wanted);
    logic [31:0] count;
    for (int i = 0; i < MAX_POLLS; i++) begin
      apb_read(PASS_COUNT_ADDRESS, count);
      if (count === 32'(wanted)) return;
    end
    stop_failed($sformatf("PASS_COUNT reads %0d after %0d reads, expected %0d", count, MAX_POLLS, wanted));
  endtask

  // descriptor port

  // a descriptor of kind 0 is rejected, returns its status word alone and counts as a pass
  task automatic send_rejected(input logic [7:0] tag);
    for (int word = 0; word < 4; word++) begin
      @(negedge clk);
      desc_valid = 1;
      desc_data = (word == 0) ? {48'h0, tag, 8'h00} : 64'h0;
      while (!desc_ready) @(negedge clk);
    end
    @(negedge clk);
    desc_valid = 0;
    desc_data = '0;
    sent++;
  endtask

  always @(negedge clk) begin
    if (power_up_done && res_valid === 1'b1) begin
      results++;
      if (res_data[13] !== 1'b1) fail($sformatf("status word %h without the rejected bit", res_data));
    end
    if (power_up_done && (m_axi_arvalid !== 1'b0 || m_axi_awvalid !== 1'b0 || m_axi_wvalid !== 1'b0)) begin
      fail("AXI request from a rejected descriptor");
    end
  end

  // watchdog
  initial begin
    #200us;
    stop_failed("watchdog: run longer than 200 us");
  end

  // one core reset, with back-to-back STATUS reads from a pclk cycle before the pulse until
  // SETTLE_PERIODS pclk periods after it
  int           stream_reads;
  int           stream_seen;
  realtime      stream_first_seen;

  task automatic reset_with_reads(input int phase, input int stream);
    logic [31:0] status;
    realtime started;
    realtime ended;

    stream_reads = 0;
    stream_seen = 0;
    stream_first_seen = -1;
    pulse_phase = phase;
    pulse_done = 0;
    fall_time = -1;
    @(posedge pclk);
    pulse_go = 1;

    @(negedge pclk);
    repeat (stream) @(negedge pclk);
    forever begin
      apb_access(0, STATUS_ADDRESS, 0, status, started, ended);
      stream_reads++;
      if (status[0] !== 1'b0) fail($sformatf("STATUS reads %h, AXI error set", status));
      if (fall_time < 0 || ended < fall_time) begin
        if (status[2:1] !== 2'b10) fail($sformatf("STATUS reads %h before rst_n fell", status));
      end else if (status[1] === 1'b1) begin
        if (stream_seen == 0) stream_first_seen = ended - fall_time;
        stream_seen++;
        if (status[2] !== 1'b0) fail($sformatf("STATUS reads %h, configuration applied while the core is in reset", status));
      end else if (status[1] !== 1'b0) begin
        fail($sformatf("STATUS reads %h during the core reset", status));
      end
      if (pulse_done && started >= rise_time + SETTLE_PERIODS * PCLK_PERIOD) begin
        if (status[1] !== 1'b0) fail($sformatf("STATUS bit 1 still set %0.2f ns after rst_n rose", started - rise_time));
        break;
      end
    end
  endtask

  // The test requires, at every phase, that some read shows STATUS bit 1 (core in reset), that no
  // read ended before rst_n fell shows it, that it is clear again SETTLE_PERIODS pclk periods after
  // rst_n rose, and that PASS_COUNT reads 0 once the configuration is applied again. A read takes 3
  // pclk cycles, more than the 2 cycles that a reset of minimum length shows for, so each phase is
  // run with three streams one pclk cycle apart, which between them take STATUS at every pclk edge.
  // With two synchronizer stages the bit rises only after a 20 ns pulse has ended, so the reads run
  // on past the pulse.
  initial begin
    int passes;
    int runs;
    int phase_seen;
    int phases_failed;
    string streams_seen;
    logic [31:0] data;

    rst_n = 0;
    presetn = 0;
    desc_valid = 0;
    desc_data = '0;
    res_ready = 1;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = '0;
    apb_pwdata = '0;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    m_axi_arready = 1;
    m_axi_rid = '0;
    m_axi_rdata = '0;
    m_axi_rresp = '0;
    m_axi_rlast = 0;
    m_axi_rvalid = 0;
    m_axi_awready = 1;
    m_axi_wready = 1;
    m_axi_bid = '0;
    m_axi_bresp = '0;
    m_axi_bvalid = 0;

    pulse_ns = MIN_PULSE;
    void'($value$plusargs("pulse_ns=%f", pulse_ns));
    $display("run: clk %0.2f ns, pclk %0.2f ns, core reset of %0.2f ns (minimum %0.2f ns), %0d phases, %0d streams",
             CLK_PERIOD, PCLK_PERIOD, pulse_ns, MIN_PULSE, PHASES, STREAMS);
    if (pulse_ns < MIN_PULSE) $display("note: the core reset is shorter than its minimum");

    // power-up reset of both domains
    repeat (6) @(negedge pclk);
    presetn = 1;
    @(negedge clk);
    rst_n = 1;
    power_up_done = 1;
    apb_read(ID_ADDRESS, data);
    if (data !== ID_VALUE) stop_failed($sformatf("ID reads %h", data));
    wait_status(32'h4, "after the power-up reset");

    runs = 0;
    phases_failed = 0;
    for (int phase = 0; phase < PHASES; phase++) begin
      realtime offset;
      phase_seen = 0;
      streams_seen = "";
      for (int stream = 0; stream < STREAMS; stream++) begin

        // passes before the reset
        passes = runs % 3 + 1;
        for (int i = 0; i < passes; i++) send_rejected(8'(runs));
        wait_pass_count(passes);

        reset_with_reads(phase, stream);
        offset = fall_time - edge_time;
        if (stream_seen > 0) begin
          streams_seen = {streams_seen, (streams_seen == "") ? "" : " and ",
                          $sformatf("stream %0d (%0d of %0d reads, first ended %0.2f ns after the fall)",
                                    stream, stream_seen, stream_reads, stream_first_seen)};
        end
        phase_seen += stream_seen;

        // the core's reset seen through PASS_COUNT and the configuration sent again
        wait_status(32'h4, $sformatf("after the core reset of phase %0d", phase));
        apb_read(PASS_COUNT_ADDRESS, data);
        if (data !== 32'h0) fail($sformatf("phase %0d stream %0d: PASS_COUNT reads %0d after the core reset, %0d before",
                                           phase, stream, data, passes));
        runs++;
      end

      if (phase_seen == 0) begin
        phases_failed++;
        fail($sformatf("phase %0d: STATUS never showed the core in reset, rst_n low %0.2f ns from %0.2f ns after a rising pclk edge",
                       phase, pulse_ns, offset));
        $display("phase %0d: rst_n low %0.2f ns from %0.2f ns after a rising pclk edge, STATUS bit 1 in no stream: FAIL",
                 phase, pulse_ns, offset);
      end else begin
        $display("phase %0d: rst_n low %0.2f ns from %0.2f ns after a rising pclk edge, STATUS bit 1 in %s, PASS_COUNT cleared: pass",
                 phase, pulse_ns, offset, streams_seen);
      end
    end

    if (results != sent) fail($sformatf("%0d status words for %0d descriptors", results, sent));
    if (errors != 0) begin
      $display("%0d of %0d phases failed, %0d core resets, %0d status words", phases_failed, PHASES, runs, results);
      $display("RESET STATUS FAIL: %0d errors, first: %s", errors, first_error);
      $fatal(1, "reset status test failed");
    end
    $display("%0d phases, %0d core resets, %0d status words, %0.2f us", PHASES, runs, results, $realtime / 1000.0);
    $display("RESET STATUS PASS");
    $finish;
  end

endmodule
