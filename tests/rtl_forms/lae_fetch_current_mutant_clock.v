module lae_fetch_current_mutant_clock;

  // one clock edge every two steps, so the gated clocks and their latches are modelled
  (* gclk *) reg global_clock;
  reg clk = 1'b0;

  always @(posedge global_clock) begin
    clk <= !clk;
  end

  lae_fetch_current_mutant_forms forms (.clk(clk));

endmodule
