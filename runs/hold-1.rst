===================================================
hold-1: hold repair by endpoint, chains by leaf
===================================================

The routed A0 database of route-2 carried 4,643 hold buffers, 6.6% of its 70,341 cells, and the
sign-off read 14.1 ps of hold slack at FF against a repair margin of 15 ps. This run sorts those
buffers by the endpoint they serve, puts the scan chains in the order of the clock tree's leaves and
sets the hold margins from the measured gap between the layout session and the sign-off. The
layout was rebuilt from the clock tree on, from the detailed placement and netlist of route-2
(commit 6afb844) and that commit's constraints, in ``build/hold/runA``. The scripts of commit
6afb844 rebuild route-2 exactly on four threads (``build/hold/base2``), so the differences below
come from this change.

Where the buffers went
======================

Each hold buffer was traced forward to the register, SRAM or port pins it drives, through further
hold buffers and up to six levels of logic. A buffer that reaches an SRAM pin counts for the SRAM,
since most of them sit in front of the inverter that drives a write-data pin.

.. list-table::
   :header-rows: 1

   * - class
     - endpoints below 0 / 15 ps, route-2
     - endpoints below 0 / 15 ps, hold-1
     - hold buffers, route-2
     - hold buffers, hold-1
   * - scan inputs (SI) of chained flops
     - 6 / 1,804
     - 1 / 353
     - 2,477
     - 66
   * - SRAM inputs (``wd_in``, ``addr_in``, ``we_in``, ``ce_in``)
     - 544 / 635
     - 549 / 639
     - 1,568
     - 1,479
   * - functional D pins
     - 242 / 261
     - 242 / 266
     - 598
     - 519
   * - SE pins, clock-gate enables, ports
     - 0 / 0
     - 0 / 0
     - 0
     - 0
   * - all
     - 792 / 2,700
     - 792 / 1,258
     - 4,643
     - 2,064

The endpoint counts are those of the clock-tree database at FF on placement estimates, as the
repair stage sees it. At SS only 36 endpoints fail at 0 ps (35 D pins, one SI) and 246 lie below
15 ps. The shift constraints of commit 6afb844 give the same classes within five endpoints, since
the SI and D checks are timed alike in both modes. The flow repairs with the functional
constraints alone, and for these constraints shift needs nothing more. Of route-2's buffers
3,425 came in the repair stage, 733 at global route and 485 after detailed routing.

Cause
=====

The chains are stitched by location before the tree exists. After the tree, 3,344 of the 11,544
hops joined flops on two different leaves, and 1,712 of the 1,804 SI endpoints below 15 ps were
such hops. A hop within one leaf has about 15.5 ps of hold slack at FF (30 ps from clock to QN,
less 8 ps of uncertainty and 6.5 ps of hold time) and falls below 15 ps in about 1% of cases. A hop
between leaves loses a further 2 to 26 ps to the skew and to the derate on the two clock paths
below their last common buffer. By the end of routing 2,122 of the 3,311 flop-to-flop hops between
leaves had a hold buffer, and 359 of the 8,165 hops within a leaf.

The margin itself was three times what it covers. On route-2's extracted wires, timed at both
corners in one layout session, the hold slack of every endpoint below 30 ps at FF lay within
4.8 ps of the sign-off's (median 0.4 ps, 12,100 endpoints). Global-route estimates read up to
4.5 ps more hold than extraction for 99% of the endpoints, placement estimates up to 10.5 ps.

Fix
===

``flow/9_clock_tree.tcl`` now times the design once the SRAM clocks hang on the tree and reorders
each chain between its lockup latches, leaf by leaf on a short tour over the leaves' centres. The
first and last flop between two latches keep their places, so each chain keeps its members,
length, latches and last flop, and the new order is written to ``9_clock_tree_scan_chains.txt``.
A flop keeps the net that fed its old successor, QN or a repair buffer behind it. Where a flop with
less than 150 ps of setup slack at QN would drive a longer scan wire than before, a buffer beside
it takes the hop (``scan_hop_buffer``, 95 of them), because without it the reorder cost up to
48 ps of setup on those flops' paths.

``flow/settings.tcl`` repairs hold to 10 ps on placement and global-route estimates and to 5 ps on
extracted wires (it was 15 and 10 ps).

