// AXI4-Lite register block on axil_clk: the seven collapse scales, and reads of the counters.
// One write and one read are handled at a time, independently. A write is done on the edge that
// holds both its address and its data, and a read samples its register on the edge that takes its
// address; each response follows on the next edge.
module trb_axil_regs #(
  parameter int LANES = 4
) (
  input  logic             axil_clk,
  input  logic             scan_en,
  input  logic             axil_sync_rst,

  // AXI4-Lite slave
  // verilator lint_off UNUSEDSIGNAL
  // bits 1:0 of an address are ignored
  input  logic [11:0]      s_axil_awaddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic             s_axil_awvalid,
  output logic             s_axil_awready,
  input  logic [31:0]      s_axil_wdata,
  input  logic [3:0]       s_axil_wstrb,
  input  logic             s_axil_wvalid,
  output logic             s_axil_wready,
  output logic [1:0]       s_axil_bresp,
  output logic             s_axil_bvalid,
  input  logic             s_axil_bready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]      s_axil_araddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic             s_axil_arvalid,
  output logic             s_axil_arready,
  output logic [31:0]      s_axil_rdata,
  output logic [1:0]       s_axil_rresp,
  output logic             s_axil_rvalid,
  input  logic             s_axil_rready,

  // scales to finalize
  output logic [7:1][31:0] collapse_scale,

  // counters on clk, read as single-cycle paths
  input  logic [31:0]      counter_treelets_in,
  input  logic [31:0]      counter_treelets_out,
  input  logic [31:0]      counter_nodes_out,
  input  logic [31:0]      counter_busy_cycles,
  input  logic [31:0]      counter_input_stall_cycles,
  input  logic [31:0]      counter_output_stall_cycles,
  input  logic [31:0]      counter_framing_errors
);

  localparam logic [31:0] VERSION = 32'h5452_0100;

  // word addresses
  localparam logic [9:0] ADDR_VERSION = 10'h000;
  localparam logic [9:0] ADDR_LANES = 10'h001;
  localparam logic [9:0] ADDR_SCALE_FIRST = 10'h004;
  localparam logic [9:0] ADDR_TREELETS_IN = 10'h010;
  localparam logic [9:0] ADDR_TREELETS_OUT = 10'h011;
  localparam logic [9:0] ADDR_NODES_OUT = 10'h012;
  localparam logic [9:0] ADDR_BUSY_CYCLES = 10'h013;
  localparam logic [9:0] ADDR_INPUT_STALL = 10'h014;
  localparam logic [9:0] ADDR_OUTPUT_STALL = 10'h015;
  localparam logic [9:0] ADDR_FRAMING_ERRORS = 10'h016;

  logic        rst;
  logic        gclk;
  logic        enable;

  // write channel
  logic        aw_held;
  logic [9:0]  aw_word;
  logic        w_held;
  logic [31:0] w_data;
  logic [3:0]  w_strb;
  logic        b_pending;
  logic        b_valid;
  logic        aw_take;
  logic        w_take;
  logic        write_now;
  logic [9:0]  write_word;
  logic [31:0] write_data;
  logic [3:0]  write_strb;

  // read channel
  logic        r_pending;
  logic        r_valid;
  logic        ar_take;
  logic [31:0] read_value;

  // Retimed reset, on the free-running axil_clk so that it always sees the synchronised one
  always_ff @(posedge axil_clk) begin
    rst <= axil_sync_rst;
  end

  // clock gate
  assign enable = rst || s_axil_awvalid || s_axil_wvalid || s_axil_arvalid || aw_held || w_held || b_pending || b_valid || r_pending || r_valid;

  trb_clock_gate u_clock_gate (
    .clk       (axil_clk),
    .enable    (enable),
    .scan_en   (scan_en),
    .gated_clk (gclk)
  );

  // handshakes
  assign s_axil_awready = !rst && !aw_held && !b_pending && !b_valid;
  assign s_axil_wready = !rst && !w_held && !b_pending && !b_valid;
  assign s_axil_arready = !rst && !r_pending && !r_valid;
  assign s_axil_bvalid = !rst && b_valid;
  assign s_axil_rvalid = !rst && r_valid;
  assign s_axil_bresp = 2'b00;
  assign s_axil_rresp = 2'b00;

  assign aw_take = s_axil_awvalid && s_axil_awready;
  assign w_take = s_axil_wvalid && s_axil_wready;
  assign ar_take = s_axil_arvalid && s_axil_arready;

  // write, from the held or the incoming beat
  assign write_now = (aw_held || aw_take) && (w_held || w_take);
  assign write_word = aw_held ? aw_word : s_axil_awaddr[11:2];
  assign write_data = w_held ? w_data : s_axil_wdata;
  assign write_strb = w_held ? w_strb : s_axil_wstrb;

  always_ff @(posedge gclk) begin
    if (rst) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      b_pending <= 1'b0;
      b_valid <= 1'b0;
    end
    else begin
      if (write_now) begin
        aw_held <= 1'b0;
        w_held <= 1'b0;
      end
      else begin
        if (aw_take) begin
          aw_held <= 1'b1;
        end
        if (w_take) begin
          w_held <= 1'b1;
        end
      end
      b_pending <= write_now;
      if (b_pending) begin
        b_valid <= 1'b1;
      end
      else if (s_axil_bready) begin
        b_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (aw_take) begin
      aw_word <= s_axil_awaddr[11:2];
    end
    if (w_take) begin
      w_data <= s_axil_wdata;
      w_strb <= s_axil_wstrb;
    end
  end

  // collapse scales, reset to k as FP32
  always_ff @(posedge gclk) begin
    if (rst) begin
      collapse_scale[1] <= 32'h3F80_0000;
      collapse_scale[2] <= 32'h4000_0000;
      collapse_scale[3] <= 32'h4040_0000;
      collapse_scale[4] <= 32'h4080_0000;
      collapse_scale[5] <= 32'h40A0_0000;
      collapse_scale[6] <= 32'h40C0_0000;
      collapse_scale[7] <= 32'h40E0_0000;
    end
    else if (write_now) begin
      for (int scale = 1; scale <= 7; scale++) begin
        if (write_word == ADDR_SCALE_FIRST + 10'(scale - 1)) begin
          for (int byte_index = 0; byte_index < 4; byte_index++) begin
            if (write_strb[byte_index]) begin
              collapse_scale[scale][8*byte_index +: 8] <= write_data[8*byte_index +: 8];
            end
          end
        end
      end
    end
  end

  // read mux, values from before the edge
  always_comb begin
    read_value = 32'd0;
    case (s_axil_araddr[11:2])
      ADDR_VERSION:        read_value = VERSION;
      ADDR_LANES:          read_value = 32'(LANES);
      ADDR_TREELETS_IN:    read_value = counter_treelets_in;
      ADDR_TREELETS_OUT:   read_value = counter_treelets_out;
      ADDR_NODES_OUT:      read_value = counter_nodes_out;
      ADDR_BUSY_CYCLES:    read_value = counter_busy_cycles;
      ADDR_INPUT_STALL:    read_value = counter_input_stall_cycles;
      ADDR_OUTPUT_STALL:   read_value = counter_output_stall_cycles;
      ADDR_FRAMING_ERRORS: read_value = counter_framing_errors;
      default: begin
        for (int scale = 1; scale <= 7; scale++) begin
          if (s_axil_araddr[11:2] == ADDR_SCALE_FIRST + 10'(scale - 1)) begin
            read_value = collapse_scale[scale];
          end
        end
      end
    endcase
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      r_pending <= 1'b0;
      r_valid <= 1'b0;
      s_axil_rdata <= 32'd0;
    end
    else begin
      r_pending <= ar_take;
      if (r_pending) begin
        r_valid <= 1'b1;
      end
      else if (s_axil_rready) begin
        r_valid <= 1'b0;
      end
      if (ar_take) begin
        s_axil_rdata <= read_value;
      end
    end
  end

endmodule
