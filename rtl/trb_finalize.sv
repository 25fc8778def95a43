// Finalize: one subset per cycle, driven by the enumerator's write schedule. Entry d of the
// schedule is the subset whose slot is d cycles ahead. The area is read at distance 8, the
// collapse product and the split sum A(S) + best both land at distance 2, where the cheaper one
// is chosen, and the cost reaches the write registers of every lane tile at the end of distance 1.
module trb_finalize (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  // write schedule
  input  logic [11:0]      sched_valid,
  input  logic [11:0][6:0] sched_mask,
  input  logic [11:0]      sched_parity,
  input  logic [11:0][2:0] sched_size,
  input  logic [11:0]      sched_leaf,

  // collapse scales
  input  logic             scale_sample,
  input  logic             scale_parity,
  input  logic [7:1][31:0] collapse_scale,

  // area table
  output logic             area_rd_req,
  output logic [7:0]       area_rd_addr,
  input  logic [31:0]      area_rd_data,
  output logic             area_release,

  // best split from the min tree
  input  logic             best_valid,
  input  logic [31:0]      best_sum,
  input  logic [6:0]       best_split,
  output logic             best_pop,

  // cost write to the lane tiles
  output logic             wr_valid,
  output logic [7:0]       wr_addr,
  output logic [31:0]      wr_data,

  // split store write, in the slot cycle
  output logic             store_valid,
  output logic             store_bank,
  output logic [6:0]       store_mask,
  output logic [6:0]       store_split,
  output logic             store_collapse
);

  localparam logic [6:0] ROOT = 7'h7F;

  // Only some distances are tapped
  logic unused;

  assign unused = ^{sched_valid[11:9], sched_valid[7], sched_valid[1:0], sched_mask[11:9], sched_mask[7], sched_mask[5:3], sched_mask[1:0], sched_parity[11:9], sched_parity[7], sched_parity[5:3], sched_parity[1:0], sched_size[11:7], sched_size[5:0], sched_leaf[11:7], sched_leaf[5], sched_leaf[3], sched_leaf[1:0]};

  // Shadow scale sets, one per treelet parity, each with its own clock gate
  logic [1:0][7:1][31:0] shadow_scale;

  for (genvar parity = 0; parity < 2; parity++) begin : gen_shadow
    logic shadow_clk;

    trb_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (scale_sample && (scale_parity == 1'(parity))),
      .scan_en   (scan_en),
      .gated_clk (shadow_clk)
    );

    logic [7:1][31:0] scale_set;

    always_ff @(posedge shadow_clk) begin
      scale_set <= collapse_scale;
    end

    assign shadow_scale[parity] = scale_set;
  end

  // Stage clock gates by schedule distance: 6 area and scale, 5 area delayed, 2 result
  logic area_clk;
  logic delayed_clk;
  logic result_clk;

  trb_clock_gate u_area_gate (
    .clk       (clk),
    .enable    (sched_valid[6]),
    .scan_en   (scan_en),
    .gated_clk (area_clk)
  );

  trb_clock_gate u_delayed_gate (
    .clk       (clk),
    .enable    (sched_valid[5]),
    .scan_en   (scan_en),
    .gated_clk (delayed_clk)
  );

  trb_clock_gate u_result_gate (
    .clk       (clk),
    .enable    (sched_valid[2]),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  // Area read, distance 8
  assign area_rd_req = sched_valid[8];
  assign area_rd_addr = {sched_parity[8], sched_mask[8]};

  // Area and scale registered, distance 6
  logic [31:0] area;
  logic [31:0] scale;
  logic [31:0] area_delayed;

  logic [31:0] selected_scale;

  always_comb begin
    selected_scale = '0;
    for (int k = 1; k <= 7; k++) begin
      if (sched_size[6] == 3'(k)) begin
        selected_scale = shadow_scale[sched_parity[6]][k];
      end
    end
  end

  always_ff @(posedge area_clk) begin
    area <= area_rd_data;
    scale <= selected_scale;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      area_release <= 1'b0;
    end
    else begin
      area_release <= sched_valid[6] && !sched_leaf[6] && (sched_mask[6] == ROOT);
    end
  end

  // Collapse product, distances 5 to 3
  logic [31:0] collapse_cost;

  trb_fp32_mul u_collapse_mul (
    .clk     (clk),
    .scan_en (scan_en),
    .load    ({sched_valid[3], sched_valid[4], sched_valid[5]}),
    .a       (scale),
    .b       (area),
    .product (collapse_cost)
  );

  always_ff @(posedge delayed_clk) begin
    area_delayed <= area;
  end

  // Split cost A(S) + best, distances 4 and 3
  logic [31:0] split_cost;
  logic [6:0]  split_hold [3:2];

  assign best_pop = sched_valid[4] && !sched_leaf[4];

  trb_fp32_add u_split_add (
    .clk     (clk),
    .scan_en (scan_en),
    .load    ({sched_valid[3], sched_valid[4]}),
    .a       (area_delayed),
    .b       (best_sum),
    .sum     (split_cost)
  );

  always_ff @(posedge clk) begin
    if (best_pop) begin
      split_hold[3] <= best_split;
    end
    if (sched_valid[3]) begin
      split_hold[2] <= split_hold[3];
    end
  end

  // Compare, distance 2: collapse only when strictly cheaper
  logic        collapse;
  logic        result_valid;
  logic        result_leaf;
  logic [7:0]  result_addr;
  logic [31:0] result_cost;
  logic [6:0]  result_split;
  logic        result_collapse;

  assign collapse = trb_pkg::fp32_less(collapse_cost, split_cost);

  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= 1'b0;
    end
    else begin
      result_valid <= sched_valid[2];
    end
  end

  always_ff @(posedge result_clk) begin
    result_leaf <= sched_leaf[2];
    result_addr <= {sched_parity[2], sched_mask[2]};
    result_cost <= (sched_leaf[2] || collapse) ? collapse_cost : split_cost;
    result_split <= split_hold[2];
    result_collapse <= collapse;
  end

  assign wr_valid = result_valid;
  assign wr_addr = result_addr;
  assign wr_data = result_cost;

  // Split store write registers, distance 1
  always_ff @(posedge clk) begin
    if (rst) begin
      store_valid <= 1'b0;
    end
    else begin
      store_valid <= result_valid && !result_leaf;
    end
  end

  logic store_clk;

  trb_clock_gate u_store_gate (
    .clk       (clk),
    .enable    (result_valid),
    .scan_en   (scan_en),
    .gated_clk (store_clk)
  );

  always_ff @(posedge store_clk) begin
    store_bank <= result_addr[7];
    store_mask <= result_addr[6:0];
    store_split <= result_split;
    store_collapse <= result_collapse;
  end

  // assertions wait for the first reset, since the start state is random
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_on <= 1'b1;
    end
  end

  // Schedule against the min tree
  always_ff @(posedge clk) begin
    if (checks_on && !rst) begin
      assert (!best_pop || best_valid)
        else $error("finalize: no best split for subset %h", sched_mask[4]);
    end
  end

endmodule
