module lae_sram_256x128 (
  input  logic         clk,
  input  logic         clock_enable,
  input  logic         test_enable,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  // The memory's only clock passes its own gate, open at every edge at which
  // ce is high (clock_enable may be wider, never narrower) and in scan shift.
  logic gated_clk;

  lae_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  fakeram_256x128 u_ram (
    .clk     (gated_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

  clock_enable_covers_ce: assert property (@(posedge clk) (ce !== 1'b1) || (clock_enable === 1'b1));

endmodule
