// Event and cycle counters of the register block
module trb_counters (
  input  logic        clk,
  input  logic        scan_en,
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

  // Treelets held between their seventh beat at the input and their last node beat: at most one
  // in the input buffer, nine leaf slots and 64 node-queue beats, plus a few in the emitter.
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

  // Event counters, each on its own clock gate, opened by its event or the reset. The busy
  // counter counts in nearly every cycle of a workload, so it keeps a load enable.
  logic [5:0] counter_event;
  logic [5:0] counter_clk;
  logic [31:0] counter_value [6];

  assign counter_event[0] = treelet_in;
  assign counter_event[1] = treelet_out;
  assign counter_event[2] = node_take;
  assign counter_event[3] = trl_valid && !trl_ready;
  assign counter_event[4] = node_valid && !node_ready;
  assign counter_event[5] = framing_error;

  for (genvar counter = 0; counter < 6; counter++) begin : gen_counter
    trb_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (rst || counter_event[counter]),
      .scan_en   (scan_en),
      .gated_clk (counter_clk[counter])
    );

    logic [31:0] value;

    always_ff @(posedge counter_clk[counter]) begin
      if (rst) begin
        value <= 32'd0;
      end
      else begin
        value <= value + 32'd1;
      end
    end

    assign counter_value[counter] = value;
  end

  assign counter_treelets_in = counter_value[0];
  assign counter_treelets_out = counter_value[1];
  assign counter_nodes_out = counter_value[2];
  assign counter_input_stall_cycles = counter_value[3];
  assign counter_output_stall_cycles = counter_value[4];
  assign counter_framing_errors = counter_value[5];

  always_ff @(posedge clk) begin
    if (rst) begin
      counter_busy_cycles <= 32'd0;
    end
    else if (in_flight != 8'd0) begin
      counter_busy_cycles <= counter_busy_cycles + 32'd1;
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
