// Chosen split and collapse flag of every subset of two or more leaves, two banks by treelet parity
module trb_split_store (
  input  logic       clk,
  input  logic       rst,
  input  logic       scan_en,

  // write from finalize, in the slot cycle
  input  logic       wr_valid,
  input  logic       wr_bank,
  input  logic [6:0] wr_mask,
  input  logic [6:0] wr_split,
  input  logic       wr_collapse,

  output logic [1:0] root_written,

  // emitter read port
  input  logic       split_rd_bank,
  input  logic [6:0] split_rd_mask,
  output logic [6:0] split_rd_split,
  output logic       split_rd_collapse
);

  localparam logic [6:0] ROOT = 7'h7F;

  // Entries exist only for masks of two or more leaves
  function automatic logic stored(input logic [6:0] mask);
    int leaves;
    leaves = 0;
    for (int b = 0; b < 7; b++) begin
      leaves = leaves + int'(mask[b]);
    end
    return leaves >= 2;
  endfunction

  logic [6:0] entry_split [2][128];
  logic       entry_collapse [2][128];

  for (genvar bank = 0; bank < 2; bank++) begin : gen_bank
    logic gclk;
    logic enable;
    logic bank_write;
    logic root_pulse;

    assign bank_write = wr_valid && (wr_bank == 1'(bank));
    assign enable = rst || bank_write || root_pulse;

    trb_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (enable),
      .scan_en   (scan_en),
      .gated_clk (gclk)
    );

    always_ff @(posedge gclk) begin
      if (rst) begin
        root_pulse <= 1'b0;
      end
      else begin
        root_pulse <= bank_write && (wr_mask == ROOT);
      end
    end

    assign root_written[bank] = root_pulse;

    for (genvar mask = 0; mask < 128; mask++) begin : gen_entry
      if (stored(7'(mask))) begin : gen_flops
        logic [6:0] split_q;
        logic       collapse_q;
        logic       entry_clk;
        logic       entry_write;

        // Entry clock gate behind the bank's: an entry is written once per treelet
        assign entry_write = bank_write && (wr_mask == 7'(mask));

        trb_clock_gate u_clock_gate (
          .clk       (gclk),
          .enable    (entry_write),
          .scan_en   (scan_en),
          .gated_clk (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
          split_q <= wr_split;
          collapse_q <= wr_collapse;
        end

        assign entry_split[bank][mask] = split_q;
        assign entry_collapse[bank][mask] = collapse_q;
      end
      else begin : gen_none
        assign entry_split[bank][mask] = '0;
        assign entry_collapse[bank][mask] = 1'b0;
      end
    end
  end

  // Combinational read
  assign split_rd_split = entry_split[split_rd_bank][split_rd_mask];
  assign split_rd_collapse = entry_collapse[split_rd_bank][split_rd_mask];

endmodule
