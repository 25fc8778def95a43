==========================
Javari-TRB specification
==========================

Javari-TRB is the treelet-restructuring unit of the GPU's acceleration-structure engine. It takes
treelets of seven leaves cut from a fast linear BVH build and returns, for each, the tree over those
seven leaves with the lowest surface-area cost. Twelve copies sit in the GPU, one per graphics
cluster. This document is the design: what each unit does, cycle by cycle where it matters, and the
sizes and margins that follow. The ports, registers and formats are in *Javari-TRB interface*.

The block is one flat level (``javari_trb``) in ASAP7. It is closed at 820 MHz for the A0 stepping
and taken to 850 MHz for B0 by a timing ECO, so the RTL is pipelined for 850 MHz (1.1765 ns) from
the start. Release 3.0 adds a third speed grade, C0 at 900 MHz (1.1111 ns), by a timing ECO on
B0's database.

How it works
============

For every non-empty subset S of the seven leaves we need its bounding box and its area A(S). The
best tree over S either keeps S as one leaf, at a cost of ``COLLAPSE_SCALE[|S|] * A(S)``, or splits
S into two parts P and S-P and pays A(S) for the new node plus the best costs of the two parts. We
compute the cost of every subset in order of size, smallest first, so that the costs of the parts
are always known. A single leaf always stays a leaf, at a cost of ``COLLAPSE_SCALE[1] * A({i})``.

There are 127 subsets. A subset of k leaves has 2^(k-1) - 1 splits, counting each pair {P, S-P}
once by letting P hold the lowest leaf of S. That gives 966 splits per treelet (21, 105, 245, 315,
217 and 63 for sizes 2 to 7). Each split needs two cost reads and one FP32 add, and each subset
needs one min over its splits, one add, one multiply, one compare and one cost write.

The data flow is:

1. The leaf queue (``trb_leaf_queue``) stores the seven beats of each treelet in a 64x256 SRAM
   (nine treelet slots of seven words) and keeps them until the emitter has read them.
2. The subset-bounds unit (``trb_subset_bounds``) reads the seven leaf boxes into registers and
   forms the box and area of one subset per cycle, masks 1 to 127 in order. It writes the areas into
   the area table (256x32 SRAM, address = treelet parity and mask) one treelet ahead of the search.
3. The partition enumerator (``trb_partition_enum``) issues up to ``LANES`` splits a cycle and keeps
   the write schedule of the cost tables.
4. Each cost lane (``trb_cost_lane``) reads c(P) and c(S-P) from its own two cost-table replicas
   (256x32 SRAMs, address = parity and mask) and adds them.
5. The min-cost tree (``trb_min_tree``) keeps the cheapest split of each subset.
6. Finalize (``trb_finalize``) computes the collapse cost, picks the cheaper of split and collapse,
   and writes the cost to every replica in one cycle. The chosen split and a collapse flag go to the
   split store (``trb_split_store``), which holds them in flops, one bank per treelet parity.
7. The topology emitter (``trb_topology_emitter``) walks the chosen splits from the root, reads the
   seven leaf boxes again from the leaf queue to form each node's box, and writes one beat per
   internal node into the node queue (``trb_node_queue``, 64x256 SRAM), which feeds the node port.

The register block (``trb_axil_regs``) holds the seven collapse scales on ``axil_clk``; the
counters (``trb_counters``) run on ``clk``. The clock divider, reset synchronisers and clock gates
are ``trb_clock_divider``, ``trb_reset_sync`` and ``trb_clock_gate``. The SRAMs are instantiated
through ``trb_sram_256x32`` and ``trb_sram_64x256``.

Arithmetic
==========

The model and the RTL agree bit for bit, so every operation and its order is fixed here.

FP32 add and multiply
---------------------

Both give the IEEE binary32 result rounded to nearest, ties to even, with these exceptions:

* A subnormal input is read as a zero of the same sign.
* The exact result is rounded to 24 significant bits as if the exponent range were unbounded
  below. If the rounded magnitude is below 2^-126, the result is a zero of the result's sign. If it
  is 2^128 or more, the result is an infinity of that sign.
* Any NaN result, including one from a NaN input, is the quiet NaN 0x7FC0_0000.
* A flushed result keeps the sign of the exact result (1.5 x 2^-126 - 2^-126 gives +0, the reverse
  -0); an exact zero from cancellation is +0. Flushing is decided after rounding, so a product just
  below 2^-126 that rounds up to 2^-126 is kept. A subnormal times infinity is NaN, since the
  subnormal is read as zero.
* The usual signed-zero rules hold: x + (-x) = +0, (-0) + (-0) = -0, and a product's sign is the
  exclusive or of the input signs. Infinity minus infinity and zero times infinity are NaN.

Subtraction is an add with the sign of the second input inverted. ``trb_fp32_add`` has a latency
of two cycles and ``trb_fp32_mul`` of three; both take new inputs every cycle.

Order
-----

Minimum, maximum and every cost comparison use the total order of the bit patterns, with no
arithmetic: -NaN (largest payload first) < -inf < negative numbers < -0 < +0 < positive numbers
< +inf < +NaN. In hardware this is an unsigned compare of a key, where the key of a negative value
is its bitwise inverse and the key of a positive value has its top bit set. Box bounds are taken
as they arrive, subnormals and NaNs included.

Subset area
-----------

For a subset S the box is the least of the members' minimums and the greatest of their maximums,
per axis. The extents are ``dx = max_x - min_x`` and so on. An extent that is negative, -0 or NaN
is taken as +0, so an inverted box has zero extent on that axis. The area is

``A(S) = (dx*dy + dy*dz) + dz*dx``

with the three products formed first, then the two sums in that order. This is half the surface
area, which only scales every cost. An infinite extent gives an infinite area, or NaN where it
meets a zero extent. NaN costs sort above every number, so a NaN subset is chosen only where every
choice is NaN. A +NaN maximum or -NaN minimum wins the union and so zeroes that extent for every
subset that holds the leaf, while a +NaN minimum or -NaN maximum affects only its own leaf. Every
split of an infinite-area subset costs infinity, and the split kept is still the one whose parts
have the least sum.

Cost
----

* Single leaf: ``c({i}) = COLLAPSE_SCALE[1] * A({i})``.
* Split sum of P and S-P: ``c(P) + c(S-P)``.
* Best split: the split with the least sum. On equal sums (equal bit patterns) the split enumerated
  first wins. Splits of S are enumerated with P over the subsets of S that hold its lowest leaf, P
  not equal to S, in increasing order of P as a 7-bit number.
* Split cost: ``A(S) + best``. Collapse cost: ``COLLAPSE_SCALE[|S|] * A(S)``.
* ``c(S)`` is the collapse cost if it is less than the split cost, and the split cost otherwise,
  so a tie keeps the split. The collapse flag of S records which.

Every treelet uses one set of scales, sampled when its first leaf cost is issued (see *Cost
constants*).

Output
------

The emitter starts from the root (mask 0x7F). If the root's collapse flag is set, it sends one
beat marked as a collapsed root. Otherwise it sends the root's node and walks its children in
preorder, left (the part P that holds the lowest leaf) before right. A child is a leaf when it has
one leaf or its collapse flag is set; otherwise it is an internal node and gets the next index.
The beat formats and a worked example are in *Javari-TRB interface*.

The cost loop
=============

Timing of one split
-------------------

A subset's cost must be readable by every lane at most 12 cycles after its last split is issued,
because subsets of the next size read it. Cycles are counted from the one in which the split's
addresses sit in the address registers beside the replicas (cycle 0). A register named "at the end
of cycle n" is loaded by the clock edge that ends cycle n.

.. list-table::
   :header-rows: 1

   * - cycle
     - what happens
   * - 0
     - address registers beside each lane's replicas hold P and S-P; the replicas sample them at the end of the cycle
   * - 1
     - replica read (218 ps, 240 ps with the typical-view derate); lane read registers at the end
   * - 2, 3
     - FP32 add of the two costs, sum registered at the end of 3
   * - 4
     - min-cost tree over the lanes and the running minimum, registered at the end
   * - 5, 6
     - finalize add, ``A(S) + best``
   * - 7
     - compare with the collapse cost, which was formed while the splits were searched
   * - 8
     - transport to the write registers in every lane tile
   * - 9 to 11
     - replica write: the write registers hold the cost, and the replicas write at the end of the cycle (the booked slot)
   * - 10 to 12
     - readable: a split issued in this cycle reads the new cost

