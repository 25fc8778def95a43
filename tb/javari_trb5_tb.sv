// Self-checking top-level testbench of javari_trb5 against the vector files in tests/cases
module javari_trb5_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // Register map
  localparam logic [11:0] ADDR_VERSION = 12'h000;
  localparam logic [11:0] ADDR_LANES = 12'h004;
  localparam logic [11:0] ADDR_SCALE1 = 12'h010;
  localparam logic [11:0] ADDR_COUNTERS = 12'h040;
  localparam logic [31:0] VERSION_RESET = 32'h5452_0100;
  localparam logic [31:0] LANES_RESET = 32'd5;

  // Cost lanes, two cost-table replicas each
  localparam int LANES = 5;
  localparam int REPLICAS = 2 * LANES;

  localparam int COUNTERS = 7;
  localparam int TREELETS_IN = 0;
  localparam int TREELETS_OUT = 1;
  localparam int NODES_OUT = 2;
  localparam int BUSY_CYCLES = 3;
  localparam int INPUT_STALL_CYCLES = 4;
  localparam int OUTPUT_STALL_CYCLES = 5;
  localparam int FRAMING_ERRORS = 6;
  string counter_name [COUNTERS] = '{"TREELETS_IN", "TREELETS_OUT", "NODES_OUT", "BUSY_CYCLES",
                                     "INPUT_STALL_CYCLES", "OUTPUT_STALL_CYCLES", "FRAMING_ERRORS"};

  // Allowed counter lag in clk edges
  int counter_lag [COUNTERS] = '{8, 8, 8, 8, 8, 8, 8};

  // Vector files
  localparam int CASES = 11;
  localparam int CASE_WORKLOAD = 0;
  localparam int CASE_RANDOM1 = 1;
  localparam int CASE_RANDOM2 = 2;
  localparam int CASE_STALL = 3;
  localparam int CASE_DIRECTED = 4;
  localparam int CASE_DIRECTED_SCALE7 = 5;
  localparam int CASE_SCALE = 6;
  localparam int CASE_RANDOM3 = 7;
  localparam int CASE_TIES5 = 8;
  localparam int CASE_FIFO5 = 9;
  localparam int CASE_FULL5 = 10;
  string case_name [CASES] = '{"workload", "random1", "random2", "stall", "directed",
                               "directed_scale7", "scale", "random3", "ties5", "fifo5", "full5"};

  localparam int FILE_WORDS = 4096;
  localparam int IN_WORDS = 16384;
  localparam int OUT_WORDS = 16384;
  localparam int MAX_TREELETS = 1024;
  localparam int RING = 1024;

  // Ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         axil_rst_n = 1'b0;
  logic         trl_valid = 1'b0;
  logic [255:0] trl_data = '0;
  logic         trl_last = 1'b0;
  logic         trl_ready;
  logic         node_valid;
  logic [255:0] node_data;
  logic         node_last;
  logic         node_ready = 1'b0;
  logic [11:0]  s_axil_awaddr = '0;
  logic         s_axil_awvalid = 1'b0;
  logic         s_axil_awready;
  logic [31:0]  s_axil_wdata = '0;
  logic [3:0]   s_axil_wstrb = '0;
  logic         s_axil_wvalid = 1'b0;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_bready = 1'b0;
  logic [11:0]  s_axil_araddr = '0;
  logic         s_axil_arvalid = 1'b0;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         s_axil_rready = 1'b0;
  logic         s_axil_phase;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  // AXI inputs at the block, from the master or from the input overlay
  bit           overlay_on = 1'b0;
  logic [64:0]  overlay_inputs = '0;
  logic [11:0]  port_awaddr;
  logic         port_awvalid;
  logic [31:0]  port_wdata;
  logic [3:0]   port_wstrb;
  logic         port_wvalid;
  logic         port_bready;
  logic [11:0]  port_araddr;
  logic         port_arvalid;
  logic         port_rready;

  assign {port_awaddr, port_awvalid, port_wdata, port_wstrb, port_wvalid, port_bready, port_araddr, port_arvalid, port_rready} =
    overlay_on ? overlay_inputs : {s_axil_awaddr, s_axil_awvalid, s_axil_wdata, s_axil_wstrb, s_axil_wvalid, s_axil_bready,
                                   s_axil_araddr, s_axil_arvalid, s_axil_rready};

  javari_trb5 dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .axil_rst_n     (axil_rst_n),
    .trl_valid      (trl_valid),
    .trl_data       (trl_data),
    .trl_last       (trl_last),
    .trl_ready      (trl_ready),
    .node_valid     (node_valid),
    .node_data      (node_data),
    .node_last      (node_last),
    .node_ready     (node_ready),
    .s_axil_awaddr  (port_awaddr),
    .s_axil_awvalid (port_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (port_wdata),
    .s_axil_wstrb   (port_wstrb),
    .s_axil_wvalid  (port_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (port_bready),
    .s_axil_araddr  (port_araddr),
    .s_axil_arvalid (port_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (port_rready),
    .s_axil_phase   (s_axil_phase),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ---------------------------------------------------------------------------------------------
  // Run state and random numbers
  // ---------------------------------------------------------------------------------------------

  string test_name = "";
  int unsigned seed = 1;
  bit failed = 1'b0;
  bit verbose = 1'b0;
  longint max_cycles = 200000;

  string failure = "";

  // First failure ends the run
  function automatic void fail(string message);
    if (!failed) begin
      failed = 1'b1;
      failure = message;
    end
  endfunction

  initial begin : failure_report
    wait (failed);
    $display("BENCH FAIL: %s (clk edge %0d, %0t)", failure, cycle, $realtime);
    $fatal(1, "test %s failed", test_name);
  end

  logic [63:0] rng_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned rnd();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state[47:16];
  endfunction

  function automatic int rnd_range(int low, int high);
    return low + int'(rnd() % (high - low + 1));
  endfunction

  function automatic logic [255:0] rnd_wide();
    logic [255:0] value;
    for (int i = 0; i < 8; i++) value[32*i +: 32] = rnd();
    return value;
  endfunction

  function automatic logic [31:0] scale_reset(int k);
    case (k)
      1: return 32'h3F80_0000;
      2: return 32'h4000_0000;
      3: return 32'h4040_0000;
      4: return 32'h4080_0000;
      5: return 32'h40A0_0000;
      6: return 32'h40C0_0000;
      default: return 32'h40E0_0000;
    endcase
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Clock and edge bookkeeping
  // ---------------------------------------------------------------------------------------------

  real period_ns = 1.1765;
  real drive_ns;
  real stream_ns;
  realtime rise_time = 0.0;
  realtime last_axil_rise = -1.0;
  longint cycle = 0;
  longint axil_edge = 0;
  bit edge_is_axil = 1'b0;

  // Reset synchroniser model
  bit model_core_sync1 = 1'b0;
  bit model_core_sync2 = 1'b0;
  bit model_axil_sync1 = 1'b0;
  bit model_axil_sync2 = 1'b0;
  bit model_axil_retimed = 1'b0;
  bit core_reset_edge = 1'b0;
  bit core_reset_prev = 1'b0;
  bit axil_reset_edge = 1'b0;
  bit axil_reset_prev = 1'b0;
  bit core_monitor_on = 1'b0;
  bit axil_monitor_on = 1'b0;
  int core_epoch = 0;

  // Divider model
  int both_reset_edges = 0;
  longint both_reset_cycle = -100;
  bit phase_known = 1'b0;
  bit phase_hold = 1'b0;
  bit phase_hold_prev = 1'b0;
  bit phase_prev = 1'b0;
  bit phase_prev_known = 1'b0;

  // Overlap coverage
  int overlap_phase = -1;
  int overlap_start_phase [2] = '{0, 0};
  int overlap_length [4] = '{0, 0, 0, 0};
  int overlap_release [3] = '{0, 0, 0};

  // Mid-cycle samples for the next edge
  logic s_trl_valid = 1'b0;
  logic s_trl_ready = 1'b0;
  logic s_trl_last = 1'b0;
  logic [255:0] s_trl_data = '0;
  logic s_node_valid = 1'b0;
  logic s_node_ready = 1'b0;
  logic s_node_last = 1'b0;
  logic [255:0] s_node_data = '0;
  logic s_phase = 1'b0;
  logic s_awvalid = 1'b0;
  logic s_awready = 1'b0;
  logic s_wvalid = 1'b0;
  logic s_wready = 1'b0;
  logic s_bvalid = 1'b0;
  logic s_bready = 1'b0;
  logic s_arvalid = 1'b0;
  logic s_arready = 1'b0;
  logic s_rvalid = 1'b0;
  logic s_rready = 1'b0;
  logic [1:0] s_bresp = '0;
  logic [1:0] s_rresp = '0;
  logic [31:0] s_rdata = '0;
  logic p_node_valid = 1'b0;
  logic p_node_ready = 1'b0;
  logic p_node_last;
  logic [255:0] p_node_data;
  bit edge_trl_taken = 1'b0;
  bit edge_node_taken = 1'b0;

  initial begin : clock_generator
    real half;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.1765;
    half = period_ns / 2.0;
    drive_ns = period_ns * 0.1;
    stream_ns = period_ns * 0.2;
    forever begin
      #(half);
      edge_update();
      clk = 1'b1;
      rise_time = $realtime;
      if (edge_is_axil) last_axil_rise = $realtime;
      #(half);
      clk = 1'b0;
    end
  end

  always @(negedge clk) begin
    if (overlay_on) fail("bench error: the input overlay covers a clk falling edge");
    s_trl_valid = trl_valid;
    s_trl_ready = trl_ready;
    s_trl_last = trl_last;
    s_trl_data = trl_data;
    s_node_valid = node_valid;
    s_node_ready = node_ready;
    s_node_last = node_last;
    s_node_data = node_data;
    s_phase = s_axil_phase;
    s_awvalid = port_awvalid;
    s_awready = s_axil_awready;
    s_wvalid = port_wvalid;
    s_wready = s_axil_wready;
    s_bvalid = s_axil_bvalid;
    s_bready = port_bready;
    s_bresp = s_axil_bresp;
    s_arvalid = port_arvalid;
    s_arready = s_axil_arready;
    s_rvalid = s_axil_rvalid;
    s_rready = port_rready;
    s_rdata = s_axil_rdata;
    s_rresp = s_axil_rresp;
    sample_checks();
  end

  // Mid-cycle checks
  function automatic void sample_checks();
    if (core_monitor_on) begin
      if ($isunknown({trl_ready, node_valid})) fail("trl_ready or node_valid is unknown after reset");
      if (node_valid && $isunknown({node_last, node_data})) fail("node beat has unknown bits");
      // A waiting beat may only fall when the core reset became active or acted at the edge between.
      if (p_node_valid && !p_node_ready && !core_reset_edge && !model_core_sync2) begin
        if (!node_valid) fail("node_valid fell before the beat was taken");
        else if (node_data !== p_node_data || node_last !== p_node_last)
          fail($sformatf("node beat changed before it was taken: was %065h, now %065h",
                         {p_node_last, p_node_data}, {node_last, node_data}));
      end
    end
    if (phase_known && $isunknown(s_axil_phase)) fail("s_axil_phase is unknown after the divider hold");
    if (axil_monitor_on) begin
      if ($isunknown({s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid}))
        fail("an AXI handshake output is unknown after reset");
      if (s_axil_rvalid && $isunknown({s_axil_rdata, s_axil_rresp})) fail("s_axil_rdata is unknown while valid");
      if (s_axil_bvalid && $isunknown(s_axil_bresp)) fail("s_axil_bresp is unknown while valid");
    end
    p_node_valid = node_valid;
    p_node_ready = node_ready;
    p_node_last = node_last;
    p_node_data = node_data;
  endfunction

  // Glitch checks
  always @(trl_ready or node_valid or node_last or node_data or s_axil_phase) begin
    if (core_monitor_on && $realtime != rise_time)
      fail("a clk-domain output (trl_ready, node_valid, node_last, node_data or s_axil_phase) changed between clk edges");
  end

  // The cluster times the AXI outputs as two-cycle paths on clk, which holds only while each is
  // launched by axil_clk alone.
  function automatic void axil_output_moved(string name);
    if (axil_monitor_on && $realtime != last_axil_rise) fail({name, " changed away from an axil_clk rising edge"});
  endfunction

  always @(s_axil_awready) axil_output_moved("s_axil_awready");
  always @(s_axil_wready) axil_output_moved("s_axil_wready");
  always @(s_axil_arready) axil_output_moved("s_axil_arready");
  always @(s_axil_bvalid) axil_output_moved("s_axil_bvalid");
  always @(s_axil_bresp) axil_output_moved("s_axil_bresp");
  always @(s_axil_rvalid) axil_output_moved("s_axil_rvalid");
  always @(s_axil_rdata) axil_output_moved("s_axil_rdata");
  always @(s_axil_rresp) axil_output_moved("s_axil_rresp");

  // Rising-edge bookkeeping
  function automatic void edge_update();
    bit axil_active;
    bit both_active;
    string during;
    loop_edge();
    cycle++;
    edge_is_axil = s_phase;
    axil_active = model_axil_sync2;
    both_active = model_core_sync2 && model_axil_sync2;
    core_reset_prev = core_reset_edge;
    core_reset_edge = model_core_sync2;
    if (edge_is_axil) begin
      axil_edge++;
      axil_reset_prev = axil_reset_edge;
      axil_reset_edge = model_axil_retimed;
      model_axil_retimed = model_axil_sync2;
    end
    if (verbose && (model_core_sync1 != !rst_n || model_axil_sync1 != !axil_rst_n || model_core_sync1 != model_core_sync2 ||
                    model_axil_sync1 != model_axil_sync2 || (edge_is_axil && model_axil_retimed != axil_reset_edge)))
      $display("clk edge %0d axil %0d: rst_n %0d axil_rst_n %0d, core sync %0d%0d in reset %0d, axil sync %0d%0d retimed %0d in reset %0d",
               cycle, edge_is_axil, rst_n, axil_rst_n, model_core_sync1, model_core_sync2, core_reset_edge,
               model_axil_sync1, model_axil_sync2, model_axil_retimed, axil_reset_edge);
    model_core_sync2 = model_core_sync1;
    model_core_sync1 = !rst_n;
    model_axil_sync2 = model_axil_sync1;
    model_axil_sync1 = !axil_rst_n;

    // divider phase
    if (phase_known) begin
      if (phase_hold) begin
        if (s_phase !== 1'b1)
          fail($sformatf("s_axil_phase is %0d in a cycle of the divider hold (both synchronised resets active from clk edge %0d, hold from edge %0d)",
                         s_phase, both_reset_cycle, both_reset_cycle + 2));
      end
      else if (phase_hold_prev && s_phase !== 1'b0) begin
        fail("s_axil_phase high in the first cycle after the divider hold (axil_clk period of one cycle after it)");
      end
      else if (s_phase !== !phase_prev) begin
        if (both_reset_edges > 0)
          during = $sformatf(" with both synchronised resets active for %0d clk edges, before the hold starts on the third", both_reset_edges);
        else if (core_reset_edge || axil_active) during = " during a reset of one domain";
        else during = "";
        fail($sformatf("s_axil_phase %s in two successive clk cycles%s", (s_phase === 1'b1) ? "high" : "low", during));
      end
    end

    // no axil_clk period of one cycle while the register block is out of reset
    if (phase_known && phase_prev_known && s_phase && phase_prev && axil_monitor_on && !(axil_reset_prev && axil_reset_edge))
      fail($sformatf("axil_clk rose at clk edges %0d and %0d while the register block was out of reset (its reset %0d, then %0d)",
                     cycle - 1, cycle, axil_reset_prev, axil_reset_edge));

    // input overlay at every intermediate edge and at no other
    if (overlay_on && !(phase_known && s_phase === 1'b0))
      fail("bench error: the input overlay is on at a clk edge that is not between two axil_clk edges");
    if (!overlay_on && phase_known && s_phase === 1'b0) fail("bench error: no input overlay at an intermediate clk edge");
    phase_prev = s_phase;
    phase_prev_known = phase_known;

    // overlap of the synchronised resets
    if (both_active) begin
      both_reset_edges++;
      if (both_reset_edges == 1) begin
        both_reset_cycle = cycle;
        overlap_phase = phase_known ? int'(s_phase) : -1;
      end
    end
    else if (both_reset_edges > 0) begin
      if (overlap_phase >= 0) begin
        overlap_length[(both_reset_edges >= 16) ? 3 : (both_reset_edges >= 3) ? 2 : both_reset_edges - 1]++;
        if (both_reset_edges >= 3) begin
          overlap_start_phase[overlap_phase]++;
          overlap_release[core_reset_edge ? 1 : axil_active ? 0 : 2]++;
        end
      end
      both_reset_edges = 0;
    end

    // Hold from the third edge. The divider has no reset, so its phase is judged only from the first
    // hold on, which after power-on is the cycle after the fifth edge.
    phase_hold_prev = phase_hold;
    phase_hold = both_reset_edges >= 3;
    if (phase_hold) phase_known = 1'b1;

    core_edge();
    if (edge_is_axil) axil_edge_update();
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Vector storage
  // ---------------------------------------------------------------------------------------------

  logic [259:0] file_words [FILE_WORDS];
  logic [31:0] cfg_words [32];
  logic [256:0] in_store [IN_WORDS];
  logic [256:0] out_store [OUT_WORDS];
  int in_top = 0;
  int out_top = 0;
  bit case_loaded [CASES];
  int case_in_start [CASES];
  int case_in_count [CASES];
  int case_treelets [CASES];
  int case_framing [CASES];
  int case_out_count [CASES];
  int case_alt_count [CASES];
  logic [31:0] case_scale_a [CASES][1:7];
  logic [31:0] case_scale_b [CASES][1:7];
  int tl_a_start [CASES][MAX_TREELETS];
  int tl_a_len [CASES][MAX_TREELETS];
  int tl_b_start [CASES][MAX_TREELETS];
  int tl_b_len [CASES][MAX_TREELETS];
  int tl_in_end [CASES][MAX_TREELETS];

  // Beat file reader
  task automatic read_beats(string path, int expected);
    for (int i = 0; i < FILE_WORDS; i++) file_words[i] = {3'b111, 257'd0};
    $readmemh(path, file_words);
    for (int i = 0; i < expected; i++)
      if (file_words[i][259:257] !== 3'b000) fail($sformatf("%s has %0d beats, its configuration says %0d", path, i, expected));
    if (expected < FILE_WORDS && file_words[expected][259:257] !== 3'b111)
      fail($sformatf("%s has more beats than its configuration's %0d", path, expected));
  endtask

  // Treelet bounds in node beats
  task automatic split_treelets(int case_id, int first, int count, bit alternate);
    int treelet = 0;
    int start = first;
    for (int i = first; i < first + count; i++) begin
      if (out_store[i][256]) begin
        if (treelet >= MAX_TREELETS) fail("too many treelets in a case");
        if (alternate) begin
          tl_b_start[case_id][treelet] = start;
          tl_b_len[case_id][treelet] = i - start + 1;
        end
        else begin
          tl_a_start[case_id][treelet] = start;
          tl_a_len[case_id][treelet] = i - start + 1;
        end
        treelet++;
        start = i + 1;
      end
    end
    if (start != first + count) fail($sformatf("case %s ends without node_last", case_name[case_id]));
    if (treelet != case_treelets[case_id])
      fail($sformatf("case %s has %0d treelets of output, its configuration says %0d", case_name[case_id], treelet,
                     case_treelets[case_id]));
  endtask

  task automatic load_case(int case_id);
    string base;
    int beats;
    int good;
    int errors;
    if (case_loaded[case_id]) return;
    base = {"tests/cases/", case_name[case_id]};
    for (int i = 0; i < 32; i++) cfg_words[i] = 32'hDEAD_BEEF;
    $readmemh({base, ".cfg.hex"}, cfg_words);
    if (cfg_words[19] !== 32'd0 || cfg_words[20] !== 32'hDEAD_BEEF) fail({base, ".cfg.hex is not 20 words"});
    for (int k = 1; k <= 7; k++) begin
      case_scale_a[case_id][k] = cfg_words[k - 1];
      case_scale_b[case_id][k] = cfg_words[k + 6];
    end
    case_in_count[case_id] = int'(cfg_words[14]);
    case_out_count[case_id] = int'(cfg_words[15]);
    case_treelets[case_id] = int'(cfg_words[16]);
    case_framing[case_id] = int'(cfg_words[17]);
    case_alt_count[case_id] = int'(cfg_words[18]);
    if (in_top + case_in_count[case_id] > IN_WORDS || out_top + case_out_count[case_id] + case_alt_count[case_id] > OUT_WORDS)
      fail("vector storage too small");

    // input beats and treelet bounds
    read_beats({base, ".in.hex"}, case_in_count[case_id]);
    case_in_start[case_id] = in_top;
    beats = 0;
    good = 0;
    errors = 0;
    for (int i = 0; i < case_in_count[case_id]; i++) begin
      in_store[in_top + i] = file_words[i][256:0];
      beats++;
      if (file_words[i][256] || beats == 7) begin
        if (file_words[i][256] && beats == 7) begin
          tl_in_end[case_id][good] = in_top + i;
          good++;
        end
        else errors++;
        beats = 0;
      end
    end
    if (beats != 0) fail($sformatf("case %s input ends inside a treelet", case_name[case_id]));
    if (good != case_treelets[case_id] || errors != case_framing[case_id])
      fail($sformatf("case %s input holds %0d treelets and %0d framing errors, its configuration says %0d and %0d",
                     case_name[case_id], good, errors, case_treelets[case_id], case_framing[case_id]));
    in_top += case_in_count[case_id];

    // expected beats, sets A and B
    read_beats({base, ".out.hex"}, case_out_count[case_id]);
    for (int i = 0; i < case_out_count[case_id]; i++) out_store[out_top + i] = file_words[i][256:0];
    split_treelets(case_id, out_top, case_out_count[case_id], 1'b0);
    out_top += case_out_count[case_id];
    if (case_alt_count[case_id] > 0) begin
      read_beats({base, ".alt.hex"}, case_alt_count[case_id]);
      for (int i = 0; i < case_alt_count[case_id]; i++) out_store[out_top + i] = file_words[i][256:0];
      split_treelets(case_id, out_top, case_alt_count[case_id], 1'b1);
      out_top += case_alt_count[case_id];
    end
    case_loaded[case_id] = 1'b1;
  endtask

  // ---------------------------------------------------------------------------------------------
  // Treelet traffic
  // ---------------------------------------------------------------------------------------------

  typedef struct packed {
    int a_start;
    int a_len;
    int b_start;
    int b_len;
    bit has_b;
    bit [7:0] case_id;
    bit [15:0] treelet;
  } expect_t;

  int source_queue [$];
  expect_t expect_queue [$];

  // Treelet range of a case, framing errors included
  task automatic traffic_add_range(int case_id, int first, int count, bit with_b);
    int from;
    int to;
    expect_t item;
    if (count == 0) return;
    from = (first == 0) ? case_in_start[case_id] : tl_in_end[case_id][first - 1] + 1;
    to = (first + count == case_treelets[case_id]) ? case_in_start[case_id] + case_in_count[case_id] - 1
                                                   : tl_in_end[case_id][first + count - 1];
    for (int i = from; i <= to; i++) source_queue.push_back(i);
    for (int t = first; t < first + count; t++) begin
      item.a_start = tl_a_start[case_id][t];
      item.a_len = tl_a_len[case_id][t];
      item.has_b = with_b && case_alt_count[case_id] > 0;
      item.b_start = item.has_b ? tl_b_start[case_id][t] : 0;
      item.b_len = item.has_b ? tl_b_len[case_id][t] : 0;
      item.case_id = 8'(case_id);
      item.treelet = 16'(t);
      expect_queue.push_back(item);
    end
  endtask

  task automatic traffic_add(int case_id, bit with_b);
    traffic_add_range(case_id, 0, case_treelets[case_id], with_b);
  endtask

  // Source and sink settings in percent per cycle
  bit source_run = 1'b0;
  int source_percent = 100;
  bit source_bursts = 1'b0;
  int source_burst_left = 0;
  bit sink_run = 1'b0;
  int sink_percent = 100;
  bit sink_bursts = 1'b0;
  int sink_burst_left = 0;
  bit sink_stall = 1'b0;
  int source_epoch = 0;

  // Beats that the source may still offer, or -1 for no limit
  int source_credit = -1;

  function automatic int burst_percent(bit output_side);
    int pick = rnd_range(0, 9);
    case (pick)
      0: return output_side ? 0 : 5;
      1: return 10;
      2: return 30;
      3: return 50;
      4: return 70;
      5: return 90;
      default: return 100;
    endcase
  endfunction

  initial begin : source
    forever begin
      @(posedge clk);
      #(stream_ns);
      if (source_bursts) begin
        if (source_burst_left == 0) begin
          source_percent = burst_percent(1'b0);
          source_burst_left = rnd_range(16, 400);
        end
        source_burst_left--;
      end
      if (trl_valid && !edge_trl_taken && source_epoch == core_epoch && source_queue.size() != 0) begin
        // hold until taken
      end
      else if (source_run && source_queue.size() != 0 && source_credit != 0 && int'(rnd() % 100) < source_percent) begin
        trl_valid = 1'b1;
        {trl_last, trl_data} = in_store[source_queue[0]];
      end
      else begin
        trl_valid = 1'b0;
        trl_data = rnd_wide();
        trl_last = rnd_range(0, 1) == 1;
      end
      source_epoch = core_epoch;
    end
  end

  initial begin : sink
    forever begin
      @(posedge clk);
      #(stream_ns);
      if (sink_bursts) begin
        if (sink_burst_left == 0) begin
          sink_percent = burst_percent(1'b1);
          sink_burst_left = rnd_range(16, 600);
        end
        sink_burst_left--;
      end
      node_ready = sink_run && !sink_stall && int'(rnd() % 100) < sink_percent;
    end
  end

  // Output checker state
  int beat_in_treelet = 0;
  bit candidate_a = 1'b1;
  bit candidate_b = 1'b1;
  bit seen_only_b = 1'b0;
  int only_b_treelets = 0;
  int treelets_checked = 0;
  longint nodes_checked = 0;
  longint last_beat_cycles [$];
  longint last_progress = 0;

  // Stream counts for the counters
  int frame_beats = 0;
  int good_in = 0;
  int good_out = 0;
  int busy_starts = 0;
  bit busy_prev = 1'b0;
  int unsigned count_strict [COUNTERS];
  int unsigned count_loose [COUNTERS];
  int unsigned history_strict [COUNTERS][RING];
  int unsigned history_loose [COUNTERS][RING];
  int history_epoch [RING];
  longint event_edge [COUNTERS];
  longint core_entry_cycle = 0;
  longint core_exit_cycle = -1000;
  longint last_trl_ready_cycle = 0;
  longint trl_take_edge = 0;

  function automatic string beat_text(logic [256:0] beat);
    return $sformatf("last=%0d mask=%02h left=%02h right=%02h leaf=%0d%0d index=%0d children=%0d,%0d collapsed=%0d box=%08h %08h %08h %08h %08h %08h",
                     beat[256], beat[198:192], beat[205:199], beat[212:206], beat[213], beat[214], beat[217:215],
                     beat[220:218], beat[223:221], beat[224], beat[31:0], beat[63:32], beat[95:64], beat[127:96],
                     beat[159:128], beat[191:160]);
  endfunction

  function automatic void check_node_beat(logic [256:0] got);
    expect_t item;
    bit match_a;
    bit match_b;
    string message;
    if (got[225] !== got[256]) fail($sformatf("node beat %0d: bit 225 is not equal to node_last", nodes_checked));
    if (got[255:226] !== '0) fail($sformatf("node beat %0d: bits 255:226 are not zero", nodes_checked));
    if (expect_queue.size() == 0)
      fail($sformatf("node beat %0d taken with no treelet output outstanding: %s", nodes_checked, beat_text(got)));
    item = expect_queue[0];
    match_a = candidate_a && beat_in_treelet < item.a_len && got === out_store[item.a_start + beat_in_treelet];
    match_b = candidate_b && item.has_b && beat_in_treelet < item.b_len && got === out_store[item.b_start + beat_in_treelet];
    if (!match_a && !match_b) begin
      message = $sformatf("node beat %0d mismatch (case %s, treelet %0d, beat %0d of it)\n  got       %065h\n            %s",
                          nodes_checked, case_name[item.case_id], item.treelet, beat_in_treelet, got, beat_text(got));
      if (candidate_a && beat_in_treelet < item.a_len)
        message = {message, $sformatf("\n  expected  %065h\n            %s", out_store[item.a_start + beat_in_treelet],
                                       beat_text(out_store[item.a_start + beat_in_treelet]))};
      else if (candidate_a) message = {message, "\n  expected  no more beats of this treelet (set A)"};
      if (item.has_b && candidate_b && beat_in_treelet < item.b_len)
        message = {message, $sformatf("\n  or set B  %065h\n            %s", out_store[item.b_start + beat_in_treelet],
                                       beat_text(out_store[item.b_start + beat_in_treelet]))};
      fail(message);
    end
    candidate_a = match_a;
    candidate_b = match_b;
    beat_in_treelet++;
    nodes_checked++;
    if (got[256]) begin
      if (item.has_b) begin
        if (seen_only_b && !candidate_b)
          fail($sformatf("treelet %0d of case %s used collapse-scale set A after an earlier treelet used set B",
                         item.treelet, case_name[item.case_id]));
        if (candidate_b && !candidate_a) begin
          seen_only_b = 1'b1;
          only_b_treelets++;
        end
      end
      expect_queue.pop_front();
      beat_in_treelet = 0;
      candidate_a = 1'b1;
      candidate_b = 1'b1;
      treelets_checked++;
      last_beat_cycles.push_back(cycle);
    end
  endfunction

  function automatic void count_event(int index, bit strict);
    event_edge[index] = cycle;
    count_loose[index]++;
    if (strict) count_strict[index]++;
  endfunction

  // Core port accounting
  function automatic void core_edge();
    bit forbidden;
    bit strict;
    bit busy;
    logic [256:0] beat;
    // nothing judged before power-on reset
    forbidden = core_reset_edge && core_monitor_on;
    if (core_reset_edge && !core_reset_prev) core_monitor_on = 1'b1;
    strict = !core_reset_edge;
    edge_trl_taken = core_monitor_on && s_trl_valid && s_trl_ready;
    edge_node_taken = core_monitor_on && s_node_valid && s_node_ready;
    if (s_trl_ready === 1'b1) last_trl_ready_cycle = cycle;
    if (core_reset_prev && !core_reset_edge) core_exit_cycle = cycle;
    if (cycle == core_exit_cycle + 64 && last_trl_ready_cycle < core_exit_cycle)
      fail("trl_ready did not rise within 64 cycles of the end of the core reset");
    if (forbidden) begin
      if (s_trl_ready !== 1'b0) fail("trl_ready is high while the core is in reset");
      if (s_node_valid !== 1'b0) fail("node_valid is high while the core is in reset");
    end

    // busy and stall events
    busy = good_in > good_out;
    if (busy) count_event(BUSY_CYCLES, strict);
    if (busy && !busy_prev) busy_starts++;
    busy_prev = busy;
    if (s_trl_valid && !s_trl_ready) count_event(INPUT_STALL_CYCLES, strict);
    if (s_node_valid && !s_node_ready) count_event(OUTPUT_STALL_CYCLES, strict);

    if (edge_trl_taken) begin
      last_progress = cycle;
      trl_take_edge = cycle;
      if (source_queue.size() == 0) fail("a treelet beat was taken that the bench did not offer");
      beat = in_store[source_queue[0]];
      if ({s_trl_last, s_trl_data} !== beat) fail("bench error: offered beat differs from the queue");
      void'(source_queue.pop_front());
      if (source_credit > 0) source_credit--;
      if (frame_beats < 7) frame_box[frame_beats] = beat[191:0];
      frame_beats++;
      if (s_trl_last || frame_beats == 7) begin
        if (s_trl_last && frame_beats == 7) begin
          good_in++;
          count_event(TREELETS_IN, strict);
          if (loop_probe_bound)
            search_queue.push_back({frame_box[6], frame_box[5], frame_box[4], frame_box[3], frame_box[2], frame_box[1], frame_box[0]});
        end
        else count_event(FRAMING_ERRORS, strict);
        frame_beats = 0;
      end
    end
    if (edge_node_taken) begin
      last_progress = cycle;
      check_node_beat({s_node_last, s_node_data});
      count_event(NODES_OUT, strict);
      if (s_node_last) begin
        good_out++;
        count_event(TREELETS_OUT, strict);
      end
    end

    // core reset clears everything
    if (core_reset_edge && !core_reset_prev) begin
      core_epoch++;
      core_entry_cycle = cycle;
      source_queue.delete();
      expect_queue.delete();
      beat_in_treelet = 0;
      candidate_a = 1'b1;
      candidate_b = 1'b1;
      seen_only_b = 1'b0;
      frame_beats = 0;
      good_in = 0;
      good_out = 0;
      busy_starts = 0;
      busy_prev = 1'b0;
      for (int i = 0; i < COUNTERS; i++) begin
        count_strict[i] = 0;
        count_loose[i] = 0;
      end
    end
    for (int i = 0; i < COUNTERS; i++) begin
      history_strict[i][cycle % RING] = count_strict[i];
      history_loose[i][cycle % RING] = count_loose[i];
    end
    history_epoch[cycle % RING] = core_epoch;

    if (cycle > max_cycles) fail($sformatf("watchdog: test ran past %0d clk cycles", max_cycles));
    if ((source_queue.size() != 0 || expect_queue.size() != 0) && cycle - last_progress > 30000)
      fail($sformatf("no treelet beat taken or sent for 30000 cycles (%0d beats to send, %0d treelets expected)",
                     source_queue.size(), expect_queue.size()));
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Reference arithmetic
  // ---------------------------------------------------------------------------------------------

  localparam logic [31:0] FP32_QNAN = 32'h7FC0_0000;

  // 0 zero (subnormals read as zero), 1 number, 2 infinity, 3 NaN
  function automatic int fp32_kind(logic [31:0] value);
    if (value[30:23] == 8'hFF) return (value[22:0] != '0) ? 3 : 2;
    if (value[30:23] == 8'h00) return 0;
    return 1;
  endfunction

  function automatic int fp32_exponent(logic [31:0] value);
    return int'(value[30:23]) - 150;
  endfunction

  // Round significand * 2^exponent to 24 bits, ties to even, then flush or overflow
  function automatic logic [31:0] fp32_round(logic sign, logic [127:0] significand, int exponent);
    int length = 0;
    int extra;
    int top;
    logic [127:0] rest;
    logic [127:0] half;
    for (int b = 127; b >= 0; b--) begin
      if (significand[b]) begin
        length = b + 1;
        break;
      end
    end
    extra = length - 24;
    if (extra > 0) begin
      rest = significand & ((128'd1 << extra) - 128'd1);
      half = 128'd1 << (extra - 1);
      significand = significand >> extra;
      exponent += extra;
      if (rest > half || (rest == half && significand[0])) begin
        significand += 128'd1;
        if (significand[24]) begin
          significand = significand >> 1;
          exponent++;
        end
      end
    end
    else begin
      significand = significand << (-extra);
      exponent += extra;
    end
    top = exponent + 23;
    if (top < -126) return {sign, 31'd0};
    if (top > 127) return {sign, 8'hFF, 23'd0};
    return {sign, 8'(top + 127), significand[22:0]};
  endfunction

  function automatic logic [31:0] fp32_add(logic [31:0] a, logic [31:0] b);
    int kind_a = fp32_kind(a);
    int kind_b = fp32_kind(b);
    int exponent_a = fp32_exponent(a);
    int exponent_b = fp32_exponent(b);
    int low;
    logic [127:0] value_a = {104'd0, 1'b1, a[22:0]};
    logic [127:0] value_b = {104'd0, 1'b1, b[22:0]};
    if (kind_a == 3 || kind_b == 3) return FP32_QNAN;
    if (kind_a == 2 && kind_b == 2) return (a[31] != b[31]) ? FP32_QNAN : {a[31], 8'hFF, 23'd0};
    if (kind_a == 2) return {a[31], 8'hFF, 23'd0};
    if (kind_b == 2) return {b[31], 8'hFF, 23'd0};
    if (kind_a == 0 && kind_b == 0) return {a[31] & b[31], 31'd0};
    if (kind_a == 0) return fp32_round(b[31], value_b, exponent_b);
    if (kind_b == 0) return fp32_round(a[31], value_a, exponent_a);

    // A part more than 64 places below the other only sets the rounding direction, so it is cut to
    // one bit there and the exact sum stays within 128 bits.
    if (exponent_a - exponent_b > 64) begin
      value_b = 128'd1;
      exponent_b = exponent_a - 64;
    end
    else if (exponent_b - exponent_a > 64) begin
      value_a = 128'd1;
      exponent_a = exponent_b - 64;
    end
    low = (exponent_a < exponent_b) ? exponent_a : exponent_b;
    value_a = value_a << (exponent_a - low);
    value_b = value_b << (exponent_b - low);
    if (a[31] == b[31]) return fp32_round(a[31], value_a + value_b, low);
    if (value_a > value_b) return fp32_round(a[31], value_a - value_b, low);
    if (value_b > value_a) return fp32_round(b[31], value_b - value_a, low);
    return 32'd0;
  endfunction

  function automatic logic [31:0] fp32_mul(logic [31:0] a, logic [31:0] b);
    int kind_a = fp32_kind(a);
    int kind_b = fp32_kind(b);
    logic sign = a[31] ^ b[31];
    if (kind_a == 3 || kind_b == 3) return FP32_QNAN;
    if (kind_a == 2 || kind_b == 2) return (kind_a == 0 || kind_b == 0) ? FP32_QNAN : {sign, 8'hFF, 23'd0};
    if (kind_a == 0 || kind_b == 0) return {sign, 31'd0};
    return fp32_round(sign, 128'({1'b1, a[22:0]}) * 128'({1'b1, b[22:0]}), fp32_exponent(a) + fp32_exponent(b));
  endfunction

  function automatic logic [31:0] fp32_key(logic [31:0] value);
    return value[31] ? ~value : {1'b1, value[30:0]};
  endfunction

  function automatic bit fp32_less(logic [31:0] a, logic [31:0] b);
    return fp32_key(a) < fp32_key(b);
  endfunction

  // Negative, -0 and NaN extents are taken as +0
  function automatic logic [31:0] extent(logic [31:0] low, logic [31:0] high);
    logic [31:0] difference = fp32_add(high, {~low[31], low[30:0]});
    return (difference[31] || fp32_kind(difference) == 3) ? 32'd0 : difference;
  endfunction

  function automatic logic [31:0] subset_area(logic [7*192-1:0] boxes, logic [6:0] mask);
    logic [31:0] bound [6];
    logic [31:0] value;
    bit first = 1'b1;
    logic [31:0] dx;
    logic [31:0] dy;
    logic [31:0] dz;
    for (int leaf = 0; leaf < 7; leaf++) begin
      if (!mask[leaf]) continue;
      for (int axis = 0; axis < 6; axis++) begin
        value = boxes[192 * leaf + 32 * axis +: 32];
        if (first || (axis < 3 ? fp32_less(value, bound[axis]) : fp32_less(bound[axis], value))) bound[axis] = value;
      end
      first = 1'b0;
    end
    dx = extent(bound[0], bound[3]);
    dy = extent(bound[1], bound[4]);
    dz = extent(bound[2], bound[5]);
    return fp32_add(fp32_add(fp32_mul(dx, dy), fp32_mul(dy, dz)), fp32_mul(dz, dx));
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Cost loop monitor
  // ---------------------------------------------------------------------------------------------

  // The probe bound into the cost loop hands over every clock edge of the ten replica wrappers and
  // the loop checker's state (see JAVARI_TRB5_LOOP_PROBE at the end of the module).
  localparam int SPLITS = 966;
  localparam int SCALE_QUIET = 64;

  // Subsets in write order (size, then mask) and splits in issue order
  logic [6:0] write_order [127];
  logic [6:0] split_subset [SPLITS];
  logic [6:0] split_part [SPLITS];
  bit split_ends [SPLITS];
  int split_size_end [SPLITS];
  int subsets_before [SPLITS + 1];
  bit size_boundary [SPLITS + 1];
  int size_first_split [2:7];
  int size_first_subset [2:7];

  function automatic void loop_tables();
    int position = 0;
    int index = 0;
    int lowest;
    for (int size = 1; size <= 7; size++) begin
      if (size >= 2) begin
        size_first_split[size] = index;
        size_first_subset[size] = position;
      end
      for (int mask = 1; mask < 128; mask++) begin
        if ($countones(7'(mask)) != size) continue;
        write_order[position++] = 7'(mask);
        if (size == 1) continue;
        lowest = mask & -mask;
        for (int part = lowest; part < mask; part++) begin
          if ((part & lowest) != 0 && (part & ~mask) == 0) begin
            split_subset[index] = 7'(mask);
            split_part[index] = 7'(part);
            split_ends[index] = 1'b0;
            index++;
          end
        end
        split_ends[index - 1] = 1'b1;
      end
    end
    subsets_before[0] = 7;
    for (int i = 0; i <= SPLITS; i++) size_boundary[i] = 1'b0;
    for (int size = 2; size <= 7; size++) size_boundary[size_first_split[size]] = 1'b1;
    size_boundary[SPLITS] = 1'b1;
    for (int i = 0; i < SPLITS; i++) begin
      subsets_before[i + 1] = subsets_before[i] + int'(split_ends[i]);
      split_size_end[i] = ($countones(split_subset[i]) == 7) ? SPLITS : size_first_split[$countones(split_subset[i]) + 1];
    end
  endfunction

  // Costs of every subset by the specification's rules
  function automatic void treelet_costs(logic [7*192-1:0] boxes, logic [31:0] scales [1:7], output logic [31:0] cost [128]);
    logic [31:0] area [128];
    logic [31:0] total;
    logic [31:0] best;
    logic [31:0] split_cost;
    logic [31:0] collapse_cost;
    logic [6:0] subset;
    for (int mask = 1; mask < 128; mask++) area[mask] = subset_area(boxes, 7'(mask));
    for (int leaf = 0; leaf < 7; leaf++) cost[1 << leaf] = fp32_mul(scales[1], area[1 << leaf]);
    cost[0] = 32'd0;
    best = 32'd0;
    for (int i = 0; i < SPLITS; i++) begin
      subset = split_subset[i];
      total = fp32_add(cost[split_part[i]], cost[subset & ~split_part[i]]);
      if (i == 0 || split_subset[i - 1] != subset || fp32_less(total, best)) best = total;
      if (split_ends[i]) begin
        split_cost = fp32_add(area[subset], best);
        collapse_cost = fp32_mul(scales[$countones(subset)], area[subset]);
        cost[subset] = fp32_less(collapse_cost, split_cost) ? collapse_cost : split_cost;
      end
    end
  endfunction

  // Probe state
  bit loop_probe_bound = 1'b0;
  int loop_probe_lanes = 0;
  bit port_read [REPLICAS];
  bit port_write [REPLICAS];
  logic [7:0] port_addr [REPLICAS];
  logic [31:0] port_data [REPLICAS];
  logic checker_on;
  logic [LANES-1:0] checker_ce;
  logic [LANES-1:0] wrapper_ce;
  logic [1:0][127:0] checker_written;
  logic [1:0][127:0] checker_last_seen;

  function automatic void replica_port(int replica, logic ce, logic we, logic [7:0] addr, logic [31:0] data);
    // the port registers are cleared at a reset edge, and before the first one they are unknown
    if (!core_monitor_on || core_reset_edge) return;
    if (ce !== 1'b1 || $isunknown(we)) fail($sformatf("replica %0d is clocked with ce %b and we %b", replica, ce, we));
    if (port_read[replica] || port_write[replica]) fail($sformatf("replica %0d is clocked twice in one clk cycle", replica));
    port_write[replica] = we;
    port_read[replica] = !we;
    port_addr[replica] = addr;
    port_data[replica] = data;
  endfunction

  function automatic void checker_state(logic on, logic [LANES-1:0] ce, logic [LANES-1:0] pins,
                                        logic [1:0][127:0] written, logic [1:0][127:0] last_seen);
    checker_on = on;
    checker_ce = ce;
    wrapper_ce = pins;
    checker_written = written;
    checker_last_seen = last_seen;
  endfunction

  // Treelet whose costs are being written
  bit treelet_open = 1'b0;
  bit parity_known = 1'b0;
  bit write_parity = 1'b0;
  int write_position = 0;
  int read_index = 0;
  int replica_count [REPLICAS];
  longint slot_edge [2][127];
  longint last_read_edge [128];
  logic [31:0] written_cost [128];
  logic [31:0] expected_cost [128];
  bit cost_known = 1'b0;
  longint cost_edge = 0;
  logic [7*192-1:0] search_queue [$];
  logic [191:0] frame_box [7];

  // Issue cycles waiting for their bookings to be seen
  typedef struct packed {
    longint edge_number;
    int reads;
    int index;
    bit parity;
  } issue_t;
  issue_t issue_queue [$];
  bit size_open = 1'b0;

  // Scale activity, for costs the bench can know
  longint scale_activity_edge = -1000;
  logic [31:0] scale_seen [1:7];

  // Totals
  int treelets_searched = 0;
  longint loop_writes = 0;
  longint lane_reads [LANES];
  longint costs_compared = 0;
  int treelets_unsettled = 0;
  longint checker_confirmations = 0;
  longint issue_checks = 0;

  // +break=NAME breaks one expected value of a check (lanes, throughput, replica_write, cost,
  // schedule or loop_checker), so that each can be seen to fail
  string break_check = "";

  function automatic void loop_reset();
    treelet_open = 1'b0;
    parity_known = 1'b0;
    size_open = 1'b0;
    search_queue.delete();
    issue_queue.delete();
    treelets_searched = 0;
  endfunction

  function automatic bit scale_moved();
    bit moved = 1'b0;
    for (int k = 1; k <= 7; k++) begin
      if (scale_seen[k] !== scale_model[k]) moved = 1'b1;
      scale_seen[k] = scale_model[k];
    end
    return moved;
  endfunction

  // Start of a treelet's cost writes: its boxes and, when no scale was changing around its sample, its costs
  function automatic void loop_treelet_start(longint edge_number);
    treelet_open = 1'b1;
    write_position = 0;
    read_index = 0;
    size_open = 1'b0;
    for (int r = 0; r < REPLICAS; r++) replica_count[r] = 0;
    for (int mask = 0; mask < 128; mask++) last_read_edge[mask] = -1;
    if (search_queue.size() == 0) begin
      fail($sformatf("cost writes began at clk edge %0d with no treelet taken", edge_number));
      return;
    end
    cost_known = edge_number - scale_activity_edge > SCALE_QUIET;
    cost_edge = edge_number;
    treelet_costs(search_queue.pop_front(), scale_model, expected_cost);
  endfunction

  function automatic void loop_treelet_done(longint edge_number);
    logic [6:0] mask;
    for (int r = 0; r < REPLICAS; r++)
      if (replica_count[r] != 127) fail($sformatf("replica %0d took %0d writes in a treelet, expected 127", r, replica_count[r]));
    if (cost_known) begin
      if (break_check == "cost" && costs_compared == 0) expected_cost[7'h7F] ^= 32'd1;
      for (int position = 0; position < 127; position++) begin
        mask = write_order[position];
        if (written_cost[mask] !== expected_cost[mask]) begin
          fail($sformatf("the replicas took cost %08h for subset %02h of the treelet whose writes began at clk edge %0d; its boxes and scales give %08h",
                         written_cost[mask], mask, cost_edge, expected_cost[mask]));
          break;
        end
      end
      costs_compared += 127;
    end
    else treelets_unsettled++;
    treelets_searched++;
    treelet_open = 1'b0;
    write_parity = !write_parity;
  endfunction

  // One cost write, taken by every replica alike
  function automatic void loop_write(longint edge_number, int reference);
    logic [6:0] mask = port_addr[reference][6:0];
    bit parity = port_addr[reference][7];
    int gap;
    for (int r = 0; r < REPLICAS; r++) begin
      if (!port_write[r]) begin
        fail($sformatf("replica %0d took no write at clk edge %0d, replica %0d wrote subset %02h", r, edge_number, reference, mask));
        return;
      end
      if (port_addr[r] !== port_addr[reference] || port_data[r] !== port_data[reference]) begin
        fail($sformatf("replica %0d wrote %08h at %02h, replica %0d wrote %08h at %02h (clk edge %0d)", r, port_data[r],
                       port_addr[r], reference, port_data[reference], port_addr[reference], edge_number));
        return;
      end
    end
    for (int lane = 0; lane < LANES; lane++)
      if (checker_ce[lane] !== wrapper_ce[lane]) fail($sformatf("the loop checker's lane %0d is not lane %0d of the cost loop", lane, lane));

    if (!treelet_open) begin
      if (mask != 7'h01) fail($sformatf("a treelet's first cost write at clk edge %0d is subset %02h, expected leaf 0", edge_number, mask));
      if (parity_known && parity != write_parity)
        fail($sformatf("treelet at clk edge %0d has parity %0d, the one before it had the same", edge_number, parity));
      parity_known = 1'b1;
      write_parity = parity;
      loop_treelet_start(edge_number);
    end
    for (int r = 0; r < REPLICAS; r++) replica_count[r]++;
    if (mask != write_order[write_position] || parity != write_parity) begin
      fail($sformatf("the replicas wrote subset %02h of parity %0d at clk edge %0d; the order of subsets gives %02h of parity %0d (%0d of 127 written)",
                     mask, parity, edge_number, write_order[write_position], write_parity, write_position));
      return;
    end
    if ($countones(mask) > 1) begin
      gap = int'(edge_number - last_read_edge[mask]);
      if (last_read_edge[mask] < 0) fail($sformatf("subset %02h was written at clk edge %0d before its last split was read", mask, edge_number));
      else if (gap < 9 || gap > 11)
        fail($sformatf("subset %02h was written %0d cycles after its last split (clk edges %0d and %0d); the slots lie 9 to 11 cycles after it",
                       mask, gap, last_read_edge[mask], edge_number));
    end
    if (checker_written[(break_check == "loop_checker") ? !parity : parity][mask] !== 1'b1)
      fail($sformatf("the loop checker did not record the write of subset %02h at clk edge %0d", mask, edge_number));
    else checker_confirmations++;
    slot_edge[parity][write_position] = edge_number;
    written_cost[mask] = port_data[reference];
    write_position++;
    loop_writes++;
    if (write_position == 127) loop_treelet_done(edge_number);
  endfunction

  // Splits of one issue cycle, in lanes 0 up
  function automatic void loop_reads(longint edge_number, int reads);
    logic [6:0] subset;
    logic [6:0] part;
    int size;
    if (!treelet_open || write_position < 7) begin
      fail($sformatf("a split was read at clk edge %0d before the leaf costs of its treelet were written", edge_number));
      return;
    end
    for (int lane = 0; lane < reads; lane++) begin
      if (read_index >= SPLITS) begin
        fail($sformatf("more than %0d splits were read in one treelet", SPLITS));
        return;
      end
      subset = split_subset[read_index];
      part = split_part[read_index];
      size = $countones(subset);
      if (port_addr[2 * lane] !== {write_parity, part} || port_addr[2 * lane + 1] !== {write_parity, subset & ~part}) begin
        fail($sformatf("lane %0d read %02h and %02h at clk edge %0d; the next split in issue order is %02h and %02h (subset %02h, split %0d of the treelet)",
                       lane, port_addr[2 * lane], port_addr[2 * lane + 1], edge_number, {write_parity, part},
                       {write_parity, subset & ~part}, subset, read_index));
        return;
      end
      if (read_index == size_first_split[size] && write_position != size_first_subset[size])
        fail($sformatf("the first split of size %0d was read at clk edge %0d with %0d of the %0d smaller subsets written",
                       size, edge_number, write_position, size_first_subset[size]));
      if (split_ends[read_index]) begin
        last_read_edge[subset] = edge_number;
        if (checker_last_seen[write_parity][subset] !== 1'b1)
          fail($sformatf("the loop checker did not see the last split of subset %02h in lane %0d at clk edge %0d", subset, lane, edge_number));
        else checker_confirmations++;
      end
      lane_reads[lane]++;
      read_index++;
    end
  endfunction

  // Issue rule: with no write in the cycle, the longest run of at most LANES next splits of the size
  // whose completed subsets fit the free slots after max(last booked, c+8) up to c+11
  function automatic void loop_issue_check(issue_t issue);
    longint last_booked = slot_edge[issue.parity][subsets_before[issue.index] - 1];
    longint floor = (last_booked > issue.edge_number + 8) ? last_booked : issue.edge_number + 8;
    int free = int'(issue.edge_number + 11 - floor);
    int lanes = (break_check == "schedule") ? LANES - 1 : LANES;
    int run = 0;
    int ends = 0;
    for (int length = 1; length <= lanes && issue.index + length <= split_size_end[issue.index]; length++) begin
      ends += int'(split_ends[issue.index + length - 1]);
      if (ends > free) break;
      run = length;
    end
    issue_checks++;
    if (issue.reads != run)
      fail($sformatf("clk edge %0d issued %0d splits from split %0d (subset %02h); the write slots allow a run of %0d (last booked slot at clk edge %0d)",
                     issue.edge_number, issue.reads, issue.index, split_subset[issue.index], run, last_booked));
  endfunction

  // Events of the clk edge just passed, taken before the next edge
  function automatic void loop_edge();
    longint edge_number = cycle;
    int writer = -1;
    int reads = 0;
    bit any_read = 1'b0;
    bit lane_read [LANES];
    issue_t issue;
    if (!loop_probe_bound) return;

    if (write_lock || !axil_rst_n || model_axil_sync1 || model_axil_sync2 || model_axil_retimed || axil_reset_edge || scale_moved()) begin
      scale_activity_edge = edge_number;
      if (cost_known && edge_number - cost_edge <= SCALE_QUIET) cost_known = 1'b0;
    end

    if (core_monitor_on) begin
      if (loop_probe_lanes != LANES) fail($sformatf("the cost loop has %0d lanes, expected %0d", loop_probe_lanes, LANES));
      if (checker_on !== 1'b1) fail("the loop checker is not enabled after the core reset");
      if (break_check == "replica_write" && loop_writes == 300) port_write[9] = 1'b0;
      for (int r = 0; r < REPLICAS; r++) begin
        if (port_write[r] && writer < 0) writer = r;
        any_read |= port_read[r];
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (port_read[2 * lane] != port_read[2 * lane + 1])
          fail($sformatf("lane %0d read one replica without the other at clk edge %0d", lane, edge_number));
        lane_read[lane] = port_read[2 * lane];
        if (lane_read[lane] && lane > 0 && !lane_read[lane - 1])
          fail($sformatf("lane %0d read at clk edge %0d while lane %0d was idle", lane, edge_number, lane - 1));
        reads += int'(lane_read[lane]);
      end

      if (writer >= 0) begin
        if (any_read) fail($sformatf("a lane read in the write slot at clk edge %0d", edge_number));
        else loop_write(edge_number, writer);
      end
      else if (reads > 0 || size_open) begin
        issue.edge_number = edge_number;
        issue.reads = reads;
        issue.index = read_index;
        issue.parity = write_parity;
        if (read_index < SPLITS) issue_queue.push_back(issue);
        if (reads > 0) loop_reads(edge_number, reads);
        size_open = treelet_open && !size_boundary[read_index];
      end

      // The bookings of an issue cycle are all written ten edges later. A reset edge takes no write,
      // so the cycles still waiting then are dropped with the treelet.
      while (!core_reset_edge && issue_queue.size() != 0 && issue_queue[0].edge_number <= edge_number - 10)
        loop_issue_check(issue_queue.pop_front());
    end

    for (int r = 0; r < REPLICAS; r++) begin
      port_read[r] = 1'b0;
      port_write[r] = 1'b0;
    end
    if (core_reset_edge) loop_reset();
  endfunction

  function automatic void loop_final();
`ifdef JAVARI_TRB5_LOOP_PROBE
    if (!loop_probe_bound) begin
      fail("the cost loop probe found no cost loop to bind to");
      return;
    end
`else
    $display("loop: built without JAVARI_TRB5_LOOP_PROBE, so the replica, issue and loop checker checks did not run");
    return;
`endif
    if (treelet_open) fail($sformatf("a treelet's cost writes stopped after %0d of 127 subsets", write_position));
    if (search_queue.size() != 0) fail($sformatf("%0d treelets taken were never searched", search_queue.size()));
    if (treelets_searched != good_in)
      fail($sformatf("%0d treelets searched since the last core reset, %0d taken", treelets_searched, good_in));
    if (loop_writes > 0 && checker_confirmations == 0) fail("the loop checker confirmed no write or split");
    $display("loop: %0d cost writes on each of %0d replicas, %0d costs compared, %0d treelets with scales changing near their sample",
             loop_writes, REPLICAS, costs_compared, treelets_unsettled);
    $display("loop: split reads by lane %0d %0d %0d %0d %0d, %0d issue cycles checked, %0d loop checker records seen",
             lane_reads[0], lane_reads[1], lane_reads[2], lane_reads[3], lane_reads[4], issue_checks, checker_confirmations);
  endfunction

  // Counter check against the traffic
  int unsigned last_counter_value [COUNTERS];
  int last_counter_epoch [COUNTERS];

  function automatic void check_counter(int index, logic [31:0] value, longint ar_cycle);
    longint newest = ar_cycle - 1;
    longint oldest = ar_cycle - 1 - counter_lag[index];
    int epoch;
    longint low;
    longint high;
    longint slack;
    if (cycle - oldest >= RING) fail("bench error: counter read checked too late");
    epoch = history_epoch[newest % RING];
    high = history_loose[index][newest % RING];
    low = (oldest > 0 && history_epoch[oldest % RING] == epoch) ? history_strict[index][oldest % RING] : 0;
    if (index == BUSY_CYCLES) begin
      // A busy period starts when its treelet is counted in, within the counters' lag of the port.
      slack = 8 * busy_starts;
      low = (low > slack) ? low - slack : 0;
      high = high + slack;
    end
    if ($isunknown(value) || value < low || value > high)
      fail($sformatf("%s read %0d (read address taken at clk edge %0d); the traffic allows %0d to %0d",
                     counter_name[index], value, ar_cycle, low, high));
    if (last_counter_epoch[index] == epoch && value < last_counter_value[index])
      fail($sformatf("%s went backwards: %0d after %0d", counter_name[index], value, last_counter_value[index]));
    last_counter_value[index] = value;
    last_counter_epoch[index] = epoch;
  endfunction

  // Where no event falls within the lag before the read address, the read must give every event
  // before it exactly.
  int exact_reads = 0;
  int read_offsets [9:16];

  function automatic bit check_counter_exact(int index, logic [31:0] value, longint ar_cycle);
    longint newest = ar_cycle - 1;
    longint oldest = ar_cycle - 1 - counter_lag[index];
    int unsigned expected = history_loose[index][newest % RING];
    bit exact = history_epoch[oldest % RING] == history_epoch[newest % RING] && history_strict[index][oldest % RING] == expected;
    string message;
    if (exact) begin
      exact_reads++;
      if (value !== expected) begin
        message = $sformatf("%s read %0d with its address taken at clk edge %0d, %0d edges after its last event at the ports; expected %0d",
                            counter_name[index], value, ar_cycle, ar_cycle - event_edge[index], expected);
        $error("%s", message);
        fail(message);
      end
    end
    check_counter(index, value, ar_cycle);
    return exact;
  endfunction

  // ---------------------------------------------------------------------------------------------
  // AXI4-Lite monitor
  // ---------------------------------------------------------------------------------------------

  bit ax_aw_taken, ax_w_taken, ax_b_taken, ax_ar_taken, ax_r_taken;
  longint axil_transfers = 0;
  logic [31:0] ax_r_data;
  longint ax_ar_cycle = 0;
  bit write_has_address = 1'b0;
  bit write_has_data = 1'b0;
  bit write_complete = 1'b0;
  longint write_edge = 0;
  bit read_pending = 1'b0;
  longint read_edge = 0;
  longint bvalid_rise_edge = 0;
  bit p_bvalid = 1'b0;
  bit p_rvalid = 1'b0;
  bit p_b_taken = 1'b0;
  bit p_r_taken = 1'b0;
  logic [1:0] p_bresp;
  logic [1:0] p_rresp;
  logic [31:0] p_rdata;

  function automatic void axil_edge_update();
    bit forbidden;
    forbidden = axil_reset_edge && axil_monitor_on;
    if (axil_reset_edge && !axil_reset_prev) begin
      axil_monitor_on = 1'b1;
    end
    ax_aw_taken = s_awvalid && s_awready;
    ax_w_taken = s_wvalid && s_wready;
    ax_b_taken = s_bvalid && s_bready;
    ax_ar_taken = s_arvalid && s_arready;
    ax_r_taken = s_rvalid && s_rready;
    if (!axil_monitor_on) return;
    if (verbose)
      $display("axil edge %0d (clk %0d) reset %0d%0d aw %0d%0d w %0d%0d b %0d%0d ar %0d%0d r %0d%0d rdata %08h",
               axil_edge, cycle, axil_reset_prev, axil_reset_edge, s_awvalid, s_awready, s_wvalid, s_wready, s_bvalid,
               s_bready, s_arvalid, s_arready, s_rvalid, s_rready, s_rdata);

    if (forbidden) begin
      if (s_awready || s_wready || s_arready)
        fail("s_axil_awready, wready or arready is high while the register block is in reset");
      if (s_bvalid || s_rvalid) fail("s_axil_bvalid or rvalid is high while the register block is in reset");
    end

    // Responses hold until taken, unless a reset became active or acted at the edge between.
    if (!axil_reset_prev && !axil_reset_edge) begin
      if (p_bvalid && !p_b_taken && (s_bvalid !== 1'b1 || s_bresp !== p_bresp))
        fail($sformatf("the write response changed before it was taken (bvalid %0d bresp %0d, then bvalid %0d bresp %0d)",
                       p_bvalid, p_bresp, s_bvalid, s_bresp));
      if (p_rvalid && !p_r_taken && (s_rvalid !== 1'b1 || s_rdata !== p_rdata || s_rresp !== p_rresp))
        fail($sformatf("the read response changed before it was taken (rvalid 1 rdata %08h rresp %0d, then rvalid %0d rdata %08h rresp %0d)",
                       p_rdata, p_rresp, s_rvalid, s_rdata, s_rresp));
    end

    if (axil_reset_edge) begin
      // pending accesses dropped
      axil_reset_edges++;
      write_has_address = 1'b0;
      write_has_data = 1'b0;
      write_complete = 1'b0;
      read_pending = 1'b0;
      ax_aw_taken = 1'b0;
      ax_w_taken = 1'b0;
      ax_b_taken = 1'b0;
      ax_ar_taken = 1'b0;
      ax_r_taken = 1'b0;
    end
    else begin
      axil_transfers += int'(ax_aw_taken) + int'(ax_w_taken) + int'(ax_b_taken) + int'(ax_ar_taken) + int'(ax_r_taken);

      // response timing
      if (s_bvalid) begin
        if (!write_complete) fail("s_axil_bvalid is high with no write outstanding");
        else if (axil_edge < write_edge + 2)
          fail("s_axil_bvalid rose on the edge that took the write, not on the next edge");
        if (!p_bvalid || p_b_taken) bvalid_rise_edge = axil_edge - 1;
      end
      else if (write_complete && axil_edge >= write_edge + 3)
        fail("s_axil_bvalid did not rise within two axil_clk edges of the write");
      if (s_rvalid) begin
        if (!read_pending) fail("s_axil_rvalid is high with no read outstanding");
        else if (axil_edge < read_edge + 2)
          fail("s_axil_rvalid rose on the edge that took the read address, not on the next edge");
      end
      else if (read_pending && axil_edge >= read_edge + 2)
        fail("s_axil_rvalid did not rise on the edge after the read address was taken");

      if (ax_b_taken) begin
        if (s_bresp !== 2'b00) fail($sformatf("write response %0d, expected OKAY", s_bresp));
        write_has_address = 1'b0;
        write_has_data = 1'b0;
        write_complete = 1'b0;
      end
      if (ax_r_taken) begin
        if (s_rresp !== 2'b00) fail($sformatf("read response %0d, expected OKAY", s_rresp));
        ax_r_data = s_rdata;
        read_pending = 1'b0;
      end
      if (ax_aw_taken) begin
        if (write_has_address) fail("a write address was taken before the previous write response was taken");
        write_has_address = 1'b1;
      end
      if (ax_w_taken) begin
        if (write_has_data) fail("write data were taken before the previous write response was taken");
        write_has_data = 1'b1;
      end
      if (write_has_address && write_has_data && !write_complete) begin
        write_complete = 1'b1;
        write_edge = axil_edge;
      end
      if (ax_ar_taken) begin
        if (read_pending) fail("a read address was taken before the previous read data were taken");
        read_pending = 1'b1;
        read_edge = axil_edge;
        ax_ar_cycle = cycle;
      end
    end
    p_bvalid = s_bvalid;
    p_rvalid = s_rvalid;
    p_b_taken = ax_b_taken;
    p_r_taken = ax_r_taken;
    p_bresp = s_bresp;
    p_rresp = s_rresp;
    p_rdata = s_rdata;
  endfunction

  // ---------------------------------------------------------------------------------------------
  // AXI4-Lite master
  // ---------------------------------------------------------------------------------------------

  // An access is abandoned when the bench asserts the AXI reset, or when a reset edge drops what the slave took.
  int axil_abort_count = 0;
  int axil_reset_edges = 0;
  bit write_lock = 1'b0;
  bit read_lock = 1'b0;

  typedef struct packed {
    bit ok;
    logic [31:0] data;
    longint ar_cycle;
    longint ar_edge;
    longint aw_edge;
    longint w_edge;
    longint b_rise_edge;
  } access_t;

  // Next clk control point
  task automatic clk_step();
    @(posedge clk);
    #(drive_ns);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) clk_step();
  endtask

  // Next axil_clk control point
  task automatic axil_step();
    do @(posedge clk); while (!edge_is_axil);
    #(drive_ns);
  endtask

  task automatic axil_align();
    if (!(last_axil_rise >= 0.0 && $realtime > last_axil_rise && $realtime - last_axil_rise < 0.5 * period_ns)) axil_step();
  endtask

  // Write and read masters
  // One process serves each direction so that the simulator builds each sequence once. Delays count
  // axil_clk cycles, and a negative response delay holds the ready high from the start.
  logic [11:0] write_address;
  logic [31:0] write_data;
  logic [3:0] write_strobe;
  int write_address_delay;
  int write_data_delay;
  int write_response_delay;
  access_t write_result;
  bit write_go = 1'b0;
  int write_snapshot;
  int write_reset_snapshot;
  logic [11:0] read_address;
  int read_response_delay;
  bit read_check;
  access_t read_result;
  bit read_go = 1'b0;
  int read_snapshot;
  int read_reset_snapshot;

  task automatic axil_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            input int address_delay, input int data_delay, input int response_delay,
                            output access_t result);
    while (write_lock) axil_step();
    write_lock = 1'b1;
    write_address = address;
    write_data = data;
    write_strobe = strobe;
    write_address_delay = address_delay;
    write_data_delay = data_delay;
    write_response_delay = response_delay;
    write_snapshot = axil_abort_count;
    write_reset_snapshot = axil_reset_edges;
    write_go = 1'b1;
    wait (!write_go);
    result = write_result;
    write_lock = 1'b0;
  endtask

  task automatic axil_read(input logic [11:0] address, input int response_delay, output access_t result);
    axil_read_check(address, response_delay, 1'b0, result);
  endtask

  // Read with optional check
  task automatic axil_read_check(input logic [11:0] address, input int response_delay, input bit check,
                                 output access_t result);
    while (read_lock) axil_step();
    read_lock = 1'b1;
    read_address = address;
    read_response_delay = response_delay;
    read_check = check;
    read_snapshot = axil_abort_count;
    read_reset_snapshot = axil_reset_edges;
    read_go = 1'b1;
    wait (!read_go);
    result = read_result;
    read_lock = 1'b0;
  endtask

  initial begin : write_master
    forever begin
      wait (write_go);
      write_sequence();
      write_go = 1'b0;
    end
  end

  initial begin : read_master
    forever begin
      wait (read_go);
      read_sequence();
      if (read_check && read_result.ok) check_read_data(read_address, read_result);
      read_go = 1'b0;
    end
  end

  task automatic write_sequence();
    int snapshot;
    bit address_done;
    bit data_done;
    int waited;
    int seen;
    write_result = '0;
    snapshot = write_snapshot;
    axil_align();
    if (axil_abort_count != snapshot) return;
    address_done = 1'b0;
    data_done = 1'b0;
    waited = 0;
    s_axil_bready = write_response_delay < 0;
    forever begin
      if (!address_done && waited >= write_address_delay) begin
        s_axil_awvalid = 1'b1;
        s_axil_awaddr = write_address;
      end
      if (!data_done && waited >= write_data_delay) begin
        s_axil_wvalid = 1'b1;
        s_axil_wdata = write_data;
        s_axil_wstrb = write_strobe;
      end
      axil_step();
      if (axil_abort_count != snapshot || ((address_done || data_done) && axil_reset_edges != write_reset_snapshot)) begin
        write_idle();
        return;
      end
      if (!address_done && !data_done) write_reset_snapshot = axil_reset_edges;
      if (s_axil_awvalid && ax_aw_taken) begin
        address_done = 1'b1;
        write_result.aw_edge = axil_edge;
        s_axil_awvalid = 1'b0;
        s_axil_awaddr = 12'(rnd());
      end
      if (s_axil_wvalid && ax_w_taken) begin
        data_done = 1'b1;
        write_result.w_edge = axil_edge;
        s_axil_wvalid = 1'b0;
        s_axil_wdata = rnd();
        s_axil_wstrb = 4'(rnd());
      end
      if (address_done && data_done) break;
      waited++;
      if (waited > 64 + write_address_delay + write_data_delay)
        fail($sformatf("write to %03h not taken within 64 axil_clk cycles", write_address));
    end
    seen = 0;
    waited = 0;
    forever begin
      if (write_response_delay >= 0 && s_axil_bvalid) begin
        if (seen >= write_response_delay) s_axil_bready = 1'b1;
        seen++;
      end
      axil_step();
      if (axil_abort_count != snapshot || axil_reset_edges != write_reset_snapshot) begin
        write_idle();
        return;
      end
      if (ax_b_taken) break;
      waited++;
      if (waited > 64 + write_response_delay) fail($sformatf("no write response for %03h", write_address));
    end
    write_result.b_rise_edge = bvalid_rise_edge;
    s_axil_bready = rnd_range(0, 1) == 1;
    write_result.ok = 1'b1;
  endtask

  task automatic write_idle();
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
  endtask

  task automatic read_sequence();
    int snapshot;
    int waited;
    int seen;
    read_result = '0;
    snapshot = read_snapshot;
    axil_align();
    if (axil_abort_count != snapshot) return;
    s_axil_arvalid = 1'b1;
    s_axil_araddr = read_address;
    s_axil_rready = read_response_delay < 0;
    waited = 0;
    forever begin
      axil_step();
      if (axil_abort_count != snapshot) begin
        s_axil_arvalid = 1'b0;
        s_axil_rready = 1'b0;
        return;
      end
      read_reset_snapshot = axil_reset_edges;
      if (ax_ar_taken) break;
      if (++waited > 64) fail($sformatf("read address %03h not taken within 64 axil_clk cycles", read_address));
    end
    read_result.ar_cycle = ax_ar_cycle;
    read_result.ar_edge = axil_edge;
    s_axil_arvalid = 1'b0;
    s_axil_araddr = 12'(rnd());
    seen = 0;
    waited = 0;
    forever begin
      if (read_response_delay >= 0 && s_axil_rvalid) begin
        if (seen >= read_response_delay) s_axil_rready = 1'b1;
        seen++;
      end
      axil_step();
      if (axil_abort_count != snapshot || axil_reset_edges != read_reset_snapshot) begin
        s_axil_rready = 1'b0;
        return;
      end
      if (ax_r_taken) break;
      if (++waited > 64 + read_response_delay) fail($sformatf("no read data for %03h", read_address));
    end
    read_result.data = ax_r_data;
    s_axil_rready = rnd_range(0, 1) == 1;
    read_result.ok = 1'b1;
  endtask

  // Register model of the collapse scales
  logic [31:0] scale_model [1:7];

  function automatic logic [31:0] merge_strobe(logic [31:0] old_value, logic [31:0] new_value, logic [3:0] strobe);
    logic [31:0] value = old_value;
    for (int b = 0; b < 4; b++) if (strobe[b]) value[8*b +: 8] = new_value[8*b +: 8];
    return value;
  endfunction

  function automatic logic [11:0] scale_address(int k);
    return ADDR_SCALE1 + 12'(4 * (k - 1));
  endfunction

  // Plain register model
  function automatic logic [31:0] register_model(logic [11:0] address);
    logic [11:0] word = {address[11:2], 2'b00};
    if (word == ADDR_VERSION) return VERSION_RESET;
    if (word == ADDR_LANES) return (break_check == "lanes") ? 32'd4 : LANES_RESET;
    for (int k = 1; k <= 7; k++) if (word == scale_address(k)) return scale_model[k];
    if (word >= ADDR_COUNTERS && word < ADDR_COUNTERS + 12'(4 * COUNTERS)) return 'x;
    return 32'd0;
  endfunction

  task automatic write_register(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
    access_t result;
    axil_write(address, data, strobe, rnd_range(0, 1) * rnd_range(0, 2), rnd_range(0, 1) * rnd_range(0, 2),
               rnd_range(-1, 2), result);
    if (!result.ok) fail("bench error: write aborted");
    for (int k = 1; k <= 7; k++)
      if ({address[11:2], 2'b00} == scale_address(k)) scale_model[k] = merge_strobe(scale_model[k], data, strobe);
  endtask

  function automatic void check_read_data(logic [11:0] address, access_t result);
    logic [31:0] expected;
    logic [11:0] word = {address[11:2], 2'b00};
    if (word >= ADDR_COUNTERS && word < ADDR_COUNTERS + 12'(4 * COUNTERS)) begin
      check_counter(int'(12'(word - ADDR_COUNTERS) >> 2), result.data, result.ar_cycle);
    end
    else begin
      expected = register_model(address);
      if (result.data !== expected)
        fail($sformatf("register %03h read %08h, expected %08h", address, result.data, expected));
    end
  endfunction

  // Checked register read
  task automatic check_register(logic [11:0] address);
    access_t result;
    axil_read_check(address, rnd_range(-1, 3), 1'b1, result);
    if (!result.ok) fail("bench error: read aborted");
  endtask

  task automatic write_scales(int case_id);
    for (int k = 1; k <= 7; k++) write_register(scale_address(k), case_scale_a[case_id][k], 4'hF);
  endtask

  task automatic check_scales();
    for (int k = 1; k <= 7; k++) check_register(scale_address(k));
  endtask

  task automatic check_all_counters();
    for (int i = 0; i < COUNTERS; i++) check_register(ADDR_COUNTERS + 12'(4 * i));
  endtask

  // Background counter reads
  bit reader_run = 1'b0;
  bit reader_active = 1'b0;
  int reader_only = -1;
  int reads_done = 0;

  task automatic counter_reader();
    access_t result;
    int index;
    reader_active = 1'b1;
    while (reader_run) begin
      index = (reader_only >= 0) ? reader_only : rnd_range(0, COUNTERS - 1);
      axil_read_check(ADDR_COUNTERS + 12'(4 * index), rnd_range(-1, 2), 1'b1, result);
      if (result.ok) reads_done++;
      for (int i = (reader_only < 0) ? rnd_range(0, 12) : 1; i > 0 && reader_run; i--) axil_step();
    end
    reader_active = 1'b0;
  endtask

  task automatic start_reader(int only);
    reader_only = only;
    reader_run = 1'b1;
    fork
      counter_reader();
    join_none
  endtask

  task automatic stop_reader();
    reader_run = 1'b0;
    while (reader_active) clk_step();
  endtask

  // ---------------------------------------------------------------------------------------------
  // AXI4-Lite input overlay
  // ---------------------------------------------------------------------------------------------

  // The master holds its inputs for a whole axil_clk period, so the ports take random values around
  // the clk edge between two axil_clk edges, from 0.75 of a clk period after the first until drive_ns
  // after the intermediate edge. They come from a stream of their own to leave the stimulus unchanged.
  longint overlays = 0;
  logic [63:0] overlay_state = 64'hD6E8_FEB8_6659_FD93;

  function automatic logic [31:0] overlay_random();
    overlay_state ^= overlay_state << 13;
    overlay_state ^= overlay_state >> 7;
    overlay_state ^= overlay_state << 17;
    return overlay_state[47:16];
  endfunction

  initial begin : input_overlay
    forever begin
      @(posedge clk);
      if (edge_is_axil) begin
        #(0.75 * period_ns);
        // no intermediate edge in a divider hold or before the phase is known
        if (phase_known && !phase_hold && s_phase === 1'b0) begin
          overlay_inputs = 65'({overlay_random(), overlay_random(), overlay_random()});
          overlay_on = 1'b1;
          @(posedge clk);
          #(drive_ns);
          overlay_on = 1'b0;
          overlays++;
        end
      end
    end
  end

  // master changes only drive_ns after an axil_clk edge
  always @(s_axil_awaddr or s_axil_awvalid or s_axil_wdata or s_axil_wstrb or s_axil_wvalid or s_axil_bready or
           s_axil_araddr or s_axil_arvalid or s_axil_rready) begin
    if (overlay_on) fail("bench error: the AXI master changed an input during the input overlay");
  end

  // ---------------------------------------------------------------------------------------------
  // Sequences
  // ---------------------------------------------------------------------------------------------

  task automatic wait_core_out_of_reset();
    int waited = 0;
    while (model_core_sync2 || core_reset_edge) begin
      clk_step();
      if (++waited > 100) fail("bench error: core reset model stuck");
    end
    wait_cycles(2);
  endtask

  task automatic wait_axil_out_of_reset();
    int waited = 0;
    while (model_axil_sync2 || model_axil_retimed || axil_reset_edge) begin
      clk_step();
      if (++waited > 100) fail("bench error: AXI reset model stuck");
    end
  endtask

  task automatic power_on();
    rst_n = 1'b0;
    axil_rst_n = 1'b0;
    for (int k = 1; k <= 7; k++) scale_model[k] = scale_reset(k);
    wait_cycles(10);
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    wait_core_out_of_reset();
    wait_axil_out_of_reset();
    axil_step();
  endtask

  task automatic wait_traffic_done(longint limit);
    longint start = cycle;
    while (source_queue.size() != 0 || expect_queue.size() != 0) begin
      clk_step();
      if (cycle - start > limit)
        fail($sformatf("traffic not finished after %0d cycles: %0d beats to send, %0d treelets expected",
                       limit, source_queue.size(), expect_queue.size()));
    end
  endtask

  task automatic wait_treelets(int count);
    int target = treelets_checked + count;
    longint start = cycle;
    while (treelets_checked < target) begin
      clk_step();
      if (cycle - start > 40000) fail("bench wait for treelets timed out");
    end
  endtask

  // Counters after the traffic drains
  task automatic check_counters_quiet();
    wait_traffic_done(400000);
    wait_cycles(80);
    check_all_counters();
  endtask

  task automatic check_counters_equal(int treelets, int nodes, int framing);
    access_t result;
    int expected [COUNTERS];
    expected[TREELETS_IN] = treelets;
    expected[TREELETS_OUT] = treelets;
    expected[NODES_OUT] = nodes;
    expected[FRAMING_ERRORS] = framing;
    foreach (expected[i]) begin
      if (i != TREELETS_IN && i != TREELETS_OUT && i != NODES_OUT && i != FRAMING_ERRORS) continue;
      axil_read(ADDR_COUNTERS + 12'(4 * i), 0, result);
      if (result.data !== 32'(expected[i]))
        fail($sformatf("%s read %0d, the vectors give %0d", counter_name[i], result.data, expected[i]));
    end
  endtask

  // Back-to-back reads of one counter, which take a read address every third axil_clk edge. The
  // first address is taken no earlier than first clk edges after the edge from.
  task automatic read_counter_after(int index, longint from, int first, int count);
    access_t result;
    longint offset;
    axil_align();
    while (cycle + 2 < from + first) axil_step();
    repeat (count) begin
      axil_read(ADDR_COUNTERS + 12'(4 * index), -1, result);
      if (!result.ok) fail("bench error: counter read aborted");
      offset = result.ar_cycle - from;
      if (check_counter_exact(index, result.data, result.ar_cycle) && offset >= 9 && offset <= 16) read_offsets[offset]++;
    end
  endtask

  // A read address is taken only on an axil_clk edge, so the reads after one event see the offsets of
  // one parity. This picks the first offset of that parity that no read has yet, and 9 or 10 when
  // every one has a read; a read at 9 or 10 is followed by one at 15 or 16.
  function automatic int open_offset(longint from);
    int offset = ((from + 9 - cycle) % 2 == (edge_is_axil ? 0 : 1)) ? 9 : 10;
    for (int next = offset; next <= 14; next += 2) if (read_offsets[next] == 0) return next;
    return offset;
  endfunction

  function automatic void clear_read_offsets();
    exact_reads = 0;
    for (int offset = 9; offset <= 16; offset++) read_offsets[offset] = 0;
  endfunction

  function automatic string offsets_text();
    string text = "";
    for (int offset = 9; offset <= 16; offset++) text = {text, $sformatf(" %0d", read_offsets[offset])};
    return text;
  endfunction

  task automatic traffic_settings(int input_percent, bit input_bursts, int output_percent, bit output_bursts);
    source_percent = input_percent;
    source_bursts = input_bursts;
    source_burst_left = 0;
    sink_percent = output_percent;
    sink_bursts = output_bursts;
    sink_burst_left = 0;
    source_run = 1'b1;
    sink_run = 1'b1;
  endtask

  // Core reset at control points
  task automatic core_reset(int length, bit offer_during);
    int epoch = core_epoch;
    rst_n = 1'b0;
    for (int i = 0; i < length; i++) begin
      clk_step();
      if (offer_during && core_epoch != epoch && source_queue.size() == 0) traffic_add(CASE_RANDOM1, 1'b0);
    end
    if (core_epoch == epoch) fail("bench error: core reset model did not enter reset");
    rst_n = 1'b1;
  endtask

  task automatic axil_reset(int length);
    axil_abort_count++;
    axil_rst_n = 1'b0;
    wait_cycles(length);
    axil_rst_n = 1'b1;
    for (int k = 1; k <= 7; k++) scale_model[k] = scale_reset(k);
  endtask

  // First read after a reset
  task automatic first_access_after_reset(logic [11:0] address);
    access_t result;
    axil_read(address, -1, result);
    if (!result.ok) fail("bench error: first read aborted");
    if (result.data !== register_model(address))
      fail($sformatf("first read after reset of %03h gave %08h, expected %08h", address, result.data,
                     register_model(address)));
  endtask

  // ---------------------------------------------------------------------------------------------
  // Tests
  // ---------------------------------------------------------------------------------------------

  task automatic test_workload();
    int treelet_limit = (break_check == "throughput") ? 374 : 435;
    int count;
    longint span;
    longint figure;
    localparam int SKIP = 4;
    power_on();
    write_scales(CASE_WORKLOAD);
    check_scales();
    last_beat_cycles.delete();
    traffic_settings(100, 1'b0, 100, 1'b0);
    traffic_add(CASE_WORKLOAD, 1'b0);
    wait_traffic_done(100000);
    count = last_beat_cycles.size() - 1 - SKIP;
    if (count < 32) fail("fewer than 32 treelet intervals to measure");
    span = last_beat_cycles[last_beat_cycles.size() - 1] - last_beat_cycles[SKIP];
    figure = (span + count / 2) / count;
    $display("FIGURE treelet_cycles %0d", figure);
    if (figure > treelet_limit) fail($sformatf("mean treelet interval %0d cycles is above the %0d allowed", figure, treelet_limit));
    check_counters_quiet();
    check_counters_equal(case_treelets[CASE_WORKLOAD], case_out_count[CASE_WORKLOAD], 0);
  endtask

  task automatic test_random();
    int case_id = (seed % 3 == 0) ? CASE_RANDOM3 : (seed % 3 == 1) ? CASE_RANDOM1 : CASE_RANDOM2;
    power_on();
    write_scales(case_id);
    check_scales();
    traffic_settings(100, 1'b1, 100, 1'b1);
    traffic_add(case_id, 1'b0);
    start_reader(-1);
    wait_traffic_done(200000);
    stop_reader();
    check_counters_quiet();
    check_counters_equal(case_treelets[case_id], case_out_count[case_id], case_framing[case_id]);
    $display("random: case %s, %0d counter reads during traffic", case_name[case_id], reads_done);
  endtask

  // Long output stall
  task automatic long_stall();
    int quiet = 0;
    longint start = cycle;
    sink_stall = 1'b1;
    while (quiet < 2500) begin
      clk_step();
      if (source_queue.size() == 0) fail("bench error: the source ran dry before the block filled");
      quiet = (trl_valid && !trl_ready) ? quiet + 1 : 0;
      if (cycle - start > 60000) fail("the block kept taking treelet beats with its output stalled");
    end
    $display("stall: input stopped at clk edge %0d with %0d treelets taken and not returned", cycle, good_in - good_out);
    check_register(ADDR_COUNTERS + 12'(4 * OUTPUT_STALL_CYCLES));
    check_register(ADDR_COUNTERS + 12'(4 * INPUT_STALL_CYCLES));
    sink_stall = 1'b0;
  endtask

  task automatic test_stall();
    int targets [4] = '{3, 30, 57, 84};
    power_on();
    write_scales(CASE_STALL);
    traffic_settings(100, 1'b0, 100, 1'b0);
    repeat (3) traffic_add(CASE_STALL, 1'b0);
    foreach (targets[i]) begin
      while (treelets_checked < targets[i] + rnd_range(0, 3)) clk_step();
      long_stall();
      // random back-pressure after release
      traffic_settings(100, 1'b0, 60, 1'b1);
      wait_cycles(rnd_range(200, 1500));
      traffic_settings(100, 1'b0, 100, 1'b0);
    end
    check_counters_quiet();
    check_counters_equal(3 * case_treelets[CASE_STALL], 3 * case_out_count[CASE_STALL], 0);
  endtask

  task automatic test_directed();
    int treelets = 0;
    int nodes = 0;
    int framing = 0;
    power_on();

    // default scales, steady then with gaps
    write_scales(CASE_DIRECTED);
    traffic_settings(100, 1'b0, 100, 1'b0);
    traffic_add(CASE_DIRECTED, 1'b0);
    wait_traffic_done(100000);
    traffic_settings(100, 1'b1, 100, 1'b1);
    traffic_add(CASE_DIRECTED, 1'b0);
    wait_traffic_done(100000);
    treelets += 2 * case_treelets[CASE_DIRECTED];
    nodes += 2 * case_out_count[CASE_DIRECTED];
    framing += 2 * case_framing[CASE_DIRECTED];
    check_counters_quiet();
    check_counters_equal(treelets, nodes, framing);

    // COLLAPSE_SCALE7 = 0 while idle
    write_scales(CASE_DIRECTED_SCALE7);
    check_scales();
    traffic_settings(100, 1'b0, 100, 1'b0);
    traffic_add(CASE_DIRECTED_SCALE7, 1'b0);
    wait_traffic_done(100000);
    treelets += case_treelets[CASE_DIRECTED_SCALE7];
    nodes += case_out_count[CASE_DIRECTED_SCALE7];
    framing += case_framing[CASE_DIRECTED_SCALE7];
    check_counters_quiet();
    check_counters_equal(treelets, nodes, framing);

    // equal split sums in different lanes and issue cycles
    write_scales(CASE_TIES5);
    check_scales();
    traffic_settings(100, 1'b0, 100, 1'b0);
    traffic_add(CASE_TIES5, 1'b0);
    wait_traffic_done(100000);
    treelets += case_treelets[CASE_TIES5];
    nodes += case_out_count[CASE_TIES5];
    framing += case_framing[CASE_TIES5];
    check_counters_quiet();
    check_counters_equal(treelets, nodes, framing);

    // a split or collapse tie behind every place of the result FIFO and every lane
    write_scales(CASE_FIFO5);
    check_scales();
    traffic_settings(100, 1'b0, 100, 1'b0);
    traffic_add(CASE_FIFO5, 1'b0);
    wait_traffic_done(100000);
    treelets += case_treelets[CASE_FIFO5];
    nodes += case_out_count[CASE_FIFO5];
    framing += case_framing[CASE_FIFO5];
    check_counters_quiet();
    check_counters_equal(treelets, nodes, framing);
  endtask

  // Unmapped addresses
  logic [11:0] unmapped [12] = '{12'h008, 12'h00C, 12'h02C, 12'h030, 12'h03C, 12'h05C, 12'h060, 12'h0FC,
                                 12'h100, 12'h400, 12'h800, 12'hFFC};

  task automatic test_axil();
    access_t result;
    access_t other;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [3:0] strobe;
    int order;
    int k;
    int same_edge_old = 0;
    int same_edge_new = 0;
    power_on();

    // reset values and ignored address bits
    for (int a = 0; a < 12'h100; a += 4) check_register(12'(a));
    foreach (unmapped[i]) check_register(unmapped[i]);
    for (int i = 0; i < 16; i++) check_register(12'(rnd()));
    check_register(ADDR_VERSION | 12'h003);
    check_register(ADDR_LANES | 12'h001);
    check_register(scale_address(5) | 12'h002);

    // strobes, channel orders, back-pressure
    for (int i = 0; i < 48; i++) begin
      k = rnd_range(1, 7);
      new_value = rnd();
      strobe = 4'(i % 16);
      order = (i + i / 16) % 4;
      case (order)
        0: axil_write(scale_address(k) | 12'(rnd_range(0, 3)), new_value, strobe, 0, 0, rnd_range(-1, 4), result);
        1: axil_write(scale_address(k) | 12'(rnd_range(0, 3)), new_value, strobe, 0, rnd_range(2, 4), rnd_range(-1, 4), result);
        2: axil_write(scale_address(k) | 12'(rnd_range(0, 3)), new_value, strobe, rnd_range(2, 4), 0, rnd_range(-1, 4), result);
        default: axil_write(scale_address(k), new_value, strobe, rnd_range(0, 3), rnd_range(0, 3), rnd_range(0, 6), result);
      endcase
      if (order == 1 && !(result.aw_edge < result.w_edge))
        fail("the write address was not taken on its own before the write data were offered");
      if (order == 2 && !(result.w_edge < result.aw_edge))
        fail("the write data were not taken on their own before the write address was offered");
      scale_model[k] = merge_strobe(scale_model[k], new_value, strobe);
      check_register(scale_address(rnd_range(1, 7)));
      check_register(scale_address(k));
    end

    // read-only and unmapped writes
    write_register(ADDR_VERSION, rnd(), 4'hF);
    write_register(ADDR_LANES, rnd(), 4'hF);
    for (int i = 0; i < COUNTERS; i++) write_register(ADDR_COUNTERS + 12'(4 * i), rnd(), 4'hF);
    foreach (unmapped[i]) write_register(unmapped[i] | 12'(rnd_range(0, 3)), rnd(), 4'hF);
    for (int a = 0; a < 12'h080; a += 4) check_register(12'(a));
    foreach (unmapped[i]) check_register(unmapped[i]);

    // read and write on one edge
    for (int i = 0; i < 12; i++) begin
      k = rnd_range(1, 7);
      old_value = scale_model[k];
      new_value = rnd();
      fork
        axil_write(scale_address(k), new_value, 4'hF, 0, 0, -1, result);
        begin
          repeat (i % 4) axil_step();
          axil_read(scale_address(k), -1, other);
        end
      join
      scale_model[k] = new_value;
      if (other.ar_edge <= result.b_rise_edge - 1) same_edge_old++;
      else same_edge_new++;
      if (other.ar_edge <= result.b_rise_edge - 1) begin
        if (other.data !== old_value)
          fail($sformatf("read of COLLAPSE_SCALE%0d taken at or before the write's edge gave %08h, expected the old %08h",
                         k, other.data, old_value));
      end
      else if (other.data !== new_value)
        fail($sformatf("read of COLLAPSE_SCALE%0d taken after the write gave %08h, expected %08h", k, other.data, new_value));
    end

    // one write and one read at a time
    axil_write_queued();
    axil_read_queued();

    // counters while counting
    write_scales(CASE_WORKLOAD);
    traffic_settings(100, 1'b1, 100, 1'b1);
    traffic_add(CASE_WORKLOAD, 1'b0);
    start_reader(-1);
    wait_treelets(20);
    stop_reader();
    for (int i = 0; i < COUNTERS; i++) write_register(ADDR_COUNTERS + 12'(4 * i), rnd(), 4'(rnd()));
    start_reader(NODES_OUT);
    wait_treelets(10);
    stop_reader();
    start_reader(BUSY_CYCLES);
    wait_treelets(6);
    stop_reader();
    check_counters_quiet();
    check_counters_equal(case_treelets[CASE_WORKLOAD], case_out_count[CASE_WORKLOAD], 0);
    busy_sanity();
    check_scales();
    $display("axil: %0d counter reads during traffic; %0d reads at or before a write's edge, %0d after it",
             reads_done, same_edge_old, same_edge_new);
  endtask

  // Busy and stall counter sanity
  task automatic busy_sanity();
    access_t first;
    access_t second;
    axil_read(ADDR_COUNTERS + 12'(4 * BUSY_CYCLES), 0, first);
    wait_cycles(300);
    axil_read(ADDR_COUNTERS + 12'(4 * BUSY_CYCLES), 0, second);
    if (first.data !== second.data) fail($sformatf("BUSY_CYCLES moved while idle: %0d, then %0d", first.data, second.data));
    if (first.data == 0 || longint'(first.data) > cycle - core_entry_cycle)
      fail($sformatf("BUSY_CYCLES is %0d after %0d cycles of traffic", first.data, cycle - core_entry_cycle));
    axil_read(ADDR_COUNTERS + 12'(4 * OUTPUT_STALL_CYCLES), 0, first);
    if (first.data == 0) fail("OUTPUT_STALL_CYCLES is 0 after traffic with output back-pressure");
    axil_read(ADDR_COUNTERS + 12'(4 * INPUT_STALL_CYCLES), 0, first);
    if (first.data == 0) fail("INPUT_STALL_CYCLES is 0 after traffic with a full input");
  endtask

  // Write queued behind a held response
  task automatic axil_write_queued();
    access_t queued_read;
    logic [31:0] first_value = rnd();
    logic [31:0] second_value = rnd();
    int held;
    axil_align();
    write_lock = 1'b1;
    s_axil_awvalid = 1'b1;
    s_axil_awaddr = scale_address(2);
    s_axil_wvalid = 1'b1;
    s_axil_wdata = first_value;
    s_axil_wstrb = 4'hF;
    s_axil_bready = 1'b0;
    held = 0;
    while (s_axil_awvalid || s_axil_wvalid) begin
      axil_step();
      if (ax_aw_taken) s_axil_awvalid = 1'b0;
      if (ax_w_taken) s_axil_wvalid = 1'b0;
      if (++held > 40) fail("a write was not taken within 40 axil_clk cycles");
    end
    s_axil_awvalid = 1'b1;
    s_axil_awaddr = scale_address(3);
    s_axil_wvalid = 1'b1;
    s_axil_wdata = second_value;
    held = 0;
    fork
      begin
        while (held < 8) begin
          axil_step();
          if (ax_aw_taken || ax_w_taken) fail("a second write was taken while the first response was held back");
          held++;
        end
      end
      begin
        axil_read(scale_address(2), 0, queued_read);
        if (queued_read.data !== first_value)
          fail($sformatf("read during a held write response gave %08h, expected %08h", queued_read.data, first_value));
      end
    join
    s_axil_bready = 1'b1;
    while (s_axil_awvalid || s_axil_wvalid) begin
      axil_step();
      if (ax_aw_taken) s_axil_awvalid = 1'b0;
      if (ax_w_taken) s_axil_wvalid = 1'b0;
      if (++held > 40) fail("the second write was not taken after the first response");
    end
    while (write_complete) axil_step();
    s_axil_bready = 1'b0;
    write_lock = 1'b0;
    scale_model[2] = first_value;
    scale_model[3] = second_value;
    check_register(scale_address(2));
    check_register(scale_address(3));
  endtask

  // Read queued behind held data
  task automatic axil_read_queued();
    access_t queued_write;
    logic [31:0] value = rnd();
    logic [31:0] first_data;
    int held;
    axil_align();
    read_lock = 1'b1;
    s_axil_arvalid = 1'b1;
    s_axil_araddr = scale_address(3);
    s_axil_rready = 1'b0;
    do axil_step(); while (!ax_ar_taken);
    s_axil_araddr = ADDR_VERSION;
    held = 0;
    fork
      begin
        while (held < 8) begin
          axil_step();
          if (ax_ar_taken) fail("a second read address was taken while the first data were held back");
          held++;
        end
      end
      begin
        axil_write(scale_address(4), value, 4'hF, 0, 0, -1, queued_write);
      end
    join
    first_data = s_axil_rdata;
    if (first_data !== scale_model[3]) fail($sformatf("held read data %08h, expected %08h", first_data, scale_model[3]));
    s_axil_rready = 1'b1;
    do axil_step(); while (!ax_r_taken);
    while (!ax_ar_taken) begin
      axil_step();
      if (++held > 40) fail("the second read address was not taken after the first data");
    end
    s_axil_arvalid = 1'b0;
    do axil_step(); while (!ax_r_taken);
    if (ax_r_data !== VERSION_RESET) fail($sformatf("second queued read gave %08h", ax_r_data));
    s_axil_rready = 1'b0;
    read_lock = 1'b0;
    scale_model[4] = value;
    check_register(scale_address(4));
  endtask

  task automatic test_scale();
    logic [31:0] set_b [1:7];
    int changed = 0;
    access_t result;
    power_on();
    write_scales(CASE_SCALE);
    traffic_settings(100, 1'b0, 100, 1'b0);
    traffic_add(CASE_SCALE, 1'b1);

    // Several scales change, and a treelet that sampled between two writes would mix the sets. The
    // writes go in just after a treelet's first beat, because the next treelet sampled before that
    // beat and the one after samples a whole search later.
    wait_treelets(rnd_range(6, 14));
    while (beat_in_treelet == 0) clk_step();
    wait_cycles(rnd_range(0, 60));
    for (int k = 1; k <= 7; k++) begin
      set_b[k] = case_scale_b[CASE_SCALE][k];
      if (set_b[k] != scale_model[k]) begin
        axil_write(scale_address(k), set_b[k], 4'hF, 0, 0, -1, result);
        scale_model[k] = set_b[k];
        changed++;
      end
    end
    $display("scale: %0d scales changed at clk edge %0d, after %0d treelets", changed, cycle, treelets_checked);
    traffic_settings(100, 1'b1, 100, 1'b1);
    wait_traffic_done(200000);
    if (only_b_treelets == 0) fail("no treelet used collapse-scale set B after it was written");
    $display("scale: %0d treelets matched set B only", only_b_treelets);
    check_scales();
    check_counters_quiet();
  endtask

  // Core resets in mid-traffic
  task automatic test_reset_core();
    int lengths [5] = '{8, 8, 9, 8 + rnd_range(4, 30), 64};
    int k;
    access_t result;
    power_on();
    write_scales(CASE_RANDOM1);
    traffic_settings(100, 1'b1, 100, 1'b1);
    traffic_add(CASE_RANDOM1, 1'b0);
    start_reader(-1);
    foreach (lengths[i]) begin
      wait_cycles(rnd_range(200, 4000));
      if (i == 1) wait_treelets(1);
      stop_reader();
      start_reader(TREELETS_IN);
      fork
        core_reset(lengths[i], i % 2 == 1);
        begin
          wait_cycles(3);
          reader_run = 1'b0;
        end
      join
      if (source_queue.size() == 0) traffic_add(CASE_RANDOM1, 1'b0);
      k = rnd_range(1, 7);
      fork
        axil_write(scale_address(k), scale_model[k], 4'hF, 0, 0, -1, result);
        first_access_after_reset(scale_address(rnd_range(1, 7)));
        check_register(ADDR_COUNTERS + 12'(4 * TREELETS_IN));
      join
      check_scales();
      wait_core_out_of_reset();
      start_reader(-1);
      wait_treelets(2);
    end
    stop_reader();
    check_counters_quiet();
    check_counters_equal(case_treelets[CASE_RANDOM1], case_out_count[CASE_RANDOM1], 0);
  endtask

  // AXI resets
  task automatic test_reset_axil();
    int lengths [6] = '{8, 8, 8, 8, 9 + rnd_range(0, 20), 60};
    access_t result;
    power_on();

    // quiet reset of written scales
    for (int i = 0; i < 2; i++) begin
      for (int k = 1; k <= 7; k++) write_register(scale_address(k), rnd(), 4'(rnd()));
      check_scales();
      wait_cycles(i);
      axil_reset(8);
      wait_axil_out_of_reset();
      check_scales();
    end

    // mid-traffic at default scales
    traffic_settings(100, 1'b1, 100, 1'b1);
    repeat (2) traffic_add(CASE_WORKLOAD, 1'b0);
    start_reader(-1);
    foreach (lengths[i]) begin
      wait_cycles(rnd_range(100, 2500));
      stop_reader();
      case (i % 4)
        // write with no byte enabled
        0: fork
             axil_write(scale_address(rnd_range(1, 7)), rnd(), 4'h0, rnd_range(0, 2), rnd_range(0, 2), 3, result);
             begin
               wait_cycles(rnd_range(0, 5));
               axil_reset(lengths[i]);
             end
           join
        // read with held data
        1: fork
             axil_read(ADDR_COUNTERS + 12'(4 * rnd_range(0, COUNTERS - 1)), 10, result);
             begin
               wait_cycles(rnd_range(2, 8));
               axil_reset(lengths[i]);
             end
           join
        // read offered through the reset
        2: axil_reset_with_access(lengths[i]);
        default: axil_reset(lengths[i]);
      endcase
      fork
        first_access_after_reset(scale_address(rnd_range(1, 7)));
        check_register(ADDR_COUNTERS + 12'(4 * rnd_range(0, COUNTERS - 1)));
      join
      wait_axil_out_of_reset();
      check_all_counters();
      start_reader(-1);
    end
    stop_reader();
    check_counters_quiet();

    // in-flight treelet keeps set A
    write_scales(CASE_RANDOM1);
    traffic_settings(100, 1'b0, 100, 1'b0);
    traffic_add_range(CASE_RANDOM1, 0, 3, 1'b0);
    while (!(treelets_checked > 0 && expect_queue.size() == 1)) clk_step();
    wait_cycles(100);
    axil_reset(8);
    wait_axil_out_of_reset();
    check_scales();
    traffic_add(CASE_WORKLOAD, 1'b0);
    check_counters_quiet();
    check_counters_equal(3 * case_treelets[CASE_WORKLOAD] + 3, 3 * case_out_count[CASE_WORKLOAD] +
                         tl_a_len[CASE_RANDOM1][0] + tl_a_len[CASE_RANDOM1][1] + tl_a_len[CASE_RANDOM1][2], 0);
  endtask

  // Read held through an AXI reset
  task automatic axil_reset_with_access(int length);
    int waited = 0;
    longint release_edge;
    bit answered = 1'b0;
    axil_align();
    read_lock = 1'b1;
    axil_abort_count++;
    axil_rst_n = 1'b0;
    s_axil_arvalid = 1'b1;
    s_axil_araddr = ADDR_VERSION;
    s_axil_rready = 1'b1;
    wait_cycles(length);
    axil_rst_n = 1'b1;
    for (int k = 1; k <= 7; k++) scale_model[k] = scale_reset(k);
    release_edge = axil_edge;
    while (!answered) begin
      axil_step();
      if (ax_r_taken) begin
        if (ax_r_data !== VERSION_RESET) fail($sformatf("read held through the AXI reset gave %08h", ax_r_data));
        answered = axil_edge > release_edge + 1;
      end
      if (++waited > 40) fail("a read held through the AXI reset was not answered after it");
    end
    s_axil_arvalid = 1'b0;
    while (read_pending) axil_step();
    s_axil_rready = 1'b0;
    read_lock = 1'b0;
  endtask

  // Both resets
  task automatic test_reset_both();
    access_t result;
    power_on();
    traffic_settings(100, 1'b0, 100, 1'b1);
    traffic_add(CASE_WORKLOAD, 1'b0);
    for (int kind = 0; kind < 2; kind++) begin
      for (int offset = 0; offset < 10; offset++) begin
        fork
          if (kind == 0) axil_read(ADDR_COUNTERS + 12'(4 * NODES_OUT), rnd_range(0, 2), result);
          else axil_write(scale_address(rnd_range(1, 7)), 32'h4000_0000, 4'h0, rnd_range(0, 1), rnd_range(0, 1),
                          rnd_range(0, 2), result);
          begin
            axil_align();
            wait_cycles(offset);
            both_resets(8, 8, 0);
          end
        join
        after_both_resets();
        if (offset % 5 == 4) wait_treelets(1);
      end
    end

    // overlaps in mid-traffic, from one edge to long holds
    for (int i = 0; i < 10; i++) begin
      wait_cycles(rnd_range(100, 1500));
      case (i)
        0: both_resets(8, 8, 3);
        1: both_resets(8, 8, -5);
        2: both_resets(20, 8, 6);
        3: both_resets(8, 20, -6);
        4: both_resets(12, 9, rnd_range(-12, 12));
        5: both_resets(8, 8, 7);
        6: both_resets(8, 8, -7);
        7: both_resets(8, 8, 6);
        8: both_resets(8, 8, -6);
        default: both_resets(50, 40, 2);
      endcase
      after_both_resets();
      wait_treelets(2);
    end
    check_counters_quiet();
    check_counters_equal(case_treelets[CASE_WORKLOAD], case_out_count[CASE_WORKLOAD], 0);

    // overlap coverage
    $display("reset_both: held overlaps began %0d times with s_axil_phase low, %0d times high", overlap_start_phase[0],
             overlap_start_phase[1]);
    $display("reset_both: overlaps of 1, 2, 3 to 15 and 16 or more clk edges: %0d, %0d, %0d, %0d", overlap_length[0],
             overlap_length[1], overlap_length[2], overlap_length[3]);
    $display("reset_both: held overlaps ended by the core reset %0d times, the AXI reset %0d, both at once %0d",
             overlap_release[0], overlap_release[1], overlap_release[2]);
    if (overlap_start_phase[0] == 0 || overlap_start_phase[1] == 0)
      fail("held reset overlaps did not begin with s_axil_phase both low and high");
    foreach (overlap_length[i]) if (overlap_length[i] == 0) fail("an overlap length (1, 2, 3 to 15, 16 or more clk edges) was not reached");
    foreach (overlap_release[i]) if (overlap_release[i] == 0) fail("held reset overlaps did not end in every order");
  endtask

  // Both resets, AXI one offset cycles later
  task automatic both_resets(int core_length, int axil_length, int offset);
    int start_core = (offset < 0) ? -offset : 0;
    int start_axil = (offset > 0) ? offset : 0;
    int finish = (start_core + core_length > start_axil + axil_length) ? start_core + core_length : start_axil + axil_length;
    for (int t = 0; t <= finish; t++) begin
      if (t == start_core) rst_n = 1'b0;
      if (t == start_axil) begin
        axil_abort_count++;
        axil_rst_n = 1'b0;
      end
      if (t == start_core + core_length) rst_n = 1'b1;
      if (t == start_axil + axil_length) begin
        axil_rst_n = 1'b1;
        for (int k = 1; k <= 7; k++) scale_model[k] = scale_reset(k);
      end
      if (t < finish) clk_step();
    end
  endtask

  // Fresh start after both resets
  task automatic after_both_resets();
    if (source_queue.size() == 0 && expect_queue.size() == 0) traffic_add(CASE_WORKLOAD, 1'b0);
    first_access_after_reset(ADDR_VERSION);
    wait_axil_out_of_reset();
    wait_core_out_of_reset();
    check_all_counters();
    check_register(scale_address(rnd_range(1, 7)));
  endtask

  // Asynchronous resets
  task automatic test_reset_async();
    power_on();

    // core reset, set A kept
    write_scales(CASE_RANDOM1);
    traffic_settings(100, 1'b1, 100, 1'b1);
    traffic_add(CASE_RANDOM1, 1'b0);
    start_reader(TREELETS_IN);
    for (int i = 0; i < 5; i++) begin
      wait_cycles(rnd_range(150, 2500));
      #(period_ns * (0.13 + 0.1 * i));
      rst_n = 1'b0;
      #(period_ns * (8 + rnd_range(0, 6)) + period_ns * 0.37 * (i % 3));
      rst_n = 1'b1;
      clk_step();
      if (source_queue.size() == 0) traffic_add(CASE_RANDOM1, 1'b0);
      wait_core_out_of_reset();
      wait_treelets(1);
    end
    stop_reader();
    check_counters_quiet();

    // AXI reset at default scales
    write_scales(CASE_WORKLOAD);
    traffic_add(CASE_WORKLOAD, 1'b0);
    start_reader(TREELETS_IN);
    for (int i = 0; i < 3; i++) begin
      wait_cycles(rnd_range(150, 2500));
      #(period_ns * (0.21 + 0.23 * i));
      axil_abort_count++;
      axil_rst_n = 1'b0;
      #(period_ns * (8 + rnd_range(0, 4)) + period_ns * 0.41);
      axil_rst_n = 1'b1;
      for (int k = 1; k <= 7; k++) scale_model[k] = scale_reset(k);
      clk_step();
      wait_axil_out_of_reset();
      wait_treelets(1);
    end
    stop_reader();
    check_scales();
    check_counters_quiet();
    $display("reset_async: %0d reads of TREELETS_IN", reads_done);
  endtask

  // Framing errors behind a full leaf queue. The node output is stalled from the start, so the
  // emitter frees one slot per search. Nine treelets fill the queue and an error follows each
  // treelet from the ninth on; its beats wait in the input buffer until a slot is free.
  task automatic test_counter_full();
    int errors = 0;
    int held = 0;
    int round = 0;
    longint error;
    longint start;
    power_on();
    clear_read_offsets();
    traffic_settings(100, 1'b0, 100, 1'b0);
    sink_stall = 1'b1;
    traffic_add(CASE_FULL5, 1'b0);
    start = cycle;
    while (source_queue.size() != 0 || errors != count_loose[FRAMING_ERRORS]) begin
      clk_step();
      if (cycle - start > 20000) fail("counter_full: the case was not taken within 20000 cycles");
      if (errors == count_loose[FRAMING_ERRORS] || cycle < event_edge[FRAMING_ERRORS] + 2) continue;

      // reads after the last erroneous beat of the round
      errors = count_loose[FRAMING_ERRORS];
      error = event_edge[FRAMING_ERRORS];
      read_counter_after(FRAMING_ERRORS, error, open_offset(error), 2);
      round++;

      // the queue was full if the next beat is kept waiting
      while (trl_take_edge <= error && cycle < error + 64) clk_step();
      if (trl_take_edge <= error && trl_valid) held++;
    end
    sink_stall = 1'b0;
    check_counters_quiet();
    check_counters_equal(case_treelets[CASE_FULL5], case_out_count[CASE_FULL5], case_framing[CASE_FULL5]);
    $display("counter_full: %0d framing errors in %0d rounds, %0d rounds held off the input after their last beat",
             errors, round, held);
    $display("counter_full: %0d exact reads, by edges after the error 9 to 16:%s", exact_reads, offsets_text());
    if (held == 0) fail("counter_full: the input never held off behind a framing error, so no error was seen behind a full leaf queue");
  endtask

  // Seventh beats taken while the bounds unit reads the next treelet's leaves. Treelets A and B go
  // back to back into an idle block, C's first five beats follow, and C's last two are held back so
  // that its seventh is taken a set number of edges after A's. The offsets sweep the reads of B's
  // leaves, which follow A's 127 areas. A core reset before each trial makes the block idle again.
  localparam int LATE_FIRST = 120;
  localparam int LATE_LAST = 160;
  localparam int SLOW_TREELETS = 8;

  task automatic test_counter_late();
    longint start;
    longint first_seventh;
    int placed = 0;
    int nodes = 0;
    int seen = 0;
    int late_reads;
    power_on();
    clear_read_offsets();
    traffic_settings(100, 1'b0, 100, 1'b0);
    for (int offset = LATE_FIRST; offset <= LATE_LAST; offset++) begin
      if (offset != LATE_FIRST) begin
        core_reset(8, 1'b0);
        wait_core_out_of_reset();
      end
      source_credit = 19;
      traffic_add_range(CASE_WORKLOAD, (3 * (offset - LATE_FIRST)) % (case_treelets[CASE_WORKLOAD] - 2), 3, 1'b0);
      start = cycle;
      while (good_in == 0) begin
        clk_step();
        if (cycle - start > 200) fail("counter_late: treelet A was not taken within 200 cycles of an idle block");
      end
      first_seventh = event_edge[TREELETS_IN];
      while (cycle < first_seventh + offset - 2) clk_step();
      if (source_credit != 0) fail("bench error: the first five beats of treelet C were not taken in time");
      source_credit = 2;
      while (good_in < 3) begin
        clk_step();
        if (cycle - first_seventh > offset + 200) fail("counter_late: treelet C's last two beats were not taken within 200 cycles");
      end
      if (event_edge[TREELETS_IN] == first_seventh + offset) placed++;
      read_counter_after(TREELETS_IN, event_edge[TREELETS_IN], 9, 2);
    end
    late_reads = exact_reads;

    // slow source
    core_reset(8, 1'b0);
    wait_core_out_of_reset();
    source_credit = -1;
    traffic_settings(rnd_range(15, 40), 1'b0, 100, 1'b0);
    traffic_add_range(CASE_WORKLOAD, 0, SLOW_TREELETS, 1'b0);
    for (int t = 0; t < SLOW_TREELETS; t++) nodes += tl_a_len[CASE_WORKLOAD][t];
    start = cycle;
    while (good_in < SLOW_TREELETS) begin
      clk_step();
      if (cycle - start > 20000) fail("counter_late: the slow source's treelets were not taken within 20000 cycles");
      if (good_in == seen) continue;
      seen = good_in;
      source_percent = rnd_range(15, 40);
      if (cycle + 2 <= event_edge[TREELETS_IN] + 10) read_counter_after(TREELETS_IN, event_edge[TREELETS_IN], 9, 2);
    end
    check_counters_quiet();
    check_counters_equal(SLOW_TREELETS, nodes, 0);
    $display("counter_late: C's seventh beat taken at its offset from A's in %0d of the %0d trials (%0d to %0d edges), %0d exact reads after it",
             placed, LATE_LAST - LATE_FIRST + 1, LATE_FIRST, LATE_LAST, late_reads);
    $display("counter_late: %0d exact reads in all, by edges after a seventh beat 9 to 16:%s", exact_reads, offsets_text());
  endtask

  // ---------------------------------------------------------------------------------------------
  // Main
  // ---------------------------------------------------------------------------------------------

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "random": test_random();
      "stall": test_stall();
      "directed": test_directed();
      "axil": test_axil();
      "scale": test_scale();
      "reset_core": test_reset_core();
      "reset_axil": test_reset_axil();
      "reset_both": test_reset_both();
      "reset_async": test_reset_async();
      "counter_full": test_counter_full();
      "counter_late": test_counter_late();
      default: fail({"unknown test ", name});
    endcase
  endtask

  initial begin : main
    int first;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    verbose = $test$plusargs("verbose");
    if ($value$plusargs("break=%s", break_check)) $display("bench: check broken on purpose: %s", break_check);
    loop_tables();
    rng_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'h0000_0100_0000_01B3);
    repeat (8) void'(rnd());
    overlay_state ^= 64'(seed) * 64'h9E37_79B9_7F4A_7C15;
    repeat (8) void'(overlay_random());
    for (int i = 0; i < COUNTERS; i++) begin
      last_counter_epoch[i] = -1;
      last_counter_value[i] = 0;
      count_strict[i] = 0;
      count_loose[i] = 0;
      for (int j = 0; j < RING; j++) begin
        history_strict[i][j] = 0;
        history_loose[i][j] = 0;
      end
    end
    for (int j = 0; j < RING; j++) history_epoch[j] = -1;
    for (int i = 0; i < CASES; i++) case_loaded[i] = 1'b0;
    $display("test %s, seed %0d, clk period %0.4f ns", test_name, seed, period_ns);
    for (int i = 0; i < CASES; i++) load_case(i);

    // Tests named in one run, separated by commas, follow one another, each from its own power-on.
    first = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name[i] == ",") begin
        run_test(test_name.substr(first, i - 1));
        first = i + 1;
      end
    end
    wait_cycles(20);
    if (expect_queue.size() != 0 || source_queue.size() != 0) fail("traffic left over at the end of the test");
    $display("axil: %0d input overlays at intermediate clk edges, %0d AXI transfers", overlays, axil_transfers);
    if (axil_transfers > 0 && overlays == 0) fail("AXI transfers were made, but no input overlay was applied");
    loop_final();
    // a failure ends the run through failure_report, with a non-zero exit
    if (!failed) begin
      $display("%0d treelets and %0d node beats checked in %0d clk cycles", treelets_checked, nodes_checked, cycle);
      $display("BENCH PASS");
      $finish;
    end
  end

  // The sign-off runs this bench on netlists as well and keeps it at the ports, so the probe into
  // the cost loop is compiled in only with JAVARI_TRB5_LOOP_PROBE defined, for RTL runs.
`ifdef JAVARI_TRB5_LOOP_PROBE

  // Replica wrapper pins, replica 2i (P) and 2i+1 (S-P) of lane i
`define JAVARI_TRB5_REPLICAS(pin) \
  {gen_lane[4].u_cost_lane.u_replica_s.pin, gen_lane[4].u_cost_lane.u_replica_p.pin, \
   gen_lane[3].u_cost_lane.u_replica_s.pin, gen_lane[3].u_cost_lane.u_replica_p.pin, \
   gen_lane[2].u_cost_lane.u_replica_s.pin, gen_lane[2].u_cost_lane.u_replica_p.pin, \
   gen_lane[1].u_cost_lane.u_replica_s.pin, gen_lane[1].u_cost_lane.u_replica_p.pin, \
   gen_lane[0].u_cost_lane.u_replica_s.pin, gen_lane[0].u_cost_lane.u_replica_p.pin}

  bind trb_cost_loop javari_trb5_loop_probe #(
    .LOOP_LANES (LANES)
  ) u_bench_probe (
    .replica_clk     (`JAVARI_TRB5_REPLICAS(clk)),
    .replica_ce      (`JAVARI_TRB5_REPLICAS(ce)),
    .replica_we      (`JAVARI_TRB5_REPLICAS(we)),
    .replica_addr    (`JAVARI_TRB5_REPLICAS(addr)),
    .replica_wdata   (`JAVARI_TRB5_REPLICAS(wdata)),
    .check_on        (u_loop_check.checks_on),
    .check_ce        (u_loop_check.replica_ce),
    .check_written   (u_loop_check.written),
    .check_last_seen (u_loop_check.last_seen)
  );

`undef JAVARI_TRB5_REPLICAS

`endif

endmodule

`ifdef JAVARI_TRB5_LOOP_PROBE

// Probe bound into the cost loop; it reports to the testbench above
module javari_trb5_loop_probe #(
  parameter int LOOP_LANES = 0
) (
  input logic [9:0]        replica_clk,
  input logic [9:0]        replica_ce,
  input logic [9:0]        replica_we,
  input logic [9:0][7:0]   replica_addr,
  input logic [9:0][31:0]  replica_wdata,
  input logic              check_on,
  input logic [4:0]        check_ce,
  input logic [1:0][127:0] check_written,
  input logic [1:0][127:0] check_last_seen
);

  initial begin
    javari_trb5_tb.loop_probe_bound = 1'b1;
    javari_trb5_tb.loop_probe_lanes = LOOP_LANES;
  end

  for (genvar r = 0; r < 10; r++) begin : gen_replica
    always @(posedge replica_clk[r]) begin
      if (replica_ce[r] !== 1'b0) javari_trb5_tb.replica_port(r, replica_ce[r], replica_we[r], replica_addr[r], replica_wdata[r]);
    end
  end

  always @(check_on or check_ce or replica_ce or check_written or check_last_seen) begin
    javari_trb5_tb.checker_state(check_on, check_ce, {replica_ce[8], replica_ce[6], replica_ce[4], replica_ce[2], replica_ce[0]},
                                 check_written, check_last_seen);
  end

endmodule

`endif
