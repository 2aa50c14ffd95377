module lae_reset_ahead_tb;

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
  localparam logic [11:0] LAMBDA_ADDRESS = 12'h004;
  localparam logic [11:0] STRENGTH_ADDRESS = 12'h008;
  localparam logic [11:0] BITS_PER_COST_ADDRESS = 12'h00C;
  localparam logic [11:0] STATUS_ADDRESS = 12'h010;
  localparam logic [11:0] PASS_COUNT_ADDRESS = 12'h014;
  localparam logic [31:0] ID_VALUE = 32'h4C414531;

  localparam int MIN_CORE_RESET = 8;
  localparam int MAX_ERRORS = 20;

  // settings
  string        case_path;
  int           reset_block;
  int           reset_delay;
  int           reset_cycles;
  int           latency;
  real          pclk_phase_ns;
  longint       timeout_cycles;
  bit           settings_ready = 0;

  // case contents
  int           case_engines;
  bit           case_anywrite;
  logic [255:0] case_desc [$];
  logic [31:0]  case_config [$];
  int           case_first [$];
  int           case_count [$];
  logic [63:0]  case_result [$];
  longint unsigned case_load_address [$];
  logic [255:0] case_load_data [$];
  longint unsigned case_check_address [$];
  logic [255:0] case_check_data [$];
  logic [31:0]  case_check_mask [$];

  // run state
  int           errors = 0;
  string        first_error = "";
  longint       cycle = 0;
  logic [31:0]  shadow_config;
  bit           power_up_done = 0;

  // descriptor and result monitor
  logic [255:0] presented_desc;
  int           presented_index;
  int           words_taken = 0;
  int           word_count = 0;
  bit           pass_running = 0;
  int           running_index;
  int           running_received;
  int           passes_completed = 0;
  int           passes_lost = 0;
  longint       first_word_cycle = -1;

  // reset tracking
  int           low_edges = 0;
  int           high_edges = 0;
  bit           core_was_reset = 0;
  longint       reset_fall_cycle = -1;
  longint       reset_rise_cycle = -1;
  longint       logic_reset_cycle = -1;
  int           read_blocks_at_fall;
  int           free_blocks_at_fall;
  int           read_blocks_at_logic;
  int           free_blocks_at_logic;

  // to the memory model and the protocol checker
  int           read_errors_done;
  int           write_errors_done;
  int           memory_errors;
  int           checker_errors;
  int           pass_serial = 0;
  bit           pass_active = 0;
  logic [3:0]   pass_kind = '0;
  bit           pass_accumulate = 0;
  bit           pass_rejected = 0;
  int           reads_outstanding;
  int           writes_outstanding;
  longint       axi_handshakes;

  lae_axi_memory memory (
    .clk,
    .rst_n,
    .stall_percent(0),
    .latency_min(latency),
    .latency_max(latency),
    .reorder(1'b0),
    .b_delay_min(2),
    .b_delay_max(2),
    .slow_id(-1),
    .slow_min(0),
    .slow_max(0),
    .hold_wait(0),
    .write_pause(0),
    .seed(32'd11),
    .read_errors_wanted(0),
    .write_errors_wanted(0),
    .pass_serial,
    .read_errors_done,
    .write_errors_done,
    .errors(memory_errors),
    .m_axi_arid,
    .m_axi_araddr,
    .m_axi_arlen,
    .m_axi_arvalid,
    .m_axi_arready,
    .m_axi_rid,
    .m_axi_rdata,
    .m_axi_rresp,
    .m_axi_rlast,
    .m_axi_rvalid,
    .m_axi_rready,
    .m_axi_awid,
    .m_axi_awaddr,
    .m_axi_awlen,
    .m_axi_awvalid,
    .m_axi_awready,
    .m_axi_wdata,
    .m_axi_wstrb,
    .m_axi_wlast,
    .m_axi_wvalid,
    .m_axi_wready,
    .m_axi_bid,
    .m_axi_bresp,
    .m_axi_bvalid,
    .m_axi_bready
  );

  lae_axi_checker protocol (
    .clk,
    .rst_n,
    .pass_active,
    .pass_kind,
    .pass_accumulate,
    .pass_rejected,
    .reads_outstanding,
    .writes_outstanding,
    .handshakes(axi_handshakes),
    .errors(checker_errors),
    .m_axi_arid,
    .m_axi_araddr,
    .m_axi_arlen,
    .m_axi_arsize,
    .m_axi_arburst,
    .m_axi_arvalid,
    .m_axi_arready,
    .m_axi_rid,
    .m_axi_rdata,
    .m_axi_rresp,
    .m_axi_rlast,
    .m_axi_rvalid,
    .m_axi_rready,
    .m_axi_awid,
    .m_axi_awaddr,
    .m_axi_awlen,
    .m_axi_awsize,
    .m_axi_awburst,
    .m_axi_awvalid,
    .m_axi_awready,
    .m_axi_wdata,
    .m_axi_wstrb,
    .m_axi_wlast,
    .m_axi_wvalid,
    .m_axi_wready,
    .m_axi_bid,
    .m_axi_bresp,
    .m_axi_bvalid,
    .m_axi_bready
  );

  // block counts of the SAD array
  wire [15:0] read_blocks = dut.u_sad.read_blocks;
  wire [15:0] free_blocks = dut.u_sad.free_blocks;
  wire        logic_reset = dut.rst;

  // reporting

  function automatic int total_errors();
    return errors + memory_errors + checker_errors;
  endfunction

  function automatic void fail(string text);
    errors++;
    if (first_error == "") first_error = text;
    if (errors <= MAX_ERRORS) $display("ERROR %0t: %s", $realtime, text);
  endfunction

  function automatic void note(string text);
    $display("NOTE %0t: %s", $realtime, text);
  endfunction

  function automatic void stop_failed(string text);
    $display("ERROR %0t: %s", $realtime, text);
    $display("RESET AHEAD FAIL: %s (%0d errors before)", text, total_errors());
    $fatal(1, "%s", text);
  endfunction

  // case files

  function automatic bit rejected(logic [255:0] desc);
    return desc[3:0] < 1 || desc[3:0] > 3 || desc[23:16] == 0 || desc[31:24] == 0 ||
           desc[23:16] > 240 || desc[31:24] > 135;
  endfunction

  function automatic int result_words(logic [255:0] desc);
    if (rejected(desc)) return 1;
    case (desc[3:0])
      4'd1: return 2;
      4'd2: return 1;
      default: return (int'(desc[23:16]) * int'(desc[31:24]) + 7) / 8 + 2;
    endcase
  endfunction

  task automatic load_case();
    int fd;
    int expected_words;
    bit ended;
    string line;
    string word;
    logic [31:0] config_now;
    logic [7:0] lambda;
    logic [7:0] strength;
    logic [15:0] bits_per_cost;
    logic [39:0] address;
    logic [255:0] data;
    logic [31:0] mask;
    logic [63:0] words [4];
    logic [63:0] result;

    config_now = {16'h0100, 8'h20, 8'h10};
    case_engines = 0;
    case_anywrite = 0;
    expected_words = 0;
    ended = 0;
    fd = $fopen(case_path, "r");
    if (fd == 0) stop_failed($sformatf("cannot open %s", case_path));
    while (!ended && $fgets(line, fd) > 0) begin
      word = "";
      if ($sscanf(line, "%s", word) < 1 || word == "" || word.getc(0) == "#") continue;
      case (word)
        "engines": void'($sscanf(line, "%s %d", word, case_engines));
        "config": begin
          if ($sscanf(line, "%s %h %h %h", word, lambda, strength, bits_per_cost) != 4) stop_failed({"unparsed line: ", line});
          config_now = {bits_per_cost, strength, lambda};
        end
        "load": begin
          if ($sscanf(line, "%s %h %h", word, address, data) != 3) stop_failed({"unparsed line: ", line});
          case_load_address.push_back(longint'(address));
          case_load_data.push_back(data);
        end
        "desc": begin
          if ($sscanf(line, "%s %h %h %h %h", word, words[0], words[1], words[2], words[3]) != 5) begin
            stop_failed({"unparsed line: ", line});
          end
          case_desc.push_back({words[3], words[2], words[1], words[0]});
          case_config.push_back(config_now);
          case_first.push_back(expected_words);
          case_count.push_back(result_words({words[3], words[2], words[1], words[0]}));
          expected_words += result_words({words[3], words[2], words[1], words[0]});
        end
        "result": begin
          if ($sscanf(line, "%s %h", word, result) != 2) stop_failed({"unparsed line: ", line});
          case_result.push_back(result);
        end
        "check": begin
          if ($sscanf(line, "%s %h %h %h", word, address, data, mask) != 4) stop_failed({"unparsed line: ", line});
          case_check_address.push_back(longint'(address));
          case_check_data.push_back(data);
          case_check_mask.push_back(mask);
        end
        "anywrite": case_anywrite = 1;
        "end": ended = 1;
        default: stop_failed({"unparsed line: ", line});
      endcase
    end
    $fclose(fd);
    if (!ended) stop_failed($sformatf("%s has no end line", case_path));
    if (case_desc.size() == 0) stop_failed($sformatf("%s has no descriptor", case_path));
    if (case_result.size() != expected_words) begin
      stop_failed($sformatf("%s: %0d result lines for %0d result words", case_path, case_result.size(), expected_words));
    end
    note($sformatf("case %s: %0d descriptors, %0d result words, %0d loads, %0d checks", case_path, case_desc.size(),
                   case_result.size(), case_load_address.size(), case_check_address.size()));
  endtask

  // APB

  // Starts the setup phase at once when asked, which puts an access into the first pclk cycle after
  // an event on the clk side, and otherwise at the next falling pclk edge.
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] value, input bit at_once,
                            output logic [31:0] data, output bit slverr, output int waits);
    if (!at_once) @(negedge pclk);
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? value : 32'h0;
    @(posedge pclk);
    @(negedge pclk);
    apb_penable = 1;
    if (apb_pready) fail($sformatf("apb_pready high in the first access cycle at %h", address));
    waits = 1;
    @(negedge pclk);
    while (!apb_pready && waits < 8) begin
      waits++;
      @(negedge pclk);
    end
    data = apb_prdata;
    slverr = apb_pslverr;
    if (!apb_pready) fail($sformatf("APB access to %h not answered", address));
    @(negedge pclk);
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit slverr;
    int waits;
    apb_access(0, address, 0, 0, data, slverr, waits);
    if (slverr) fail($sformatf("pslverr on a read of %h", address));
    if (waits != 1) fail($sformatf("APB read of %h took %0d wait states", address, waits));
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] data;
    bit slverr;
    int waits;
    apb_access(1, address, value, 0, data, slverr, waits);
    if (slverr) fail($sformatf("pslverr on a write of %h to %h", value, address));
    if (waits != 1) fail($sformatf("APB write of %h took %0d wait states", address, waits));
  endtask

  task automatic wait_config_applied(string when);
    logic [31:0] status;
    for (int i = 0; i < 100; i++) begin
      apb_read(STATUS_ADDRESS, status);
      if (status[2] && !status[1]) return;
    end
    fail($sformatf("STATUS reads %h after 100 reads %s, configuration not applied", status, when));
  endtask

  task automatic write_config(input logic [31:0] values);
    apb_write(LAMBDA_ADDRESS, {24'h0, values[7:0]});
    apb_write(STRENGTH_ADDRESS, {24'h0, values[15:8]});
    apb_write(BITS_PER_COST_ADDRESS, {16'h0, values[31:16]});
    shadow_config = values;
    wait_config_applied("after a configuration write");
  endtask

  task automatic check_pass_count(int expected);
    logic [31:0] count;
    for (int i = 0; i < 20; i++) begin
      apb_read(PASS_COUNT_ADDRESS, count);
      if (count == 32'(expected)) return;
    end
    fail($sformatf("PASS_COUNT reads %0d, expected %0d passes since the core reset", count, expected));
  endtask

  // descriptor port

  // word 0 is driven in the calling time step, so a call at the falling clk edge on which rst_n
  // rises offers it in the first cycle after the reset
  task automatic offer_descriptor(int index);
    presented_index = index;
    presented_desc = case_desc[index];
    for (int word = 0; word < 4; word++) begin
      int taken;
      taken = words_taken;
      desc_valid = 1;
      desc_data = case_desc[index][64*word +: 64];
      @(negedge clk);
      while (words_taken == taken) @(negedge clk);
    end
    desc_valid = 0;
    desc_data = '0;
  endtask

  task automatic wait_idle();
    @(negedge clk);
    while (pass_running || word_count != 0) @(negedge clk);
  endtask

  task automatic send_descriptor(int index);
    if (case_config[index] != shadow_config) begin
      wait_idle();
      write_config(case_config[index]);
    end
    @(negedge clk);
    offer_descriptor(index);
  endtask

  // port monitor
  always @(posedge clk) begin
    bit closed;
    cycle++;
    if (!rst_n) begin
      low_edges++;
      high_edges = 0;
      if (low_edges == 1 && power_up_done) core_was_reset = 1;
    end else begin
      low_edges = 0;
      if (high_edges < 1000) high_edges++;
    end
    closed = (!rst_n && low_edges > 2) || (rst_n && core_was_reset && high_edges <= 2);

    if (power_up_done && !presetn) fail("presetn fell during the run");

    if (!power_up_done) begin
      word_count = 0;
    end else if (closed) begin
      if (desc_ready) fail($sformatf("desc_ready high %0d cycles after rst_n %s", rst_n ? high_edges : low_edges,
                                     rst_n ? "rose" : "fell"));
      if (res_valid) fail("res_valid high while the core port is closed by its reset");
      if (!rst_n) begin
        if (pass_running) begin
          note($sformatf("descriptor %0d lost to the core reset after %0d result words", running_index, running_received));
          pass_running = 0;
          passes_lost++;
        end
        word_count = 0;
      end
    end else begin

      // descriptor words
      if (desc_valid && desc_ready) begin
        if (pass_running) fail($sformatf("descriptor word taken while descriptor %0d runs", running_index));
        if (desc_data !== presented_desc[64*word_count +: 64]) fail("descriptor word out of step with the driver");
        if (core_was_reset && first_word_cycle < 0) begin
          first_word_cycle = cycle;
          if ({dut.cfg_bits_per_cost, dut.cfg_strength, dut.cfg_lambda} !== shadow_config) begin
            fail($sformatf("first descriptor word after the core reset taken with configuration %h, the registers hold %h",
                           {dut.cfg_bits_per_cost, dut.cfg_strength, dut.cfg_lambda}, shadow_config));
          end
        end
        words_taken++;
        word_count++;
        if (word_count == 4) begin
          word_count = 0;
          pass_running = 1;
          running_index = presented_index;
          running_received = 0;
          pass_serial <= pass_serial + 1;
        end
      end

      // result words
      if (res_valid && res_ready) begin
        if (!pass_running) begin
          fail($sformatf("result word %h with no descriptor running", res_data));
        end else begin
          logic [63:0] expected;
          expected = case_result[case_first[running_index] + running_received];
          if (res_data !== expected) begin
            fail($sformatf("%s descriptor %0d result word %0d: got %h, expected %h", case_path, running_index,
                           running_received, res_data, expected));
          end
          running_received++;
          if (running_received == case_count[running_index]) begin
            pass_running = 0;
            passes_completed++;
            if (reads_outstanding != 0 || writes_outstanding != 0) begin
              fail($sformatf("descriptor %0d status word with %0d reads and %0d writes outstanding", running_index,
                             reads_outstanding, writes_outstanding));
            end
          end
        end
      end
    end

    pass_active <= pass_running;
    pass_kind <= pass_running ? case_desc[running_index][3:0] : 4'd0;
    pass_accumulate <= pass_running && case_desc[running_index][4];
    pass_rejected <= pass_running && rejected(case_desc[running_index]);
  end

  // the state that the logic reset clears, seen in the cycle before its first edge
  always @(negedge clk) begin
    if (reset_fall_cycle >= 0 && logic_reset_cycle < 0 && logic_reset === 1'b1) begin
      logic_reset_cycle = cycle;
      read_blocks_at_logic = int'(read_blocks);
      free_blocks_at_logic = int'(free_blocks);
      note($sformatf("logic reset at cycle %0d: read_blocks %0d, free_blocks %0d", cycle, read_blocks_at_logic,
                     free_blocks_at_logic));
      if (read_blocks_at_logic == free_blocks_at_logic) fail("read_blocks caught up with free_blocks before the logic reset");
    end
  end

  // watchdog and error limit
  always @(posedge clk) begin
    if (cycle > timeout_cycles) stop_failed($sformatf("watchdog: run longer than %0d cycles", timeout_cycles));
    if (total_errors() >= MAX_ERRORS) stop_failed($sformatf("%0d errors, first: %s", total_errors(), first_error));
  end

  // clocks
  initial begin
    forever #0.625 clk = !clk;
  end

  initial begin
    wait (settings_ready);
    #(pclk_phase_ns);
    forever #5.0 pclk = !pclk;
  end

  // the register side after the core reset, a process of its own because a fork in the main
  // sequence does not build in Verilator with split functions
  bit           reset_released = 0;
  bit           registers_checked = 0;

  initial begin
    logic [31:0] data;
    bit slverr;
    int waits;
    wait (reset_released);
    apb_access(0, LAMBDA_ADDRESS, 0, 1, data, slverr, waits);
    if (slverr || waits != 1 || data !== {24'h0, shadow_config[7:0]}) begin
      fail($sformatf("LAMBDA read in the first pclk cycle after the core reset: %h, pslverr %b, %0d wait states", data,
                     slverr, waits));
    end else begin
      note($sformatf("LAMBDA read in the first pclk cycle after the core reset: %h, %0d wait state", data, waits));
    end
    apb_read(STRENGTH_ADDRESS, data);
    if (data !== {24'h0, shadow_config[15:8]}) fail($sformatf("STRENGTH reads %h after the core reset", data));
    apb_read(BITS_PER_COST_ADDRESS, data);
    if (data !== {16'h0, shadow_config[31:16]}) fail($sformatf("BITS_PER_COST reads %h after the core reset", data));
    wait_config_applied("after the core reset");
    registers_checked = 1;
  end

  function automatic int first_estimate();
    foreach (case_desc[i]) begin
      if (!rejected(case_desc[i]) && case_desc[i][3:0] == 4'd1) return i;
    end
    return -1;
  endfunction

  // a core reset in descriptor index once read_blocks has moved ahead of free_blocks
  task automatic reset_when_ahead(int index);
    int previous;
    previous = int'(read_blocks);
    forever begin
      @(negedge clk);
      if (!pass_running) begin
        stop_failed($sformatf("descriptor %0d ended without read_blocks reaching %0d ahead of free_blocks (read_blocks %0d, free_blocks %0d)",
                              index, reset_block, read_blocks, free_blocks));
      end
      if (int'(read_blocks) != previous && int'(read_blocks) >= reset_block && read_blocks != free_blocks) break;
      previous = int'(read_blocks);
    end
    repeat (reset_delay) @(negedge clk);

    read_blocks_at_fall = int'(read_blocks);
    free_blocks_at_fall = int'(free_blocks);
    note($sformatf("core reset at cycle %0d in descriptor %0d: read_blocks %0d, free_blocks %0d, fill_blocks %0d, %0d reads and %0d writes outstanding",
                   cycle, index, read_blocks_at_fall, free_blocks_at_fall, dut.u_fetch.fill_blocks, reads_outstanding,
                   writes_outstanding));
    if (read_blocks_at_fall == free_blocks_at_fall) fail("read_blocks equals free_blocks when rst_n falls");
    rst_n = 0;
    reset_fall_cycle = cycle;
    repeat (reset_cycles) @(negedge clk);
  endtask

  initial begin
    int reset_index;
    string case_name;
    logic [31:0] data;
    int value;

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

    if (!$value$plusargs("case=%s", case_name)) case_name = "random";
    case_path = (case_name.len() > 5 && case_name.substr(case_name.len() - 5, case_name.len() - 1) == ".case")
                ? case_name : {"tests/cases/", case_name, ".case"};
    reset_block = 4;
    reset_delay = 0;
    reset_cycles = MIN_CORE_RESET;
    latency = 10;
    pclk_phase_ns = 3.3;
    timeout_cycles = 400000;
    void'($value$plusargs("reset_block=%d", reset_block));
    void'($value$plusargs("reset_delay=%d", reset_delay));
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("latency=%d", latency));
    void'($value$plusargs("pclk_phase_ns=%f", pclk_phase_ns));
    if ($value$plusargs("timeout_cycles=%d", value)) timeout_cycles = longint'(value);
    if (reset_cycles < MIN_CORE_RESET) stop_failed($sformatf("a core reset of %0d cycles is below the minimum", reset_cycles));
    $display("run: case %s, reset at read_blocks %0d plus %0d cycles, for %0d cycles, latency %0d, pclk phase %0.2f ns",
             case_path, reset_block, reset_delay, reset_cycles, latency, pclk_phase_ns);
    settings_ready = 1;

    load_case();
    if (case_engines != dut.ENGINES) stop_failed($sformatf("case for %0d engines, design has %0d", case_engines, dut.ENGINES));
    reset_index = first_estimate();
    if (reset_index < 0) stop_failed("the case has no estimate descriptor");
    foreach (case_load_address[i]) memory.load_line(case_load_address[i], case_load_data[i]);
    foreach (case_check_address[i]) memory.expect_line(case_check_address[i], case_check_data[i], case_check_mask[i]);

    // power-up reset of both domains
    repeat (6) @(negedge pclk);
    rst_n = 1;
    presetn = 1;
    power_up_done = 1;
    repeat (4) @(negedge pclk);
    apb_read(ID_ADDRESS, data);
    if (data !== ID_VALUE) fail($sformatf("ID reads %h", data));
    write_config(case_config[0]);

    // traffic up to the reset
    for (int i = 0; i < reset_index; i++) send_descriptor(i);
    if (case_config[reset_index] != case_config[0]) stop_failed("the reset descriptor's configuration differs from the first one's");
    send_descriptor(reset_index);
    reset_when_ahead(reset_index);

    // first cycle after the reset: descriptor 0 offered on the clk side, a register read on the pclk side
    rst_n = 1;
    reset_rise_cycle = cycle;
    passes_completed = 0;
    reset_released = 1;
    offer_descriptor(0);
    wait (registers_checked);
    if (first_word_cycle < 0) fail("descriptor 0 offered after the core reset was never taken");
    note($sformatf("descriptor 0, offered in the first cycle after the reset, taken %0d cycles after rst_n rose",
                   first_word_cycle - reset_rise_cycle));

    // the whole case after the reset
    for (int i = 1; i < case_desc.size(); i++) send_descriptor(i);
    wait_idle();
    if (memory.compare_lines(case_anywrite) != 0 && first_error == "") first_error = "memory mismatches after the reset";
    check_pass_count(passes_completed);

    if (logic_reset_cycle < 0) fail("the logic reset was never seen");
    if (passes_lost != 1) fail($sformatf("%0d passes lost to the core reset, expected 1", passes_lost));
    if (passes_completed != case_desc.size()) fail($sformatf("%0d passes after the reset, expected %0d", passes_completed,
                                                             case_desc.size()));
    if (total_errors() != 0) begin
      $display("RESET AHEAD FAIL: %0d errors, first: %s", total_errors(), first_error);
      $fatal(1, "reset ahead test failed");
    end
    $display("reset at cycle %0d with read_blocks %0d and free_blocks %0d, logic reset with %0d and %0d, %0d passes after it, %0d cycles",
             reset_fall_cycle, read_blocks_at_fall, free_blocks_at_fall, read_blocks_at_logic, free_blocks_at_logic,
             passes_completed, cycle);
    $display("RESET AHEAD PASS");
    $finish;
  end

endmodule