The plan uses ten cycles and keeps two for the wait on a booked slot. Finalize adds a fixed delay
of 0 to 2 cycles between the min tree and its add, so that its result reaches the write registers
exactly at the end of the cycle before the booked slot (call the slot cycle w: finalize adds in
w-4 and w-3, compares in w-2 and the write registers load at the end of w-1).

Write slots
-----------

The replicas are single-port, so a write takes the cycle from every lane: no split is issued in a
write cycle. Only one subset can be written per cycle, and an issue cycle can complete several
subsets (at size 2 every split completes one). The enumerator therefore books a write slot for every
subset that a cycle completes:

* Bookings are made in the cycle before the issue cycle c, and lie in {c+9, c+10, c+11}.
* Bookings are strictly increasing: each new slot lies after the last one booked. The free slots are
  therefore all cycles after max(last booked, c+8) up to c+11.
* In an issue cycle the enumerator issues the longest run of the next splits, at most ``LANES`` and
  all of one size, in which the number of subsets completed does not exceed the free slots. A split
  that does not complete its subset needs no slot.
* No split is issued in a booked cycle.

The schedule is a shift register of twelve entries, one per coming cycle, each with the subset
(mask, parity, size) and whether it is a leaf cost. The entry's distance is the number of cycles
until its slot. At distance 8 the area of S is read (the area-table port registers load at the end
of that cycle, so the macro reads at distance 7 and the area is registered at distance 6). The
collapse multiply takes the three cycles after that, and finalize takes the min tree's result for
S at distance 4.

An assertion in the RTL (``trb_loop_check``) watches the issue registers and the replica write port
and fails the simulation if any subset is written later than 11 cycles after its last split was
issued, or out of order. It holds no logic that synthesis keeps.

Leaf costs
----------

The seven leaf costs of a treelet are issued as leaf operations, one per cycle, leaves 0 to 6. A
leaf operation reads no replica, issues no split, and books one slot like a completing subset.
Finalize writes ``COLLAPSE_SCALE[1] * A({i})`` for it. Nothing goes to the split store.

Order of sizes and treelets
---------------------------

Within a treelet, sizes run 1 to 7. The first split of size k+1 is issued no earlier than the cycle
after the last slot of size k, so every cost of size k is readable. A treelet's leaf operations
may begin in the cycle after the last split of the previous treelet, since the tables are two
treelets deep (address bit 7 is the treelet parity). They also need:

* the treelet's areas to be in the area table (the bounds unit has finished it), and
* for its first split (size 2), the split-store bank of its parity to have been released by the
  emitter, so that a long output stall can never let a search overwrite splits that the emitter
  still has to read.

Schedule count
--------------

The reference model's schedule counter (``model/trb_schedule.py``, which takes the lane counts as
arguments) applies these rules slot by slot. Read cycles are the cycles that issue splits of the
size. The cycles of a size run from its first issue to the cycle in which its last cost is
readable, and those of the leaf costs from the cycle in which the previous root is readable, since
the leaf operations overlap the root. At four and five lanes it gives:

.. list-table::
   :header-rows: 1

   * - subset size
     - read cycles, four lanes
     - cycles, four lanes
     - read cycles, five lanes
     - cycles, five lanes
   * - 1 (leaf costs)
     - 0
     - 7
     - 0
     - 7
   * - 2
     - 17
     - 39
     - 17
     - 39
   * - 3
     - 28
     - 71
     - 28
     - 71
   * - 4
     - 62
     - 103
     - 49
     - 88
   * - 5
     - 79
     - 106
     - 63
     - 90
   * - 6
     - 55
     - 70
     - 44
     - 58
   * - 7
     - 16
     - 25
     - 13
     - 22
   * - per treelet in steady state
     -
     - 421
     -
     - 375

The sizes follow one another, and the next treelet's leaf costs overlap the root, so the treelet
takes the sum of the column, 421 cycles at four lanes. That leaves 59 of the required 480 cycles for
stalls on the area table and the changeover. At three lanes the same count gives 491, which misses
480, and at five lanes 375. Sizes 2 and 3 take the same time at four and five lanes because the
write port limits them, not the lanes. Every subset needs a slot of its own, a size-2 split
completes its subset, and a size-3 subset has only three splits. The testbench's workload run
measures the real figure (``FIGURE treelet_cycles``).

The loop at five lanes
----------------------

The five-lane derivative (``javari_trb5``) is the same RTL at ``LANES`` = 5, and it computes the
same function bit for bit. The enumerator applies the same rules with runs of up to five splits, so
runs still pack across subset boundaries and a subset continues into the next issue cycle wherever
its splits run out of lanes. At size 4, for example, the first cycle issues splits 0 to 4 of subset
0x0F, and the next issues its splits 5 and 6 on lanes 0 and 1 and splits 0 to 2 of 0x17 on lanes 2
to 4. The root's 63 splits take 13 cycles instead of 16.

The min-cost tree compares every pair of the five lane sums at once (ten compares) and each sum with
the running minimum (five more), all in cycle 4. Each lane's win is an AND of at most five of those
results, and the winner of each subset reaches the running register and the FIFO through an AND-OR
of six sources (five lanes and the running minimum), registered at the end of cycle 4 as at four
lanes. There is thus a single compare in series at any lane count. The fifth lane adds five
comparators and one more load on each sum and on the running minimum, but no stage, so the cycle-4
budget of the timing table holds.

The tie rule does not depend on where a split lands. A lane wins only if it is strictly less than
every earlier lane of its subset and than the running minimum, so a tie between lane 4 of one cycle
and lane 0 of the next is kept by the running minimum, which holds the earlier split. The FIFO stays
at three entries because the slots bound it, not the lanes. A subset enters it at the end of cycle 4
of its last split and leaves at distance 4 of its slot, and at most three slots fall in that window.

Finalize sends every cost to the write registers of all five lane tiles in the cycle before the
booked slot (the transport cycle of the timing table), which gives the wider broadcast a whole
cycle, and the ten replicas write it together in the slot. As at four lanes, the booked cycle takes
every lane, so no split is issued in it.

Units
=====

Leaf queue
----------

The SRAM holds nine slots of seven words (address = 7 x slot + leaf), 63 of the 64 words. The input
beat is registered at the north edge and goes through a two-entry skid buffer, so ``trl_ready``
comes from a register. The counters' events come from the framing of the beats as the input
register takes them: a seventh beat with ``trl_last`` counts a treelet in, and a beat that ends a
treelet early or late counts a framing error, one cycle after the beat, however long it then waits
to be written. The writes follow the same framing: a slot is committed when its seventh beat is
written, and a framing error rewinds the write to the start of the slot. A slot is freed when
the emitter has read its seven leaves. The single port serves, by priority, emitter reads, bounds
reads and input writes. Each read returns the 192 box bits of one leaf two cycles after it is
granted.

Subset bounds
-------------

It takes the oldest treelet that it has not yet processed, once one of the two area-table halves is
free, reads its seven leaves into leaf registers, and then feeds one mask per cycle, 1 to 127,
into a pipeline of: masked minimum and maximum trees (six per axis pair, three levels of two
compares each), the three extents (FP32 add with the clamp), the three products, and the two sums.
The areas go through a short FIFO to the area table and are written in cycles in which finalize does
not read it. The unit issues a mask only if the FIFO has room for it, so the pipeline never stalls.
When the last area of a treelet has been written it tells the enumerator; a half of the area table
is free again once finalize has read the root's area from it.

Partition enumerator
--------------------

It walks sizes 1 to 7 of one treelet at a time, subsets in increasing mask order, splits in the
order above. It holds the next split as a (subset, split) pair and a small table of the next
``LANES`` splits with, for each, whether it is the subset's last. Its outputs per lane are the
address registers of the replicas (P and S-P, with the parity), placed in the lane tiles, and a
tag (subset, split, first and last of subset) that travels with the read. It samples the collapse
scales into finalize's shadow set of the treelet's parity in the cycle before the first leaf
operation.

Cost lane
---------

Each lane owns replicas 2i (read at P) and 2i+1 (read at S-P), the address and write registers
beside them, the lane read registers and a two-stage FP32 adder. In a write cycle both replicas
write the same cost at the subset's address.

Min-cost tree
-------------

