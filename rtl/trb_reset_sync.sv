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

  // Both edges of the port go through the two flops, so they carry no reset of their own.
  always_ff @(posedge clk) begin
    stage_first <= !rst_n;
    stage_second <= stage_first;
  end

  assign rst = test_mode ? !rst_n : stage_second;

  // Without the bypass, for logic that must never see the port combinationally
  assign rst_synchronised = stage_second;

endmodule
