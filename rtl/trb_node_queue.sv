// Node queue: a 64-entry ring buffer in one 64x256 SRAM between the emitter and the node port.
// A two-entry read-ahead register holds the head of the queue, so the node port is driven from
// flops. Reads that refill the read-ahead take the SRAM port before the emitter's writes.
module trb_node_queue (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         rst,

  // from the emitter
  input  logic         node_wr_valid,
  // verilator lint_off UNUSEDSIGNAL
  // bits 255:226 of a node beat are always zero
  input  logic [255:0] node_wr_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic         node_wr_ready,

  // node port
  output logic         node_valid,
  output logic [255:0] node_data,
  output logic         node_last,
  input  logic         node_ready
);

  localparam int BEAT_BITS = 226;

  // ring pointers
  logic [5:0]           write_pointer;
  logic [5:0]           read_pointer;
  logic [6:0]           stored;
  logic                 write_take;
  logic                 read_issue;

  // SRAM port registers
  logic                 sram_ce;
  logic                 sram_we;
  logic [5:0]           sram_addr;
  logic [BEAT_BITS-1:0] sram_wdata;
  // verilator lint_off UNUSEDSIGNAL
  logic [255:0]         sram_rdata;
  // verilator lint_on UNUSEDSIGNAL

  // read-ahead, entry 0 drives the port
  logic [1:0]           read_pipe;
  logic                 land;
  logic                 ahead_valid [2];
  logic [BEAT_BITS-2:0] ahead_beat [2];
  logic                 ahead_last [2];
  logic                 port_take;
  logic [3:0]           reserved;
  logic                 room;

  // refill whenever the read-ahead has room for a read that lands two cycles later
  assign reserved = {ahead_valid[0], ahead_valid[1], read_pipe[0], read_pipe[1]};
  assign room = (reserved & (reserved - 4'd1)) == 4'd0;
  assign read_issue = (stored != 7'd0) && room;
  assign node_wr_ready = (stored != 7'd64) && !read_issue;
  assign write_take = node_wr_valid && node_wr_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 6'd0;
      read_pointer <= 6'd0;
      stored <= 7'd0;
      read_pipe <= 2'b00;
    end
    else begin
      if (write_take) begin
        write_pointer <= write_pointer + 6'd1;
      end
      if (read_issue) begin
        read_pointer <= read_pointer + 6'd1;
      end
      stored <= stored + {6'b0, write_take} - {6'b0, read_issue};
      read_pipe <= {read_pipe[0], read_issue};
    end
  end

  // SRAM port registers
  always_ff @(posedge clk) begin
    if (rst) begin
      sram_ce <= 1'b0;
      sram_we <= 1'b0;
    end
    else begin
      sram_ce <= read_issue || write_take;
      sram_we <= write_take;
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      sram_addr <= read_pointer;
    end
    else if (write_take) begin
      sram_addr <= write_pointer;
    end
  end

  logic wdata_clk;

  trb_clock_gate u_wdata_gate (
    .clk       (clk),
    .enable    (write_take),
    .scan_en   (scan_en),
    .gated_clk (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    sram_wdata <= node_wr_data[BEAT_BITS-1:0];
  end

  trb_sram_64x256 u_sram (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata ({{(256 - BEAT_BITS){1'b0}}, sram_wdata}),
    .rdata (sram_rdata)
  );

  // read-ahead
  assign land = read_pipe[1];
  assign port_take = ahead_valid[0] && node_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      ahead_valid[0] <= 1'b0;
      ahead_valid[1] <= 1'b0;
    end
    else begin
      ahead_valid[0] <= (ahead_valid[0] && !port_take) || ahead_valid[1] || land;
      ahead_valid[1] <= (ahead_valid[1] && !port_take) || (land && ahead_valid[0] && !port_take);
    end
  end

  // Beat clock gate. Its enable leaves out node_ready, which arrives late from the port, so the
  // beat registers keep their load conditions.
  logic beat_clk;

  trb_clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (ahead_valid[1] || land),
    .scan_en   (scan_en),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    if (!ahead_valid[0] || port_take) begin
      if (ahead_valid[1]) begin
        ahead_beat[0] <= ahead_beat[1];
      end
      else begin
        ahead_beat[0] <= sram_rdata[BEAT_BITS-2:0];
      end
    end
    if (land && ahead_valid[0] && !port_take) begin
      ahead_beat[1] <= sram_rdata[BEAT_BITS-2:0];
    end
  end

  // node_last is known from reset on
  always_ff @(posedge clk) begin
    if (rst) begin
      ahead_last[0] <= 1'b0;
      ahead_last[1] <= 1'b0;
    end
    else begin
      if (!ahead_valid[0] || port_take) begin
        if (ahead_valid[1]) begin
          ahead_last[0] <= ahead_last[1];
        end
        else if (land) begin
          ahead_last[0] <= sram_rdata[BEAT_BITS-1];
        end
      end
      if (land && ahead_valid[0] && !port_take) begin
        ahead_last[1] <= sram_rdata[BEAT_BITS-1];
      end
    end
  end

  assign node_valid = ahead_valid[0];
  assign node_data = {{(256 - BEAT_BITS){1'b0}}, ahead_last[0], ahead_beat[0]};
  assign node_last = ahead_last[0];

  // assertions wait for the first reset, since the start state is random
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_on <= 1'b1;
    end
  end

  // the reservation keeps the read-ahead from overflowing
  always_ff @(posedge clk) begin
    if (checks_on && !rst) begin
      assert (!(land && ahead_valid[0] && ahead_valid[1])) else $error("node read-ahead overflow");
    end
  end

endmodule
