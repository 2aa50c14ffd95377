module lae_gate_use_counter #(
  parameter string KIND = "GATE",
  parameter string NAME = "",
  parameter string CLOCK = "clk",
  parameter int    FLOPS = 1
) (
  input logic             clock,
  input logic             enable,
  input logic [FLOPS-1:0] state
);

  longint           cycles = 0;
  longint           enabled = 0;
  longint           loads = 0;
  longint           closed_loads = 0;
  logic             open_at_edge = 1'b0;
  logic             closed_at_edge = 1'b0;
  logic [FLOPS-1:0] last = 'x;
  logic             fault = 1'b0;
  logic             fault_done = 1'b0;

  initial begin
    string name;
    fault = $value$plusargs("gate_use_fault=%s", name) && name == NAME;
  end

  always @(posedge clock) begin
    cycles++;
    open_at_edge = enable === 1'b1;
    closed_at_edge = enable === 1'b0;
    enabled += longint'(open_at_edge);
  end

  // The registers are compared half a cycle after the edge, when every new value has settled.
  // The fault counts the first cycle with the gate closed as a load.
  always @(negedge clock) begin
    if (state !== last) begin
      loads++;
      closed_loads += longint'(closed_at_edge);
    end else if (fault && !fault_done && closed_at_edge) begin
      loads++;
      closed_loads++;
      fault_done = 1'b1;
    end
    last = state;
  end

  final begin
    $display("%s %s clock %s flops %0d cycles %0d enabled %0d loads %0d closed_loads %0d",
             KIND, NAME, CLOCK, FLOPS, cycles, enabled, loads, closed_loads);
  end

endmodule
