module lae_bench (
  // The clocks are declared at 0, because in four states an assignment from X
  // to 0 at time 0 is a falling edge and would run the negedge processes once.
  output logic         clk = 1'b0,
  output logic         rst_n,
  output logic         pclk = 1'b0,
  output logic         presetn,

  input  logic [3:0]   m_axi_arid,
  input  logic [39:0]  m_axi_araddr,
  input  logic [7:0]   m_axi_arlen,
  input  logic [2:0]   m_axi_arsize,
  input  logic [1:0]   m_axi_arburst,
  input  logic         m_axi_arvalid,
  output logic         m_axi_arready,
  output logic [3:0]   m_axi_rid,
  output logic [255:0] m_axi_rdata,
  output logic [1:0]   m_axi_rresp,
  output logic         m_axi_rlast,
  output logic         m_axi_rvalid,
  input  logic         m_axi_rready,
  input  logic [3:0]   m_axi_awid,
  input  logic [39:0]  m_axi_awaddr,
  input  logic [7:0]   m_axi_awlen,
  input  logic [2:0]   m_axi_awsize,
  input  logic [1:0]   m_axi_awburst,
  input  logic         m_axi_awvalid,
  output logic         m_axi_awready,
  input  logic [255:0] m_axi_wdata,
  input  logic [31:0]  m_axi_wstrb,
  input  logic         m_axi_wlast,
  input  logic         m_axi_wvalid,
  output logic         m_axi_wready,
  output logic [3:0]   m_axi_bid,
  output logic [1:0]   m_axi_bresp,
  output logic         m_axi_bvalid,
  input  logic         m_axi_bready,

  output logic         desc_valid,
  input  logic         desc_ready,
  output logic [63:0]  desc_data,
  input  logic         res_valid,
  output logic         res_ready,
  input  logic [63:0]  res_data,

  output logic         apb_psel,
  output logic         apb_penable,
  output logic         apb_pwrite,
  output logic [11:0]  apb_paddr,
  output logic [31:0]  apb_pwdata,
  input  logic [31:0]  apb_prdata,
  input  logic         apb_pready,
  input  logic         apb_pslverr,

  output logic         scan_en,
  output logic         test_mode,
  output logic [15:0]  scan_in,
  input  logic [15:0]  scan_out
);

  timeunit 1ns;
  timeprecision 1ps;

  // registers
  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] LAMBDA_ADDRESS = 12'h004;
  localparam logic [11:0] STRENGTH_ADDRESS = 12'h008;
  localparam logic [11:0] BITS_PER_COST_ADDRESS = 12'h00C;
  localparam logic [11:0] STATUS_ADDRESS = 12'h010;
  localparam logic [11:0] PASS_COUNT_ADDRESS = 12'h014;
  localparam logic [11:0] ENGINES_ADDRESS = 12'h018;
  localparam logic [31:0] ID_VALUE = 32'h4C414531;
  localparam logic [31:0] DEFAULT_CONFIG = {16'h0100, 8'h20, 8'h10};

  // hooks of the descriptor loop
  localparam int HOOK_NONE = 0;
  localparam int HOOK_ERRORS = 1;
  localparam int HOOK_CORE_RESET = 2;
  localparam int HOOK_APB_RESET = 3;
  localparam int HOOK_APB_RESET_IDLE = 4;
  localparam int HOOK_WORD_RESET = 5;
  localparam int HOOK_SWEEP = 6;

  localparam int MAX_ERRORS = 20;

  // settings of the run
  string        test_name;
  string        case_list;
  int unsigned  seed;
  int           axi_stall;
  int           latency_min;
  int           latency_max;
  bit           reorder;
  int           b_delay_min;
  int           b_delay_max;
  int           slow_id;
  int           slow_min;
  int           slow_max;
  int           hold_wait;
  int           write_pause;
  int           desc_stall;
  int           res_stall;
  int           res_hold;
  real          clk_period_ns;
  real          pclk_phase_ns;
  longint       timeout_cycles;
  int           sweep_cycles;
  int           sweep_step;
  int           sweep_offset;

  // case contents
  string        case_path;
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
  string        measure_kind [$];
  int           measure_first [$];
  int           measure_second [$];

  // bench state
  int           errors;
  string        first_error;
  int unsigned  descriptor_random;
  int unsigned  result_random;
  int unsigned  apb_random;
  longint       cycle;
  int           engines_register;
  logic [31:0]  shadow_config;
  bit           config_applied_known;
  bit           sticky_error_expected;
  bit           error_kind_done [4];
  int           cases_run;
  int           figures_reported;
  bit           reset_with_writes;
  bit           settings_ready = 0;

  // descriptor driver and monitor
  int           presented_index;
  logic [255:0] presented_desc;
  bit           presented_compare;
  bit           desc_taken;
  bit           desc_forbidden;
  int           desc_word_count;
  logic [255:0] captured_desc;
  bit           pass_running;
  int           running_index;
  logic [255:0] running_desc;
  bit           running_compare;
  int           running_received;
  longint       running_start;
  int           running_read_errors;
  int           running_write_errors;
  int           descriptors_started;
  int           descriptors_finished;
  int           descriptors_lost;
  int           passes_completed;
  longint       pass_start_cycle [int];
  longint       pass_end_cycle [int];
  bit           res_held;
  logic [63:0]  res_last;
  longint       port_handshakes;

  // reset tracking
  int           core_resets;
  int           core_low_edges;
  int           core_high_edges;
  bit           core_was_reset;
  int           apb_low_edges;
  int           apb_high_edges;
  bit           apb_was_reset;

  // to the memory model and the protocol checker
  int           read_errors_wanted;
  int           write_errors_wanted;
  int           read_errors_done;
  int           write_errors_done;
  int           memory_errors;
  int           checker_errors;
  int           pass_serial;
  bit           pass_active;
  logic [3:0]   pass_kind;
  bit           pass_accumulate;
  bit           pass_rejected;
  int           reads_outstanding;
  int           writes_outstanding;
  int           reads_outstanding_max = 0;
  longint       axi_handshakes;

  lae_axi_memory memory (
    .clk,
    .rst_n,
    .stall_percent(axi_stall),
    .latency_min,
    .latency_max,
    .reorder,
    .b_delay_min,
    .b_delay_max,
    .slow_id,
    .slow_min,
    .slow_max,
    .hold_wait,
    .write_pause,
    .seed,
    .read_errors_wanted,
    .write_errors_wanted,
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
    $display("BENCH FAIL: %s (%0d errors before)", text, total_errors());
    $fatal(1, "%s", text);
  endfunction

  function automatic int unsigned xorshift(int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // Each process that draws at a clock edge has its own state. A shared one
  // would make the draws depend on the order in which the simulator runs them.
  function automatic int unsigned descriptor_draw();
    descriptor_random = xorshift(descriptor_random);
    return descriptor_random;
  endfunction

  function automatic int unsigned result_draw();
    result_random = xorshift(result_random);
    return result_random;
  endfunction

  function automatic int unsigned apb_draw();
    apb_random = xorshift(apb_random);
    return apb_random;
  endfunction

  // descriptor fields

  function automatic logic [3:0] kind_of(logic [255:0] desc);
    return desc[3:0];
  endfunction

  function automatic int blocks_of(logic [255:0] desc);
    return int'(desc[23:16]) * int'(desc[31:24]);
  endfunction

  function automatic bit rejected(logic [255:0] desc);
    return desc[3:0] < 1 || desc[3:0] > 3 || desc[23:16] == 0 || desc[31:24] == 0 ||
           desc[23:16] > 240 || desc[31:24] > 135;
  endfunction

  function automatic int result_words(logic [255:0] desc);
    if (rejected(desc)) return 1;
    case (desc[3:0])
      4'd1: return 2;
      4'd2: return 1;
      default: return (blocks_of(desc) + 7) / 8 + 2;
    endcase
  endfunction

  // case files

  function automatic void case_error(string text);
    stop_failed($sformatf("%s: %s", case_path, text));
  endfunction

  task automatic load_case(string name);
    int fd;
    int count;
    int expected_words;
    bit ended;
    bit engines_seen;
    string line;
    string word;
    string second;
    string kind;
    int first;
    int last;
    logic [31:0] config_now;
    logic [7:0] lambda;
    logic [7:0] strength;
    logic [15:0] bits_per_cost;
    logic [39:0] address;
    logic [255:0] data;
    logic [31:0] mask;
    logic [63:0] words [4];
    logic [63:0] result;

    case_path = (name.len() > 5 && name.substr(name.len() - 5, name.len() - 1) == ".case") ? name
                : {"tests/cases/", name, ".case"};
    case_desc.delete();
    case_config.delete();
    case_first.delete();
    case_count.delete();
    case_result.delete();
    case_load_address.delete();
    case_load_data.delete();
    case_check_address.delete();
    case_check_data.delete();
    case_check_mask.delete();
    measure_kind.delete();
    measure_first.delete();
    measure_second.delete();
    case_anywrite = 0;
    pass_start_cycle.delete();
    pass_end_cycle.delete();
    config_now = DEFAULT_CONFIG;
    expected_words = 0;
    ended = 0;
    engines_seen = 0;

    fd = $fopen(case_path, "r");
    if (fd == 0) case_error("cannot open the case file");
    while (!ended && $fgets(line, fd) > 0) begin
      word = "";
      count = $sscanf(line, "%s", word);
      if (count < 1 || word == "") continue;
      if (word.getc(0) == "#") begin
        count = $sscanf(line, "%s %s %s %d %d", word, second, kind, first, last);
        if (count >= 2 && word == "#" && second == "measure") begin
          if (count != 5) case_error($sformatf("unparsed measure line: %s", line));
          measure_kind.push_back(kind);
          measure_first.push_back(first);
          measure_second.push_back(last);
        end
        continue;
      end
      if (!engines_seen && word != "engines") case_error("the first directive is not engines");
      case (word)
        "engines": begin
          if ($sscanf(line, "%s %d", word, case_engines) != 2) case_error($sformatf("unparsed line: %s", line));
          engines_seen = 1;
        end
        "config": begin
          if ($sscanf(line, "%s %h %h %h", word, lambda, strength, bits_per_cost) != 4) begin
            case_error($sformatf("unparsed line: %s", line));
          end
          config_now = {bits_per_cost, strength, lambda};
        end
        "load": begin
          if ($sscanf(line, "%s %h %h", word, address, data) != 3) case_error($sformatf("unparsed line: %s", line));
          if (address[4:0] != 0) case_error($sformatf("load address %h not a multiple of 32", address));
          case_load_address.push_back(longint'(address));
          case_load_data.push_back(data);
        end
        "desc": begin
          if ($sscanf(line, "%s %h %h %h %h", word, words[0], words[1], words[2], words[3]) != 5) begin
            case_error($sformatf("unparsed line: %s", line));
          end
          case_desc.push_back({words[3], words[2], words[1], words[0]});
          case_config.push_back(config_now);
          case_first.push_back(expected_words);
          case_count.push_back(result_words({words[3], words[2], words[1], words[0]}));
          expected_words += result_words({words[3], words[2], words[1], words[0]});
        end
        "result": begin
          if ($sscanf(line, "%s %h", word, result) != 2) case_error($sformatf("unparsed line: %s", line));
          case_result.push_back(result);
        end
        "check": begin
          if ($sscanf(line, "%s %h %h %h", word, address, data, mask) != 4) case_error($sformatf("unparsed line: %s", line));
          if (address[4:0] != 0) case_error($sformatf("check address %h not a multiple of 32", address));
          case_check_address.push_back(longint'(address));
          case_check_data.push_back(data);
          case_check_mask.push_back(mask);
        end
        "anywrite": case_anywrite = 1;
        "end": ended = 1;
        default: case_error($sformatf("unparsed line: %s", line));
      endcase
    end
    $fclose(fd);
    if (!ended) case_error("no end line");
    if (case_desc.size() == 0) case_error("no descriptor");
    if (case_result.size() != expected_words) begin
      case_error($sformatf("%0d result lines, but the descriptors return %0d words", case_result.size(), expected_words));
    end
    foreach (measure_first[i]) begin
      if (measure_first[i] < 0 || measure_first[i] >= case_desc.size() ||
          measure_second[i] < 0 || measure_second[i] >= case_desc.size()) begin
        case_error("a measure line names a descriptor that the case does not have");
      end
    end
    note($sformatf("case %s: %0d descriptors, %0d result words, %0d loads, %0d checks, engines %0d",
                   case_path, case_desc.size(), case_result.size(), case_load_address.size(),
                   case_check_address.size(), case_engines));
  endtask

  task automatic prepare_memory();
    memory.clear();
    foreach (case_load_address[i]) memory.load_line(case_load_address[i], case_load_data[i]);
    foreach (case_check_address[i]) memory.expect_line(case_check_address[i], case_check_data[i], case_check_mask[i]);
  endtask

  // APB

  // every APB transfer and descriptor sequence is run by one process of its own, which keeps the
  // simulator from copying their bodies into each caller
  bit           apb_request = 0;
  bit           apb_request_write;
  logic [11:0]  apb_request_address;
  logic [31:0]  apb_request_value;
  bit           apb_request_first_cycle;
  logic [31:0]  apb_reply_data;
  bit           apb_reply_slverr;
  bit           apb_reply_completed;
  int           apb_served = 0;

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] value,
                              input bit first_cycle, output logic [31:0] data, output bit slverr, output bit completed);
    int served;
    wait (!apb_request);
    served = apb_served;
    apb_request_write = write;
    apb_request_address = address;
    apb_request_value = value;
    apb_request_first_cycle = first_cycle;
    apb_request = 1;
    wait (apb_served != served);
    data = apb_reply_data;
    slverr = apb_reply_slverr;
    completed = apb_reply_completed;
  endtask

  task automatic apb_cycle(input bit write, input logic [11:0] address, input logic [31:0] value,
                           input bit first_cycle, output logic [31:0] data, output bit slverr, output bit completed);
    int waits;
    bit early;
    completed = 0;
    data = '0;
    slverr = 0;
    if (!first_cycle) @(negedge pclk);
    early = apb_was_reset && apb_high_edges < 3;
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? value : apb_draw();
    @(negedge pclk);
    apb_penable = 1;
    if (apb_pready && presetn) fail($sformatf("apb_pready high in the first access cycle at %h", address));
    @(negedge pclk);
    waits = 0;
    while (!apb_pready && presetn && waits < 8) begin
      waits++;
      @(negedge pclk);
    end
    if (!presetn) begin
      apb_psel = 0;
      apb_penable = 0;
      return;
    end
    // the port reopens three cycles after its reset, so an access begun before then may wait longer
    if (!apb_pready) begin
      fail($sformatf("APB access to %h not answered", address));
    end else if (early && waits > 2) begin
      fail($sformatf("APB access to %h begun %0d cycles after reset took %0d wait states", address,
                     apb_high_edges, waits + 1));
    end else if (first_cycle) begin
      note($sformatf("APB access in the first cycle after reset answered after %0d wait states", waits + 1));
    end else if (waits != 0 && !early) begin
      fail($sformatf("APB access to %h took %0d wait states", address, waits + 1));
    end
    data = apb_prdata;
    slverr = apb_pslverr;
    completed = apb_pready;
    @(negedge pclk);
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
  endtask

  initial begin
    forever begin
      wait (apb_request);
      apb_cycle(apb_request_write, apb_request_address, apb_request_value, apb_request_first_cycle,
                apb_reply_data, apb_reply_slverr, apb_reply_completed);
      apb_request = 0;
      apb_served++;
    end
  end

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit slverr;
    bit completed;
    apb_transfer(0, address, 0, 0, data, slverr, completed);
    if (completed && slverr) fail($sformatf("pslverr on a read of %h", address));
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] data;
    bit slverr;
    bit completed;
    apb_transfer(1, address, value, 0, data, slverr, completed);
    if (completed && slverr) fail($sformatf("pslverr on a write of %h to %h", value, address));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    apb_read(address, data);
    if (data !== expected) fail($sformatf("%s reads %h, expected %h", what, data, expected));
  endtask

  task automatic apb_expect_slverr(input bit write, input logic [11:0] address);
    logic [31:0] data;
    bit slverr;
    bit completed;
    apb_transfer(write, address, 32'hFFFF_FFFF, 0, data, slverr, completed);
    if (!slverr) fail($sformatf("no pslverr on a %s of %h", write ? "write" : "read", address));
    if (data !== 0) fail($sformatf("refused %s of %h returns %h, not 0", write ? "write" : "read", address, data));
  endtask

  task automatic wait_config_applied();
    logic [31:0] status;
    for (int i = 0; i < 100; i++) begin
      apb_read(STATUS_ADDRESS, status);
      if (status[2]) begin
        config_applied_known = 1;
        return;
      end
    end
    fail("STATUS bit 2 (configuration applied) not set after 100 reads");
  endtask

  task automatic write_config(input logic [31:0] values, input bit every_register);
    if (every_register || values[7:0] != shadow_config[7:0]) apb_write(LAMBDA_ADDRESS, {24'h0, values[7:0]});
    if (every_register || values[15:8] != shadow_config[15:8]) apb_write(STRENGTH_ADDRESS, {24'h0, values[15:8]});
    if (every_register || values[31:16] != shadow_config[31:16]) apb_write(BITS_PER_COST_ADDRESS, {16'h0, values[31:16]});
    shadow_config = values;
    config_applied_known = 0;
    wait_config_applied();
  endtask

  task automatic check_pass_count();
    logic [31:0] count;
    for (int i = 0; i < 20; i++) begin
      apb_read(PASS_COUNT_ADDRESS, count);
      if (count == {16'h0, 16'(passes_completed)}) return;
    end
    fail($sformatf("PASS_COUNT reads %0d, expected %0d", count, passes_completed));
  endtask

  task automatic check_sticky_error();
    logic [31:0] status;
    for (int i = 0; i < 20; i++) begin
      apb_read(STATUS_ADDRESS, status);
      if (status[0] == sticky_error_expected) return;
    end
    fail($sformatf("STATUS bit 0 (AXI error) reads %b, expected %b", status[0], sticky_error_expected));
  endtask

  // register rules, with the core idle and the registers at the shadow values
  task automatic check_registers();
    logic [31:0] data;
    apb_expect(ID_ADDRESS, ID_VALUE, "ID");
    apb_expect(LAMBDA_ADDRESS, {24'h0, shadow_config[7:0]}, "LAMBDA");
    apb_expect(STRENGTH_ADDRESS, {24'h0, shadow_config[15:8]}, "STRENGTH");
    apb_expect(BITS_PER_COST_ADDRESS, {16'h0, shadow_config[31:16]}, "BITS_PER_COST");
    apb_read(ENGINES_ADDRESS, data);
    engines_register = int'(data[4:0]);
    if (data[31:5] != 0 || engines_register < 15 || engines_register > 24) fail($sformatf("ENGINES reads %h", data));
    apb_expect(PASS_COUNT_ADDRESS, {16'h0, 16'(passes_completed)}, "PASS_COUNT");
    apb_read(STATUS_ADDRESS, data);
    if (data[31:3] != 0 || data[1] || data[0] != sticky_error_expected) fail($sformatf("STATUS reads %h", data));

    // refused accesses have no effect and read 0
    apb_expect_slverr(0, 12'h01C);
    apb_expect_slverr(0, 12'h020);
    apb_expect_slverr(0, 12'hFFC);
    apb_expect_slverr(1, 12'h01C);
    apb_expect_slverr(1, 12'h800);
    apb_expect_slverr(1, ID_ADDRESS);
    apb_expect_slverr(1, PASS_COUNT_ADDRESS);
    apb_expect_slverr(1, ENGINES_ADDRESS);
    apb_expect(ID_ADDRESS, ID_VALUE, "ID after a refused write");
    apb_expect(ENGINES_ADDRESS, 32'(engines_register), "ENGINES after a refused write");
    apb_expect(PASS_COUNT_ADDRESS, {16'h0, 16'(passes_completed)}, "PASS_COUNT after a refused write");

    // unused bits read 0, and address bits 1:0 are ignored
    apb_write(LAMBDA_ADDRESS, 32'hFFFF_FF5A);
    apb_write(12'h00B, 32'h1234_56A5);
    apb_write(BITS_PER_COST_ADDRESS, 32'hFFFF_C3E1);
    apb_expect(12'h006, 32'h0000_005A, "LAMBDA");
    apb_expect(STRENGTH_ADDRESS, 32'h0000_00A5, "STRENGTH");
    apb_expect(BITS_PER_COST_ADDRESS, 32'h0000_C3E1, "BITS_PER_COST");
    apb_write(STATUS_ADDRESS, 32'hFFFF_FFFE);
    apb_read(STATUS_ADDRESS, data);
    if (data[31:3] != 0 || data[1] || data[0] != sticky_error_expected) fail($sformatf("STATUS reads %h after writing ones", data));
    write_config(shadow_config, 1);
    apb_expect(LAMBDA_ADDRESS, {24'h0, shadow_config[7:0]}, "LAMBDA restored");
  endtask

  // descriptor port

  task automatic send_descriptor(input int index, input bit compare, output bit aborted);
    int resets;
    resets = core_resets;
    aborted = 0;
    @(negedge clk);
    presented_index = index;
    presented_desc = case_desc[index];
    presented_compare = compare;
    for (int word = 0; word < 4; word++) begin
      while (desc_stall > 0 && descriptor_draw() % 100 < desc_stall) begin
        desc_valid = 0;
        desc_data = {descriptor_draw(), descriptor_draw()};
        @(negedge clk);
      end
      desc_valid = 1;
      desc_data = case_desc[index][64*word +: 64];
      @(negedge clk);
      while (!desc_taken) begin
        if (core_resets != resets) begin
          desc_valid = 0;
          aborted = 1;
          return;
        end
        @(negedge clk);
      end
    end
    desc_valid = 0;
    desc_data = {descriptor_draw(), descriptor_draw()};
  endtask

  task automatic wait_idle(input int resets, output bit aborted);
    aborted = 0;
    @(negedge clk);
    while (descriptors_finished + descriptors_lost != descriptors_started || desc_word_count != 0) begin
      if (core_resets != resets) begin
        aborted = 1;
        return;
      end
      @(negedge clk);
    end
    if (core_resets != resets) aborted = 1;
  endtask

  task automatic wait_clk(int count);
    repeat (count) @(negedge clk);
  endtask

  // core reset of a given length, starting at a falling clk edge
  task automatic pulse_core_reset(int length, bit read_status);
    logic [31:0] data;
    rst_n = 0;
    config_applied_known = 0;
    if (read_status) begin
      fork
        wait_clk(length);
        begin
          repeat (3) @(negedge pclk);
          apb_read(STATUS_ADDRESS, data);
          if (!data[1] || data[2]) fail($sformatf("STATUS reads %h during a core reset", data));
          apb_expect(PASS_COUNT_ADDRESS, 0, "PASS_COUNT during a core reset");
        end
      join
    end else begin
      wait_clk(length);
    end
    rst_n = 1;
  endtask

  task automatic pulse_apb_reset(int length);
    presetn = 0;
    config_applied_known = 0;
    repeat (length) @(negedge pclk);
    presetn = 1;
    shadow_config = DEFAULT_CONFIG;
  endtask

  bit           sequence_request = 0;
  int           sequence_first;
  int           sequence_last;
  int           sequence_hook;
  int           sequence_hook_index;
  bit           sequence_aborted;
  int           sequences_served = 0;

  task automatic run_descriptors(input int first, input int last, input int hook, input int hook_index,
                                 output bit aborted);
    int served;
    served = sequences_served;
    sequence_first = first;
    sequence_last = last;
    sequence_hook = hook;
    sequence_hook_index = hook_index;
    sequence_request = 1;
    wait (sequences_served != served);
    aborted = sequence_aborted;
  endtask

  initial begin
    forever begin
      wait (sequence_request);
      descriptor_sequence(sequence_first, sequence_last, sequence_hook, sequence_hook_index, sequence_aborted);
      sequence_request = 0;
      sequences_served++;
    end
  end

  // the descriptor loop, with the run's disturbance at descriptor hook_index
  task automatic descriptor_sequence(input int first, input int last, input int hook, input int hook_index,
                                     output bit aborted);
    int resets;
    resets = core_resets;
    aborted = 0;
    for (int i = first; i <= last; i++) begin
      bit read_error;
      bit write_error;
      bit repair;
      bit here;
      logic [3:0] kind;
      kind = kind_of(case_desc[i]);
      here = hook != HOOK_NONE && i == hook_index;
      read_error = 0;
      write_error = 0;
      repair = 0;

      // error plan: a read error in the first estimate and QP pass, a write error in the first propagate pass
      if (hook == HOOK_ERRORS && !rejected(case_desc[i])) begin
        if (kind == 1 && !error_kind_done[1]) begin
          read_error = 1;
          repair = 1;
        end else if (kind == 2 && !error_kind_done[2] && !case_desc[i][4]) begin
          write_error = 1;
        end else if (kind == 3 && !error_kind_done[3]) begin
          read_error = 1;
        end
        if (read_error || write_error) error_kind_done[int'(kind)] = 1;
      end

      if (here && hook == HOOK_SWEEP) begin
        wait_idle(resets, aborted);
        if (aborted) return;
        sweep_reset(i);
        resets = core_resets;
      end

      if (case_config[i] != shadow_config || !config_applied_known || read_error || write_error || here) begin
        wait_idle(resets, aborted);
        if (aborted) return;
      end
      if (case_config[i] != shadow_config) write_config(case_config[i], 0);
      else if (!config_applied_known) wait_config_applied();

      if (here && hook == HOOK_APB_RESET_IDLE) apb_reset_at_idle(i);
      if (here && hook == HOOK_WORD_RESET) begin
        word_reset(i, aborted);
        if (aborted) return;
        resets = core_resets;
      end

      read_errors_wanted += read_error;
      write_errors_wanted += write_error;
      send_descriptor(i, !(read_error || write_error), aborted);
      if (aborted) return;

      if (here && hook == HOOK_CORE_RESET) begin
        core_reset_in_pass(i);
        aborted = 1;
        return;
      end
      if (here && hook == HOOK_APB_RESET) apb_reset_in_pass(i);

      if (read_error || write_error) begin
        wait_idle(resets, aborted);
        if (aborted) return;
        if (read_errors_done != read_errors_wanted || write_errors_done != write_errors_wanted) begin
          fail($sformatf("descriptor %0d: the planned AXI error was not injected", i));
        end
        sticky_error_expected = 1;
        check_sticky_error();
        apb_write(STATUS_ADDRESS, 32'h0000_0000);
        check_sticky_error();
        apb_write(STATUS_ADDRESS, 32'h0000_0001);
        sticky_error_expected = 0;
        check_sticky_error();
        if (read_error) note($sformatf("descriptor %0d: read error answered, sticky bit set and cleared", i));
        else note($sformatf("descriptor %0d: write error answered, sticky bit set and cleared", i));
        if (repair) begin
          send_descriptor(i, 1, aborted);
          if (aborted) return;
        end
      end
    end
    wait_idle(resets, aborted);
  endtask

  // R11: the core loses its configuration and must request it again from the registers
  task automatic core_reset_in_pass(int index);
    longint start;
    start = cycle;
    @(negedge clk);
    if (reset_with_writes) begin
      while (pass_running && running_index == index && writes_outstanding == 0 && cycle - start < 20000) @(negedge clk);
    end else begin
      while (pass_running && running_index == index && reads_outstanding < 2 && cycle - start < 400) @(negedge clk);
    end
    if (!pass_running) fail($sformatf("descriptor %0d ended before its core reset", index));
    note($sformatf("core reset in descriptor %0d, %0d cycles after its start, %0d reads and %0d writes outstanding",
                   index, cycle - start, reads_outstanding, writes_outstanding));
    pulse_core_reset(96, 1);
  endtask

  // a descriptor word held while the core reset falls, then offered again in the first cycle after it
  task automatic word_reset(input int index, output bit aborted);
    @(negedge clk);
    presented_index = index;
    presented_desc = case_desc[index];
    presented_compare = 1;
    for (int word = 0; word < 2; word++) begin
      desc_valid = 1;
      desc_data = case_desc[index][64*word +: 64];
      @(negedge clk);
      while (!desc_taken) @(negedge clk);
    end
    desc_data = case_desc[index][191:128];
    rst_n = 0;
    config_applied_known = 0;
    begin
      int word;
      word = 2;
      repeat (8) begin
        @(negedge clk);
        if (desc_taken) begin
          word++;
          if (word < 4) desc_data = case_desc[index][64*word +: 64];
          else desc_valid = 0;
        end
      end
    end
    rst_n = 1;
    desc_data = case_desc[index][63:0];
    desc_valid = 1;
    note($sformatf("descriptor %0d: core reset of 8 cycles after two words, word 0 offered again at once", index));
    aborted = 0;
  endtask

  // a BITS_PER_COST write whose handshake is cut by resets of minimum length, sweep_offset clk cycles in
  task automatic sweep_reset(int index);
    logic [31:0] target;
    logic [31:0] other;
    logic [31:0] data;
    bit slverr;
    bit completed;
    target = case_config[index];
    other = {target[31:16] ^ 16'h0180, target[15:0]};
    if (sweep_offset == 0) begin
      note($sformatf("sweep over descriptor %0d, BITS_PER_COST %h against %h", index, target[31:16], other[31:16]));
    end
    write_config(other, 0);
    fork
      apb_transfer(1, BITS_PER_COST_ADDRESS, {16'h0, target[31:16]}, 0, data, slverr, completed);
      begin
        @(negedge pclk);
        repeat (sweep_offset) @(negedge clk);
        if (test_name == "reset_core") begin
          pulse_core_reset(8, 0);
        end else if (test_name == "reset_apb") begin
          pulse_apb_reset(4);
        end else begin
          fork
            pulse_core_reset(8, 0);
            pulse_apb_reset(4);
          join
        end
      end
    join
    if (test_name == "reset_core") shadow_config = target;
    if (completed && slverr) fail("pslverr on the BITS_PER_COST write");
  endtask

  // S4: registers written during a pass, then an APB reset before the pass ends
  task automatic apb_reset_in_pass(int index);
    logic [31:0] data;
    bit slverr;
    bit completed;
    wait_clk(40);
    if (!pass_running) fail($sformatf("descriptor %0d ended before the APB reset", index));
    apb_write(LAMBDA_ADDRESS, {24'h0, shadow_config[7:0] ^ 8'h2C});
    apb_write(STRENGTH_ADDRESS, {24'h0, shadow_config[15:8] ^ 8'h11});
    apb_write(BITS_PER_COST_ADDRESS, {16'h0, shadow_config[31:16] ^ 16'h0380});
    @(negedge pclk);
    note($sformatf("APB reset in descriptor %0d after new register values", index));
    presetn = 0;
    config_applied_known = 0;
    repeat (6) @(negedge pclk);
    presetn = 1;
    shadow_config = DEFAULT_CONFIG;
    apb_transfer(0, ID_ADDRESS, 0, 1, data, slverr, completed);
    if (!completed || slverr || data !== ID_VALUE) begin
      fail($sformatf("ID read in the first cycle after the APB reset: %h, pslverr %b, answered %b", data, slverr, completed));
    end
    apb_expect(LAMBDA_ADDRESS, {24'h0, DEFAULT_CONFIG[7:0]}, "LAMBDA after the APB reset");
    apb_expect(STRENGTH_ADDRESS, {24'h0, DEFAULT_CONFIG[15:8]}, "STRENGTH after the APB reset");
    apb_expect(BITS_PER_COST_ADDRESS, {16'h0, DEFAULT_CONFIG[31:16]}, "BITS_PER_COST after the APB reset");
    if (!pass_running) note($sformatf("descriptor %0d ended during the APB reset checks", index));
  endtask

  // S4: an APB reset with the core idle, and the next descriptor offered from inside it
  task automatic apb_reset_at_idle(int index);
    if (case_config[index] != DEFAULT_CONFIG) begin
      fail($sformatf("descriptor %0d does not use the default configuration", index));
      return;
    end
    @(negedge pclk);
    presetn = 0;
    config_applied_known = 0;
    repeat (4) @(negedge pclk);

    // the core has seen the reset by now, so no word may be taken until the registers have been sent again
    desc_forbidden = 1;
    fork
      begin
        repeat (2) @(negedge pclk);
        presetn = 1;
        shadow_config = DEFAULT_CONFIG;
        repeat (3) @(negedge pclk);
        desc_forbidden = 0;
      end
    join_none
    note($sformatf("APB reset with the core idle, descriptor %0d offered without a configuration write", index));
  endtask

  task automatic finish_case(bit quiet);
    int failures;
    failures = memory.compare_lines(case_anywrite);
    if (failures != 0) begin
      if (first_error == "") first_error = $sformatf("%s: %0d memory mismatches", case_path, failures);
    end
    check_pass_count();
    if (!quiet) note($sformatf("case %s done, %0d errors so far", case_path, total_errors()));
  endtask

  // phases of a run

  function automatic int first_of_kind(logic [3:0] kind, int from);
    for (int i = from; i < case_desc.size(); i++) begin
      if (!rejected(case_desc[i]) && kind_of(case_desc[i]) == kind) return i;
    end
    return -1;
  endfunction

  function automatic int first_with_traffic(int from);
    for (int i = from; i < case_desc.size(); i++) begin
      if (!rejected(case_desc[i])) return i;
    end
    return -1;
  endfunction

  // a short QP pass whose status word depends on BITS_PER_COST
  function automatic int budget_descriptor();
    int index;
    index = -1;
    for (int i = 0; i < case_desc.size(); i++) begin
      if (!rejected(case_desc[i]) && kind_of(case_desc[i]) == 3 &&
          case_result[case_first[i] + case_count[i] - 1][63:40] != 0 &&
          (index < 0 || case_count[i] < case_count[index])) begin
        index = i;
      end
    end
    if (index < 0) case_error("no QP descriptor with a bit budget of 256 or more");
    return index;
  endfunction

  // the plan of one phase of the run on the loaded case, 0 when the run has no such phase
  function automatic bit plan_phase(input int phase, output int hook, output int hook_index, output bit aborts,
                                    output bit write_all, output int first, output int last);
    hook = HOOK_NONE;
    hook_index = -1;
    aborts = 0;
    write_all = 1;
    first = 0;
    last = case_desc.size() - 1;
    case (test_name)
      "axi_error": begin
        hook = HOOK_ERRORS;
        return phase == 0;
      end

      // R6, R11: a core reset with reads in flight, one with writes in flight, then the whole case
      // with a reset between descriptor words and without writing the registers again
      "core_reset": begin
        if (phase == 0) begin
          hook = HOOK_CORE_RESET;
          hook_index = first_with_traffic(case_desc.size() > 1 ? 1 : 0);
          reset_with_writes = 0;
          aborts = 1;
        end else if (phase == 1) begin
          hook = HOOK_CORE_RESET;
          hook_index = first_of_kind(2, 0);
          if (hook_index < 0) hook_index = first_of_kind(1, 0);
          reset_with_writes = 1;
          aborts = 1;
        end else if (phase == 2) begin
          hook = HOOK_WORD_RESET;
          hook_index = 0;
          write_all = 0;
        end
        if (phase < 3 && hook_index < 0) case_error("no descriptor with memory traffic");
        return phase < 3;
      end

      // S4: an APB reset during a pass, then the case again with an APB reset while the core is idle
      "apb_reset": begin
        if (phase == 0) begin
          hook = HOOK_APB_RESET;
          hook_index = first_of_kind(1, 0);
          if (hook_index < 0) hook_index = first_with_traffic(0);
        end else if (phase == 1) begin
          hook = HOOK_APB_RESET_IDLE;
          for (int i = last; i >= 0; i--) begin
            if (case_config[i] == DEFAULT_CONFIG && !rejected(case_desc[i])) hook_index = i;
          end
        end
        if (phase < 2 && hook_index < 0) case_error("no descriptor fits the APB reset");
        return phase < 2;
      end

      // R6, S2: the descriptor alone, then once for each reset offset
      "reset_core", "reset_apb", "reset_both": begin
        first = budget_descriptor();
        last = first;
        if (phase > 0) begin
          hook = HOOK_SWEEP;
          hook_index = first;
          write_all = 0;
          sweep_offset = (phase - 1) * sweep_step;
          if (sweep_offset >= sweep_cycles) begin
            note($sformatf("%0d resets swept over %0d clk cycles", phase - 1, sweep_cycles));
            return 0;
          end
        end
        return 1;
      end

      default: return phase == 0;
    endcase
  endfunction

  // frame budget at 2160p60
  localparam real FRAME_RATE = 60.0;
  localparam real CLOCK_HZ = 800.0e6;
  localparam int FRAME_WIDTH_BLOCKS = 240;
  localparam int FRAME_HEIGHT_BLOCKS = 135;
  localparam int ESTIMATE_PASSES = 3;
  localparam int PROPAGATE_PASSES = 7;

  function automatic real duration_of(int index);
    return real'(pass_end_cycle[index] - pass_start_cycle[index]);
  endfunction

  function automatic int width_of(int index);
    return int'(case_desc[index][23:16]);
  endfunction

  function automatic int height_of(int index);
    return int'(case_desc[index][31:24]);
  endfunction

  function automatic real load_pct(real cycles);
    return 100.0 * FRAME_RATE * cycles / CLOCK_HZ;
  endfunction

  // throughput figures from the durations of the descriptors that the case names
  task automatic report_figures();
    real block_time;
    real propagate_time;
    real propagate_fixed;
    real qp_time;
    real qp_fixed;
    real row_time;
    real startup;
    real estimate_fixed;
    bit block_known;
    bit propagate_known;
    bit qp_known;
    bit row_known;
    int row_short;
    int row_tall;

    figures_reported++;
    block_known = 0;
    propagate_known = 0;
    qp_known = 0;
    row_known = 0;
    row_short = -1;
    row_tall = -1;
    foreach (case_desc[i]) begin
      if (pass_end_cycle.exists(i)) begin
        note($sformatf("descriptor %0d kind %0d, %0d x %0d blocks, %0d cycles", i, kind_of(case_desc[i]),
                       width_of(i), height_of(i), pass_end_cycle[i] - pass_start_cycle[i]));
      end
    end

    // each measure takes a pair of passes of one kind that differ only in block count
    foreach (measure_kind[m]) begin
      int a;
      int b;
      real per_block;
      a = measure_first[m];
      b = measure_second[m];
      if (!pass_end_cycle.exists(a) || !pass_end_cycle.exists(b)) begin
        fail($sformatf("measured descriptors %0d and %0d did not both finish", a, b));
        continue;
      end
      if (blocks_of(case_desc[a]) == blocks_of(case_desc[b]) || kind_of(case_desc[a]) != kind_of(case_desc[b])) begin
        fail($sformatf("measured descriptors %0d and %0d are not of one kind with different block counts", a, b));
        continue;
      end
      per_block = (duration_of(b) - duration_of(a)) / real'(blocks_of(case_desc[b]) - blocks_of(case_desc[a]));
      case (measure_kind[m])
        "estimate": begin
          // both passes must hold the same number of row start-ups, or they would enter the block time
          if (height_of(a) != height_of(b)) begin
            fail($sformatf("estimate descriptors %0d and %0d differ in height", a, b));
            continue;
          end
          block_time = per_block;
          block_known = 1;
          $display("FIGURE block_cycles %0.2f", block_time);

          // R1 at the ends of the ENGINES range, which the sign-off goal does not see
          if (test_name == "param" && block_time * real'(engines_register) > 1920.0) begin
            fail($sformatf("%0.2f cycles a block at %0d engines, over the 1920 / N of the specification",
                           block_time, engines_register));
          end
        end
        "row": begin
          if (width_of(a) != width_of(b) || width_of(a) % 16 != 0 || height_of(a) == height_of(b)) begin
            fail($sformatf("row descriptors %0d and %0d are not of one width, a multiple of 16, with different heights", a, b));
            continue;
          end
          row_short = height_of(a) < height_of(b) ? a : b;
          row_tall = height_of(a) < height_of(b) ? b : a;
        end
        "propagate": begin
          propagate_time = per_block;
          propagate_fixed = duration_of(a) - per_block * real'(blocks_of(case_desc[a]));
          propagate_known = 1;
          $display("FIGURE propagate_cycles_per_block %0.2f", propagate_time);
          $display("FIGURE propagate_fixed_cycles %0.1f", propagate_fixed);
        end
        "qp": begin
          qp_time = per_block;
          qp_fixed = duration_of(a) - per_block * real'(blocks_of(case_desc[a]));
          qp_known = 1;
          $display("FIGURE qp_cycles_per_block %0.2f", qp_time);
          $display("FIGURE qp_fixed_cycles %0.1f", qp_fixed);
        end
        default: fail($sformatf("unknown measure kind %s", measure_kind[m]));
      endcase
    end

    // Row start-up of a row whose width W is a multiple of 16 blocks, as at 240:
    // each block row that an estimate pass of W blocks a row has beyond another
    // adds W * T + S cycles, so S = (D(W, h2) - D(W, h1)) / (h2 - h1) - W * T,
    // with D the duration of a pass from its last descriptor word to its status
    // word and T the block time. The estimate fixed cost is what the shorter pass
    // takes beyond its rows, D(W, h1) - h1 * (W * T + S).
    if (row_short >= 0 && !block_known) begin
      fail("the row start-up needs the block time of an estimate measure");
    end else if (row_short >= 0) begin
      row_time = (duration_of(row_tall) - duration_of(row_short)) / real'(height_of(row_tall) - height_of(row_short));
      startup = row_time - real'(width_of(row_short)) * block_time;
      estimate_fixed = duration_of(row_short) - real'(height_of(row_short)) * row_time;
      row_known = 1;
      $display("FIGURE row_startup_cycles %0.1f", startup);
      $display("FIGURE estimate_fixed_cycles %0.1f", estimate_fixed);
    end

    $display("FIGURE reads_outstanding_max %0d", reads_outstanding_max);

    if (block_known && row_known && propagate_known && qp_known) begin
      real estimate_cycles;
      real propagate_cycles;
      real qp_cycles;
      estimate_cycles = real'(ESTIMATE_PASSES) * (real'(FRAME_HEIGHT_BLOCKS)
                        * (real'(FRAME_WIDTH_BLOCKS) * block_time + startup) + estimate_fixed);
      propagate_cycles = real'(PROPAGATE_PASSES) * (real'(FRAME_WIDTH_BLOCKS * FRAME_HEIGHT_BLOCKS) * propagate_time
                         + propagate_fixed);
      qp_cycles = real'(FRAME_WIDTH_BLOCKS * FRAME_HEIGHT_BLOCKS) * qp_time + qp_fixed;
      $display("FIGURE estimate_load_pct %0.2f", load_pct(estimate_cycles));
      $display("FIGURE propagate_load_pct %0.2f", load_pct(propagate_cycles));
      $display("FIGURE qp_load_pct %0.2f", load_pct(qp_cycles));
      $display("FIGURE frame_load_pct %0.2f", load_pct(estimate_cycles + propagate_cycles + qp_cycles));
    end else if (test_name == "workload") begin
      fail("the workload case lacks a measure of the frame load (estimate, row, propagate and qp)");
    end
  endtask

  // settings

  task automatic read_range(string name, inout int low, inout int high);
    string text;
    if ($value$plusargs({name, "=%s"}, text)) begin
      if ($sscanf(text, "%d:%d", low, high) != 2) begin
        if ($sscanf(text, "%d", low) != 1) stop_failed($sformatf("+%s=%s not understood", name, text));
        high = low;
      end
    end
  endtask

  task automatic choose_settings();
    int value;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    clk_period_ns = 1.25;
    pclk_phase_ns = 0.3;
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    seed = 1;
    axi_stall = 0;
    latency_min = 10;
    latency_max = 10;
    reorder = 0;
    b_delay_min = 2;
    b_delay_max = 2;
    slow_id = -1;
    slow_min = 0;
    slow_max = 0;
    hold_wait = 0;
    write_pause = 0;
    desc_stall = 0;
    res_stall = 0;
    res_hold = 0;
    timeout_cycles = 400000;
    sweep_cycles = 120;
    sweep_step = 1;
    case (test_name)
      // R1, R4, R10: throughput figures at full rate, every read answered after 250 ns
      "workload": begin
        case_list = "workload";
        latency_min = 200;
        latency_max = 200;
      end
      // R3, R5, R12 at the short latency; read data held over request pauses, so block rows' window rows meet
      "functional": begin
        case_list = "edges,flat,align,window";
        hold_wait = 400;
      end
      // latency drawn from 10 to 200 cycles a burst, with bursts of other IDs passing
      "stress": begin
        case_list = "chain,band,align,flat";
        axi_stall = 25;
        latency_min = 10;
        latency_max = 200;
        reorder = 1;
        b_delay_min = 0;
        b_delay_max = 100;
        desc_stall = 50;
        res_stall = 60;
        seed = 8;
        pclk_phase_ns = 8.9;
      end
      // R13: back-to-back propagate passes with slow write responses and slow existing-array
      // reads (ID 4), S1 and S3 in the band case
      "chain": begin
        case_list = "chain,band";
        latency_min = 1;
        latency_max = 40;
        slow_id = 4;
        slow_min = 200;
        slow_max = 400;
        b_delay_min = 20;
        b_delay_max = 300;
        seed = 2;
        pclk_phase_ns = 2.2;
      end
      "backpressure": begin
        case_list = "qp,random,edges";
        axi_stall = 30;
        latency_min = 2;
        latency_max = 30;
        reorder = 1;
        b_delay_min = 0;
        b_delay_max = 20;
        desc_stall = 30;
        res_stall = 40;
        seed = 3;
        pclk_phase_ns = 4.1;
      end
      "axi_error": begin
        case_list = "random,chain";
        axi_stall = 10;
        reorder = 1;
        seed = 4;
        pclk_phase_ns = 1.7;
      end
      // R6, R11
      "core_reset": begin
        case_list = "random";
        seed = 5;
        pclk_phase_ns = 3.3;
      end
      // S4
      "apb_reset": begin
        case_list = "flat";
        seed = 6;
        pclk_phase_ns = 6.1;
      end
      // R6, S2: resets of minimum length in every cycle of a configuration handshake
      "reset_core", "reset_apb", "reset_both": begin
        case_list = "qp";
        seed = 7;
        pclk_phase_ns = test_name == "reset_core" ? 0.9 : test_name == "reset_apb" ? 5.5 : 9.6;
      end
      // record bursts queued behind a write address pause, and passes ending with the result port held
      "pauses": begin
        case_list = "pauses";
        write_pause = 24000;
        res_hold = 120;
        seed = 9;
        pclk_phase_ns = 7.3;
      end
      // R1 at both ends of the ENGINES range, at the workload's latency
      "param": begin
        case_list = "";
        latency_min = 200;
        latency_max = 200;
      end
      default: stop_failed($sformatf("unknown test %s", test_name));
    endcase
    void'($value$plusargs("cases=%s", case_list));
    void'($value$plusargs("pclk_phase_ns=%f", pclk_phase_ns));
    if ($value$plusargs("seed=%d", value)) seed = value;
    void'($value$plusargs("axi_stall=%d", axi_stall));
    read_range("latency", latency_min, latency_max);
    read_range("b_delay", b_delay_min, b_delay_max);
    void'($value$plusargs("hold_wait=%d", hold_wait));
    void'($value$plusargs("write_pause=%d", write_pause));
    void'($value$plusargs("res_hold=%d", res_hold));
    void'($value$plusargs("slow_id=%d", slow_id));
    read_range("slow_latency", slow_min, slow_max);
    if ($value$plusargs("reorder=%d", value)) reorder = value != 0;
    void'($value$plusargs("desc_stall=%d", desc_stall));
    void'($value$plusargs("res_stall=%d", res_stall));
    void'($value$plusargs("sweep_cycles=%d", sweep_cycles));
    void'($value$plusargs("sweep_step=%d", sweep_step));
    if ($value$plusargs("timeout_cycles=%d", value)) timeout_cycles = longint'(value);
    if (sweep_step < 1) sweep_step = 1;
    if (case_list == "") stop_failed("no case given (+cases=NAME[,NAME])");
    descriptor_random = seed * 32'h9E3779B9 + 32'h2545F491;
    result_random = seed * 32'h9E3779B9 + 32'h6C8E9CF5;
    apb_random = seed * 32'h9E3779B9 + 32'h1B873593;
    if (descriptor_random == 0) descriptor_random = 1;
    if (result_random == 0) result_random = 1;
    if (apb_random == 0) apb_random = 1;
    $display("run: test %s, cases %s, seed %0d, clk %0.3f ns, pclk phase %0.2f ns, axi stall %0d%%, latency %0d:%0d, reorder %0d, b delay %0d:%0d, read hold %0d, write pause %0d, slow ID %0d latency %0d:%0d, descriptor stall %0d%%, result stall %0d%%, result hold %0d",
             test_name, case_list, seed, clk_period_ns, pclk_phase_ns, axi_stall, latency_min, latency_max, reorder,
             b_delay_min, b_delay_max, hold_wait, write_pause, slow_id, slow_min, slow_max, desc_stall, res_stall, res_hold);
  endtask

  function automatic void split_list(string text, ref string names [$]);
    int start;
    start = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text.getc(i) == ",") begin
        if (i > start) names.push_back(text.substr(start, i - 1));
        start = i + 1;
      end
    end
  endfunction

  // clocks

  initial begin
    real period;
    period = 1.25;
    void'($value$plusargs("period_ns=%f", period));
    forever #(period / 2.0) clk = !clk;
  end

  initial begin
    wait (settings_ready);
    #(pclk_phase_ns);
    forever #5.0 pclk = !pclk;
  end

  // descriptor and result port monitor
  always @(posedge clk) begin
    bit closed;
    cycle++;
    if (!rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
      core_was_reset = 1;
      if (core_low_edges == 1) core_resets++;
    end else begin
      core_low_edges = 0;
      if (core_high_edges < 1000) core_high_edges++;
    end
    closed = (!rst_n && core_low_edges > 2) || (rst_n && core_was_reset && core_high_edges <= 2);
    desc_taken = 0;

    // the first edges come before the reset has reached the port registers,
    // whose power-up values are not judged
    if (cycle <= 2) begin
      res_held = 0;
    end else if (closed) begin
      if (desc_ready) fail("desc_ready high while the core port is closed by its reset");
      if (res_valid) fail("res_valid high while the core port is closed by its reset");
      res_held = 0;
      if (!rst_n) begin
        if (pass_running) begin
          note($sformatf("descriptor %0d lost to the core reset after %0d result words", running_index, running_received));
          pass_running = 0;
          descriptors_lost++;
        end
        if (desc_word_count != 0) begin
          note($sformatf("%0d words of descriptor %0d lost to the core reset", desc_word_count, presented_index));
          desc_word_count = 0;
        end
        passes_completed = 0;
      end
    end else begin

      // descriptor words
      if (pass_running && desc_ready) fail($sformatf("desc_ready high while descriptor %0d is running", running_index));
      if (desc_valid && desc_ready) begin
        desc_taken = 1;
        port_handshakes++;
        if (desc_forbidden) fail("descriptor word accepted before the configuration could be applied after the APB reset");
        if (desc_data !== presented_desc[64*desc_word_count +: 64]) fail("descriptor words out of step with the driver");
        captured_desc[64*desc_word_count +: 64] = desc_data;
        desc_word_count++;
        if (desc_word_count == 4) begin
          desc_word_count = 0;
          pass_running = 1;
          running_index = presented_index;
          running_desc = captured_desc;
          running_compare = presented_compare;
          running_received = 0;
          running_start = cycle;
          running_read_errors = read_errors_done;
          running_write_errors = write_errors_done;
          descriptors_started++;
          pass_serial <= pass_serial + 1;
        end
      end

      // result words
      if (res_held && (!res_valid || res_data !== res_last)) fail("res_valid or res_data changed before res_ready");
      if (res_valid && res_ready) begin
        port_handshakes++;
        if (!pass_running) begin
          fail($sformatf("result word %h with no descriptor running", res_data));
        end else begin
          logic [63:0] expected;
          expected = case_result[case_first[running_index] + running_received];
          if (running_received == case_count[running_index] - 1) begin
            check_status(res_data, expected);
            pass_start_cycle[running_index] = running_start;
            pass_end_cycle[running_index] = cycle;
            pass_running = 0;
            descriptors_finished++;
            passes_completed++;
            if (reads_outstanding != 0 || writes_outstanding != 0) begin
              fail($sformatf("descriptor %0d status word with %0d reads and %0d writes outstanding",
                             running_index, reads_outstanding, writes_outstanding));
            end
          end else if (running_compare && res_data !== expected) begin
            fail($sformatf("%s descriptor %0d result word %0d: got %h, expected %h", case_path, running_index,
                           running_received, res_data, expected));
          end
          running_received++;
        end
      end
      res_held = res_valid && !res_ready;
      res_last = res_data;
    end

    pass_active <= pass_running;
    pass_kind <= kind_of(running_desc);
    pass_accumulate <= running_desc[4];
    pass_rejected <= rejected(running_desc);
  end

  function automatic void check_status(logic [63:0] word, logic [63:0] expected);
    bit axi_error;
    logic [255:0] desc;
    string where;
    desc = running_desc;
    where = $sformatf("%s descriptor %0d status word %h", case_path, running_index, word);
    axi_error = read_errors_done != running_read_errors || write_errors_done != running_write_errors;
    if (word[7:0] != desc[15:8]) fail($sformatf("%s: tag %h, expected %h", where, word[7:0], desc[15:8]));
    if (word[11:8] != desc[3:0]) fail($sformatf("%s: kind %h, expected %h", where, word[11:8], desc[3:0]));
    if (word[12] != axi_error) fail($sformatf("%s: AXI error bit %b, expected %b", where, word[12], axi_error));
    if (word[13] != rejected(desc)) fail($sformatf("%s: rejected bit %b, expected %b", where, word[13], rejected(desc)));
    if (word[31:14] != 0) fail($sformatf("%s: bits 31:14 not zero", where));
    if (rejected(desc)) begin
      if (word[63:32] != 0) fail($sformatf("%s: value of a rejected descriptor not zero", where));
    end else if (desc[3:0] != 3) begin
      if (word[63:32] != 32'(blocks_of(desc))) fail($sformatf("%s: block count %0d, expected %0d", where, word[63:32], blocks_of(desc)));
    end
    if (running_compare && !axi_error && word !== expected) fail($sformatf("%s: expected %h", where, expected));
    if (axi_error && running_compare) fail($sformatf("%s: an AXI error in a pass that was meant to be clean", where));
  endfunction

  // APB port monitor
  always @(posedge pclk) begin
    bit closed;
    if (!presetn) begin
      apb_low_edges++;
      apb_high_edges = 0;
      apb_was_reset = 1;
    end else begin
      apb_low_edges = 0;
      if (apb_high_edges < 1000) apb_high_edges++;
    end
    closed = (!presetn && apb_low_edges > 2) || (presetn && apb_was_reset && apb_high_edges <= 2);
    if (closed && apb_pready) fail("apb_pready high while the APB port is closed by its reset");
  end

  // result port readiness, held low for res_hold cycles at each of the last eight words of a pass, so
  // that the words behind it fill the port, the skid register and the QP unit's output and pack registers
  int           hold_left = 0;
  longint       held_word = -1;
  int           result_holds = 0;

  always @(negedge clk) begin
    longint word;
    word = longint'(descriptors_started) * 65536 + longint'(running_received);
    if (res_hold > 0 && pass_running && res_valid && word != held_word && running_received >= case_count[running_index] - 8) begin
      held_word = word;
      hold_left = res_hold;
      result_holds++;
    end
    if (hold_left > 0) begin
      hold_left--;
      res_ready <= 0;
    end else begin
      res_ready <= res_stall == 0 || result_draw() % 100 >= res_stall;
    end
  end

  always @(posedge clk) begin
    if (reads_outstanding > reads_outstanding_max) reads_outstanding_max = reads_outstanding;
  end

  // record bursts, to show that a write pause made the writer queue long bursts
  int           longest_record_burst = 0;
  int           page_end_bursts = 0;

  always @(posedge clk) begin
    if (rst_n && m_axi_awvalid && m_axi_awready && m_axi_awid == 0) begin
      if (int'(m_axi_awlen) + 1 > longest_record_burst) longest_record_burst = int'(m_axi_awlen) + 1;
      if (m_axi_awlen != 0 && int'(m_axi_awaddr[11:0]) + 32 * (int'(m_axi_awlen) + 1) == 4096) page_end_bursts++;
    end
  end

  // the pauses must have made the writer queue full bursts and the port hold the end of every pass
  task automatic check_pauses();
    int holds_expected;
    if (test_name != "pauses") return;
    holds_expected = 0;
    foreach (case_count[i]) holds_expected += case_count[i] < 8 ? case_count[i] : 8;
    if (longest_record_burst != 16) fail($sformatf("longest record burst %0d beats, not 16, after the write pause", longest_record_burst));
    if (page_end_bursts == 0) fail("no record burst of several beats was cut at a 4 KB boundary");
    if (result_holds != holds_expected) fail($sformatf("the result port was held %0d times, not %0d", result_holds, holds_expected));
    note($sformatf("record bursts up to %0d beats, %0d of several beats ending at a 4 KB boundary, result port held %0d times",
                   longest_record_burst, page_end_bursts, result_holds));
  endtask

  // watchdog and error limit
  longint       idle_cycles = 0;
  longint       last_handshakes = 0;

  always @(posedge clk) begin
    if (port_handshakes + axi_handshakes != last_handshakes) begin
      last_handshakes = port_handshakes + axi_handshakes;
      idle_cycles = 0;
    end else begin
      idle_cycles++;
    end
    if (idle_cycles > 60000) stop_failed($sformatf("watchdog: no descriptor, result or AXI transfer for %0d cycles", idle_cycles));
    if (cycle > timeout_cycles) stop_failed($sformatf("watchdog: run longer than %0d cycles", timeout_cycles));
    if (total_errors() >= MAX_ERRORS) stop_failed($sformatf("%0d errors, first: %s", total_errors(), first_error));
  end

  initial begin
    string names [$];
    errors = 0;
    first_error = "";
    cycle = 0;
    cases_run = 0;
    figures_reported = 0;
    shadow_config = DEFAULT_CONFIG;
    config_applied_known = 0;
    sticky_error_expected = 0;
    desc_forbidden = 0;
    desc_word_count = 0;
    pass_running = 0;
    descriptors_started = 0;
    descriptors_finished = 0;
    descriptors_lost = 0;
    passes_completed = 0;
    port_handshakes = 0;
    res_held = 0;
    core_resets = 0;
    core_low_edges = 0;
    core_high_edges = 0;
    core_was_reset = 0;
    apb_low_edges = 0;
    apb_high_edges = 0;
    apb_was_reset = 0;
    read_errors_wanted = 0;
    write_errors_wanted = 0;
    pass_serial = 0;
    pass_active = 0;
    pass_kind = 0;
    pass_accumulate = 0;
    pass_rejected = 0;
    running_desc = '0;
    captured_desc = '0;

    rst_n = 0;
    presetn = 0;
    desc_valid = 0;
    desc_data = '0;
    res_ready = 0;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = '0;
    apb_pwdata = '0;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    choose_settings();
    settings_ready = 1;
    split_list(case_list, names);

    // power-on reset, then an APB access in the first cycle after it
    repeat (6) @(negedge pclk);
    rst_n = 1;
    begin
      logic [31:0] data;
      bit slverr;
      bit completed;
      presetn = 1;
      apb_transfer(0, ID_ADDRESS, 0, 1, data, slverr, completed);
      if (!completed || slverr || data !== ID_VALUE) begin
        fail($sformatf("ID read in the first cycle after reset: %h, pslverr %b, answered %b", data, slverr, completed));
      end
    end
    wait_config_applied();
    check_registers();
    if (test_name == "workload" || test_name == "param") $display("FIGURE engines %0d", engines_register);

    foreach (names[n]) begin
      load_case(names[n]);
      if (case_engines != engines_register) begin
        case_error($sformatf("expected results are for %0d engines, the design has %0d", case_engines, engines_register));
      end
      for (int phase = 0; ; phase++) begin
        int hook;
        int hook_index;
        bit aborts;
        bit write_all;
        int first;
        int last;
        bit aborted;
        int errors_before;
        if (!plan_phase(phase, hook, hook_index, aborts, write_all, first, last)) break;
        errors_before = total_errors();
        prepare_memory();
        foreach (error_kind_done[i]) error_kind_done[i] = 0;
        if (write_all) write_config(case_config[first], 1);
        else if (hook == HOOK_WORD_RESET && shadow_config == case_config[first]) note("sequence starts without a configuration write");
        run_descriptors(first, last, hook, hook_index, aborted);
        if (aborts) begin
          if (!aborted) fail($sformatf("phase %0d: the core reset did not abort the descriptor sequence", phase));
          if (pass_running || desc_word_count != 0) fail($sformatf("phase %0d: a pass survived the core reset", phase));
        end else begin
          if (aborted) fail($sformatf("phase %0d: descriptor sequence aborted by a core reset", phase));
          finish_case(hook == HOOK_SWEEP);
        end
        if (hook == HOOK_SWEEP && total_errors() != errors_before) note($sformatf("errors at sweep offset %0d", sweep_offset));
      end
      cases_run++;
      if (measure_kind.size() != 0) report_figures();
    end

    wait_clk(20);
    check_pauses();
    if (pass_running || desc_word_count != 0 || descriptors_finished + descriptors_lost != descriptors_started) begin
      fail($sformatf("%0d descriptors accepted, %0d finished, %0d lost to core resets, %0d words of another pending",
                     descriptors_started, descriptors_finished, descriptors_lost, desc_word_count));
    end
    if (total_errors() != 0) begin
      $display("BENCH FAIL: %0d errors in %0d cases, first: %s", total_errors(), cases_run, first_error);
      $fatal(1, "bench failed");
    end
    $display("%0d cases, %0d descriptors, %0d cycles", cases_run, descriptors_finished, cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
