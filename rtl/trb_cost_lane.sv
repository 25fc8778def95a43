// One cost lane tile: two cost-table replicas, their port registers and the split adder.
// A cycle's port registers hold either a split read (P on one replica, S-P on the other) or the
// cost write that finalize broadcasts to every tile; the enumerator never issues both. Split tags
// travel beside the data so that the sum leaves with its split in cycle 4.
module trb_cost_lane (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // split issue from the enumerator
  input  logic        issue_valid,
  input  logic [7:0]  issue_addr_p,
  input  logic [7:0]  issue_addr_s,
  input  logic        issue_first,
  input  logic        issue_last,

  // cost write from finalize
  input  logic        wr_valid,
  input  logic [7:0]  wr_addr,
  input  logic [31:0] wr_data,

  // split sum to the min tree
  output logic        sum_valid,
  output logic [31:0] sum,
  output logic        sum_first,
  output logic        sum_last,
  output logic [6:0]  sum_split,

  // port registers, watched by the loop checker
  output logic        replica_ce,
  output logic        replica_we,
  output logic [7:0]  replica_addr_p,
  output logic [7:0]  replica_addr_s,
  output logic [31:0] replica_wdata,
  output logic        replica_last
);

  // Tile clock gate
  logic gclk;
  logic enable;
  logic port_ce;
  logic port_we;
  logic read_valid;
  logic read_first;
  logic read_last;
  logic [7:0] port_addr_p;
  logic [7:0] port_addr_s;
  logic [31:0] port_wdata;
  logic [3:1] stage_valid;
  logic [3:1] stage_first;
  logic [3:1] stage_last;
  logic [6:0] stage_split [1:3];
  logic        out_valid;
  logic        out_first;
  logic        out_last;
  logic [6:0]  out_split;

  assign enable = rst || issue_valid || wr_valid || port_ce || (|stage_valid) || out_valid;

  trb_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (enable),
    .scan_en   (scan_en),
    .gated_clk (gclk)
  );

  // Port registers beside the replicas
  always_ff @(posedge gclk) begin
    if (rst) begin
      port_ce <= 1'b0;
      port_we <= 1'b0;
      read_valid <= 1'b0;
    end
    else begin
      port_ce <= wr_valid || issue_valid;
      port_we <= wr_valid;
      read_valid <= issue_valid && !wr_valid;
    end
  end

  always_ff @(posedge gclk) begin
    if (wr_valid) begin
      port_addr_p <= wr_addr;
      port_addr_s <= wr_addr;
    end
    else if (issue_valid) begin
      port_addr_p <= issue_addr_p;
      port_addr_s <= issue_addr_s;
    end
  end

  // Write data, clocked only by a cost write
  logic wdata_clk;

  trb_clock_gate u_wdata_gate (
    .clk       (gclk),
    .enable    (wr_valid),
    .scan_en   (scan_en),
    .gated_clk (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    port_wdata <= wr_data;
  end

  always_ff @(posedge gclk) begin
    if (issue_valid) begin
      read_first <= issue_first;
      read_last <= issue_last;
    end
  end

  // Replicas 2i (read at P) and 2i+1 (read at S-P)
  logic [31:0] rdata_p;
  logic [31:0] rdata_s;

  trb_sram_256x32 u_replica_p (
    .clk   (gclk),
    .ce    (port_ce),
    .we    (port_we),
    .addr  (port_addr_p),
    .wdata (port_wdata),
    .rdata (rdata_p)
  );

  trb_sram_256x32 u_replica_s (
    .clk   (gclk),
    .ce    (port_ce),
    .we    (port_we),
    .addr  (port_addr_s),
    .wdata (port_wdata),
    .rdata (rdata_s)
  );

  // Tag pipeline, cycles 1 to 3
  always_ff @(posedge gclk) begin
    if (rst) begin
      stage_valid <= '0;
      out_valid <= 1'b0;
    end
    else begin
      stage_valid <= {stage_valid[2:1], read_valid};
      out_valid <= stage_valid[3];
    end
  end

  always_ff @(posedge gclk) begin
    if (read_valid) begin
      stage_first[1] <= read_first;
      stage_last[1] <= read_last;
      stage_split[1] <= port_addr_p[6:0];
    end
    if (stage_valid[1]) begin
      stage_first[2] <= stage_first[1];
      stage_last[2] <= stage_last[1];
      stage_split[2] <= stage_split[1];
    end
    if (stage_valid[2]) begin
      stage_first[3] <= stage_first[2];
      stage_last[3] <= stage_last[2];
      stage_split[3] <= stage_split[2];
    end
    if (stage_valid[3]) begin
      out_first <= stage_first[3];
      out_last <= stage_last[3];
      out_split <= stage_split[3];
    end
  end

  // Lane read registers, clocked only by a read
  logic [31:0] cost_p;
  logic [31:0] cost_s;
  logic        read_clk;

  trb_clock_gate u_read_gate (
    .clk       (gclk),
    .enable    (stage_valid[1]),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    cost_p <= rdata_p;
    cost_s <= rdata_s;
  end

  // Split sum c(P) + c(S-P), cycles 2 and 3
  trb_fp32_add u_add (
    .clk     (gclk),
    .scan_en (scan_en),
    .load    (stage_valid[3:2]),
    .a       (cost_p),
    .b       (cost_s),
    .sum     (sum)
  );

  assign sum_valid = out_valid;
  assign sum_first = out_first;
  assign sum_last = out_last;
  assign sum_split = out_split;

  assign replica_ce = port_ce;
  assign replica_we = port_we;
  assign replica_addr_p = port_addr_p;
  assign replica_addr_s = port_addr_s;
  assign replica_wdata = port_wdata;
  assign replica_last = read_valid && read_last;

endmodule
