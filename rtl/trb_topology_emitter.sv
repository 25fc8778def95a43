// Topology emitter: turns the chosen splits of one treelet into node beats, treelets in order of
// parity. It walks the tree from the root through the split store's read port, one lookup a
// cycle with a three-deep stack, and lists the internal nodes in preorder. It then releases the
// split bank, reads the seven leaves to form every node's box, frees the leaf-queue slot and
// writes one beat per node into the node queue.
module trb_topology_emitter (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         rst,

  // split store
  input  logic [1:0]   root_written,
  output logic         split_rd_bank,
  output logic [6:0]   split_rd_mask,
  input  logic [6:0]   split_rd_split,
  input  logic         split_rd_collapse,
  output logic [1:0]   bank_release,

  // leaf queue
  output logic         emit_rd_req,
  output logic [2:0]   emit_rd_leaf,
  input  logic         emit_rd_grant,
  input  logic         emit_rd_valid,
  input  logic [191:0] leaf_rd_data,
  output logic         emit_release,

  // node queue
  output logic         node_wr_valid,
  output logic [255:0] node_wr_data,
  input  logic         node_wr_ready
);

  import trb_pkg::*;

  localparam int NODES = 6;

  typedef enum logic [1:0] {
    IDLE,
    WALK,
    READ,
    WRITE
  } state_t;

  state_t       state;
  logic         parity;
  logic [1:0]   pending;
  logic         start;
  logic         gclk;
  logic         enable;

  // lookup stage
  logic [6:0]   lookup_mask;
  logic         lookup_single;
  logic         lookup_root;
  logic [2:0]   lookup_parent;
  logic         lookup_side;
  logic [6:0]   stack_mask [3];
  logic [2:0]   stack_parent [3];
  logic         stack_side [3];
  logic [1:0]   stack_depth;
  logic [1:0]   stack_top;
  logic [2:0]   walk_count;
  logic [6:0]   right_mask;
  logic         internal;
  logic         push;
  logic         walk_done;

  // result stage
  logic         result_valid;
  logic         result_internal;
  logic         result_collapsed;
  logic         result_root;
  logic [6:0]   result_mask;
  logic [6:0]   result_split;
  logic [2:0]   result_index;
  logic [2:0]   result_parent;
  logic         result_side;

  // node table, in preorder
  logic [2:0]   node_count;
  logic         collapsed_root;
  logic [6:0]   node_mask [NODES];
  logic [6:0]   node_left [NODES];
  logic         node_left_leaf [NODES];
  logic         node_right_leaf [NODES];
  logic [2:0]   node_left_index [NODES];
  logic [2:0]   node_right_index [NODES];
  logic [191:0] node_box [NODES];

  // leaf reads
  logic [2:0]   return_leaf;
  logic         leaf_update;
  logic [2:0]   leaf_number;
  logic [191:0] leaf_box;
  logic         box_update;
  logic [5:0]   box_load [NODES];

  // output
  logic [2:0]   write_index;
  logic         write_take;
  logic         write_last;

  function automatic logic one_leaf(input logic [6:0] mask);
    logic pair;
    pair = 1'b0;
    for (int i = 0; i < 7; i++) begin
      for (int j = i + 1; j < 7; j++) begin
        pair = pair | (mask[i] & mask[j]);
      end
    end
    return !pair;
  endfunction

  // clock gate
  assign enable = rst || (state != IDLE) || (root_written != 2'b00) || pending[parity];

  trb_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (enable),
    .scan_en   (scan_en),
    .gated_clk (gclk)
  );

  // treelet order
  assign start = (state == IDLE) && pending[parity];

  always_ff @(posedge gclk) begin
    if (rst) begin
      pending <= 2'b00;
    end
    else begin
      for (int bank = 0; bank < 2; bank++) begin
        if (root_written[bank]) begin
          pending[bank] <= 1'b1;
        end
        else if (start && (parity == bank[0])) begin
          pending[bank] <= 1'b0;
        end
      end
    end
  end

  // Split lookup. To keep the split store's read path short, the walk always descends into the
  // left part and finds out one cycle later whether that was a single leaf, which then costs an
  // idle lookup. Only right parts of two or more leaves are pushed.
  assign split_rd_bank = parity;
  assign split_rd_mask = lookup_mask;
  assign right_mask = lookup_mask ^ split_rd_split;
  assign internal = !lookup_single && !split_rd_collapse;
  assign push = internal && !one_leaf(right_mask);
  assign walk_done = !internal && (stack_depth == 2'd0);
  assign stack_top = stack_depth - 2'd1;

  // output beat
  assign write_last = write_index == (node_count - 3'd1);
  assign write_take = (state == WRITE) && node_wr_ready;

  // control
  always_ff @(posedge gclk) begin
    if (rst) begin
      state <= IDLE;
      parity <= 1'b0;
      bank_release <= 2'b00;
      emit_release <= 1'b0;
      emit_rd_req <= 1'b0;
      emit_rd_leaf <= 3'd0;
      return_leaf <= 3'd0;
      leaf_update <= 1'b0;
      box_update <= 1'b0;
      write_index <= 3'd0;
    end
    else begin
      bank_release <= 2'b00;
      emit_release <= 1'b0;
      leaf_update <= emit_rd_valid;
      box_update <= leaf_update;

      case (state)
        IDLE: begin
          if (start) begin
            state <= WALK;
          end
        end

        WALK: begin
          if (walk_done) begin
            state <= READ;
            bank_release[parity] <= 1'b1;
            emit_rd_req <= 1'b1;
            emit_rd_leaf <= 3'd0;
            return_leaf <= 3'd0;
          end
        end

        READ: begin
          // one read every other cycle, the pace of the two-step box update
          if (emit_rd_grant) begin
            emit_rd_leaf <= emit_rd_leaf + 3'd1;
            emit_rd_req <= 1'b0;
          end
          else if (emit_rd_leaf != 3'd7) begin
            emit_rd_req <= 1'b1;
          end
          if (emit_rd_valid) begin
            return_leaf <= return_leaf + 3'd1;
          end
          if (box_update && (leaf_number == 3'd6)) begin
            state <= WRITE;
            emit_release <= 1'b1;
            write_index <= 3'd0;
          end
        end

        WRITE: begin
          if (write_take) begin
            write_index <= write_index + 3'd1;
            if (write_last) begin
              state <= IDLE;
              parity <= !parity;
            end
          end
        end
      endcase
    end
  end

  // lookup stage, one split a cycle
  always_ff @(posedge gclk) begin
    if (rst || start) begin
      lookup_mask <= 7'h7F;
      lookup_single <= 1'b0;
      lookup_root <= 1'b1;
      stack_depth <= 2'd0;
      walk_count <= 3'd0;
    end
    else if (state == WALK) begin
      lookup_root <= 1'b0;
      if (internal) begin
        lookup_mask <= split_rd_split;
        lookup_single <= one_leaf(split_rd_split);
        lookup_parent <= walk_count;
        lookup_side <= 1'b0;
        walk_count <= walk_count + 3'd1;
        if (push) begin
          for (int entry = 0; entry < 3; entry++) begin
            if (stack_depth == 2'(entry)) begin
              stack_mask[entry] <= right_mask;
              stack_parent[entry] <= walk_count;
              stack_side[entry] <= 1'b1;
            end
          end
          stack_depth <= stack_depth + 2'd1;
        end
      end
      else if (stack_depth != 2'd0) begin
        for (int entry = 0; entry < 3; entry++) begin
          if (stack_top == 2'(entry)) begin
            lookup_mask <= stack_mask[entry];
            lookup_parent <= stack_parent[entry];
            lookup_side <= stack_side[entry];
          end
        end
        lookup_single <= 1'b0;
        stack_depth <= stack_depth - 2'd1;
      end
    end
  end

  // result stage, one cycle behind the lookup
  always_ff @(posedge gclk) begin
    if (rst) begin
      result_valid <= 1'b0;
    end
    else begin
      result_valid <= (state == WALK) && !lookup_single;
    end
  end

  always_ff @(posedge gclk) begin
    if (state == WALK) begin
      result_internal <= !split_rd_collapse;
      result_collapsed <= split_rd_collapse;
      result_root <= lookup_root;
      result_mask <= lookup_mask;
      result_split <= split_rd_split;
      result_index <= walk_count;
      result_parent <= lookup_parent;
      result_side <= lookup_side;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst || start) begin
      node_count <= 3'd0;
      collapsed_root <= 1'b0;
    end
    else if (result_valid && result_internal) begin
      node_count <= result_index + 3'd1;
    end
    else if (result_valid && result_root) begin
      node_count <= 3'd1;
      collapsed_root <= 1'b1;
    end
  end

  // node table, clocked only by a result; each entry keeps its own condition
  logic table_clk;

  trb_clock_gate u_table_gate (
    .clk       (gclk),
    .enable    (result_valid),
    .scan_en   (scan_en),
    .gated_clk (table_clk)
  );

  always_ff @(posedge table_clk) begin
    for (int node = 0; node < NODES; node++) begin
      if (result_collapsed && result_root) begin
        if (node == 0) begin
          node_mask[node] <= 7'h7F;
        end
      end
      else if (result_internal && (result_index == 3'(node))) begin
        node_mask[node] <= result_mask;
        node_left[node] <= result_split;
        node_left_leaf[node] <= one_leaf(result_split);
        node_right_leaf[node] <= one_leaf(result_mask ^ result_split);
        node_left_index[node] <= 3'd0;
        node_right_index[node] <= 3'd0;
      end
      else if (!result_root && (result_parent == 3'(node))) begin
        if (result_collapsed) begin
          if (result_side) begin
            node_right_leaf[node] <= 1'b1;
          end
          else begin
            node_left_leaf[node] <= 1'b1;
          end
        end
        else begin
          if (result_side) begin
            node_right_index[node] <= result_index;
          end
          else begin
            node_left_index[node] <= result_index;
          end
        end
      end
    end
  end

  // leaf register, clocked only by a leaf return
  logic leaf_clk;

  trb_clock_gate u_leaf_gate (
    .clk       (gclk),
    .enable    (emit_rd_valid),
    .scan_en   (scan_en),
    .gated_clk (leaf_clk)
  );

  always_ff @(posedge leaf_clk) begin
    leaf_box <= leaf_rd_data;
    leaf_number <= return_leaf;
  end

  // Node boxes, loaded from the lowest member leaf and widened by the others. The compare and
  // the load take one cycle each, with the leaf register held in between.
  always_ff @(posedge gclk) begin
    if (leaf_update) begin
      for (int node = 0; node < NODES; node++) begin
        for (int axis = 0; axis < 3; axis++) begin
          box_load[node][axis] <= fp32_less(leaf_box[32*axis +: 32], node_box[node][32*axis +: 32]);
          box_load[node][3 + axis] <= fp32_less(node_box[node][96 + 32*axis +: 32], leaf_box[96 + 32*axis +: 32]);
        end
        if ((node_mask[node] & ((7'd1 << leaf_number) - 7'd1)) == 7'd0) begin
          box_load[node] <= 6'b111111;
        end
        if (((node_mask[node] & (7'd1 << leaf_number)) == 7'd0) || (3'(node) >= node_count)) begin
          box_load[node] <= 6'b000000;
        end
      end
    end
  end

  for (genvar node = 0; node < NODES; node++) begin : gen_node_box
    for (genvar part = 0; part < 6; part++) begin : gen_part
      logic part_clk;

      trb_clock_gate u_clock_gate (
        .clk       (gclk),
        .enable    (box_update && box_load[node][part]),
        .scan_en   (scan_en),
        .gated_clk (part_clk)
      );

      logic [31:0] bound;

      always_ff @(posedge part_clk) begin
        bound <= leaf_box[32*part +: 32];
      end

      assign node_box[node][32*part +: 32] = bound;
    end
  end

  // node beat
  assign node_wr_valid = state == WRITE;

  always_comb begin
    node_wr_data = 256'd0;
    for (int node = 0; node < NODES; node++) begin
      if (write_index == 3'(node)) begin
        node_wr_data[191:0] = node_box[node];
        node_wr_data[198:192] = node_mask[node];
        if (!collapsed_root) begin
          node_wr_data[205:199] = node_left[node];
          node_wr_data[212:206] = node_mask[node] ^ node_left[node];
          node_wr_data[213] = node_left_leaf[node];
          node_wr_data[214] = node_right_leaf[node];
          node_wr_data[220:218] = node_left_index[node];
          node_wr_data[223:221] = node_right_index[node];
        end
      end
    end
    if (!collapsed_root) begin
      node_wr_data[217:215] = write_index;
    end
    node_wr_data[224] = collapsed_root;
    node_wr_data[225] = write_last;
  end

  // assertions wait for the first reset, since the start state is random
  logic checks_on = 1'b0;

  always_ff @(posedge gclk) begin
    if (rst) begin
      checks_on <= 1'b1;
    end
  end

  // split store answers and stack depth
  always_ff @(posedge gclk) begin
    if (checks_on && !rst && (state == WALK) && internal) begin
      assert ((split_rd_split & ~lookup_mask) == 7'd0) else $error("split outside its subset");
      assert (split_rd_split != 7'd0 && split_rd_split != lookup_mask) else $error("empty split part");
      assert ((split_rd_split & lookup_mask & (~lookup_mask + 7'd1)) != 7'd0) else $error("left part misses the lowest leaf");
      assert (!(push && stack_depth == 2'd3)) else $error("walk stack overflow");
    end
    if (!rst) begin
      assert ((root_written & pending) == 2'b00) else $error("root written twice before the walk");
      assert (!(emit_rd_valid && leaf_update)) else $error("leaf returned before the box update");
    end
  end

endmodule
