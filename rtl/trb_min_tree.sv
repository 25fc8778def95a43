// Segmented minimum over the lane sums, with a running minimum for a subset that continues into
// the next issue cycle. Every pair of lanes is compared at once, so the stage holds a single
// compare in series whatever LANES is. A later sum wins only when it is strictly less, so the
// split enumerated first keeps a tie. Completed subsets wait for finalize in a three-entry FIFO,
// which is as deep as the fixed schedule fills it.
module trb_min_tree #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  // lane sums, cycle 4
  input  logic [LANES-1:0]       lane_valid,
  input  logic [LANES-1:0][31:0] lane_sum,
  input  logic [LANES-1:0]       lane_first,
  input  logic [LANES-1:0]       lane_last,
  input  logic [LANES-1:0][6:0]  lane_split,

  // head of the completed-subset FIFO
  input  logic                   best_pop,
  output logic                   best_valid,
  output logic [31:0]            best_sum,
  output logic [6:0]             best_split
);

  localparam int DEPTH = 3;
  localparam int SEG_BITS = $clog2(LANES + 1);

  // Running minimum of the subset that continues
  logic [31:0] run_sum;
  logic [6:0]  run_split;
  logic        carry_in;

  assign carry_in = lane_valid[0] && !lane_first[0];

  // Segment of each lane: number of subset ends to its left
  logic [LANES-1:0][SEG_BITS-1:0] lane_segment;

  always_comb begin
    logic [SEG_BITS-1:0] ends;
    ends = '0;
    for (int i = 0; i < LANES; i++) begin
      lane_segment[i] = ends;
      ends = ends + SEG_BITS'(lane_last[i]);
    end
  end

  // All pairs: beats[a][b] means the later lane b is strictly less than the earlier lane a
  logic [LANES-1:0][LANES-1:0] beats;
  logic [LANES-1:0]            beats_running;

  always_comb begin
    beats = '0;
    for (int a = 0; a < LANES; a++) begin
      for (int b = a + 1; b < LANES; b++) begin
        beats[a][b] = trb_pkg::fp32_less(lane_sum[b], lane_sum[a]);
      end
      beats_running[a] = trb_pkg::fp32_less(lane_sum[a], run_sum);
    end
  end

  // Winner of each segment
  logic [LANES-1:0] lane_wins;
  logic             running_wins;

  always_comb begin
    for (int e = 0; e < LANES; e++) begin
      lane_wins[e] = lane_valid[e];
      for (int a = 0; a < e; a++) begin
        if (lane_segment[a] == lane_segment[e]) begin
          lane_wins[e] = lane_wins[e] && beats[a][e];
        end
      end
      for (int b = e + 1; b < LANES; b++) begin
        if (lane_valid[b] && (lane_segment[b] == lane_segment[e])) begin
          lane_wins[e] = lane_wins[e] && !beats[e][b];
        end
      end
      if (carry_in && (lane_segment[e] == '0)) begin
        lane_wins[e] = lane_wins[e] && beats_running[e];
      end
    end
    running_wins = carry_in;
    for (int b = 0; b < LANES; b++) begin
      if (lane_valid[b] && (lane_segment[b] == '0)) begin
        running_wins = running_wins && !beats_running[b];
      end
    end
  end

  // Completed subsets and the open one
  logic [SEG_BITS-1:0] push_count;
  logic                open_valid;
  logic [SEG_BITS-1:0] open_segment;

  always_comb begin
    push_count = '0;
    open_valid = 1'b0;
    open_segment = '0;
    for (int i = 0; i < LANES; i++) begin
      if (lane_valid[i]) begin
        push_count = push_count + SEG_BITS'(lane_last[i]);
        open_valid = !lane_last[i];
        open_segment = lane_segment[i];
      end
    end
  end

  // Running minimum: the winner of the open segment. Which lanes belong to it is known from the
  // tags alone, so the late winner bits meet it in a single AND-OR.
  logic [LANES-1:0] open_member;
  logic [31:0]      open_sum;
  logic [6:0]       open_split;

  always_comb begin
    for (int e = 0; e < LANES; e++) begin
      open_member[e] = lane_valid[e] && (lane_segment[e] == open_segment);
    end
    open_sum = (running_wins && (open_segment == '0)) ? run_sum : '0;
    open_split = (running_wins && (open_segment == '0)) ? run_split : '0;
    for (int e = 0; e < LANES; e++) begin
      if (open_member[e] && lane_wins[e]) begin
        open_sum = open_sum | lane_sum[e];
        open_split = open_split | lane_split[e];
      end
    end
  end

  logic run_clk;

  trb_clock_gate u_run_gate (
    .clk       (clk),
    .enable    (open_valid),
    .scan_en   (scan_en),
    .gated_clk (run_clk)
  );

  always_ff @(posedge run_clk) begin
    run_sum <= open_sum;
    run_split <= open_split;
  end

  // Completed-subset FIFO, head at entry 0
  logic [DEPTH-1:0]       fifo_valid;
  logic [DEPTH-1:0][31:0] fifo_sum;
  logic [DEPTH-1:0][6:0]  fifo_split;
  logic [2:0]             fifo_count;
  logic [2:0]             kept_count;

  always_comb begin
    fifo_count = '0;
    for (int k = 0; k < DEPTH; k++) begin
      fifo_count = fifo_count + 3'(fifo_valid[k]);
    end
  end

  assign kept_count = fifo_count - 3'(best_pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_valid <= '0;
    end
    else begin
      for (int k = 0; k < DEPTH; k++) begin
        fifo_valid[k] <= 32'(k) < 32'(kept_count) + 32'(push_count);
      end
    end
  end

  // Kept entries move up on a pop, pushes fill in behind them in lane order. Entry k takes
  // segment k - kept_count, and again the lanes of that segment are known from the tags.
  logic [DEPTH-1:0]             entry_push;
  logic [DEPTH-1:0]             entry_running;
  logic [DEPTH-1:0][LANES-1:0]  entry_member;
  logic [DEPTH-1:0][31:0]       entry_sum;
  logic [DEPTH-1:0][6:0]        entry_split;

  always_comb begin
    for (int k = 0; k < DEPTH; k++) begin
      logic [2:0] segment;
      segment = 3'(k) - kept_count;
      entry_push[k] = (32'(k) >= 32'(kept_count)) && (32'(segment) < 32'(push_count));
      entry_running[k] = entry_push[k] && (segment == 3'd0) && running_wins;
      entry_sum[k] = entry_running[k] ? run_sum : '0;
      entry_split[k] = entry_running[k] ? run_split : '0;
      for (int e = 0; e < LANES; e++) begin
        entry_member[k][e] = entry_push[k] && lane_valid[e] && (32'(lane_segment[e]) == 32'(segment));
        if (entry_member[k][e] && lane_wins[e]) begin
          entry_sum[k] = entry_sum[k] | lane_sum[e];
          entry_split[k] = entry_split[k] | lane_split[e];
        end
      end
    end
  end

  // FIFO data clock gate: the entries change only on a push or a pop, and a push needs a subset's
  // last split in some lane. The entries keep their own conditions.
  logic fifo_clk;

  trb_clock_gate u_fifo_gate (
    .clk       (clk),
    .enable    (best_pop || ((lane_valid & lane_last) != '0)),
    .scan_en   (scan_en),
    .gated_clk (fifo_clk)
  );

  always_ff @(posedge fifo_clk) begin
    for (int k = 0; k < DEPTH; k++) begin
      if (entry_push[k]) begin
        fifo_sum[k] <= entry_sum[k];
        fifo_split[k] <= entry_split[k];
      end
      else if (best_pop && (32'(k) < 32'(kept_count))) begin
        fifo_sum[k] <= fifo_sum[(k + 1) % DEPTH];
        fifo_split[k] <= fifo_split[(k + 1) % DEPTH];
      end
    end
  end

  assign best_valid = fifo_valid[0];
  assign best_sum = fifo_sum[0];
  assign best_split = fifo_split[0];

  // assertions wait for the first reset, since the start state is random
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_on <= 1'b1;
    end
  end

  // FIFO bounds, and first splits only where a subset starts
  always_ff @(posedge clk) begin
    if (checks_on && !rst) begin
      for (int i = 1; i < LANES; i++) begin
        assert (!lane_valid[i] || (lane_first[i] == lane_last[i-1]))
          else $error("min tree: lane %0d starts a subset out of place", i);
      end
      assert (!best_pop || fifo_valid[0])
        else $error("min tree: finalize popped an empty FIFO");
      assert (32'(kept_count) + 32'(push_count) <= DEPTH)
        else $error("min tree: FIFO overflow");
    end
  end

endmodule
