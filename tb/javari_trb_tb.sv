// Self-checking top-level testbench of javari_trb against the vector files in tests/cases
module javari_trb_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // Register map
  localparam logic [11:0] ADDR_VERSION = 12'h000;
  localparam logic [11:0] ADDR_LANES = 12'h004;
  localparam logic [11:0] ADDR_SCALE1 = 12'h010;
  localparam logic [11:0] ADDR_COUNTERS = 12'h040;
  localparam logic [31:0] VERSION_RESET = 32'h5452_0100;
  localparam logic [31:0] LANES_RESET = 32'd4;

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
  localparam int CASES = 8;
  localparam int CASE_WORKLOAD = 0;
  localparam int CASE_RANDOM1 = 1;
  localparam int CASE_RANDOM2 = 2;
  localparam int CASE_STALL = 3;
  localparam int CASE_DIRECTED = 4;
  localparam int CASE_DIRECTED_SCALE7 = 5;
  localparam int CASE_SCALE = 6;
  localparam int CASE_RANDOM3 = 7;
  string case_name [CASES] = '{"workload", "random1", "random2", "stall", "directed",
                               "directed_scale7", "scale", "random3"};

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

  javari_trb dut (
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

  real period_ns = 1.2195;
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
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.2195;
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
      else if (source_run && source_queue.size() != 0 && int'(rnd() % 100) < source_percent) begin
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
  longint core_entry_cycle = 0;
  longint core_exit_cycle = -1000;
  longint last_trl_ready_cycle = 0;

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
      if (source_queue.size() == 0) fail("a treelet beat was taken that the bench did not offer");
      beat = in_store[source_queue[0]];
      if ({s_trl_last, s_trl_data} !== beat) fail("bench error: offered beat differs from the queue");
      void'(source_queue.pop_front());
      frame_beats++;
      if (s_trl_last || frame_beats == 7) begin
        if (s_trl_last && frame_beats == 7) begin
          good_in++;
          count_event(TREELETS_IN, strict);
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
    if (word == ADDR_LANES) return LANES_RESET;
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
    if (figure > 480) fail($sformatf("mean treelet interval %0d cycles is above the 480 allowed", figure));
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

  // ---------------------------------------------------------------------------------------------
  // Main
  // ---------------------------------------------------------------------------------------------

  initial begin : main
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    verbose = $test$plusargs("verbose");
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
    case (test_name)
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
      default: fail({"unknown test ", test_name});
    endcase
    wait_cycles(20);
    if (expect_queue.size() != 0 || source_queue.size() != 0) fail("traffic left over at the end of the test");
    $display("axil: %0d input overlays at intermediate clk edges, %0d AXI transfers", overlays, axil_transfers);
    if (axil_transfers > 0 && overlays == 0) fail("AXI transfers were made, but no input overlay was applied");
    // a failure ends the run through failure_report, with a non-zero exit
    if (!failed) begin
      $display("%0d treelets and %0d node beats checked in %0d clk cycles", treelets_checked, nodes_checked, cycle);
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