Splits of one subset occupy neighbouring lanes, and a subset may continue into the next issue
cycle. For each lane the tree takes the least sum of the lanes of the same subset to its left, and
merges it with the running minimum held for a subset that continued from an earlier cycle. A sum
replaces the current best only if it is strictly less, so the first split wins a tie. When a
subset's last split passes, its best sum and split go into a three-entry FIFO for finalize, as deep as the schedule fills it. Results
leave in the order in which subsets complete, which is the order of their slots.

Finalize
--------

Finalize runs one subset per cycle from the schedule: area read at distance 8, collapse multiply,
split add at distances 4 and 3, compare at 2, write registers at 1, write at 0. It keeps two shadow
sets of the seven scales, selected by the parity that travels with each operation, so two
treelets in flight never mix scales. It writes the split store in the slot cycle.

Split store
-----------

Two banks of 120 entries (the subsets of two or more leaves), each a 7-bit split P and a collapse
flag, in flops. Bank = treelet parity. Writing the root (mask 0x7F) hands the bank to the emitter,
which releases it after its last read. Each bank has its own clock gate, enabled only when it is
written.

Topology emitter
----------------

It handles treelets in order. When the root of its next treelet is written, it walks the tree with
a small stack and builds a table of up to six nodes (mask, children, leaf flags, indices), one node
a cycle, then releases the split bank. It then reads the treelet's seven leaves from the leaf
queue, updates the box of every node that contains each leaf, frees the leaf-queue slot, and
writes the nodes to the node queue, one per cycle, waiting while the queue is full.

Node queue
----------

The 64x256 SRAM is a ring buffer. Its output goes through a two-entry read-ahead register, so
``node_valid``, ``node_data`` and ``node_last`` come from flops. ``node_last`` is bit 225 of the
stored word. Reads to refill the read-ahead have priority over the emitter's writes.

Register block and counters
---------------------------

The register block is an AXI4-Lite slave on ``axil_clk`` with the seven collapse scales. Counter
reads take the counter's value at the ``axil_clk`` edge that takes the read address; the counters
are on ``clk``, which is the same clock at twice the rate, so the read is an ordinary single-cycle
path. The scales cross to ``clk`` the same way.

Cost constants
--------------

A treelet's scales are copied into the shadow set of its parity in the cycle before its first leaf
operation. A write that has completed on ``axil_clk`` by then is seen. Treelets start in order, so
once one treelet has used a new value, every later one does.

Clocks and resets
=================

``clk`` enters at the south-west corner. ``axil_clk`` is the output of a clock-gate cell on
``clk`` whose enable is a divider flop that toggles every cycle, so its rising edges fall on every
second ``clk`` edge (a generated clock with edges 1, 2 and 5). ``s_axil_phase`` is that flop. In
shift mode the gate's test enable (``scan_en``) keeps it open, so every register shifts on ``clk``.

The divider is never reset, and one reset alone never changes it. It keeps toggling, because the
AXI registers take their reset on ``axil_clk`` edges. Once both synchronised resets have been active
for two ``clk`` edges, the divider flop is set to 1 on the third and held there, so the gate stays
open and ``axil_clk`` rises on every ``clk`` edge from the fourth. ``s_axil_phase`` is high in every
cycle of the hold, which keeps its meaning (the cycle ends on an ``axil_clk`` edge). The hold ends
with the synchronised reset that falls first: ``axil_clk`` still rises on the next edge, at which
the retiming register takes the release of the AXI reset, and from there the divider toggles again,
so the next period is a full one. The phase after power-on is thus known without an initial value,
provided both resets overlap long enough for the hold to start (see Reset timing).

The hold only shortens ``axil_clk`` periods inside the register block's reset. The AXI reset is
retimed by the first ``axil_clk`` edge after the synchronised reset becomes active, and the register
block takes it on the next one, a full period later. That edge comes no later than the first edge
of a shortened period, whichever reset became active last. For example, with the divider at 0 when
the later synchronised reset becomes active (``clk`` edge 0), ``axil_clk`` rises at edges 2 and 4,
the register block is cleared at edge 4, and the hold gives edges 5, 6 and so on. With the divider
at 1, the edges are 1, 3, 4, 5 and so on, and the register block is cleared at edge 3. The read
data output can change at such a clearing edge one ``clk`` period before the next ``axil_clk``
edge; ``s_axil_rvalid`` is already low then.

Each reset port goes through its own two-flop synchroniser on ``clk`` (``trb_reset_sync``), on both
edges, so registers enter and leave reset on a clean ``clk`` edge and no asynchronous assertion
reaches the synchronous reset inputs of the data path. The AXI reset is then retimed by one
``axil_clk`` register. These four flops are the only ones that are not in the scan chains
(the retiming register is scanned), and ``test_mode`` bypasses the synchronisers, driving the
resets straight from the ports. Every other register resets synchronously, since no ASAP7 scan flop
has an asynchronous reset.

Reset timing
------------

Counting ``clk`` edges from the first edge at which a reset port is seen low:

* The core reset is active from the second edge; registers on ``clk`` are cleared on the third.
* The AXI reset reaches the ``axil_clk`` retiming register on the first ``axil_clk`` edge after the
  second ``clk`` edge, and the register block is cleared on the ``axil_clk`` edge after that.
* Release follows the same counts, from the first edge at which the port is seen high.

A reset must be held low for at least 8 ``clk`` cycles. Allowing one edge for a metastable first
stage, that leaves the synchronised reset active for at least six edges. Six ``clk`` edges hold at
least three ``axil_clk`` edges, so the register block sees its reset on at least one edge after the
retiming register has taken it, and every pipeline stage on ``clk`` (which clears in one edge) is
cleared.

At power-on every flop is unknown, and the phase becomes known only through the hold, so both ports
must be low together for at least 4 ``clk`` cycles (three synchronised edges for the hold to start
and one for a metastable first stage). With both ports low from the start, the synchronised resets
are known from the second edge, the divider from the fifth and ``axil_clk`` from the sixth, so the
register block is cleared by the seventh edge, within the minimum length. If the first port is seen
high at edge p, ``axil_clk`` rises on every edge up to p + 2 and then on p + 4, p + 6 and so on.

While its domain is in reset, a port takes no transfer. Counting as above, ``trl_ready`` and
``node_valid`` are low from the second edge, so no beat moves at an edge that clears the core, and
``trl_ready`` rises at the third edge of the release. The AXI ready and valid outputs fall at the
``axil_clk`` edge at which the retiming register takes the reset, one ``axil_clk`` edge before the
register block is first cleared, and the ready outputs rise at the last clearing edge, so the next
``axil_clk`` edge can take a transfer. Counters read 0 once the core reset has acted.

Port budgets
------------

In functional mode the treelet ports take 40% of the ``clk`` period each way (470 ps at 850 MHz),
because the formation unit is next door; the node ports take 50% (590 ps), because the node writer
is across the cluster; the AXI ports take 45% of the ``axil_clk`` period, and ``s_axil_phase`` 45%
of the ``clk`` period. The scan and test ports (``scan_in``, ``scan_out``, ``scan_en``,
``test_mode``) take 40% of the ``clk`` period in functional mode, and every port takes 40% of the
10 ns shift period in shift mode, since the tester drives them from the cluster's test bus. All
budgets count from the mean clock arrival at the registers. Every input is driven by a
``BUFx4_ASAP7_75t_R`` and every output loaded with 10 fF. The resets are asynchronous inputs bounded
to half a ``clk`` period into their synchronisers.

Scan and clock gating
=====================

Every flop except the reset synchronisers becomes a scan flop (SDFH, with an inverting output) in
the layout, in eight chains of about equal length stitched by placement, ordered by clock branch
with a lockup latch where a chain changes branch, and never ending on a synchroniser's first stage.
The scan ports are declared in the RTL, with ``scan_out`` driven low until the chains are stitched.

Clock gates are instantiated through ``trb_clock_gate`` (the kit's ICG cell, test enable on
``scan_en``). The unit gates open for any activity in the bounds unit, each lane tile (cost lane;
the enumerator, the tree and finalize share the gate of the loop band), each split bank, the
emitter and the register block, and the divider has its own. Behind them, and on the free-running
``clk`` in the queues, the counters and the top, register groups that share one load condition
have gates of their own, so a register is clocked only in the cycles in which it loads. The
register then has no hold multiplexer. A gate with a synchronously reset register behind it has
the reset in its enable, so the reset always sees a clock. The SRAM macros keep the unit gates'
clocks, and the reset synchronisers and the divider's flops are never gated.

