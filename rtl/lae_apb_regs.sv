module lae_apb_regs #(
  parameter int ENGINES = 16
) (
  input  logic        pclk,
  input  logic        apb_rst,
  input  logic        apb_port_rst,
  input  logic        scan_en,
  input  logic        rst_n,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        cfg_req,
  output logic [31:0] cfg_hold,
  input  logic        cfg_ack,
  input  logic        cfg_need,

  input  logic        sts_req,
  input  logic [16:0] sts_hold,
  output logic        sts_ack
);

  localparam logic [31:0] ID_VALUE = 32'h4C41_4531;

  localparam logic [9:0] ADDR_ID = 10'd0;
  localparam logic [9:0] ADDR_LAMBDA = 10'd1;
  localparam logic [9:0] ADDR_STRENGTH = 10'd2;
  localparam logic [9:0] ADDR_BITS_PER_COST = 10'd3;
  localparam logic [9:0] ADDR_STATUS = 10'd4;
  localparam logic [9:0] ADDR_PASS_COUNT = 10'd5;
  localparam logic [9:0] ADDR_ENGINES = 10'd6;

  localparam logic [4:0] ENGINES_VALUE = 5'(ENGINES);
  localparam logic [31:0] READ_BITS = ID_VALUE | 32'h0000_FFFF;

  // synchronizers from the core
  logic cfg_ack_sync;
  logic cfg_need_sync;
  logic sts_req_sync;
  logic core_rst_n_sync;
  logic core_in_reset;

  lae_sync u_sync_cfg_ack (
    .clk (pclk),
    .rst (1'b0),
    .d   (cfg_ack),
    .q   (cfg_ack_sync)
  );

  lae_sync u_sync_cfg_need (
    .clk (pclk),
    .rst (1'b0),
    .d   (cfg_need),
    .q   (cfg_need_sync)
  );

  lae_sync u_sync_sts_req (
    .clk (pclk),
    .rst (1'b0),
    .d   (sts_req),
    .q   (sts_req_sync)
  );

  lae_sync u_sync_core_in_reset (
    .clk (pclk),
    .rst (1'b0),
    .d   (rst_n),
    .q   (core_rst_n_sync)
  );

  assign core_in_reset = !core_rst_n_sync;

  // access decode
  logic [9:0] word_addr;
  logic       access;
  logic       addr_valid;
  logic       read_only;
  logic       access_error;
  logic       write;
  logic       write_lambda;
  logic       write_strength;
  logic       write_bits_per_cost;
  logic       write_status;
  logic       cfg_write;

  logic       pready_q;

  assign word_addr = apb_paddr[11:2];
  assign access = apb_psel && apb_penable && !pready_q;
  assign addr_valid = word_addr <= ADDR_ENGINES;
  assign read_only = word_addr == ADDR_ID || word_addr == ADDR_PASS_COUNT || word_addr == ADDR_ENGINES;
  assign access_error = !addr_valid || (apb_pwrite && read_only);
  assign write = access && apb_pwrite && !access_error;
  assign write_lambda = write && word_addr == ADDR_LAMBDA;
  assign write_strength = write && word_addr == ADDR_STRENGTH;
  assign write_bits_per_cost = write && word_addr == ADDR_BITS_PER_COST;
  assign write_status = write && word_addr == ADDR_STATUS;
  assign cfg_write = write_lambda || write_strength || write_bits_per_cost;

  // configuration registers
  logic [7:0]  lambda_q;
  logic [7:0]  strength_q;
  logic [15:0] bits_per_cost_q;
  logic        bits_per_cost_clk;

  always_ff @(posedge pclk) begin
    if (apb_rst) begin
      lambda_q <= 8'h10;
      strength_q <= 8'h20;
    end else begin
      if (write_lambda) begin
        lambda_q <= apb_pwdata[7:0];
      end
      if (write_strength) begin
        strength_q <= apb_pwdata[7:0];
      end
    end
  end

  lae_clock_gate u_gate_bits_per_cost (
    .clk         (pclk),
    .enable      (write_bits_per_cost || apb_rst),
    .test_enable (scan_en),
    .gated_clk   (bits_per_cost_clk)
  );

  always_ff @(posedge bits_per_cost_clk) begin
    if (apb_rst) begin
      bits_per_cost_q <= 16'h0100;
    end else begin
      bits_per_cost_q <= apb_pwdata[15:0];
    end
  end

  // configuration handshake to the core
  logic cfg_pending;
  logic cfg_load;
  logic cfg_req_q;
  logic cfg_acked;
  logic cfg_idle;
  logic cfg_start;
  logic cfg_applied;

  assign cfg_idle = !cfg_req_q && !cfg_load && !cfg_ack_sync;
  assign cfg_start = cfg_idle && (cfg_pending || cfg_need_sync) && !apb_rst;

  always_ff @(posedge pclk) begin
    if (apb_rst) begin
      cfg_pending <= 1'b1;
      cfg_load <= 1'b0;
      cfg_req_q <= 1'b0;
      cfg_acked <= 1'b0;
    end else begin
      if (cfg_write) begin
        cfg_pending <= 1'b1;
      end else if (cfg_start) begin
        cfg_pending <= 1'b0;
      end

      cfg_load <= cfg_start;

      if (cfg_load) begin
        cfg_req_q <= 1'b1;
      end else if (cfg_ack_sync) begin
        cfg_req_q <= 1'b0;
      end

      if (cfg_start) begin
        cfg_acked <= 1'b0;
      end else if (cfg_req_q && cfg_ack_sync) begin
        cfg_acked <= 1'b1;
      end
    end
  end

  // The word is loaded one cycle before the request rises and is not touched
  // again until the acknowledge has been seen low. It has no clock gate,
  // because a gate open during reset would change it while the core may
  // still be capturing it.
  always_ff @(posedge pclk) begin
    if (cfg_start) begin
      cfg_hold <= {bits_per_cost_q, strength_q, lambda_q};
    end
  end

  assign cfg_req = cfg_req_q;

  // The core raises its need level after every core reset, and acknowledges
  // without applying a request that was already up when it left reset.
  assign cfg_applied = cfg_acked && !cfg_pending && !cfg_need_sync && !core_in_reset;

  // status handshake from the core
  logic        sts_capture;
  logic        error_sticky;
  logic [15:0] pass_count_q;

  assign sts_capture = sts_req_sync && !sts_ack;

  always_ff @(posedge pclk) begin
    if (apb_rst) begin
      sts_ack <= 1'b0;
    end else begin
      sts_ack <= sts_req_sync;
    end
  end

  // a new error event wins over a clear in the same cycle
  always_ff @(posedge pclk) begin
    if (apb_rst) begin
      error_sticky <= 1'b0;
    end else if (sts_capture && sts_hold[16]) begin
      error_sticky <= 1'b1;
    end else if (write_status && apb_pwdata[0]) begin
      error_sticky <= 1'b0;
    end
  end

  always_ff @(posedge pclk) begin
    if (apb_rst || cfg_need_sync) begin
      pass_count_q <= 16'd0;
    end else if (sts_capture) begin
      pass_count_q <= sts_hold[15:0];
    end
  end

  // read data
  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    case (word_addr)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_LAMBDA: read_value = {24'd0, lambda_q};
      ADDR_STRENGTH: read_value = {24'd0, strength_q};
      ADDR_BITS_PER_COST: read_value = {16'd0, bits_per_cost_q};
      ADDR_STATUS: read_value = {29'd0, cfg_applied, core_in_reset, error_sticky};
      ADDR_PASS_COUNT: read_value = core_in_reset ? 32'd0 : {16'd0, pass_count_q};
      ADDR_ENGINES: read_value = {27'd0, ENGINES_VALUE};
      default: read_value = 32'd0;
    endcase
  end

  // port registers, one wait state
  logic        prdata_clk;
  logic        pslverr_q;
  logic [31:0] prdata_q;

  always_ff @(posedge pclk) begin
    if (apb_rst) begin
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
    end else begin
      pready_q <= access;
      pslverr_q <= access && access_error;
    end
  end

  lae_clock_gate u_gate_prdata (
    .clk         (pclk),
    .enable      (access || apb_rst),
    .test_enable (scan_en),
    .gated_clk   (prdata_clk)
  );

  // bits that no register can show are tied, not registered
  for (genvar i = 0; i < 32; i++) begin : g_prdata
    if (READ_BITS[i]) begin : g_bit
      always_ff @(posedge prdata_clk) begin
        if (apb_rst || apb_pwrite || access_error) begin
          prdata_q[i] <= 1'b0;
        end else begin
          prdata_q[i] <= read_value[i];
        end
      end
    end else begin : g_tie
      assign prdata_q[i] = 1'b0;
    end
  end

  assign apb_pready = pready_q && !apb_port_rst;
  assign apb_pslverr = pslverr_q;
  assign apb_prdata = prdata_q;

endmodule
