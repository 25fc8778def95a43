// Divide-by-two clock for the register block. The divider flop toggles on every clk edge and
// opens a clock gate on clk, so axil_clk rises on every second clk edge. It is cleared only in
// the first cycle of an overlap of the two synchronised resets, which sets the phase after
// power-on and can only lengthen one axil_clk period.
module trb_clock_divider (
  input  logic clk,
  input  logic scan_en,
  input  logic core_rst,
  input  logic axil_rst,
  output logic axil_clk,
  output logic s_axil_phase
);

  logic divider;
  logic both_reset;
  logic both_reset_last;
  logic phase_run;

  // toggle except at an overlap start
  assign both_reset = core_rst && axil_rst;
  assign phase_run = !both_reset || both_reset_last;

  // Neither flop takes a reset: the divider must keep toggling through every reset so that the
  // register block sees axil_clk edges while its own reset is active. The clear is the else
  // branch on purpose, so that an overlap whose start a four-state simulation cannot see (both
  // resets held from power-on) still sets the phase.
  always_ff @(posedge clk) begin
    both_reset_last <= both_reset;
    if (phase_run) begin
      divider <= !divider;
    end
    else begin
      divider <= 1'b0;
    end
  end

  trb_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (divider),
    .scan_en   (scan_en),
    .gated_clk (axil_clk)
  );

  assign s_axil_phase = divider;

endmodule