.. list-table:: Register clock gates below the unit gates
   :header-rows: 1
   :widths: 18 34 30 8 10

   * - unit
     - group
     - enable
     - width
     - gates
   * - split store
     - each entry (split and collapse flag)
     - bank write to that mask
     - 8
     - 240
   * - bounds
     - leaf keys, one set per leaf
     - ``LOAD`` and ``bounds_rd_valid`` for that leaf
     - 192
     - 7
   * - bounds
     - area FIFO, per entry
     - FIFO write at that pointer
     - 32
     - 16
   * - bounds
     - tree, bound, extent and face registers, and each FP stage
     - ``in_flight`` bit of the mask ahead of the stage
     - 32 to 384
     - 24
   * - finalize
     - shadow scales, per parity
     - ``scale_sample`` for that parity
     - 224
     - 2
   * - finalize
     - area and scale, area delayed, result, store registers, FP stages
     - ``sched_valid`` at the stage's distance, ``result_valid``
     - 16 to 86
     - 9
   * - cost lane
     - write data
     - ``wr_valid``
     - 32
     - 4
   * - cost lane
     - read registers and the adder's two stages
     - ``stage_valid``
     - 32 to 64
     - 12
   * - min tree
     - running minimum
     - ``open_valid``
     - 39
     - 1
   * - min tree
     - result FIFO (entries keep their conditions)
     - a pop or a subset's last split
     - 117
     - 1
   * - emitter
     - node boxes, per node and coordinate
     - ``box_update`` and that ``box_load`` bit
     - 32
     - 36
   * - emitter
     - leaf register
     - ``emit_rd_valid``
     - 195
     - 1
   * - emitter
     - node table (entries keep their conditions)
     - ``result_valid``
     - 132
     - 1
   * - leaf queue
     - input register, each skid entry, write data
     - beat taken, beat moved into that entry, write grant
     - 192 to 193
     - 4
   * - node queue
     - write data
     - write taken
     - 226
     - 1
   * - node queue
     - read-ahead beats (registers keep their conditions)
     - ``ahead_valid[1]`` or a read landing
     - 450
     - 1
   * - counters
     - each event counter except the busy cycles
     - its event, or the reset
     - 32
     - 6
   * - top
     - area-table write data
     - ``area_wr_pop``
     - 32
     - 1

With the eleven unit gates that makes 378. An enable comes from registers through a few gates, because the gate sits
above its registers in the clock tree and so has less time than their data. Five enables also take
an input port: the leaf queue's input register and the stall and take counters load on
``trl_valid`` or ``node_ready`` as before, so those ports now end at a gate's enable inside the
block, within the same input budgets (the worst has 109 ps of setup at SS in B0). The beat gate of the
node queue and the FIFO gate of the min tree take a wider condition from registers, to keep
``node_ready`` and the lane compare out of the enable. Groups were left alone where width times
idle share does not pay for a gate, about two flop clock pins' energy a cycle at TT: the lane
tags and address registers, the enumerator's decision and walk registers and its write schedule
(it shifts every cycle while a treelet is in the loop), the split holds of finalize, the control
registers that feed the unit gates' enables, and the register block, whose gate is already closed
outside AXI transfers. The busy-cycle counter counts in nearly every cycle.

Floorplan
=========

The die is a 3:2 rectangle, wider than tall, with the core at 52% utilization (standard cells at
scan size with taps, plus macros, over the core), fixed from the frozen netlist: 210.168 x
140.130 um with a core of 205.848 x 135.810 um (see RTL and netlist freeze). Data flows from the
north-west to the east in three columns:

* West: the leaf queue at the top near the treelet pins, the bounds unit, and the area table below.
* Centre, the loop box: four lane tiles, each a pair of replicas standing upright with their pin
  edges facing the lane logic between them (one mirrored), two tiles above and two below a band
  that holds the enumerator, the min tree and finalize.
* East: the split store, the emitter and the node queue against the node pins.

The register block, divider and reset synchronisers sit at the south-west, near the clock pin.
The columns are shares of the core width, so they follow the outline: the west column takes 27%
(55.6 um), the east column 22% (45.3 um), and the loop box the 105.0 um between. A lane tile is two
replicas of 8.36 um with 12.96 um of lane logic between their pin edges, 29.7 um in all, and the
two tiles of a row leave three gaps of 15.2 um. The replica rows stand against the top and bottom of
the core, so the centre band is 51.8 um tall (47.5 um inside the 2.16 um halos). The area table
stands 15.12 um above the bottom edge, leaving room under it for the register block's rows. The
channel widths and the lane logic width were judged again at global route on this outline (run
outline-2): one track of overflow was left on one gcell edge, at the node queue's pin edge, as in
release 1.1, and detailed routing cleared it. That edge is also the busiest spot, at 93% to 94% of
what detailed routing can fill, so no channel is the limit.
Pins: ``trl_*`` on the west half of the north edge (M5), ``node_*`` on the east edge (M4), AXI,
resets and test on the south edge (M5), ``clk`` at the south-west corner. Signals route on M1 to M7.
The grid uses the M1 and M2 rails, M5 and M6 stripes, M7 straps as the block's supply pins, and M5
straps over the SRAMs' M4 supply pins. The clock enters at the south-west corner, and a trunk takes
it to the loop band, from which a balanced tree spreads (at most 350 ps of insertion on ``clk``,
420 ps on ``axil_clk``, 80 ps of skew over every register and macro clock pin, at SS).

Clock plan
----------

The tree is built over the registers and the clock-gate inputs. Every gate is upsized to
``ICGx2_ASAP7_75t_L`` first, because the RTL's gate is the kit's smallest RVT cell and a register
can sit two gates deep (a register group's gate behind its unit's gate). With the smallest gate the
latest register came to 360 ps on the routed database of release 1.1, and with ``ICGx2`` to
320 ps. The skew bound below makes the tree of release 2.0 a little deeper, 333 ps.

The root buffer is ``BUFx12``, and the buffers below it are sized by their load from ``BUFx4``,
``BUFx6f``, ``BUFx8`` and ``BUFx12``. The tree builder is asked for 30 ps of skew on its own
estimate, against its default of a tenth of the period. With the default it reached 46.9 ps, and
gated branches ended up to 10 ps later than the branches that feed them, which short paths between
them paid for in hold buffers (run hold-2). With the bound it reaches 29.9 ps with 947 buffers.

A gate can still make its registers capture later than the registers that launch into them. The
finalize shadow registers, two gates deep, capture the register block's cost constants on
``axil_clk`` through one inverter, and with the tree of release 1.1 they took about 800 hold
buffers. So after the tree is built, a gate behind which at least 8 D pins miss 10 ps of hold at FF
has its clock input moved up its branch like a macro below, one level at a time, or between two
levels through a delay buffer. A step is kept only where the hold need of the gate falls (what the
D pins behind it and the ends that its registers launch into lack of 15 ps at FF), the count of
short pins and ends does not grow, the setup into its registers at SS stays above 50 ps (or where it
was), the registers stay within the skew budget, and the other sinks of the tapped net are delayed by
no more than 10 ps. On the A0 database the two shadow gates and one multiplier stage gate of the
bounds unit move up one level each. The treelet input gate and a skid gate of the leaf queue stay,
because their registers launch into paths that would become short, and the register block's gate
stays because it hangs directly on the divider's gate, above which no climb goes (the stage logs
each gate as ``gate taps:``).

