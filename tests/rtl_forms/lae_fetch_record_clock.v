module lae_fetch_record_clock;

  // one clock edge every two steps, so the gated clocks and their latches are modelled
  (* gclk *) reg global_clock;
  reg clk = 1'b0;

  always @(posedge global_clock) begin
    clk <= !clk;
  end

  // functional mode, the clock gates open only on their enables
  lae_fetch_record_forms forms (.clk(clk), .scan_en(1'b0));

endmodule
