// Two-flop reset synchroniser with a test-mode bypass
module trb_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst,
  output logic rst_synchronised
);

  logic stage_first;
  logic stage_second;
  logic port_reset;
  logic test_mode_low;

  // Both edges of the port go through the two flops, so they carry no reset of their own.
  always_ff @(posedge clk) begin
    stage_first <= !rst_n;
    stage_second <= stage_first;
  end

  // Bypass as one kit AND-OR cell, so that test_mode at 0 closes the port's path in the gate
  // itself. Left to synthesis, the multiplexer can become an OR-AND with a redundant term through
  // which timing and the crossing check see the port reach the reset tree in functional mode.
  assign port_reset = !rst_n;
  assign test_mode_low = !test_mode;

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (port_reset),
    .B1 (test_mode_low),
    .B2 (stage_second),
    .Y  (rst)
  );

  // Without the bypass, for logic that must never see the port combinationally
  assign rst_synchronised = stage_second;

endmodule
