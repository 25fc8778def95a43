// Cost loop group: enumerator, lane tiles, min tree, finalize, split store and the loop checker.
// The enumerator, the min tree and finalize sit in the loop band and share its clock gate.
module trb_cost_loop #(
  parameter int LANES = 4
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  // bounds unit and area table
  input  logic             areas_done,
  output logic             area_rd_req,
  output logic [7:0]       area_rd_addr,
  input  logic [31:0]      area_rd_data,
  output logic             area_release,

  // register block
  input  logic [7:1][31:0] collapse_scale,

  // emitter
  output logic [1:0]       root_written,
  input  logic             split_rd_bank,
  input  logic [6:0]       split_rd_mask,
  output logic [6:0]       split_rd_split,
  output logic             split_rd_collapse,
  input  logic [1:0]       bank_release
);

  // Loop band clock gate
  logic band_enable;
  logic band_clk;

  trb_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (band_enable),
    .scan_en   (scan_en),
    .gated_clk (band_clk)
  );

  // Enumerator
  logic [LANES-1:0]       issue_valid;
  logic [LANES-1:0][7:0]  issue_addr_p;
  logic [LANES-1:0][7:0]  issue_addr_s;
  logic [LANES-1:0]       issue_first;
  logic [LANES-1:0]       issue_last;
  logic [11:0]            sched_valid;
  logic [11:0][6:0]       sched_mask;
  logic [11:0]            sched_parity;
  logic [11:0][2:0]       sched_size;
  logic [11:0]            sched_leaf;
  logic                   scale_sample;
  logic                   scale_parity;

  trb_partition_enum #(
    .LANES (LANES)
  ) u_partition_enum (
    .clk          (band_clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .areas_done   (areas_done),
    .bank_release (bank_release),
    .band_enable  (band_enable),
    .issue_valid  (issue_valid),
    .issue_addr_p (issue_addr_p),
    .issue_addr_s (issue_addr_s),
    .issue_first  (issue_first),
    .issue_last   (issue_last),
    .sched_valid  (sched_valid),
    .sched_mask   (sched_mask),
    .sched_parity (sched_parity),
    .sched_size   (sched_size),
    .sched_leaf   (sched_leaf),
    .scale_sample (scale_sample),
    .scale_parity (scale_parity)
  );

  // Lane tiles
  logic                   wr_valid;
  logic [7:0]             wr_addr;
  logic [31:0]            wr_data;
  logic [LANES-1:0]       sum_valid;
  logic [LANES-1:0][31:0] sum;
  logic [LANES-1:0]       sum_first;
  logic [LANES-1:0]       sum_last;
  logic [LANES-1:0][6:0]  sum_split;
  logic [LANES-1:0]       replica_ce;
  logic [LANES-1:0]       replica_we;
  logic [LANES-1:0][7:0]  replica_addr_p;
  logic [LANES-1:0][7:0]  replica_addr_s;
  logic [LANES-1:0][31:0] replica_wdata;
  logic [LANES-1:0]       replica_last;

  for (genvar i = 0; i < LANES; i++) begin : gen_lane
    trb_cost_lane u_cost_lane (
      .clk            (clk),
      .rst            (rst),
      .scan_en        (scan_en),
      .issue_valid    (issue_valid[i]),
      .issue_addr_p   (issue_addr_p[i]),
      .issue_addr_s   (issue_addr_s[i]),
      .issue_first    (issue_first[i]),
      .issue_last     (issue_last[i]),
      .wr_valid       (wr_valid),
      .wr_addr        (wr_addr),
      .wr_data        (wr_data),
      .sum_valid      (sum_valid[i]),
      .sum            (sum[i]),
      .sum_first      (sum_first[i]),
      .sum_last       (sum_last[i]),
      .sum_split      (sum_split[i]),
      .replica_ce     (replica_ce[i]),
      .replica_we     (replica_we[i]),
      .replica_addr_p (replica_addr_p[i]),
      .replica_addr_s (replica_addr_s[i]),
      .replica_wdata  (replica_wdata[i]),
      .replica_last   (replica_last[i])
    );
  end

  // Min tree
  logic        best_valid;
  logic [31:0] best_sum;
  logic [6:0]  best_split;
  logic        best_pop;

  trb_min_tree #(
    .LANES (LANES)
  ) u_min_tree (
    .clk        (band_clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .lane_valid (sum_valid),
    .lane_sum   (sum),
    .lane_first (sum_first),
    .lane_last  (sum_last),
    .lane_split (sum_split),
    .best_pop   (best_pop),
    .best_valid (best_valid),
    .best_sum   (best_sum),
    .best_split (best_split)
  );

  // Finalize
  logic       store_valid;
  logic       store_bank;
  logic [6:0] store_mask;
  logic [6:0] store_split;
  logic       store_collapse;

  trb_finalize u_finalize (
    .clk            (band_clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .sched_valid    (sched_valid),
    .sched_mask     (sched_mask),
    .sched_parity   (sched_parity),
    .sched_size     (sched_size),
    .sched_leaf     (sched_leaf),
    .scale_sample   (scale_sample),
    .scale_parity   (scale_parity),
    .collapse_scale (collapse_scale),
    .area_rd_req    (area_rd_req),
    .area_rd_addr   (area_rd_addr),
    .area_rd_data   (area_rd_data),
    .area_release   (area_release),
    .best_valid     (best_valid),
    .best_sum       (best_sum),
    .best_split     (best_split),
    .best_pop       (best_pop),
    .wr_valid       (wr_valid),
    .wr_addr        (wr_addr),
    .wr_data        (wr_data),
    .store_valid    (store_valid),
    .store_bank     (store_bank),
    .store_mask     (store_mask),
    .store_split    (store_split),
    .store_collapse (store_collapse)
  );

  // Split store
  trb_split_store u_split_store (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .wr_valid          (store_valid),
    .wr_bank           (store_bank),
    .wr_mask           (store_mask),
    .wr_split          (store_split),
    .wr_collapse       (store_collapse),
    .root_written      (root_written),
    .split_rd_bank     (split_rd_bank),
    .split_rd_mask     (split_rd_mask),
    .split_rd_split    (split_rd_split),
    .split_rd_collapse (split_rd_collapse)
  );

  // Loop checker
  trb_loop_check #(
    .LANES (LANES)
  ) u_loop_check (
    .clk            (clk),
    .rst            (rst),
    .replica_ce     (replica_ce),
    .replica_we     (replica_we),
    .replica_addr_p (replica_addr_p),
    .replica_addr_s (replica_addr_s),
    .replica_wdata  (replica_wdata),
    .replica_last   (replica_last)
  );

endmodule
