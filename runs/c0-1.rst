=======================================
c0-1: B0 at 900 MHz, and the C0 method
=======================================

C0 is B0's database taken to 900 MHz by the same kind of timing ECO. Before writing any edit we
timed the final B0 database of release 2.0 (``build/b0``, byte-identical to release-2.0's) at a
``clk`` period of 1111.1 ps and an ``axil_clk`` period of 2222.2 ps, with the port budgets at their
shares of the shorter period. The ECO stage does this itself: with ``ECO_ROUND_LIMIT=0`` it loads
the start database, reads its SPEF, times SS and FF in both modes and writes the endpoint table
``14_eco_start_endpoints.txt``, which ``scripts/eco_paths`` (``make eco-paths``) sorts by unit and
path class. All figures here are the router's timing on B0's extracted wires, at 8 threads. The
sign-off command reads about 9 ps better at SS (B0: +10.2 ps here, +19.4 ps in signoff-5).

B0 at 1111.1 ps
===============

.. code-block:: text

   start slow: setup WNS -55.2 TNS -4798.3 (176), hold WNS 32.1 TNS 0.0 (0)
   start fast: setup WNS 272.3 TNS 0.0 (0), hold WNS 10.6 TNS 0.0 (0)
   start shift_slow: setup WNS 1599.7 TNS 0.0 (0), hold WNS 32.1 TNS 0.0 (0)
   start shift_fast: setup WNS 1758.9 TNS 0.0 (0), hold WNS 10.6 TNS 0.0 (0)
   eco_paths: 24885 setup endpoints at SS, WNS -55.2 ps, TNS -4798.3 ps, 176 failing, 198 under the target of +10.0 ps

The miss is 55 ps, 5% of the period, on 176 of 24,885 endpoints. Setup slack at SS by the unit of
the endpoint, in endpoints per bin:

.. list-table::
   :header-rows: 1

   * - unit
     - < -40
     - -40 to -20
     - -20 to 0
     - 0 to 10
     - 10 to 50
     - >= 50
     - worst (ps)
   * - bounds unit
     - 37
     - 51
     - 48
     - 19
     - 66
     - 6,950
     - -55.2
   * - enumerator
     - 0
     - 0
     - 2
     - 0
     - 6
     - 721
     - -13.6
   * - lanes 0, 1, 2, 3
     - 0
     - 0
     - 0, 0, 0, 1
     - 0, 0, 0, 2
     - 12, 6, 6, 11
     - 537, 533, 533, 525
     - +23.5, +25.8, +25.1, -0.1
   * - min tree
     - 0
     - 0
     - 0
     - 0
     - 63
     - 257
     - +24.5
   * - finalize
     - 8
     - 14
     - 12
     - 1
     - 26
     - 1,708
     - -55.1
   * - split store
     - 0
     - 0
     - 0
     - 0
     - 0
     - 4,086
     - +189.4
   * - emitter
     - 0
     - 1
     - 2
     - 0
     - 11
     - 3,255
     - -34.7
   * - leaf queue, node queue
     - 0
     - 0
     - 0
     - 0
     - 0
     - 1,846, 1,654
     - +277.8, +112.6
   * - AXI registers
     - 0
     - 0
     - 0
     - 0
     - 0
     - 619
     - +283.9
   * - counters, clocking, top
     - 0
     - 0
     - 0
     - 0
     - 0
     - 988
     - +75.0
   * - output ports
     - 0
     - 0
     - 0
     - 0
     - 0
     - 267
     - +232.2

By path class, the 198 endpoints under the 10 ps target are FP32 stages and two small groups of
control logic:

.. list-table::
   :header-rows: 1

   * - class
     - endpoints under +10 ps
     - failing
     - worst (ps)
   * - FP32 multiplier, first stage (bounds unit faces, finalize collapse)
     - 93
     - 83
     - -55.2
   * - FP32 adder, first stage (bounds unit extents and sums, finalize split add)
     - 100
     - 88
     - -55.1
   * - emitter box loads
     - 3
     - 3
     - -34.7
   * - enumerator split select
     - 2
     - 2
     - -13.6

The rest has room. The 12-cycle cost loop (finalize, replica write, lane read, min tree) is short
only inside finalize's FP32 stages: the lanes and the min tree keep at least -0.1 ps and +24.5 ps,
and lane 3's one endpoint under zero is an adder input. SRAM arcs, which no ECO can change and
whose views are typical-only, are far from binding: the worst read is the leaf queue's at
+444.6 ps and the worst write the node queue's at +656.9 ps. The port paths keep their shares of
the shorter period with room: the worst input is ``node_ready`` at +75.0 ps, the worst treelet
input +338.7 ps, the worst output ``node_valid`` at +232.2 ps and the worst AXI output +299.4 ps.

The worst paths of those 198 endpoints run through 1,471 distinct cells, 228 of them registers
and clock gates, which the ECO holds, and 1,243 logic cells: 528 LVT, 551 RVT and 164 already
SLVT. The budget is 2,691 cells (5% of A0's 53,828), of which B0 used 49, so these logic cells are
47% of the 2,642 left, and a swap of every one of them would fit. Hold at FF on the same 198
endpoints is at least +29.4 ps, and the worst hold in the block stays +10.6 ps on endpoints that
are not on these paths, so a faster cell on these paths has at least 29 ps of hold to take from.

Method and order
================

Because the misses are logic stages between registers, with no SRAM arc or port budget among
them, and 5% is within what a Vt swap gains on a path that is mostly LVT and RVT, we chose:

1. Vt swaps first, by criticality, over every cell of the failing paths. A swap keeps the
   footprint and every pin shape, so no cell moves, the placement and the node queue's pin edge
   stay as they are, and only the swapped cells' nets are routed again.
2. Sizing next, on what the swaps leave. A new size moves neighbours in legalization.
3. Buffers last, where a long wire is the cause.

No cell moves and no pin swaps, since the gain would come from the wire and the rules allow only
moves. The ECO stage runs the three as phases of each round (``ECO_SEQUENCE``, a parameter of the
stage, set to ``vt_swap sizeup buffer`` for C0) and reports each phase's changes and slack. B0
keeps its single repair that chooses among all three, so its database is unchanged.

The stage takes C0 as parameters of the B0 stage (``flow/eco.mk``): the period (1111.1 ps), the
start folder and stage (``build/b0``, ``14_eco``), the setup target (the settings' 10 ps), the
order of moves and the run folder (``build/c0``). ``scripts/check_eco`` counts both revisions
against A0's final database, so C0's count holds B0's edits and its own.

Trials
======

We ran the ECO from B0 with two orders, both to the same 10 ps target, three rounds at most.

.. list-table::
   :header-rows: 1

   * - trial
     - rounds
     - C0's own edits
     - touched since A0
     - nets routed again
     - setup WNS, router (ps)
     - hold WNS FF (ps)
     - SLVT
   * - a: Vt, then size, then buffers (taken)
     - 2
     - 529 Vt swaps, no resize, no buffer
     - 573 (1.06%)
     - 2,389 and 285
     - +10.0
     - +10.6
     - 4.74%
   * - b: B0's single repair
     - 2
     - 431 Vt swaps, 68 resizes
     - 544 (1.01%)
     - 1,898 and 38
     - +10.1
     - +10.6
     - 4.67%

Trial a's first round swapped 522 cells and its second 7. The size and buffer phases found
nothing to do in either round. A third round found no edit, so it was neither routed nor counted:

.. code-block:: text

   eco: round 1, phase vt_swap: 522 cells changed or added, setup WNS 9.9 ps at slow, 1 endpoints under +10.0 ps
   eco: round 1, phase sizeup: 0 cells changed or added, setup WNS 9.9 ps at slow, 1 endpoints under +10.0 ps
   eco: round 1, phase buffer: 0 cells changed or added, setup WNS 9.9 ps at slow, 1 endpoints under +10.0 ps
   round 1 slow: setup WNS 7.0 TNS 0.0 (0), hold WNS 32.1 TNS 0.0 (0)
   eco: round 2: 0 added (0 of them hold buffers by hand), 0 resized, 7 Vt swapped
   round 2 slow: setup WNS 10.0 TNS 0.0 (0), hold WNS 32.1 TNS 0.0 (0)
   eco: 2 rounds ran; stopped because round 3 found no edit, so it was not routed or counted
   check_eco: 0 added, 15 resized, 558 Vt swapped, 0 moved, 0 removed, 0 of another function
   check_eco: 573 touched, 1.06% of the standard cells (limit 5%) and 0.13% of all instances
   check_eco: 2552 SLVT of 53828 standard cells, 4.74% (limit 35%)

The 15 resized cells are B0's. C0's 529 swaps are 312 RVT to LVT, 189 LVT to SLVT, 27 RVT to SLVT
and one LVT to RVT, which the repair gave back where a path had room. Five of them are cells that B0
had already changed, so B0 and C0 together touch 573 cells, not 578.

Trial b touches 29 cells fewer, but 68 of its edits are new sizes, which move neighbours in
legalization and change pin shapes under routed wires. Trial a leaves every cell where B0 has
it, which also keeps the node queue's west pin edge, the tightest routing spot, as B0 routed it. The
extra leakage of trial a's 39 more SLVT cells is small (see the power figures of the sign-off run),
so we took trial a.

After trial a, at SS in the router's timing:

.. code-block:: text

   eco_paths: 24885 setup endpoints at SS, WNS 10.0 ps, TNS 0.0 ps, 0 failing, 1 under the target of +10.0 ps
   final fast: setup WNS 272.3 TNS 0.0 (0), hold WNS 10.6 TNS 0.0 (0)
   final shift_fast: setup WNS 1759.0 TNS 0.0 (0), hold WNS 10.6 TNS 0.0 (0)

Hold at FF did not move, since the swapped cells lie on paths with at least 29 ps of hold, and no
hold buffer was added. The router reported no violation in either round.

What was not checked here
=========================

The figures above are the router's. The sign-off of C0, with its own extraction, IR drop, power,
DRC and LVS, is in signoff-6. ``scripts/eco_paths`` reads only the worst path of each endpoint,
plus the worst path out of and into each SRAM and from and to each port, so a second path to an
endpoint that is close behind its worst shows only through the next round's timing. It fails on a
table without its SRAM and port rows (seen on the first tables of this run) and on an unparsed
line (seen on a copy with a broken row).
