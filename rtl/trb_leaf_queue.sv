// Leaf queue: nine treelet slots of seven leaves in one 64x256 SRAM (address = 7 x slot + leaf).
// Beats are registered at the input, wait in a two-entry skid buffer and are written when the
// port has no read to serve. A slot is committed on a correctly framed seventh beat and stays
// until the emitter releases it, the bounds unit reading it once in between. The counters' events
// come from the framing of the beats as the input takes them, since a beat can wait in the skid
// buffer for hundreds of cycles while every slot is committed.
module trb_leaf_queue (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         rst,

  // treelet input
  input  logic         trl_valid,
  // verilator lint_off UNUSEDSIGNAL
  // the leaf reference and the unused top bits are not stored
  input  logic [255:0] trl_data,
  // verilator lint_on UNUSEDSIGNAL
  input  logic         trl_last,
  output logic         trl_ready,

  // bounds unit
  output logic         bounds_avail,
  input  logic         bounds_take,
  input  logic         bounds_rd_req,
  input  logic [2:0]   bounds_rd_leaf,
  output logic         bounds_rd_grant,
  output logic         bounds_rd_valid,

  // topology emitter
  input  logic         emit_rd_req,
  input  logic [2:0]   emit_rd_leaf,
  output logic         emit_rd_grant,
  output logic         emit_rd_valid,
  input  logic         emit_release,

  output logic [191:0] leaf_rd_data,

  // counters
  output logic         treelet_in,
  output logic         framing_error
);

  localparam int SLOTS = 9;
  localparam logic [5:0] SLOT_WORDS = 6'd7;
  localparam logic [5:0] LAST_BASE = 6'd56;

  // input register
  logic         input_valid;
  logic         input_last;
  logic [191:0] input_box;
  logic         take;
  logic         input_move;

  // framing at the input
  logic [2:0]   port_leaf;
  logic         port_commit;
  logic         port_misframed;

  // skid buffer
  logic [1:0]   skid_count;
  logic         skid_head;
  logic         skid_tail;
  logic [191:0] skid_box [2];
  logic         skid_last [2];
  logic         skid_valid;
  logic         skid_pop;

  // slot pointers, as word addresses of leaf 0
  logic [5:0]   write_base;
  logic [2:0]   write_leaf;
  logic [5:0]   bounds_base;
  logic [5:0]   oldest_base;
  logic [3:0]   used_count;
  logic [3:0]   bounds_count;
  logic         commit;
  logic         misframed;

  // SRAM port registers
  logic         sram_ce;
  logic         sram_we;
  logic [5:0]   sram_addr;
  logic [191:0] sram_wdata;
  logic         write_grant;
  // verilator lint_off UNUSEDSIGNAL
  logic [255:0] sram_rdata;
  // verilator lint_on UNUSEDSIGNAL

  // read returns
  logic [1:0]   bounds_pipe;
  logic [1:0]   emit_pipe;

  logic [1:0]   skid_count_next;
  logic         input_valid_next;
  logic [3:0]   used_count_next;
  logic [3:0]   bounds_count_next;

  function automatic logic [5:0] next_base(input logic [5:0] base);
    if (base == LAST_BASE) begin
      return 6'd0;
    end
    return base + SLOT_WORDS;
  endfunction

  // port arbitration: emitter, bounds, input writes
  assign emit_rd_grant = emit_rd_req;
  assign bounds_rd_grant = bounds_rd_req && !emit_rd_req;
  assign skid_valid = skid_count != 2'd0;
  assign write_grant = skid_valid && !emit_rd_req && !bounds_rd_req && (used_count != 4'(SLOTS));
  assign skid_pop = write_grant;

  // framing of the beat being written
  assign commit = write_grant && skid_last[skid_head] && (write_leaf == 3'd6);
  assign misframed = write_grant && (skid_last[skid_head] != (write_leaf == 3'd6));

  // input stage
  assign take = trl_valid && trl_ready;
  assign port_commit = take && trl_last && (port_leaf == 3'd6);
  assign port_misframed = take && (trl_last != (port_leaf == 3'd6));
  assign input_move = input_valid && (skid_count != 2'd2);
  assign input_valid_next = take || (input_valid && !input_move);
  assign skid_count_next = skid_count + {1'b0, input_move} - {1'b0, skid_pop};
  assign used_count_next = used_count + {3'b0, commit} - {3'b0, emit_release};
  assign bounds_count_next = bounds_count + {3'b0, commit} - {3'b0, bounds_take};

  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid <= 1'b0;
      trl_ready <= 1'b0;
      port_leaf <= 3'd0;
      treelet_in <= 1'b0;
      framing_error <= 1'b0;
    end
    else begin
      input_valid <= input_valid_next;
      trl_ready <= ({1'b0, skid_count_next} + {2'b0, input_valid_next} <= 3'd2) && (used_count_next != 4'(SLOTS));
      if (port_commit || port_misframed) begin
        port_leaf <= 3'd0;
      end
      else if (take) begin
        port_leaf <= port_leaf + 3'd1;
      end
      treelet_in <= port_commit;
      framing_error <= port_misframed;
    end
  end

  logic input_clk;

  trb_clock_gate u_input_gate (
    .clk       (clk),
    .enable    (take),
    .scan_en   (scan_en),
    .gated_clk (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_box <= trl_data[191:0];
    input_last <= trl_last;
  end

  // skid buffer
  always_ff @(posedge clk) begin
    if (rst) begin
      skid_count <= 2'd0;
      skid_head <= 1'b0;
      skid_tail <= 1'b0;
    end
    else begin
      skid_count <= skid_count_next;
      if (input_move) begin
        skid_tail <= !skid_tail;
      end
      if (skid_pop) begin
        skid_head <= !skid_head;
      end
    end
  end

  for (genvar entry = 0; entry < 2; entry++) begin : gen_skid_entry
    logic entry_clk;

    trb_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (input_move && (skid_tail == 1'(entry))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    logic [191:0] box;
    logic         last;

    always_ff @(posedge entry_clk) begin
      box <= input_box;
      last <= input_last;
    end

    assign skid_box[entry] = box;
    assign skid_last[entry] = last;
  end

  // slot pointers and counts
  always_ff @(posedge clk) begin
    if (rst) begin
      write_base <= 6'd0;
      write_leaf <= 3'd0;
      bounds_base <= 6'd0;
      oldest_base <= 6'd0;
      used_count <= 4'd0;
      bounds_count <= 4'd0;
      bounds_avail <= 1'b0;
    end
    else begin
      if (commit) begin
        write_base <= next_base(write_base);
      end
      if (commit || misframed) begin
        write_leaf <= 3'd0;
      end
      else if (write_grant) begin
        write_leaf <= write_leaf + 3'd1;
      end
      if (bounds_take) begin
        bounds_base <= next_base(bounds_base);
      end
      if (emit_release) begin
        oldest_base <= next_base(oldest_base);
      end
      used_count <= used_count_next;
      bounds_count <= bounds_count_next;
      bounds_avail <= bounds_count_next != 4'd0;
    end
  end

  // SRAM port registers
  always_ff @(posedge clk) begin
    if (rst) begin
      sram_ce <= 1'b0;
      sram_we <= 1'b0;
    end
    else begin
      sram_ce <= emit_rd_req || bounds_rd_req || write_grant;
      sram_we <= write_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (emit_rd_req) begin
      sram_addr <= oldest_base + {3'b0, emit_rd_leaf};
    end
    else if (bounds_rd_req) begin
      sram_addr <= bounds_base + {3'b0, bounds_rd_leaf};
    end
    else if (write_grant) begin
      sram_addr <= write_base + {3'b0, write_leaf};
    end
  end

  logic wdata_clk;

  trb_clock_gate u_wdata_gate (
    .clk       (clk),
    .enable    (write_grant),
    .scan_en   (scan_en),
    .gated_clk (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    sram_wdata <= skid_box[skid_head];
  end

  trb_sram_64x256 u_sram (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata ({64'd0, sram_wdata}),
    .rdata (sram_rdata)
  );

  // read returns, two cycles after the grant
  always_ff @(posedge clk) begin
    if (rst) begin
      bounds_pipe <= 2'b00;
      emit_pipe <= 2'b00;
    end
    else begin
      bounds_pipe <= {bounds_pipe[0], bounds_rd_grant};
      emit_pipe <= {emit_pipe[0], emit_rd_grant};
    end
  end

  assign bounds_rd_valid = bounds_pipe[1];
  assign emit_rd_valid = emit_pipe[1];
  assign leaf_rd_data = sram_rdata[191:0];

  // assertions wait for the first reset, since the start state is random
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_on <= 1'b1;
    end
  end

  // input overrun and reads of empty slots
  always_ff @(posedge clk) begin
    if (checks_on && !rst) begin
      assert (!take || !input_valid || input_move) else $error("input beat overwritten");
      assert (!bounds_rd_req || bounds_count != 4'd0) else $error("bounds read with no committed treelet");
      assert (!emit_rd_req || used_count != 4'd0) else $error("emitter read with no committed treelet");
      assert (!emit_release || used_count != 4'd0) else $error("emit_release with no committed treelet");
      assert (!bounds_take || bounds_count != 4'd0) else $error("bounds_take with no committed treelet");
    end
  end

endmodule
