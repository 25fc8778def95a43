// Subset bounds and areas. A treelet is taken from the leaf queue once a half of the area table
// is free, and its seven leaf boxes are loaded into registers as total-order keys. Masks 1 to 127
// then enter a fixed pipeline (masked min/max trees, extents, products, sums) one per cycle, and
// the areas collect in a FIFO that the top drains into the area table. A mask is issued only when
// the FIFO has room for every area in flight, so the pipeline never stalls.
module trb_subset_bounds (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         rst,

  // Leaf queue
  input  logic         bounds_avail,
  output logic         bounds_take,
  output logic         bounds_rd_req,
  output logic [2:0]   bounds_rd_leaf,
  input  logic         bounds_rd_grant,
  input  logic         bounds_rd_valid,
  input  logic [191:0] leaf_rd_data,

  // Area table
  output logic         area_wr_valid,
  output logic [7:0]   area_wr_addr,
  output logic [31:0]  area_wr_data,
  input  logic         area_wr_pop,
  input  logic         area_release,

  // Enumerator
  output logic         areas_done
);

  import trb_pkg::*;

  localparam int FIFO_DEPTH = 16;
  localparam int PIPE_DEPTH = 13;

  typedef enum logic [1:0] {
    IDLE,
    LOAD,
    ISSUE
  } state_t;

  // Clock gate
  logic gclk;
  logic gate_enable;
  logic start;
  logic issue;
  logic pop;

  state_t     state;
  logic [1:0] free_halves;
  logic [4:0] reserved;

  assign gate_enable = rst || start || (state != IDLE) || (reserved != 5'd0)
                    || area_release || areas_done;

  trb_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (gate_enable),
    .scan_en   (scan_en),
    .gated_clk (gclk)
  );

  // Treelet control
  logic [2:0] req_leaf;
  logic [2:0] recv_leaf;
  logic [6:0] next_mask;

  assign start = (state == IDLE) && bounds_avail && (free_halves != 2'd0);
  assign issue = (state == ISSUE) && (reserved != 5'(FIFO_DEPTH));

  always_ff @(posedge gclk) begin
    if (rst) begin
      state         <= IDLE;
      bounds_rd_req <= 1'b0;
      req_leaf      <= 3'd0;
      recv_leaf     <= 3'd0;
      next_mask     <= 7'd1;
      bounds_take   <= 1'b0;
    end else begin
      bounds_take <= 1'b0;

      case (state)
        IDLE: begin
          if (start) begin
            state         <= LOAD;
            bounds_rd_req <= 1'b1;
            req_leaf      <= 3'd0;
            recv_leaf     <= 3'd0;
          end
        end

        LOAD: begin
          if (bounds_rd_req && bounds_rd_grant) begin
            req_leaf <= req_leaf + 3'd1;
            if (req_leaf == 3'd6) begin
              bounds_rd_req <= 1'b0;
            end
          end
          if (bounds_rd_valid) begin
            recv_leaf <= recv_leaf + 3'd1;
            if (recv_leaf == 3'd6) begin
              state       <= ISSUE;
              next_mask   <= 7'd1;
              bounds_take <= 1'b1;
            end
          end
        end

        // ISSUE
        default: begin
          if (issue) begin
            next_mask <= next_mask + 7'd1;
            if (next_mask == 7'd127) begin
              state <= IDLE;
            end
          end
        end
      endcase
    end
  end

  assign bounds_rd_leaf = req_leaf;

  // Free halves of the area table
  always_ff @(posedge gclk) begin
    if (rst) begin
      free_halves <= 2'd2;
    end else if (start && !area_release) begin
      free_halves <= free_halves - 2'd1;
    end else if (area_release && !start) begin
      free_halves <= free_halves + 2'd1;
    end
  end

  // Leaf registers, held as order keys, one clock gate per leaf
  logic [191:0] leaf_key [7];

  for (genvar leaf = 0; leaf < 7; leaf++) begin : gen_leaf
    logic leaf_clk;
    logic leaf_load;

    assign leaf_load = (state == LOAD) && bounds_rd_valid && (recv_leaf == 3'(leaf));

    trb_clock_gate u_clock_gate (
      .clk       (gclk),
      .enable    (leaf_load),
      .scan_en   (scan_en),
      .gated_clk (leaf_clk)
    );

    logic [191:0] key;

    always_ff @(posedge leaf_clk) begin
      for (int c = 0; c < 6; c++) begin
        key[32*c +: 32] <= fp32_key(leaf_rd_data[32*c +: 32]);
      end
    end

    assign leaf_key[leaf] = key;
  end

  // Mask register and valid pipeline
  logic [6:0]            mask;
  logic [PIPE_DEPTH-1:0] in_flight;

  always_ff @(posedge gclk) begin
    if (issue) begin
      mask <= next_mask;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      in_flight <= '0;
    end else begin
      in_flight <= {in_flight[PIPE_DEPTH-2:0], issue};
    end
  end

  // Pipeline clock gates. A stage is clocked only when the mask ahead of it is in flight, and the
  // data of the other stages is never read.
  logic tree_clk;
  logic bound_clk;
  logic extent_clk;
  logic [1:0] face_zx_clk;

  trb_clock_gate u_tree_gate (
    .clk       (gclk),
    .enable    (in_flight[0]),
    .scan_en   (scan_en),
    .gated_clk (tree_clk)
  );

  trb_clock_gate u_bound_gate (
    .clk       (gclk),
    .enable    (in_flight[1]),
    .scan_en   (scan_en),
    .gated_clk (bound_clk)
  );

  trb_clock_gate u_extent_gate (
    .clk       (gclk),
    .enable    (in_flight[4]),
    .scan_en   (scan_en),
    .gated_clk (extent_clk)
  );

  for (genvar delay = 0; delay < 2; delay++) begin : gen_face_zx_gate
    trb_clock_gate u_clock_gate (
      .clk       (gclk),
      .enable    (in_flight[8 + delay]),
      .scan_en   (scan_en),
      .gated_clk (face_zx_clk[delay])
    );
  end

  // Masked trees, first two levels. Coordinate c < 3 is a minimum, c >= 3 a maximum. The first
  // compares work on the unmasked keys so that the mask fan-out runs beside them; a pair with
  // no member in the mask gives the key that never wins.
  logic [31:0] leaf_coord [6][7];
  logic [31:0] level1 [6][4];
  logic [31:0] level2 [6][2];
  logic [31:0] no_member [6];
  logic        first_less [6][3];

  always_comb begin
    for (int c = 0; c < 6; c++) begin
      no_member[c] = (c < 3) ? 32'hFFFF_FFFF : 32'h0000_0000;
      for (int i = 0; i < 7; i++) begin
        leaf_coord[c][i] = leaf_key[i][32*c +: 32];
      end
      for (int j = 0; j < 3; j++) begin
        first_less[c][j] = (leaf_coord[c][2*j] < leaf_coord[c][2*j+1]);
        if (mask[2*j] && (!mask[2*j+1] || (first_less[c][j] == (c < 3)))) begin
          level1[c][j] = leaf_coord[c][2*j];
        end else if (mask[2*j+1]) begin
          level1[c][j] = leaf_coord[c][2*j+1];
        end else begin
          level1[c][j] = no_member[c];
        end
      end
      level1[c][3] = mask[6] ? leaf_coord[c][6] : no_member[c];
      for (int j = 0; j < 2; j++) begin
        if ((level1[c][2*j] < level1[c][2*j+1]) == (c < 3)) begin
          level2[c][j] = level1[c][2*j];
        end else begin
          level2[c][j] = level1[c][2*j+1];
        end
      end
    end
  end

  logic [31:0] tree_q [6][2];

  always_ff @(posedge tree_clk) begin
    tree_q <= level2;
  end

  // Last tree level, back to bit patterns
  logic [31:0] bound [6];
  logic [31:0] bound_q [6];

  always_comb begin
    for (int c = 0; c < 6; c++) begin
      logic [31:0] winner;
      if ((tree_q[c][0] < tree_q[c][1]) == (c < 3)) begin
        winner = tree_q[c][0];
      end else begin
        winner = tree_q[c][1];
      end
      bound[c] = winner[31] ? {1'b0, winner[30:0]} : ~winner;
    end
  end

  always_ff @(posedge bound_clk) begin
    bound_q <= bound;
  end

  // Extents, max - min
  logic [31:0] extent [3];

  for (genvar axis = 0; axis < 3; axis++) begin : gen_extent
    trb_fp32_add u_sub (
      .clk     (gclk),
      .scan_en (scan_en),
      .load    (in_flight[3:2]),
      .a       (bound_q[axis+3]),
      .b       ({!bound_q[axis][31], bound_q[axis][30:0]}),
      .sum     (extent[axis])
    );
  end

  // An extent that is negative, -0 or NaN counts as +0
  logic [31:0] extent_q [3];

  always_ff @(posedge extent_clk) begin
    for (int axis = 0; axis < 3; axis++) begin
      if (extent[axis][31] || ((extent[axis][30:23] == 8'hFF) && (extent[axis][22:0] != 23'd0))) begin
        extent_q[axis] <= 32'd0;
      end else begin
        extent_q[axis] <= extent[axis];
      end
    end
  end

  // Products dx*dy, dy*dz, dz*dx
  logic [31:0] face [3];

  for (genvar axis = 0; axis < 3; axis++) begin : gen_face
    trb_fp32_mul u_mul (
      .clk     (gclk),
      .scan_en (scan_en),
      .load    (in_flight[7:5]),
      .a       (extent_q[axis]),
      .b       (extent_q[(axis+1)%3]),
      .product (face[axis])
    );
  end

  // (xy + yz) + zx
  logic [31:0] face_sum;
  logic [31:0] face_zx_d1;
  logic [31:0] face_zx_d2;
  logic [31:0] area;

  trb_fp32_add u_add_first (
    .clk     (gclk),
    .scan_en (scan_en),
    .load    (in_flight[9:8]),
    .a       (face[0]),
    .b       (face[1]),
    .sum     (face_sum)
  );

  always_ff @(posedge face_zx_clk[0]) begin
    face_zx_d1 <= face[2];
  end

  always_ff @(posedge face_zx_clk[1]) begin
    face_zx_d2 <= face_zx_d1;
  end

  trb_fp32_add u_add_second (
    .clk     (gclk),
    .scan_en (scan_en),
    .load    (in_flight[11:10]),
    .a       (face_sum),
    .b       (face_zx_d2),
    .sum     (area)
  );

  // Area FIFO
  logic [31:0] fifo_data [FIFO_DEPTH];
  logic [3:0]  write_ptr;
  logic [3:0]  read_ptr;
  logic [4:0]  fill;
  logic        write;
  logic [6:0]  head_mask;
  logic        head_parity;

  assign write = in_flight[PIPE_DEPTH-1];
  assign pop   = area_wr_pop && area_wr_valid;

  for (genvar entry = 0; entry < FIFO_DEPTH; entry++) begin : gen_fifo_entry
    logic entry_clk;

    trb_clock_gate u_clock_gate (
      .clk       (gclk),
      .enable    (write && (write_ptr == 4'(entry))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    logic [31:0] data;

    always_ff @(posedge entry_clk) begin
      data <= area;
    end

    assign fifo_data[entry] = data;
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      write_ptr   <= 4'd0;
      read_ptr    <= 4'd0;
      fill        <= 5'd0;
      reserved    <= 5'd0;
      head_mask   <= 7'd1;
      head_parity <= 1'b0;
      areas_done  <= 1'b0;
    end else begin
      if (write) begin
        write_ptr <= write_ptr + 4'd1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 4'd1;
        if (head_mask == 7'd127) begin
          head_mask   <= 7'd1;
          head_parity <= !head_parity;
        end else begin
          head_mask <= head_mask + 7'd1;
        end
      end
      fill       <= fill + 5'(write) - 5'(pop);
      reserved   <= reserved + 5'(issue) - 5'(pop);
      areas_done <= pop && (head_mask == 7'd127);
    end
  end

  assign area_wr_valid = (fill != 5'd0);
  assign area_wr_addr  = {head_parity, head_mask};
  assign area_wr_data  = fifo_data[read_ptr];

  // assertions wait for the first reset, since the start state is random
  logic checks_on = 1'b0;

  always_ff @(posedge gclk) begin
    if (rst) begin
      checks_on <= 1'b1;
    end
  end

  always_ff @(posedge gclk) begin
    if (checks_on && !rst) begin
      assert (!(write && (fill == 5'(FIFO_DEPTH)))) else $error("area FIFO overflow");
      assert (!(area_wr_pop && !area_wr_valid)) else $error("area FIFO popped while empty");
      assert (!(area_release && !start && (free_halves == 2'd2))) else $error("area half released twice");
    end
  end

endmodule
