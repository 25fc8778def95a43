// Event and cycle counters of the register block
module trb_counters (
  input  logic        clk,
  // verilator lint_off UNUSEDSIGNAL
  // no clock gate in this unit
  input  logic        scan_en,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        rst,

  // events
  input  logic        treelet_in,
  input  logic        framing_error,
  input  logic        trl_valid,
  input  logic        trl_ready,
  input  logic        node_valid,
  input  logic        node_ready,
  input  logic        node_last,

  // values
  output logic [31:0] counter_treelets_in,
  output logic [31:0] counter_treelets_out,
  output logic [31:0] counter_nodes_out,
  output logic [31:0] counter_busy_cycles,
  output logic [31:0] counter_input_stall_cycles,
  output logic [31:0] counter_output_stall_cycles,
  output logic [31:0] counter_framing_errors
);

  // Treelets held between commit and last beat: at most nine leaf slots and 64 node-queue beats,
  // plus a few in the emitter.
  logic [7:0] in_flight;
  logic       node_take;
  logic       treelet_out;

  assign node_take = node_valid && node_ready;
  assign treelet_out = node_take && node_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_flight <= 8'd0;
    end
    else begin
      in_flight <= in_flight + {7'd0, treelet_in} - {7'd0, treelet_out};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      counter_treelets_in <= 32'd0;
      counter_treelets_out <= 32'd0;
      counter_nodes_out <= 32'd0;
      counter_busy_cycles <= 32'd0;
      counter_input_stall_cycles <= 32'd0;
      counter_output_stall_cycles <= 32'd0;
      counter_framing_errors <= 32'd0;
    end
    else begin
      if (treelet_in) begin
        counter_treelets_in <= counter_treelets_in + 32'd1;
      end
      if (treelet_out) begin
        counter_treelets_out <= counter_treelets_out + 32'd1;
      end
      if (node_take) begin
        counter_nodes_out <= counter_nodes_out + 32'd1;
      end
      if (in_flight != 8'd0) begin
        counter_busy_cycles <= counter_busy_cycles + 32'd1;
      end
      if (trl_valid && !trl_ready) begin
        counter_input_stall_cycles <= counter_input_stall_cycles + 32'd1;
      end
      if (node_valid && !node_ready) begin
        counter_output_stall_cycles <= counter_output_stall_cycles + 32'd1;
      end
      if (framing_error) begin
        counter_framing_errors <= counter_framing_errors + 32'd1;
      end
    end
  end

  // assertions wait for the first reset, since the start state is random
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_on <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checks_on && !rst) begin
      assert (!(treelet_out && in_flight == 8'd0 && !treelet_in)) else $error("treelet sent that was never taken");
    end
  end

endmodule
