// Directed test of the drill change: the output-stall counter counts a stall from its second cycle
`timescale 1ns / 1ps

module drill_tb;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        node_valid = 1'b0;
  logic        node_ready = 1'b1;
  logic [31:0] counter_treelets_in;
  logic [31:0] counter_treelets_out;
  logic [31:0] counter_nodes_out;
  logic [31:0] counter_busy_cycles;
  logic [31:0] counter_input_stall_cycles;
  logic [31:0] counter_output_stall_cycles;
  logic [31:0] counter_framing_errors;
  int          errors = 0;

  always #0.5 clk = !clk;

  trb_counters dut (
    .clk                         (clk),
    .scan_en                     (1'b0),
    .rst                         (rst),
    .treelet_in                  (1'b0),
    .framing_error               (1'b0),
    .trl_valid                   (1'b0),
    .trl_ready                   (1'b1),
    .node_valid                  (node_valid),
    .node_ready                  (node_ready),
    .node_last                   (1'b0),
    .counter_treelets_in         (counter_treelets_in),
    .counter_treelets_out        (counter_treelets_out),
    .counter_nodes_out           (counter_nodes_out),
    .counter_busy_cycles         (counter_busy_cycles),
    .counter_input_stall_cycles  (counter_input_stall_cycles),
    .counter_output_stall_cycles (counter_output_stall_cycles),
    .counter_framing_errors      (counter_framing_errors)
  );

  // one stall of the given length, then a cycle with the beat taken
  task automatic stall(input int cycles);
    @(negedge clk);
    node_valid = 1'b1;
    node_ready = 1'b0;
    repeat (cycles) @(negedge clk);
    node_ready = 1'b1;
    @(negedge clk);
    node_valid = 1'b0;
  endtask

  task automatic expect_count(input int expected, input string what);
    repeat (2) @(negedge clk);
    if (counter_output_stall_cycles !== 32'(expected)) begin
      $error("drill_tb: %s: output stall count %0d, expected %0d", what, counter_output_stall_cycles, expected);
      errors++;
    end
  endtask

  initial begin
    repeat (4) @(negedge clk);
    rst = 1'b0;
    expect_count(0, "after reset");

    // a one-cycle stall is the writer's turnaround and is not counted
    stall(1);
    expect_count(0, "one-cycle stall");
    stall(1);
    stall(1);
    expect_count(0, "three one-cycle stalls");

    // a stall of n cycles counts n - 1
    stall(2);
    expect_count(1, "two-cycle stall");
    stall(5);
    expect_count(5, "five-cycle stall");

    // a reset in mid-stall clears the count and the held stall
    @(negedge clk);
    node_valid = 1'b1;
    node_ready = 1'b0;
    repeat (3) @(negedge clk);
    rst = 1'b1;
    repeat (2) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);
    node_ready = 1'b1;
    @(negedge clk);
    node_valid = 1'b0;
    expect_count(0, "stall through a reset");

    if (errors == 0) begin
      $display("drill_tb: PASS");
    end
    else begin
      $display("drill_tb: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
