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
  logic pin_asserted;
  logic functional;

  // synchronous only, because no scan flop of the kit has an asynchronous reset
  always_ff @(posedge clk) begin
    stage1 <= !reset;
    stage2 <= stage1;
    stage3 <= stage2;
  end

  // The test-mode bypass is built from kit cells so that synthesis cannot
  // merge the raw pin into the synchronized path, which would let the pin
  // reach the logic reset in functional mode.
  INVx1_ASAP7_75t_R u_pin_inv (
    .A (reset),
    .Y (pin_asserted)
  );

  INVx1_ASAP7_75t_R u_mode_inv (
    .A (test_mode),
    .Y (functional)
  );

  AO22x1_ASAP7_75t_R u_port_mux (
    .A1 (test_mode),
    .A2 (pin_asserted),
    .B1 (functional),
    .B2 (stage2),
    .Y  (port_rst)
  );

  AO22x1_ASAP7_75t_R u_logic_mux (
    .A1 (test_mode),
    .A2 (pin_asserted),
    .B1 (functional),
    .B2 (stage3),
    .Y  (rst)
  );

endmodule