The SRAMs are taken off the tree while it is built and then each gets a clock buffer beside its
clock pin, so that its arrival is planned rather than balanced. An SRAM asks 50 ps of hold at every
corner, and the registers that drive its pins launch within a few ps of its clock, so a macro
clocked with its registers needs several hold buffers on each input (1,372 of them in release 1.0).
Its setup paths have a lot in hand on both sides: on release 1.0's clock-tree database the worst
setup slack at SS into the SRAM pins was 813 ps and out of them 556 ps. So each macro is clocked
earlier than its input registers. The clock-tree stage moves a macro's buffer up its branch, one
tree level at a time, until the worst hold slack into its pins at FF reaches 15 ps on placement
estimates. A level is refused when the macro would then arrive at SS more than 70 ps before the
latest register, or when the buffer's wire would delay the other sinks of the tapped net by more
than 10 ps. The 70 ps budget keeps 10 ps of the 80 ps skew limit for routing, and is taken again
after each macro that moves, because a tap loads the tree above it. When a level is refused for
arriving too early, the macro takes that level through one delay buffer beside its own, which lands
it between the two levels. When it is refused for loading the tapped net, the delay buffer stands
beside the net's driver instead, so that the net carries only the buffer's input pin. The two
replicas of a lane tile move together where their buffers share a net, and never above their tile's
gate, so they stay gated. A tile gate whose output takes their buffers directly is upsized until
its own registers are not delayed. The delay buffer is tried with the tile gate as it was, so lanes
1 and 2, whose direct tap on the gate's output was refused, stay one level lower (design review
R22). The chosen taps are logged by the stage (``macro arrival:``).

.. list-table:: SRAM clock arrival, A0 clock-tree stage of release 2.0 (run hold-2, placement estimates)
   :header-rows: 1

   * - macros
     - tap
     - arrival at SS (ps)
     - worst hold at FF into the pins (ps)
   * - area table
     - one level up, through a delay buffer beside the net's driver
     - 352 to 325
     - -25 to -14
   * - leaf queue
     - one level up, through a delay buffer beside the macro's buffer
     - 342 to 312
     - -20 to -5
   * - node queue
     - three levels up, the last through a delay buffer beside the macro's buffer
     - 349 to 295
     - -28 to +2
   * - lane 0 replicas
     - none (one level up delays the net's other sinks, also through a buffer)
     - 351
     - -13
   * - lane 1 replicas
     - two levels up, below the tile gate
     - 353 to 301
     - -17 to +14
   * - lane 2 replicas
     - one level up
     - 348 to 304
     - -11 to +15
   * - lane 3 replicas
     - three levels up, the last through a delay buffer
     - 370 to 296
     - -35 to +13

After the taps the registers arrive at SS from 301 to 362 ps on placement estimates and the macros
from 295 ps, a spread of 68 ps. The remaining hold at the SRAM pins is repaired with buffers, 647 of
them on the A0 database of release 2.0 against 596 in release 1.1 and 1,372 in release 1.0. On
extracted wires ``clk`` reaches its latest register at 335 ps, with 66 ps of skew over registers
and macros (signoff-8).

RTL and netlist freeze
----------------------

The RTL was first frozen at commit 6afb844, and the outline with it: the netlist of that commit
places 9,378 um2 of standard cells with taps beside 6,272 um2 of macros; at 52% that needs
30,096 um2 of core, which as a 3:2 rectangle of whole rows and sites is a core of
213.570 x 140.940 um in a die of 217.890 x 145.260 um (31,651 um2). The die and core are fixed
settings of the floorplan stage from then on.

Release 1.1 moved the freeze to c15963d (below), and its netlist is smaller: 8,115.9 um2 of
standard cells at scan size, about 139 um2 of taps and 6,272.3 um2 of macros. The old die holds it at
48.3%, so release 2.0 fixes the outline again by the same rule: at 52% the cells and macros ask for
27,938 um2 of core. Of the row counts whose 3:2 die holds that, 503 rows of 0.270 um come nearest,
and 3,812 sites of 0.054 um make the die 3:2 to 0.02%. The core is 205.848 x 135.810 um
(27,956 um2, 51.97% planned) in a die of 210.168 x 140.130 um (29,451 um2), with the same
2.16 um margin. The limits hold ``die_area_um2`` between 29,200 and 29,700 um2, which is 51.5% to
52.4% by the floorplan stage's rule, and the floorplan check holds the planned utilization to that
band. Releases 1.0 and 1.1 keep their larger die, so with these limits beside them their lock
check and outline goal fail.

Closing A0 changed the RTL three times, each for a failing check: the divider's hold in a reset
of both domains (four-state reset run), the min tree's FIFO depth (an entry that the schedule
never fills) and the reset synchronisers' bypass as a kit cell, with the port masks on the
synchroniser's flop (timing and crossing checks). The netlist is frozen at commit 347c7bc:
from that commit the RTL, the constraints and the layout scripts of A0 stay as they are, so that
``make`` rebuilds the same A0 database, and B0 is a timing ECO on that database. A later change
to them needs a reason from a report, a review or a failing test, and the freeze moves with it.

For release 1.1 the power report was that reason (run power-1): the register clock gating changed
the RTL, and the clock plan above changed the clock-tree stage. The netlist is frozen again at
commit c15963d, from which ``make`` builds the A0 database of release 1.1, and B0 is again reached
from it by the timing ECO alone. Release 1.0 stays buildable from commit f6243b2.

Release 2.0 keeps that netlist and changes the layout: the outline above (fixed at commit c3d841f)
and the clock plan's skew bound, buffer sizes and clock-gate taps (run hold-2). ``make`` builds its
A0 database from commit 8efd9e9 on, and B0 is again reached from it by the timing ECO alone.
Release 1.1 stays buildable from commit 9b97c50.

Release 3.0 changes neither the netlist nor the A0 and B0 databases: ``make`` rebuilds them
byte for byte as release 2.0 built them, and C0 is reached from B0 by the timing ECO alone.
Release 2.0 stays buildable from commit 44fba8f, and its die is the one that the limits now fix.

The counter fix moves the freeze of both blocks to commit 71b9050, for a failing test: the
counters' events come from the input's framing of the beats (see Leaf queue). Synthesis draws the
whole netlist anew for it, so A0 is laid out again from that commit with the clock-tree stage of
9c81f29, whose gate taps and SRAM feeds were set for the new netlist (run hold-3), and B0 and C0
are again reached from it by their timing ECOs. Release 5.0 stays buildable from commit d4a3ce2.

B0 timing ECO
-------------

B0 runs ``clk`` at 1.1765 ns (850 MHz) and ``axil_clk`` at 2.353 ns. The port budgets are shares of
the period, so they follow it, and every other limit is that of A0, insertion delay and skew
included. B0 is reached by ``flow/14_eco.tcl`` on the frozen A0 database alone. It first reports
the worst paths at the B0 period, then runs rounds: each times SS and FF on extracted wires in
both modes, and changes the cells on the paths under the targets (10 ps of setup, 8 ps of hold)
by Vt, size or an added buffer. Registers, latches, clock gates, macros and clock nets are never
touched, unchanged cells stay where they are, and only touched nets are routed again. The rounds
stop when the targets are met or after three, and a round whose repair finds no edit is neither
routed nor counted. The hold target is above the layout stages' 5 ps because the router reads some
SRAM inputs up to 5.6 ps better than the sign-off (design review R28). ``scripts/check_eco`` counts each added, resized,
Vt-swapped or moved standard cell once against the A0 database and fails above 5% of its standard
cells (fill and taps left out) or above 35% SLVT. The sign-off configuration
``signoff/javari_trb_b0.toml`` proves the B0 netlist equal to the frozen one and holds logic,
ports, pins, outline and clock tree to the A0 database.

C0 timing ECO
-------------

C0 runs ``clk`` at 1.1111 ns (900 MHz) and ``axil_clk`` at 2.2222 ns, divided inside the block as
before. The port budgets keep their shares of the shorter period (treelet ports 444 ps, node
ports 556 ps, AXI ports 1,000 ps), scan shift stays at 100 MHz, and every other limit is A0's and
B0's: setup at SS with 5% OCV and 35 ps of uncertainty, hold at SS and FF with 8 ps in both modes,
insertion delay 350 ps on ``clk`` and 420 ps on ``axil_clk``, skew 80 ps, SLVT at most 35% of
cells, signals on M1 to M7, static IR drop at most 3% per rail, and DRC, LVS and routing clean.

C0 starts from B0's final database under B0's rules. Logic, floorplan, pins, macros and the clock
tree (its cells, places and sinks) stay as built. Rounds may change a cell's Vt or size, add
buffers and move standard cells, up to 5% of A0's standard cells for B0 and C0 together, so
``scripts/check_eco`` counts C0 against the A0 database, not against B0's. The stage is the same
``flow/14_eco.tcl`` with C0's period, start database and run folder (``flow/eco.mk``), and it
runs its moves as phases in a fixed order: Vt swaps first, since they keep every footprint and pin
shape, then sizing, then buffers. Run c0-1 gives the reasons. The standard-cell power on the
workload at TT may be at most 8.30 mW: B0's 7.46 mW scaled to 900 MHz is 7.90 mW, and the ECO's
SLVT leakage and sizing may add 5% to that. ``signoff/javari_trb_c0.toml`` proves the C0 netlist
equal to the frozen one and holds logic, ports, pins, outline and clock tree to the A0 database,
with the same keep list as B0.

