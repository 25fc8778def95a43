// Metal-fix drill: the output-stall counter's gate enable, opened from the second cycle of a stall
module drill_fix (
  input  logic clk,
  input  logic stall_a,
  input  logic stall_b,
  input  logic reset,
  output logic enable
);

  logic stall;
  logic stall_held;

  assign stall = stall_a && stall_b;

  always_ff @(posedge clk) begin
    stall_held <= !reset && stall;
  end

  assign enable = reset || (stall && stall_held);

endmodule
