module lae_reset_sync (
  input  logic clk,
  input  logic reset,
  input  logic test_mode,
  output logic port_rst,
  output logic rst
);

  logic stage1;
  logic stage2;
  logic stage3;

  // synchronous only, because no scan flop of the kit has an asynchronous reset
  always_ff @(posedge clk) begin
    stage1 <= !reset;
    stage2 <= stage1;
    stage3 <= stage2;
  end

  // bypass in test mode so that reset is controlled from the pin
  assign port_rst = test_mode ? !reset : stage2;
  assign rst = test_mode ? !reset : stage3;

endmodule
