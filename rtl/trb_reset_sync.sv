// Two-flop reset synchroniser with a test-mode bypass
module trb_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);

  logic stage_first;
  logic stage_second;

  // Both edges of the port go through the two flops, so they carry no reset of their own.
  always_ff @(posedge clk) begin
    stage_first <= !rst_n;
    stage_second <= stage_first;
  end

  assign rst = test_mode ? !rst_n : stage_second;

endmodule