Spare cells
-----------

A late fix in this block most often lands in its control logic: a register field, a counter, the
enumerator's schedule or the emitter's walk. Such fixes draw on inverters, two-input gates, an
AND-OR or OR-AND for a select, an XOR for a compare or an increment, and now and then one register.
The block therefore carries spare clusters, each of 14 cells and a tie cell:

.. list-table::
   :header-rows: 1

   * - Cells in a cluster
     - Why
   * - 2 INVx2, 1 BUFx2
     - polarity, select inversion, a buffer for a long hookup
   * - 2 NAND2x1, 2 NOR2x1
     - the general gates; any function of a fix can be built from them
   * - 1 AOI21x1, 1 OAI21x1
     - an enable or a set/clear term in one cell
   * - 1 AOI22x1, 1 AO22x1
     - a two-input multiplexer with one inverter, since the kit has no MUX2 cell
   * - 1 XOR2x1, 1 XNOR2x1
     - a compare bit or an increment bit
   * - 1 SDFHx1
     - one register, the scan flop of the rest of the block
   * - 1 TIELOx1
     - ties every spare input low

Every spare is LVT, the flavour of most of the logic around it, because a Vt change after tape-out
would need new implant masks. The drives are the smallest the layout's repairs use, so a fix's
timing is like its neighbours'.

The clusters stand on a grid of 7 x 5 over the core, each point pulled out of any macro halo, plus
13 more at the centres of equal slices of the cells of the control units: 4 in the register block,
3 in the enumerator, 3 in the emitter, 2 in the counters and 1 in the split store (48 clusters,
720 cells, 86.8 um2). By the cells nearest each cluster, the control units get one cluster per 200
to 760 cells (register block 4 for 1,054 cells, counters 3 for 793, enumerator 3 for 2,275), the
FP32 datapaths one per about 1,300 to 1,800 (bounds unit 10 for 17,589). No logic cell is farther
than 30.8 um (Manhattan, 22.0 um straight) from a cluster's centre, and 95% are within 21.6 um
(``scripts/check_spares`` on A0's final database). With the spares the planned utilization is
52.28% (8,115.9 um2 of cells at scan size, 139.3 um2 of taps, 86.8 um2 of spares and 6,272.3 um2 of
macros over a core of 27,956.2 um2), inside the outline's band of 51.5% to 52.4%.

The spares are made by ``flow/spares.tcl`` in the repair stage, once the clock tree is built and
before the repair's legalization, and are FIRM from then on. The tree builder groups registers
by place, and clusters legalized before it moved enough registers to change the tree and cost
about 500 hold buffers (run spare-1). Every gate input and the flop's D, SI and SE are on the
cluster's tie net, every output is open, and gates, tie cells and tie nets are dont_touch, so no
repair buffers, sizes or removes them. The flop carries no dont_touch, since the tree builder and
the scan stages must reach it. It sits beside the register of an ungated ``clk`` leaf nearest the cluster and
takes that leaf as its clock, which adds 48 clock pins to 16 leaves and no buffer: at the cluster's
own point its wire made it the latest sink of the tree, 13 ps later than any register. Ungated
leaves are few, so several flops share a leaf (up to 8 on ``clknet_leaf_35_clk``) and a flop can
stand far from its cluster: 18.7 um at the median and up to 77.5 um (cluster 33). A fix that
uses it needs no clock hookup, but the flop is on ``clk`` and not on ``axil_clk`` or a gated
branch; a fix in the register block's ``axil_clk`` domain has to move its clock pin to an
``axil_clk`` leaf, which is a metal change with that leaf's skew. Spare flops are in no scan chain:
a fix that keeps one is unscanned unless it also joins SI and SE to a chain. The ECO rounds of B0
and C0 hold every register and leave dont_touch cells alone, so no round uses, sizes or moves a
spare, and ``scripts/check_spares`` checks that on every revision against the map that the repair
stage writes (``10_repair_spares.txt``). Spares, tie cells and decaps are left out of the standard
cells that the 5% of the ECOs is counted against, as fill and taps are (54,554 since the counter fix).

Decap cells
-----------

At each ``clk`` edge the tree's buffers and the flops of a tile draw their charge within the edge,
while the grid reaches the tile through the rails and straps. ``scripts/decap_estimate`` gives a
first-order figure by 10.8 um tile (the M5 and M6 strap pitch): the edge charge Q is the TT sign-off
power of the tile's clock cells and flops over V f, drawn as a square pulse as long as the clock
edge at the registers (t, from the TT sign-off report); the tile holds up with the capacitance C of
its decaps and of the other cells' input pins, and the grid feeds it through R, the slope of each
tile's drop spread (mean less least node drop, VDD and VSS together) against its current over 229
tiles of the IR report (7.73 ohm, correlation 0.74 on A0 in signoff-8). The droop is then dV = R Q /
t (1 - exp(-t / R C)). The kit's Liberty has no decap cells, so their capacitance and leakage come
from ngspice runs of the kit's netlists: 5.36 fF and 16 pW for a DECAPx10 in RVT at TT, and 1.13 fF
for a DECAPx2.

The target is derived from the setup margin. A droop lasts about one edge, so it slows only what
switches within it: the launching register's leaf buffer and its clock-to-output, 87.8 ps at SS on
C0's worst register path. A kit inverter at SS is 0.28% slower per mV of supply, so a droop of dV
adds 0.25 ps per mV to such a path, and the smallest setup margin of the three revisions (C0,
+16.2 ps in signoff-8) allows 65.5 mV. ``make decap-estimate`` takes that margin from the three
sign-off reports each time.

Decaps are placed by ``flow/decaps.tcl`` at the end of the global-route stage, before detailed
routing, so the router draws its wires around them: first beside every clock buffer and clock gate
(up to one DECAPx10 on either side, 1,125 decaps), then in the quarter of the tiles with the most
flops, in up to half of each tile's free sites (4,295 decaps), in the flavour of the cell beside
them or RVT. The fillers of the final stage take the rest. In all 5,420 decaps add 19.7 pF and
63 nW of leakage at TT, which the sign-off's power leaves out and which is given apart. The ECO
rounds take out only the plain fillers, so the decaps stay FIRM where they are and the edits are
legalized around them; ``scripts/check_eco`` fails if a decap is missing or moved.

The estimate shows what decaps can and cannot do here. The hot tiles' R C is 3 to 8 ps, inside the
24 to 30 ps edge, so the grid supplies most of the edge and a decap buys little per fF. The four
hottest tiles, dense flops at the loop band's east end (x 130 to 162 um, y 32 to 65 um), draw 213 to
255 fC at the edge. On A0 and C0, whose TT reports give a 29.9 ps edge, the worst of them reaches
64.6 mV, under the 65.5 mV target. B0 has the same layout, but the register clock pins of its own TT
report give a 24.0 ps edge, and four tiles reach 78.6, 78.4, 69.0 and 68.7 mV (signoff-8). Tile 13,5
holds 444 fF of decaps, which take 3.1 mV off it; by the same model it would need about 0.97 pF more
to meet the target at a 24.0 ps edge. Run droop-1 tried two other fixes on release 4.0's layout,
where two tiles in the same region missed on A0 at 84.6 and 77.5 mV. A fill ranked by edge charge,
with the hottest tiles filled to 95% of their free sites, took 2 to 3 mV off (82.4 and 74.3 mV). A
clock-cell density limit that moved leaf buffers out of the hottest tiles brought those two under
the target, but put the next tile at 73.8 mV and cost 119 hold buffers, over their limit. Neither is
taken; the plan above is the release's. The levers left are a lower register density in that region
or more straps over it, both outside this release's fixed outline and grid. The estimate is
pessimistic: it takes the flops' whole internal power at the rising edge, only the input pins as the
capacitance that does not switch, and the edge from 11 register clock pins of each revision's TT
report, which is why one layout gives three figures. B0's miss stays open in ``signoff/pending``.

Metal-only ECO
--------------

A late fix is made in metal and vias alone: every cell keeps its master, place and orientation,
fill and decaps included. The fix is asked for as a patch to the RTL and nothing else. ``make
drill`` then

#. applies the patch to a copy of the RTL and synthesizes it like the product;
#. derives the difference (``scripts/eco_diff``). It reads A0's final routed netlist and the changed
   netlist with the cells' Liberty functions, matches their compare points by name (the inputs of
   registers, latches, clock gates and macros, and the output ports; the scan pins and scan
   outputs left out), and simulates both on the same 4,096 random values of the registers, macros
   and input ports. A point whose input takes other values in the changed netlist, and every
   register that only the changed netlist has, is part of the fix;
