// Divide-by-two clock for the register block. The divider flop toggles on every clk edge and
// opens a clock gate on clk, so axil_clk rises on every second clk edge. From the third clk edge of
// a reset of both domains the flop is held at 1, which keeps the gate open, so the register block
// sees an axil_clk edge on every clk edge while both are in reset, and the phase is known when the
// reset ends.
module trb_clock_divider (
  input  logic clk,
  input  logic scan_en,
  input  logic core_rst,
  input  logic axil_rst,
  output logic axil_clk,
  output logic s_axil_phase
);

  logic       divider;
  logic       both_reset;
  logic [1:0] both_reset_history;
  logic       hold_open;

  // Hold only once both resets have been active for two edges. By then the register block has
  // taken its retimed reset on a full-length axil_clk period, so the shorter periods of the hold
  // only ever reach registers that are in reset. The history flops need no reset of their own:
  // after power-on they are known two edges after the synchronised resets are.
  assign both_reset = core_rst && axil_rst;
  assign hold_open = both_reset && both_reset_history[1] && both_reset_history[0];

  always_ff @(posedge clk) begin
    both_reset_history <= {both_reset_history[0], both_reset};
    divider <= hold_open || !divider;
  end

  trb_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (divider),
    .scan_en   (scan_en),
    .gated_clk (axil_clk)
  );

  assign s_axil_phase = divider;

endmodule
