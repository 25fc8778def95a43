// Javari-TRB5 top: the five-lane derivative of javari_trb, one flat level
module javari_trb5 #(
  parameter int LANES = 5
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axil_rst_n,

  // treelet input
  input  logic         trl_valid,
  input  logic [255:0] trl_data,
  input  logic         trl_last,
  output logic         trl_ready,

  // node output
  output logic         node_valid,
  output logic [255:0] node_data,
  output logic         node_last,
  input  logic         node_ready,

  // register block
  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [11:0]  s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic         s_axil_phase,

  // test
  input  logic         scan_en,
  input  logic         test_mode,
  // verilator lint_off UNUSEDSIGNAL
  // the scan chains are stitched in the layout
  input  logic [7:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]   scan_out
);

  // clocks and resets
  logic               rst;
  logic               core_rst_synchronised;
  logic               axil_sync_rst;
  logic               axil_clk;

  // leaf queue and bounds
  logic               bounds_avail;
  logic               bounds_take;
  logic               bounds_rd_req;
  logic [2:0]         bounds_rd_leaf;
  logic               bounds_rd_grant;
  logic               bounds_rd_valid;
  logic               emit_rd_req;
  logic [2:0]         emit_rd_leaf;
  logic               emit_rd_grant;
  logic               emit_rd_valid;
  logic [191:0]       leaf_rd_data;
  logic               emit_release;

  // area table
  logic               area_wr_valid;
  logic [7:0]         area_wr_addr;
  logic [31:0]        area_wr_data;
  logic               area_wr_pop;
  logic               area_rd_req;
  logic [7:0]         area_rd_addr;
  logic [31:0]        area_rd_data;
  logic               areas_done;
  logic               area_release;
  logic               area_ce;
  logic               area_we;
  logic [7:0]         area_addr;
  logic [31:0]        area_wdata;

  // cost loop, split store and emitter
  logic [7:1][31:0]   collapse_scale;
  logic [1:0]         root_written;
  logic               split_rd_bank;
  logic [6:0]         split_rd_mask;
  logic [6:0]         split_rd_split;
  logic               split_rd_collapse;
  logic [1:0]         bank_release;

  // node queue
  logic               queue_trl_ready;
  logic               queue_node_valid;
  logic               node_wr_valid;
  logic [255:0]       node_wr_data;
  logic               node_wr_ready;

  // counters
  logic               treelet_in;
  logic               framing_error;
  logic [31:0]        counter_treelets_in;
  logic [31:0]        counter_treelets_out;
  logic [31:0]        counter_nodes_out;
  logic [31:0]        counter_busy_cycles;
  logic [31:0]        counter_input_stall_cycles;
  logic [31:0]        counter_output_stall_cycles;
  logic [31:0]        counter_framing_errors;

  assign scan_out = 8'd0;

  // The queues' port flops clear one edge after the reset rises, so the reset masks them in
  // that first cycle too. The mask takes the synchroniser's flop, not the test-mode bypass, so
  // that no path runs from rst_n to these ports: synthesis may fold the bypass into one gate in
  // which the timer cannot see it closed.
  assign trl_ready = queue_trl_ready && !core_rst_synchronised;
  assign node_valid = queue_node_valid && !core_rst_synchronised;

  // reset synchronisers and clock divider
  trb_reset_sync u_reset_sync_core (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .rst              (rst),
    .rst_synchronised (core_rst_synchronised)
  );

  trb_reset_sync u_reset_sync_axil (
    .clk              (clk),
    .rst_n            (axil_rst_n),
    .test_mode        (test_mode),
    .rst              (axil_sync_rst),
    .rst_synchronised ()
  );

  trb_clock_divider u_clock_divider (
    .clk          (clk),
    .scan_en      (scan_en),
    .core_rst     (rst),
    .axil_rst     (axil_sync_rst),
    .axil_clk     (axil_clk),
    .s_axil_phase (s_axil_phase)
  );

  // register block and counters
  trb_axil_regs #(
    .LANES (LANES)
  ) u_axil_regs (
    .axil_clk                    (axil_clk),
    .scan_en                     (scan_en),
    .axil_sync_rst               (axil_sync_rst),
    .s_axil_awaddr               (s_axil_awaddr),
    .s_axil_awvalid              (s_axil_awvalid),
    .s_axil_awready              (s_axil_awready),
    .s_axil_wdata                (s_axil_wdata),
    .s_axil_wstrb                (s_axil_wstrb),
    .s_axil_wvalid               (s_axil_wvalid),
    .s_axil_wready               (s_axil_wready),
    .s_axil_bresp                (s_axil_bresp),
    .s_axil_bvalid               (s_axil_bvalid),
    .s_axil_bready               (s_axil_bready),
    .s_axil_araddr               (s_axil_araddr),
    .s_axil_arvalid              (s_axil_arvalid),
    .s_axil_arready              (s_axil_arready),
    .s_axil_rdata                (s_axil_rdata),
    .s_axil_rresp                (s_axil_rresp),
    .s_axil_rvalid               (s_axil_rvalid),
    .s_axil_rready               (s_axil_rready),
    .collapse_scale              (collapse_scale),
    .counter_treelets_in         (counter_treelets_in),
    .counter_treelets_out        (counter_treelets_out),
    .counter_nodes_out           (counter_nodes_out),
    .counter_busy_cycles         (counter_busy_cycles),
    .counter_input_stall_cycles  (counter_input_stall_cycles),
    .counter_output_stall_cycles (counter_output_stall_cycles),
    .counter_framing_errors      (counter_framing_errors)
  );

  trb_counters u_counters (
    .clk                         (clk),
    .scan_en                     (scan_en),
    .rst                         (rst),
    .treelet_in                  (treelet_in),
    .framing_error               (framing_error),
    .trl_valid                   (trl_valid),
    .trl_ready                   (trl_ready),
    .node_valid                  (node_valid),
    .node_ready                  (node_ready),
    .node_last                   (node_last),
    .counter_treelets_in         (counter_treelets_in),
    .counter_treelets_out        (counter_treelets_out),
    .counter_nodes_out           (counter_nodes_out),
    .counter_busy_cycles         (counter_busy_cycles),
    .counter_input_stall_cycles  (counter_input_stall_cycles),
    .counter_output_stall_cycles (counter_output_stall_cycles),
    .counter_framing_errors      (counter_framing_errors)
  );

  // leaf queue
  trb_leaf_queue u_leaf_queue (
    .clk             (clk),
    .scan_en         (scan_en),
    .rst             (rst),
    .trl_valid       (trl_valid),
    .trl_data        (trl_data),
    .trl_last        (trl_last),
    .trl_ready       (queue_trl_ready),
    .bounds_avail    (bounds_avail),
    .bounds_take     (bounds_take),
    .bounds_rd_req   (bounds_rd_req),
    .bounds_rd_leaf  (bounds_rd_leaf),
    .bounds_rd_grant (bounds_rd_grant),
    .bounds_rd_valid (bounds_rd_valid),
    .emit_rd_req     (emit_rd_req),
    .emit_rd_leaf    (emit_rd_leaf),
    .emit_rd_grant   (emit_rd_grant),
    .emit_rd_valid   (emit_rd_valid),
    .emit_release    (emit_release),
    .leaf_rd_data    (leaf_rd_data),
    .treelet_in      (treelet_in),
    .framing_error   (framing_error)
  );

  // subset bounds
  trb_subset_bounds u_subset_bounds (
    .clk             (clk),
    .scan_en         (scan_en),
    .rst             (rst),
    .bounds_avail    (bounds_avail),
    .bounds_take     (bounds_take),
    .bounds_rd_req   (bounds_rd_req),
    .bounds_rd_leaf  (bounds_rd_leaf),
    .bounds_rd_grant (bounds_rd_grant),
    .bounds_rd_valid (bounds_rd_valid),
    .leaf_rd_data    (leaf_rd_data),
    .area_wr_valid   (area_wr_valid),
    .area_wr_addr    (area_wr_addr),
    .area_wr_data    (area_wr_data),
    .area_wr_pop     (area_wr_pop),
    .area_release    (area_release),
    .areas_done      (areas_done)
  );

  // Area table port: finalize's reads come first, and the bounds FIFO is popped into a write in
  // any other cycle.
  assign area_wr_pop = area_wr_valid && !area_rd_req;

  always_ff @(posedge clk) begin
    if (rst) begin
      area_ce <= 1'b0;
      area_we <= 1'b0;
    end
    else begin
      area_ce <= area_rd_req || area_wr_pop;
      area_we <= area_wr_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (area_rd_req) begin
      area_addr <= area_rd_addr;
    end
    else if (area_wr_valid) begin
      area_addr <= area_wr_addr;
    end
  end

  logic area_wdata_clk;

  trb_clock_gate u_area_wdata_gate (
    .clk       (clk),
    .enable    (area_wr_pop),
    .scan_en   (scan_en),
    .gated_clk (area_wdata_clk)
  );

  always_ff @(posedge area_wdata_clk) begin
    area_wdata <= area_wr_data;
  end

  trb_sram_256x32 u_area_table (
    .clk   (clk),
    .ce    (area_ce),
    .we    (area_we),
    .addr  (area_addr),
    .wdata (area_wdata),
    .rdata (area_rd_data)
  );

  // cost loop, split store included
  trb_cost_loop #(
    .LANES (LANES)
  ) u_cost_loop (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .areas_done        (areas_done),
    .area_rd_req       (area_rd_req),
    .area_rd_addr      (area_rd_addr),
    .area_rd_data      (area_rd_data),
    .area_release      (area_release),
    .collapse_scale    (collapse_scale),
    .root_written      (root_written),
    .split_rd_bank     (split_rd_bank),
    .split_rd_mask     (split_rd_mask),
    .split_rd_split    (split_rd_split),
    .split_rd_collapse (split_rd_collapse),
    .bank_release      (bank_release)
  );

  // topology emitter and node queue
  trb_topology_emitter u_topology_emitter (
    .clk               (clk),
    .scan_en           (scan_en),
    .rst               (rst),
    .root_written      (root_written),
    .split_rd_bank     (split_rd_bank),
    .split_rd_mask     (split_rd_mask),
    .split_rd_split    (split_rd_split),
    .split_rd_collapse (split_rd_collapse),
    .bank_release      (bank_release),
    .emit_rd_req       (emit_rd_req),
    .emit_rd_leaf      (emit_rd_leaf),
    .emit_rd_grant     (emit_rd_grant),
    .emit_rd_valid     (emit_rd_valid),
    .leaf_rd_data      (leaf_rd_data),
    .emit_release      (emit_release),
    .node_wr_valid     (node_wr_valid),
    .node_wr_data      (node_wr_data),
    .node_wr_ready     (node_wr_ready)
  );

  trb_node_queue u_node_queue (
    .clk           (clk),
    .scan_en       (scan_en),
    .rst           (rst),
    .node_wr_valid (node_wr_valid),
    .node_wr_data  (node_wr_data),
    .node_wr_ready (node_wr_ready),
    .node_valid    (queue_node_valid),
    .node_data     (node_data),
    .node_last     (node_last),
    .node_ready    (node_ready)
  );

endmodule
