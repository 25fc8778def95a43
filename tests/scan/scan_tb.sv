`timescale 1ns / 1ps
// Scan shift of the stitched netlist, every chain flushed and checked at its output.
// The chains start from X, so the first known bit at scan_out[i] comes after exactly as many
// shifts as the chain has flops. Behind that front the output must repeat scan_in, inverted once
// per SDFH (lockup latches and port buffers keep the polarity).

// top under test, javari_trb unless +define+TOP_MODULE=NAME names another
`ifndef TOP_MODULE
`define TOP_MODULE javari_trb
`endif

module scan_tb;

  localparam int CHAINS = 8;
  localparam int MAX_LENGTH = 4096;
  // bits compared past each chain's length
  localparam int TAIL = 160;
  // leading 0011 part of every pattern
  localparam int PAIRS_PART = 32;

  // ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         axil_rst_n = 1'b1;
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
  logic         scan_en = 1'b1;
  logic         test_mode = 1'b1;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  `TOP_MODULE dut (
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
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_phase   (s_axil_phase),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // shift clock, 10 ns
  always #5 clk = !clk;

  int chain_length [CHAINS];
  int chain_lockups [CHAINS];
  int total_shifts;
  bit stimulus [CHAINS][MAX_LENGTH + TAIL];
  logic observed [CHAINS][MAX_LENGTH + TAIL + 1];
  int failures;

  // Chain listing
  // Every line is "CHAIN flop NAME" or "CHAIN lockup NAME"; any other line stops the run.
  task automatic read_chains(input string path);
    int handle;
    string line;
    int chain;
    string kind;
    string name;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $fatal(1, "scan: cannot open the chain listing %s", path);
    end
    while ($fgets(line, handle) > 0) begin
      if (line == "\n") begin
        continue;
      end
      if ($sscanf(line, "%d %s %s", chain, kind, name) != 3 || chain < 0 || chain >= CHAINS) begin
        $fatal(1, "scan: unparsed line in %s: %s", path, line);
      end
      if (kind == "flop") begin
        chain_length[chain]++;
      end
      else if (kind == "lockup") begin
        chain_lockups[chain]++;
      end
      else begin
        $fatal(1, "scan: unknown element '%s' in %s", kind, path);
      end
    end
    $fclose(handle);
  endtask

  // Patterns
  // A 0011 run takes both values and both transitions through every flop; the pseudo-random
  // part behind it (16-bit LFSR, a different seed per chain) has no period that a wrong length
  // could hide behind.
  task automatic make_patterns();
    logic [15:0] lfsr;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr = 16'hACE1 ^ (16'h1111 * (chain + 1));
      for (int shift = 0; shift < total_shifts; shift++) begin
        if (shift < PAIRS_PART) begin
          stimulus[chain][shift] = shift[1];
        end
        else begin
          stimulus[chain][shift] = lfsr[0];
          lfsr = {1'b0, lfsr[15:1]} ^ (lfsr[0] ? 16'hB400 : 16'h0000);
        end
      end
    end
  endtask

  // Output after a given number of shifts for a chain of some length, or X before it fills
  function automatic logic expected(int chain, int length, int shifts);
    if (shifts < length) begin
      return 1'bx;
    end
    return stimulus[chain][shifts - length] ^ length[0];
  endfunction

  // Number of flops whose delayed pattern the known output fits, or -1 where none does
  function automatic int fitting_length(int chain);
    for (int length = 1; length + TAIL / 2 <= total_shifts; length++) begin
      bit fits = 1'b1;
      for (int shifts = length; shifts <= total_shifts && fits; shifts++) begin
        fits = observed[chain][shifts] === expected(chain, length, shifts);
      end
      if (fits) begin
        return length;
      end
    end
    return -1;
  endfunction

  initial begin : main
    string path;
    int longest;
    int flops;
    int first_known;
    int mismatches;
    int first_mismatch;
    int fit;

    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "scan: +chains=FILE names the chain listing");
    end
    read_chains(path);
    longest = 0;
    flops = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain_length[chain] == 0) begin
        $fatal(1, "scan: chain %0d has no flop in %s", chain, path);
      end
      if (chain_length[chain] + TAIL > MAX_LENGTH + TAIL) begin
        $fatal(1, "scan: chain %0d is longer than the testbench takes", chain);
      end
      longest = chain_length[chain] > longest ? chain_length[chain] : longest;
      flops += chain_length[chain];
    end
    total_shifts = longest + TAIL;
    make_patterns();
    $display("scan: %0d chains, %0d flops in %s, %0d shifts", CHAINS, flops, path, total_shifts);

    // Shift
    // scan_in changes on the falling edge, and scan_out is read there before it changes. The
    // first bit is set before the first rising edge, at 5 ns.
    for (int shift = 0; shift < total_shifts; shift++) begin
      if (shift > 0) begin
        @(negedge clk);
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][shift] = scan_out[chain];
        scan_in[chain] = stimulus[chain][shift];
      end
    end
    @(negedge clk);
    for (int chain = 0; chain < CHAINS; chain++) begin
      observed[chain][total_shifts] = scan_out[chain];
    end

    // Checks
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      first_known = -1;
      mismatches = 0;
      first_mismatch = -1;
      for (int shifts = 0; shifts <= total_shifts; shifts++) begin
        if (first_known < 0 && !$isunknown(observed[chain][shifts])) begin
          first_known = shifts;
        end
        if (observed[chain][shifts] !== expected(chain, chain_length[chain], shifts)) begin
          mismatches++;
          if (first_mismatch < 0) begin
            first_mismatch = shifts;
          end
        end
      end
      if (mismatches == 0) begin
        $display("scan: chain %0d pass, %0d flops, %0d lockup latches, %s, %0d bits compared",
          chain, chain_length[chain], chain_lockups[chain],
          chain_length[chain][0] ? "inverting" : "non-inverting", total_shifts - chain_length[chain] + 1);
      end
      else begin
        failures++;
        fit = fitting_length(chain);
        $error("scan: chain %0d FAIL, %0d flops listed, first known output %s, %0d of %0d outputs wrong from shift %0d (got %b, expected %b), %s",
          chain, chain_length[chain],
          first_known < 0 ? "never" : $sformatf("after %0d shifts", first_known),
          mismatches, total_shifts + 1, first_mismatch,
          observed[chain][first_mismatch], expected(chain, chain_length[chain], first_mismatch),
          fit < 0 ? "no chain length fits the output" : $sformatf("the output fits a chain of %0d flops", fit));
      end
    end

    if (failures == 0) begin
      $display("scan: PASS, %0d of %0d chains shift", CHAINS, CHAINS);
    end
    else begin
      $display("scan: FAIL, %0d of %0d chains wrong", failures, CHAINS);
      $fatal(1, "scan: %0d chains wrong", failures);
    end
    $finish;
  end

endmodule
