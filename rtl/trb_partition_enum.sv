// Partition enumerator. It walks the splits of one treelet, size by size and subset by subset,
// issues up to LANES of them per cycle and books a replica write slot for every subset that a
// cycle completes. The decision for issue cycle c is taken in c-3 from counters alone (subset
// index, split index, splits left in the size), the split masks are formed in c-2, and the lane
// address registers load at the end of c-1, the cycle in which the bookings enter the schedule.
module trb_partition_enum #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  input  logic                   areas_done,
  input  logic [1:0]             bank_release,

  // enable of the loop band clock gate
  output logic                   band_enable,

  // split issue to the lanes
  output logic [LANES-1:0]       issue_valid,
  output logic [LANES-1:0][7:0]  issue_addr_p,
  output logic [LANES-1:0][7:0]  issue_addr_s,
  output logic [LANES-1:0]       issue_first,
  output logic [LANES-1:0]       issue_last,

  // write schedule, entry d has its slot d cycles ahead
  output logic [11:0]            sched_valid,
  output logic [11:0][6:0]       sched_mask,
  output logic [11:0]            sched_parity,
  output logic [11:0][2:0]       sched_size,
  output logic [11:0]            sched_leaf,

  // shadow scale sampling, the cycle before a treelet's first leaf operation
  output logic                   scale_sample,
  output logic                   scale_parity
);

  localparam int OFF_BITS = 3;

  typedef enum logic [1:0] {
    MODE_IDLE,
    MODE_LEAF,
    MODE_SPLIT
  } mode_t;

  // Subsets ordered by size, then by mask
  function automatic int popcount7(input int value);
    int count;
    count = 0;
    for (int b = 0; b < 7; b++) begin
      count = count + ((value >> b) & 1);
    end
    return count;
  endfunction

  function automatic logic [127:0][6:0] subset_order();
    logic [127:0][6:0] order;
    int index;
    order = '0;
    index = 0;
    for (int size = 1; size <= 7; size++) begin
      for (int mask = 1; mask < 128; mask++) begin
        if (popcount7(mask) == size) begin
          order[index] = 7'(mask);
          index = index + 1;
        end
      end
    end
    return order;
  endfunction

  localparam logic [127:0][6:0] SUBSET_ORDER = subset_order();

  // Splits of a size, 2^(k-1) - 1 per subset
  function automatic logic [8:0] size_splits(input logic [2:0] size);
    case (size)
      3'd2:    return 9'd21;
      3'd3:    return 9'd105;
      3'd4:    return 9'd245;
      3'd5:    return 9'd315;
      3'd6:    return 9'd217;
      default: return 9'd63;
    endcase
  endfunction

  // Part P of a subset: its lowest leaf plus the split index deposited into the other leaves
  function automatic logic [6:0] split_part(input logic [6:0] subset, input logic [5:0] index);
    logic [6:0] lowest;
    logic [6:0] part;
    logic [2:0] rank;
    logic [7:0] padded;
    padded = {2'b00, index};
    lowest = subset & (~subset + 7'd1);
    part = lowest;
    rank = '0;
    for (int b = 0; b < 7; b++) begin
      if (subset[b] && !lowest[b]) begin
        part[b] = padded[rank];
        rank = rank + 3'd1;
      end
    end
    return part;
  endfunction

  logic unused_scan_en;

  assign unused_scan_en = scan_en;

  // ------------------------------------------------------------------
  // Decision state, for issue cycle c

  mode_t       mode;
  logic        parity;
  logic [2:0]  size;
  logic [6:0]  subset_index;
  logic [5:0]  split_index;
  logic [5:0]  split_left;
  logic [8:0]  size_left;
  logic        size_wait;
  logic [1:0]  bank_busy;
  logic [1:0]  areas_pending;
  logic [11:0] booked;

  // Free slots after max(last booked, c+8)
  logic [1:0] free_slots;
  logic [3:0] first_slot;

  always_comb begin
    if (booked[10]) begin
      free_slots = 2'd1;
      first_slot = 4'd11;
    end
    else if (booked[9]) begin
      free_slots = 2'd2;
      first_slot = 4'd10;
    end
    else begin
      free_slots = 2'd3;
      first_slot = 4'd9;
    end
  end

  // Position of each of the next splits: subsets passed and split index in its subset. The
  // subsets passed come from the splits left in the current subset, a short compare that feeds
  // the decision; the index needs an add but only goes to registers.
  logic [5:0]                       subset_splits;
  logic [LANES:0][OFF_BITS-1:0]     next_offset;
  logic [LANES:0][5:0]              next_index;

  assign subset_splits = 6'((7'd1 << (size - 3'd1)) - 7'd1);

  always_comb begin
    for (int i = 0; i <= LANES; i++) begin
      logic [6:0] position;
      position = 7'(split_index) + 7'(i);
      if (size == 3'd2) begin
        next_offset[i] = OFF_BITS'(i);
        next_index[i] = '0;
      end
      else if (size == 3'd3) begin
        next_offset[i] = OFF_BITS'(7'(i) >= 7'(split_left)) + OFF_BITS'(7'(i) >= 7'(split_left) + 7'd3);
        if (position >= 7'd6) begin
          next_index[i] = 6'(position - 7'd6);
        end
        else if (position >= 7'd3) begin
          next_index[i] = 6'(position - 7'd3);
        end
        else begin
          next_index[i] = 6'(position);
        end
      end
      else begin
        next_offset[i] = OFF_BITS'(7'(i) >= 7'(split_left));
        if (position >= 7'(subset_splits)) begin
          next_index[i] = 6'(position - 7'(subset_splits));
        end
        else begin
          next_index[i] = 6'(position);
        end
      end
    end
  end

  // Longest run of splits whose completions fit the free slots. Both limits grow with the run, so
  // the runs that fit form a thermometer code and the chosen length is one-hot.
  logic       leaf_op;
  logic       tree_start;
  logic       split_allowed;
  logic       bank_wait;
  logic       split_op;
  logic [LANES:1] run_fits;
  logic [LANES:1] take;

  assign tree_start = (mode == MODE_IDLE) && (areas_pending != 2'd0);
  assign leaf_op = tree_start || (mode == MODE_LEAF);
  assign bank_wait = size_wait && (size == 3'd2) && bank_busy[parity];
  assign split_allowed = (mode == MODE_SPLIT) && !booked[0] && !(size_wait && (booked != '0)) && !bank_wait;

  always_comb begin
    for (int n = 1; n <= LANES; n++) begin
      run_fits[n] = (9'(n) <= size_left) && (next_offset[n] <= OFF_BITS'(free_slots));
    end
    for (int n = 1; n <= LANES; n++) begin
      take[n] = split_allowed && run_fits[n] && ((n == LANES) || !run_fits[(n % LANES) + 1]);
    end
  end

  assign split_op = take != '0;

  // Next walk state for each run length, from the counters alone, then picked by the run
  logic [OFF_BITS-1:0] completions;
  logic [6:0]          subset_after;
  logic [5:0]          index_after;
  logic [5:0]          left_after;
  logic [8:0]          size_left_after;
  logic                size_done;

  always_comb begin
    completions = leaf_op ? OFF_BITS'(1) : '0;
    subset_after = '0;
    index_after = '0;
    left_after = '0;
    size_left_after = '0;
    size_done = 1'b0;
    for (int n = 1; n <= LANES; n++) begin
      if (take[n]) begin
        completions = completions | next_offset[n];
        subset_after = subset_after | (subset_index + 7'(next_offset[n]));
        index_after = index_after | next_index[n];
        left_after = left_after | (subset_splits - next_index[n]);
        size_left_after = size_left_after | (size_left - 9'(n));
        size_done = size_done | (size_left == 9'(n));
      end
    end
  end

  // Booking bitmap, shifted to the next issue cycle
  logic [11:1] new_bookings;

  always_comb begin
    new_bookings = '0;
    for (int q = 0; q < 3; q++) begin
      if ((OFF_BITS'(q) < completions) && (first_slot + 4'(q) <= 4'd11)) begin
        new_bookings[first_slot + 4'(q)] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      booked <= '0;
    end
    else begin
      booked <= {1'b0, booked[11:1] | new_bookings};
    end
  end

  // Walk state
  always_ff @(posedge clk) begin
    if (rst) begin
      mode <= MODE_IDLE;
      parity <= 1'b0;
      size <= 3'd1;
      subset_index <= '0;
      split_index <= '0;
      split_left <= '0;
      size_left <= '0;
      size_wait <= 1'b0;
    end
    else if (leaf_op) begin
      if (tree_start) begin
        subset_index <= 7'd1;
        mode <= MODE_LEAF;
      end
      else if (subset_index == 7'd6) begin
        subset_index <= 7'd7;
        mode <= MODE_SPLIT;
        size <= 3'd2;
        split_index <= '0;
        split_left <= 6'd1;
        size_left <= size_splits(3'd2);
        size_wait <= 1'b1;
      end
      else begin
        subset_index <= subset_index + 7'd1;
      end
    end
    else if (split_op) begin
      subset_index <= subset_after;
      split_index <= index_after;
      split_left <= left_after;
      size_left <= size_left_after;
      size_wait <= 1'b0;
      if (size_done) begin
        split_index <= '0;
        if (size == 3'd7) begin
          mode <= MODE_IDLE;
          parity <= !parity;
          size <= 3'd1;
        end
        else begin
          size <= size + 3'd1;
          split_left <= 6'((7'd1 << size) - 7'd1);
          size_left <= size_splits(size + 3'd1);
          size_wait <= 1'b1;
        end
      end
    end
  end

  // Split banks and areas
  logic [1:0] bank_claim;

  assign bank_claim = (split_op && size_wait && (size == 3'd2)) ? (parity ? 2'b10 : 2'b01) : 2'b00;

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_busy <= '0;
      areas_pending <= '0;
    end
    else begin
      bank_busy <= (bank_busy & ~bank_release) | bank_claim;
      areas_pending <= areas_pending + 2'(areas_done) - 2'(tree_start);
    end
  end

  // Masks of the next LANES subsets, looked up beside the decision
  logic [6:0]            window_base;
  logic [LANES-1:0][6:0] window_next;

  assign window_base = tree_start ? 7'd0 : subset_index;

  always_comb begin
    for (int q = 0; q < LANES; q++) begin
      window_next[q] = SUBSET_ORDER[window_base + 7'(q)];
    end
  end

  // Decision registers
  logic                          dec_split;
  logic                          dec_leaf;
  logic                          dec_start;
  logic [LANES-1:0]              dec_lane;
  logic [LANES-1:0][OFF_BITS-1:0] dec_offset;
  logic [LANES-1:0][5:0]         dec_index;
  logic [LANES-1:0]              dec_first;
  logic [LANES-1:0]              dec_last;
  logic [LANES-1:0][6:0]         dec_window;
  logic [2:0]                    dec_size;
  logic                          dec_parity;
  logic [OFF_BITS-1:0]           dec_completions;
  logic [3:0]                    dec_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      dec_split <= 1'b0;
      dec_leaf <= 1'b0;
      dec_start <= 1'b0;
      dec_lane <= '0;
    end
    else begin
      dec_split <= split_op;
      dec_leaf <= leaf_op;
      dec_start <= tree_start;
      for (int i = 0; i < LANES; i++) begin
        dec_lane[i] <= split_allowed && run_fits[i + 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (leaf_op || split_op) begin
      dec_window <= window_next;
      dec_size <= leaf_op ? 3'd1 : size;
      dec_parity <= parity;
      dec_completions <= completions;
      dec_slot <= first_slot;
      for (int i = 0; i < LANES; i++) begin
        dec_offset[i] <= next_offset[i];
        dec_index[i] <= next_index[i];
        dec_first[i] <= next_index[i] == '0;
        dec_last[i] <= next_index[i] == subset_splits - 6'd1;
      end
    end
  end

  // ------------------------------------------------------------------
  // Split masks, cycle c-2

  logic [LANES-1:0]      gen_lane;
  logic [LANES-1:0][7:0] gen_addr_p;
  logic [LANES-1:0][7:0] gen_addr_s;
  logic [LANES-1:0]      gen_first;
  logic [LANES-1:0]      gen_last;
  logic [2:0]            gen_book;
  logic [2:0][6:0]       gen_book_mask;
  logic [3:0]            gen_book_slot;
  logic [2:0]            gen_book_size;
  logic                  gen_parity;
  logic                  gen_leaf;
  logic                  gen_start;

  always_ff @(posedge clk) begin
    if (rst) begin
      gen_lane <= '0;
      gen_book <= '0;
      gen_start <= 1'b0;
    end
    else begin
      gen_lane <= dec_lane;
      for (int q = 0; q < 3; q++) begin
        gen_book[q] <= (dec_split || dec_leaf) && (OFF_BITS'(q) < dec_completions);
      end
      gen_start <= dec_start;
    end
  end

  logic [LANES-1:0][6:0] lane_subset;
  logic [LANES-1:0][6:0] lane_part;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      lane_subset[i] = '0;
      for (int q = 0; q < LANES; q++) begin
        if (dec_offset[i] == OFF_BITS'(q)) begin
          lane_subset[i] = dec_window[q];
        end
      end
      lane_part[i] = split_part(lane_subset[i], dec_index[i]);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < LANES; i++) begin
      if (dec_lane[i]) begin
        gen_addr_p[i] <= {dec_parity, lane_part[i]};
        gen_addr_s[i] <= {dec_parity, lane_subset[i] & ~lane_part[i]};
        gen_first[i] <= dec_first[i];
        gen_last[i] <= dec_last[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (dec_split || dec_leaf) begin
      for (int q = 0; q < 3; q++) begin
        gen_book_mask[q] <= dec_window[q % LANES];
      end
      gen_book_slot <= dec_slot;
      gen_book_size <= dec_size;
      gen_parity <= dec_parity;
      gen_leaf <= dec_leaf;
    end
  end

  assign issue_valid = gen_lane;
  assign issue_addr_p = gen_addr_p;
  assign issue_addr_s = gen_addr_s;
  assign issue_first = gen_first;
  assign issue_last = gen_last;

  assign scale_sample = gen_start;
  assign scale_parity = gen_parity;

  // ------------------------------------------------------------------
  // Write schedule, bookings enter in cycle c-1

  logic [11:0]      sched_valid_q;
  logic [11:0][6:0] sched_mask_q;
  logic [11:0]      sched_parity_q;
  logic [11:0][2:0] sched_size_q;
  logic [11:0]      sched_leaf_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      sched_valid_q <= '0;
    end
    else begin
      sched_valid_q <= {1'b0, sched_valid_q[11:1]};
      for (int q = 0; q < 3; q++) begin
        if (gen_book[q]) begin
          sched_valid_q[gen_book_slot + 4'(q)] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int d = 0; d < 11; d++) begin
      sched_mask_q[d] <= sched_mask_q[d + 1];
      sched_parity_q[d] <= sched_parity_q[d + 1];
      sched_size_q[d] <= sched_size_q[d + 1];
      sched_leaf_q[d] <= sched_leaf_q[d + 1];
    end
    for (int q = 0; q < 3; q++) begin
      if (gen_book[q]) begin
        sched_mask_q[gen_book_slot + 4'(q)] <= gen_book_mask[q];
        sched_parity_q[gen_book_slot + 4'(q)] <= gen_parity;
        sched_size_q[gen_book_slot + 4'(q)] <= gen_book_size;
        sched_leaf_q[gen_book_slot + 4'(q)] <= gen_leaf;
      end
    end
  end

  assign sched_valid = sched_valid_q;
  assign sched_mask = sched_mask_q;
  assign sched_parity = sched_parity_q;
  assign sched_size = sched_size_q;
  assign sched_leaf = sched_leaf_q;

  // ------------------------------------------------------------------
  // Band clock enable. The split phase keeps the band running, and the schedule covers every
  // operation in flight after the last split: a treelet's last split books the root's slot, which
  // lies after the min tree has taken that split's sum.

  assign band_enable = rst || areas_done || (bank_release != '0) || leaf_op || (mode == MODE_SPLIT && !bank_wait) || dec_split || dec_leaf || (gen_lane != '0) || (gen_book != '0) || gen_start || (sched_valid_q != '0);

  // assertions wait for the first reset, since the start state is random
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_on <= 1'b1;
    end
  end

  // Booked cycles carry no reads, and a booking never lands on a booked slot
  always_ff @(posedge clk) begin
    if (checks_on && !rst) begin
      assert (!((gen_lane != '0) && sched_valid_q[1]))
        else $error("enumerator: split issued in a write slot");
      for (int q = 0; q < 3; q++) begin
        if (gen_book_slot + 4'(q) < 4'd11) begin
          assert (!(gen_book[q] && sched_valid_q[gen_book_slot + 4'(q) + 4'd1]))
            else $error("enumerator: slot booked twice");
        end
      end
    end
  end

endmodule