.. code-block:: text

   scan order: 3344 of 11544 hops between leaves before, 425 after, 27307 um of hops before, 19089 after, 95 buffers on hops
   final slow: setup WNS 43.9 TNS 0.0 (0), hold WNS 33.0 TNS 0.0 (0)
   final fast: setup WNS 302.2 TNS 0.0 (0), hold WNS 10.4 TNS 0.0 (0)

Before and after
================

Sign-off figures come from ``signoff run build/hold/javari_trb_hold.toml -j 4 --only timing``, a
copy of the configuration whose ``[files]`` and modes point at the run and at commit 6afb844's
constraints. Cells and area are counted in the final database. Leakage is ``report_power`` at TT
and SS without activity files, on the flow's own extraction, for the standard cells alone (the
SRAMs add 1.418 mW).

.. list-table::
   :header-rows: 1

   * - figure
     - route-2
     - hold-1
   * - hold buffers (repair, global route, detailed route)
     - 4,643 (3,425, 733, 485)
     - 2,064 (1,614, 358, 92), and 95 hop buffers
   * - hops between leaves
     - 3,344 of 11,544
     - 425 of 11,544
   * - setup slack, func SS (ps)
     - +63.4
     - +57.2
   * - hold slack SS / TT / FF, func and shift (ps)
     - +38.3 / +22.7 / +14.1
     - +32.7 / +17.9 / +10.2
   * - layout session against sign-off, hold at FF
     - within 4.8 ps
     - within 4.5 ps
   * - standard cells without fill and taps
     - 70,341
     - 67,891
   * - standard-cell area (um2)
     - 9,993.0
     - 9,808.3
   * - standard-cell leakage TT / SS (uW)
     - 42.1 / 419.8
     - 41.6 / 414.4
   * - SLVT share
     - 0.00%
     - 0.00%

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 636 s
   PASS  electrical   13 of 13 items passed, 636 s
   PASS  slack        36 of 36 items passed, 621 s
   PASS  corners      11 of 11 items passed, 621 s
   PASS  exceptions   3 of 3 items passed, 1293 s
   PASS  clocks       13 of 13 items passed, 1293 s
   PASS  constrained  19 of 19 items passed, 1293 s
   PASS  sdc          20 of 20 items passed, 1293 s
   figures: period_ns=1.2195 setup_slack_ns=0.057205 hold_slack_ns=0.010211 timed_endpoints=48484 exceptions=6 excepted_endpoints=1150 max_delays_ns=5.6098

Setup lost 6.2 ps. A control run that only moved the hold margin from 15 to 14.9 ps lost 2.5 ps
(+60.9 ps, hold +14.0 ps at FF) with the slack of the other endpoints unchanged. In this run the
global-route estimate read 19.2 ps on one multiplier path with a slow full-adder net, where
route-2 read 41.1 ps, and the setup repair there resized cells across the block instead of being
taken back. The worst setup path at sign-off now runs through the collapse multiplier of the
finalize unit, on which that repair had worked. Two earlier versions of the reorder, without the hop
buffers, lost 10.7 and 12.6 ps at sign-off.

The reordered chains of the routed database shift in the scan simulation with the new listing
(``make scan-sim PLACE_DB=build/hold/runA/13_final.odb
SCAN_CHAINS=build/hold/runA/9_clock_tree_scan_chains.txt``, all eight chains pass), and the same
run fails with ``SCAN_BREAK=3:700``.

Not checked
===========

- Only the timing groups of the sign-off ran, on the GDS of route-2. Equivalence, the RTL match,
  gate simulation, routing, DRC, LVS, IR drop and the workload's power were not run on this
  database.
- The setup loss of 6.2 ps exceeds the control's 2.5 ps and is not recovered here.
- The SRAM inputs are now the largest class (1,479 buffers). Their Liberty asks 50 ps of hold, and
  each SRAM clock reaches its pin about 9 ps (median, derates included) after the clock of its input
  registers.
- Most D-pin buffers serve treelet and AXI inputs, whose minimum input delay of 0 counts from the
  mean clock arrival while their registers are clocked about 21 ps later.
- With the shift constraints that time ``scan_en`` in shift, the SE pins read +3.4 ps (route-2) and
  +3.2 ps (hold-1) at FF in the layout session, and the flow does not repair shift mode.
- ``make scan-sim`` still checks the detailed placement with the stitched listing, whose lengths
  and latches the reorder keeps.
- The run used the netlist and constraints of commit 6afb844, not the current RTL.
