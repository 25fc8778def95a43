`timescale 1ns / 1ps
// Power-on reset from X in four states: both resets held low from time 0 for the specification's
// minimum length, then idle inputs, and every control output must be known from the release on.
// The same bench runs on the RTL and on a netlist.

// top under test, javari_trb unless +define+TOP_MODULE=NAME names another
`ifndef TOP_MODULE
`define TOP_MODULE javari_trb
`endif

module reset_x_tb;

  localparam time HALF_PERIOD = 5ns;

  // ports
  logic         clk = 1'b0;
  logic         rst_n;
  logic         axil_rst_n;
  logic         trl_valid = 1'b0;
  logic [255:0] trl_data = '0;
  logic         trl_last = 1'b0;
  logic         trl_ready;
  logic         node_valid;
  logic [255:0] node_data;
  logic         node_last;
  logic         node_ready = 1'b1;
  logic [11:0]  s_axil_awaddr = '0;
  logic         s_axil_awvalid = 1'b0;
  logic         s_axil_awready;
  logic [31:0]  s_axil_wdata = '0;
  logic [3:0]   s_axil_wstrb = '0;
  logic         s_axil_wvalid = 1'b0;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_bready = 1'b1;
  logic [11:0]  s_axil_araddr = '0;
  logic         s_axil_arvalid = 1'b0;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         s_axil_rready = 1'b1;
  logic         s_axil_phase;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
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

  always #(HALF_PERIOD) clk = !clk;

  // Control outputs, in one vector for the checks
  localparam int CONTROLS = 17;
  localparam string NAMES [CONTROLS] = '{
    "trl_ready", "node_valid", "node_last", "s_axil_awready", "s_axil_wready", "s_axil_bvalid",
    "s_axil_arready", "s_axil_rvalid", "s_axil_phase",
    "scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]",
    "scan_out[4]", "scan_out[5]", "scan_out[6]", "scan_out[7]"
  };
  logic [CONTROLS-1:0] controls;
  assign controls = {scan_out, s_axil_phase, s_axil_rvalid, s_axil_arready, s_axil_bvalid,
    s_axil_wready, s_axil_awready, node_last, node_valid, trl_ready};

  int reset_cycles;
  int lead_cycles;
  int idle_cycles;
  int first_known [CONTROLS];
  int unknown_samples [CONTROLS];
  string trace [CONTROLS];

  initial begin : main
    int cycle;
    int failures;

    // +reset_cycles=N, the reset length in clk cycles (the specification's minimum is 8)
    // +lead_cycles=N, cycles with both resets high before they are asserted (0, from power-on)
    // +idle_cycles=N, cycles checked after the release
    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) begin
      reset_cycles = 8;
    end
    if (!$value$plusargs("lead_cycles=%d", lead_cycles)) begin
      lead_cycles = 0;
    end
    if (!$value$plusargs("idle_cycles=%d", idle_cycles)) begin
      idle_cycles = 16;
    end
    for (int index = 0; index < CONTROLS; index++) begin
      first_known[index] = -1;
      unknown_samples[index] = 0;
      trace[index] = "";
    end

    // The ports change on falling edges. Cycle n ends on the nth rising edge, and the outputs
    // are sampled at the falling edge in its middle.
    rst_n = lead_cycles > 0;
    axil_rst_n = lead_cycles > 0;
    cycle = 1;
    repeat (lead_cycles) begin
      @(negedge clk);
      cycle++;
    end
    rst_n = 1'b0;
    axil_rst_n = 1'b0;
    repeat (reset_cycles) begin
      @(negedge clk);
      cycle++;
    end
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    $display("reset_x: both resets low over rising edges %0d to %0d, released before edge %0d, %0d idle cycles checked",
      lead_cycles + 1, lead_cycles + reset_cycles, cycle, idle_cycles);

    // Idle cycles, checked from the release
    repeat (idle_cycles) begin
      for (int index = 0; index < CONTROLS; index++) begin
        trace[index] = {trace[index], $sformatf("%b", controls[index])};
        if ($isunknown(controls[index])) begin
          unknown_samples[index]++;
        end
        else if (first_known[index] < 0) begin
          first_known[index] = cycle;
        end
      end
      @(negedge clk);
      cycle++;
    end

    failures = 0;
    for (int index = 0; index < CONTROLS; index++) begin
      if (unknown_samples[index] > 0) begin
        failures++;
        $error("reset_x: %s unknown in %0d of %0d cycles after the release, %s (values %s)",
          NAMES[index], unknown_samples[index], idle_cycles,
          first_known[index] < 0 ? "never known" : $sformatf("first known in cycle %0d", first_known[index]),
          trace[index]);
      end
      else begin
        $display("reset_x: %s known after the release (values %s)", NAMES[index], trace[index]);
      end
    end
    if (failures == 0) begin
      $display("reset_x: PASS, all %0d control outputs known after the reset", CONTROLS);
    end
    else begin
      $display("reset_x: FAIL, %0d of %0d control outputs unknown after the reset", failures, CONTROLS);
      $fatal(1, "reset_x: %0d control outputs unknown", failures);
    end
    $finish;
  end

endmodule