#. writes each new function as the fix. It is first rewired: one gate of two inputs, or two gates
   of three (AND or AND-OR, each input and the output in either polarity, or XOR), on nets of the
   routed netlist within 25 um of the point, from the point's present fan-in (four levels deep),
   the 32 nearest nets and the new registers; a way that reads only the fan-in and the new
   registers goes first, then the nearest by summed distance. Where no such gates exist, the
   changed netlist's cone of the point is taken, cut at the first nets whose values equal or
   complement those of a net of the routed netlist, the nearest of them taken. Clock nets, tie
   nets, the spares' nets and nets that are nearly constant on the patterns are never read. The fix
   is a small module with the table of its connections (an input reads the net on a pin, an output
   takes a pin off its net, ``clock`` keeps the spare flop's own leaf, ``register`` pairs the fix's
   register with the changed RTL's). Equal values on random patterns only propose a connection; the
   equivalence proof below decides. It refuses, with exit 1, a change that it can't make on the
   spares: no difference, a register removed, a new register that is not a plain flop on the
   ungated ``clk``, a new clock gate or latch, a changed port, or more than 16 differing points
   (``make drill-faults`` shows four refusals; ``make drill-cone`` takes the drill through the
   cone path alone, to the stage and the proof);
#. synthesizes the fix onto the spare masters alone (a plain flop stands for the spare scan flop);
#. maps it in ``flow/15_metal_eco.tcl`` onto ready spares of the nearest cluster that holds all its
   cells, reconnects their pins, lifts dont_touch for the reconnection alone, takes the wires off
   every net whose pins changed, and routes those nets again with the incremental global route and
   the detailed router;
#. reports the spares used and their distance from the pins they join, the wire of the changed nets,
   the layers whose shapes changed (``scripts/eco_layers``, which also fails on any moved cell or
   changed supply net), the patched paths' slack at SS and FF and the time taken;
#. checks the spares (the used ones may connect, none may move), proves the patched netlist equal
   to the changed RTL, and simulates the change;
#. runs the sign-off command in ``build/signoff-drill`` with ``[frozen]`` keeping ``base_layers``,
   ports, pins, pin order and outline against A0's final database.

The drill in ``tests/cases/drill`` counts output stalls from their second cycle, so that a one-cycle
turnaround of the node writer is not counted. The difference finds one changed point, the
counter's clock-gate enable, and the new register, and rewires both on nets within 1.0 um of the
gate: the enable's present net (the stall or the reset) and a reset net. The enable becomes that
net AND the held stall, OR the reset; the new register takes that net AND NOT the reset. Synthesis
maps this onto an OAI21, a NAND2, two INVs and the flop of cluster 40, 6.2 um from the centre of
the pins the fix joins. It is a test of the stage and is never part of a hand-off; the locked bench
is not run on it, since it checks the product's counters.

The five-lane derivative
========================

``javari_trb5`` is the same design at ``LANES`` = 5: five cost lanes, ten replicas and thirteen
macros, one treelet per 375 cycles by the schedule count (435 required), closed once at 850 MHz
(``clk`` 1,176.5 ps, ``axil_clk`` 2,353 ps) with no ECO step. Its ports, pin edges, modes,
register map and node beats are those of ``javari_trb``, and software tells the two apart by the
``LANES`` register (see the interface). Its top module, ``rtl/javari_trb5.sv``, is the four-lane top
with its own name and ``LANES`` = 5, and ``tests/tops_in_step.py`` fails on any other difference
between the two files, so a change to one top must be made to both. Every other RTL file is shared,
and the four-lane netlist synthesized from the derivative's commits is byte for byte that of the
four-lane freeze. ``make DESIGN=javari_trb5`` builds it in ``build/trb5`` with the layout settings
of ``flow/settings.tcl`` overridden by ``flow/javari_trb5.tcl``.

Size
----

Synthesis gave 50,795 cells, 11,789 of them registers (50,661 on the counter fix's RTL), against an estimate of 50,652 formed from
the four-lane netlist: a fifth lane of about 1,360 cells, a min-cost tree 1.5 times as large (ten
pair compares and five against the running minimum, against six and four) and an enumerator a
quarter larger (run trb5-synth-1). The lanes come to 1,375 to 1,408 cells each, the min tree to
2,125 and the enumerator to 2,655.

Floorplan
---------

The outline is sized as the four-lane one: 8,473.4 um2 of standard cells at scan size, about
145 um2 of taps, 86.8 um2 of spares and 6,974.5 um2 of macros at 52% ask for 30,152 um2 of core.
Of the 3:2 dies near that, 522 rows of 3,955 sites come nearest: a core of 213.570 x 140.940 um in
a die of 217.890 x 145.260 um (31,650.7 um2), 52.09% planned. ``make check-floorplan`` holds the
die to these figures.

The columns keep their shares of the core width: west 57.7 um (leaf queue, bounds unit, area
table), east 47.0 um (split store, emitter, node queue), and the loop box the 108.9 um between. A
lane tile is 29.7 um wide, as at four lanes. Lanes 0 and 1 stand along the top edge and lanes 2 and
3 along the bottom edge, at the box's corners, 5.0 um inside it. Lane 4 stands in the band's row at
its east end, above lane 3 and below lane 1, with 7.4 um between the tiles of that column.

The place of lane 4 was chosen from three placed floorplans (run trb5-place-1). In the middle of the
band it stood where the tree builder puts its first branch points, and the builder's latency rose
by about 23 ps. At the west end it closed a wall of three tiles with lanes 0 and 2, and the placer
put the enumerator, the min tree and finalize west of it, outside the loop box. At the east end the
band's logic stays in the middle of the box, within about the same reach of all five tiles. The
tiles of lanes 1, 4 and 3 then stand between that logic and the split store, which takes only
finalize's one write a cycle. Finalize's writes reach the ten replicas through the write registers
of each tile in the transport cycle, and the min tree reads five lane sums registered in the tiles.

Clock plan
----------

The clock plan is the four-lane one with two settings of the derivative's own. With lane 4 in
the middle of the band the tree builder stood its root buffer 68 um from the pin, on the port
driver's wire, and moving the root beside the pin after the tree is built (``clock_root_at_pin``)
took 9.5 ps off the mean arrival. In the floorplan taken the builder stands it 5.4 um away, so the
move gains little there, but the root never hangs on the port's wire. The area table stands among the bounds unit's
gated registers and the leaf queue among the gated treelet input registers, so their nearest
ungated register leaves are far away. They may also take the net into a nearby clock gate, with up
to two delay buffers that bring them back into the skew budget (``macro_feed_gates``). The leaf
queue then arrives at 311 ps instead of 358 ps on placement estimates, and its inputs take 385
hold buffers at the final stage instead of 586. Clock-gate taps count a D pin as short under 20 ps of hold at FF instead of
10 ps (``gate_tap_margin``), since the estimates read up to about 10 ps more hold than extraction;
both banks of finalize's shadow registers then move up, against one at 10 ps (run trb5-route-1).
The four-lane block took these two settings with the counter fix. The tree builder's skew bound is
35 ps instead of 30: on the counter fix's netlist the 30 ps bound stood the tree's root 54 um from
the pin and put every sink about 20 ps later, over the insertion limit, while 35 ps (or 40, the
same tree) builds from the pin (run hold-3).

The die is 7.7 um wider and 5.1 um taller than the four-lane one, so the east macros stand farther
from the clock pin: the node queue's clock pin about 8 um more. On the routed database the latest
``clk`` pin at SS arrives at 342.9 ps (limit 350) with 76.7 ps of skew, and ``axil_clk`` at
328.8 ps with 16.0 ps (run trb5-signoff-2), against 335.0 and 327.0 ps on A0. The register spread
then leaves the SRAM taps no skew budget, so the SRAM inputs take 979 hold buffers.

Grid and droop
--------------

The grid is the four-lane grid with the M5 and M6 stripes at 5.4 um instead of 10.8 um, which
halves the grid's resistance to a tile. The droop target is derived from this block's own smallest
setup margin at sign-off, as the four-lane one is from C0's (Decap cells). Decaps go in by the
four-lane plan: beside every clock buffer and gate, then in the quarter of the tiles with the most
flops (5,836 in all). The register density is left at the four-lane placement's, since the grid
alone brings the estimate far under its target: the fitted resistance is 2.44 ohm against A0's
7.73 ohm, the target 199.2 mV from the derivative's +49.3 ps, and the worst tile 31.0 mV, with
296 fC at the edge (run trb5-signoff-2). The stripes take twice the four-lane share of the M5 and
M6 tracks, and global routing left no overflow. The static drop is 1.27% on VDD and 0.65% on VSS.

Targets of the derivative's own
-------------------------------

Beside the four-lane targets, which it keeps, the derivative has these, held by its own checks
(``make trb5-checks``):

* Hold buffers at most 4.0% of the standard cells, with spares, their ties, decaps, fill and taps
  left out, as A0's 2,163 were of its 54,078 in release 4.0, and at most 67 per macro on SRAM inputs, 871 for
  thirteen macros (A0's 740 for eleven).
* Standard-cell energy per treelet on the workload at TT no more than B0's in release 4.0. The
  energy is the standard-cell power of the sign-off's power report times the treelet interval, N
  cycles of the workload's ``FIGURE treelet_cycles`` over the clock frequency. B0 gives 7.531 mW x
  421 / 850 MHz = 3.730 nJ, so at the same frequency the derivative's power may be at most
  7.531 mW x 421 / N, 8.455 mW at N = 375.
* The droop target from its own smallest setup margin, as above.

Spares
------

The spares follow the four-lane plan unchanged: a 7 x 5 grid over the core and 13 clusters in the
control units, 48 clusters of 15 cells (86.8 um2). The grid's pitch grows with the die, from 29.4 x
27.2 um to 30.5 x 28.2 um.

RTL freeze
----------

The derivative's RTL is frozen at commit f6ad003, which adds its top to the four-lane RTL of the
freeze c15963d: placed timing met 1,176.5 ps with 3.5% to 4.9% of it to spare in every floorplan
tried, so no RTL change was needed. The outline above is fixed with it.
The counter fix moves it to commit 71b9050 with the four-lane freeze, and the derivative's tree
builder takes a skew bound of 35 ps from then on (run hold-3).

Sizes and margins
=================

.. list-table:: Cells by unit, planned and synthesized
   :header-rows: 1

   * - unit
     - planned
     - first synthesis (synth-1)
     - frozen netlist (synth-2)
     - synthesis of the gated RTL
   * - subset bounds (36 comparators, 3 subtractors, 3 multipliers, 2 adders, leaf registers)
     - 16,000
     - 21,800
     - 21,672
     - 18,176
   * - enumerator, lanes, min-cost tree, finalize
     - 15,000
     - 15,681
     - 15,491
     - 13,404
   * - split store
     - (with the emitter)
     - 6,279
     - 6,286
     - 2,472
   * - emitter and queues
     - 13,000 with the split store
     - 14,856
     - 14,814
     - 10,519
   * - register block, counters, clocking, top-level glue
     - 4,000
     - 3,544
     - 3,509
     - 3,293
   * - total at four lanes
     - 48,000
     - 62,160
     - 61,772
     - 47,864
   * - macros: 9 x 351 + 2 x 1,556 um2
     - 6,272 um2
     - 6,272 um2
     - 6,272 um2
     - 6,272 um2

Synthesis counts flops at their plain size and includes the macros' wrapper cells; the layout adds
scan, taps, the clock tree and repair buffers (see the README for the final instance count). The
first synthesis is 24% over the planning estimate, in the bounds unit, the split store's 1,920 flops
and the emitter's box comparators; nothing was padded or cut to approach it. The frozen netlist
differs from the first by the min tree's smaller result FIFO and the divider's reset hold.
The gated RTL keeps the 11,528 registers and has 378 clock gates instead of 11. Of its registers
1,706 keep a load enable, against 9,082 before, and the hold multiplexers that went with the others
account for most of the 13,900 fewer cells (13,407 um2 of standard cells against 14,489 um2).

Each lane brings two replicas, so the block has 2 x ``LANES`` + 3 macros: eleven at four lanes.
``LANES`` is 4 or 5, whichever brings the first synthesis nearest to 50,000 instances; three
lanes miss the throughput.

At SS the 1,219.5 ps period leaves 1,184 ps after the 35 ps setup uncertainty, less 5% OCV; every
register-to-register path is pipelined to about 1,000 ps of placed delay, which also serves B0.
SRAM inputs and outputs are registered beside the macros, treelet inputs at the north edge and node
outputs at the east edge. Flops and clock buffers are LVT, logic RVT and LVT, and SLVT is used only
by timing repair, at most 35% of cells (A0 aims under 25% to leave room for B0).

Connections between units
=========================

Every unit takes the free-running ``clk`` and ``scan_en`` and makes its own gated clock through
``trb_clock_gate`` where it has one. ``rst`` is the synchronised core reset, active high. Pulses are
one ``clk`` cycle long. The loop (enumerator, lanes, min tree, finalize, split store) is one group
whose inside connections are its own; the signals below cross between groups.

.. list-table::
   :header-rows: 1
   :widths: 26 12 62

   * - signal
     - from → to
     - meaning
   * - ``bounds_avail``, ``bounds_take``
     - leaf queue ↔ bounds
     - a committed treelet waits for the bounds unit; ``bounds_take`` (pulse) moves the bounds pointer to the next one after its seven leaves have been read
   * - ``bounds_rd_req``, ``bounds_rd_leaf[2:0]``, ``bounds_rd_grant``, ``bounds_rd_valid``
     - bounds ↔ leaf queue
     - read of one leaf of the bounds pointer's treelet; the request holds until granted, and ``bounds_rd_valid`` comes two cycles after the grant with ``leaf_rd_data``
   * - ``emit_rd_req``, ``emit_rd_leaf[2:0]``, ``emit_rd_grant``, ``emit_rd_valid``
     - emitter ↔ leaf queue
     - the same for the oldest treelet (the emitter's)
   * - ``leaf_rd_data[191:0]``
     - leaf queue → bounds, emitter
     - the box of the leaf that was read
   * - ``emit_release``
     - emitter → leaf queue
     - pulse: the oldest slot is free
   * - ``area_wr_valid``, ``area_wr_addr[7:0]``, ``area_wr_data[31:0]``, ``area_wr_pop``
     - bounds ↔ top
     - head of the bounds unit's area FIFO; the top pops it into the area-table port registers in a cycle in which finalize makes no read request
   * - ``area_rd_req``, ``area_rd_addr[7:0]``
     - finalize → top
     - read request at distance 8; the port registers load at the end of that cycle
   * - ``area_rd_data[31:0]``
     - area table → finalize
     - the macro's output, valid in the cycle after the macro reads
   * - ``areas_done``
     - bounds → enumerator
     - pulse: every area of the next treelet is in the area table
   * - ``area_release``
     - finalize → bounds
     - pulse: the root's area has been read, so that half of the area table is free
   * - ``collapse_scale[1..7][31:0]``
     - register block → finalize
     - live values of the scales, on ``axil_clk``
   * - ``root_written[1:0]``
     - split store → emitter
     - pulse per bank: the root entry was written
   * - ``split_rd_bank``, ``split_rd_mask[6:0]``, ``split_rd_split[6:0]``, ``split_rd_collapse``
     - emitter ↔ split store
     - combinational read of one entry
   * - ``bank_release[1:0]``
     - emitter → enumerator
     - pulse per bank: the emitter has read its last split from it
   * - ``node_wr_valid``, ``node_wr_data[255:0]``, ``node_wr_ready``
     - emitter ↔ node queue
     - one node beat per cycle, taken when both are high
   * - ``treelet_in``, ``framing_error``
     - leaf queue → counters
     - pulses
   * - ``counter_*[31:0]``
     - counters → register block
     - counter values
