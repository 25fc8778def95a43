========================
Javari-TRB integration
========================

Javari-TRB (``javari_trb``) is a hardened ASAP7 block with eleven SRAM macros inside. It is placed
in each graphics cluster as one macro and timed there through its Liberty models. This document
gives what the cluster needs to place, supply, clock, reset and time it. The ports and registers
are described in *Javari-TRB interface*, and the design in *Javari-TRB specification*.

Every figure names the run that made it. Release 2.0's figures come from signoff-5 (commit
8efd9e9, both revisions), and the sections on releases 1.1 and 2.0 say what changed since release
1.0, whose figures came from signoff-3 and b0-1. Release 3.0 keeps release 2.0's A0 and B0
databases byte for byte and adds C0 at 900 MHz, whose figures came from signoff-6. Release 4.0 adds
spare and decap cells to the layout of all three revisions, which were closed again; their figures
come from signoff-7, and where a figure below is still release 3.0's, it names signoff-6.
Release 5.1 mends two counters in the RTL of both blocks, and every level was laid out again; the
pins, outline, macros, grid and port budgets are unchanged. Its figures are in the README's table,
signoff-8 (A0, B0, C0) and trb5-signoff-2 (the derivative). Against release 4.0 the mean ``clk``
arrival at the registers moved from 299.1 to 294.1 ps at SS, the latest ``clk`` pin from 333.5 to
335.0 ps, and the workload power and IR drop by at most 0.05 mW and 0.03 points; figures below that
name an earlier run describe that run's database.

Views
=====

``make handoff`` writes the views of each revision to a folder of its own, ``build/handoff/a0``
from the final A0 database, ``build/handoff/b0`` from the B0 timing ECO and ``build/handoff/c0``
from the C0 timing ECO. Every view is read
back against the database, the netlist or the kit before the folder is complete, and each folder
has a README and checksums.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - contents
   * - ``javari_trb.gds``
     - layout, top cell ``javari_trb``; the SRAM cells are referenced without layout, since the kit has none
   * - ``javari_trb.lef``
     - abstract with the signal pins, the supply straps and the routing blockages
   * - ``javari_trb_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - timing models of the functional mode, one per corner
   * - ``javari_trb.v``, ``javari_trb_physical.v``
     - netlist for timing (no fillers or taps), and netlist with every instance and its supply pins
   * - ``javari_trb_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - parasitics; the kit has one extraction rule set, so the three files are the same extraction
   * - ``javari_trb_func.sdc``, ``javari_trb_shift.sdc``
     - the block's constraints of both modes, for flat timing with the netlist and SPEF
   * - ``javari_trb_spares.tsv``
     - the spare cells: cluster, cell, function, master, place, tie net and the flop's clock net

Each model was written in a session with its corner alone, because a model written with several
corners loaded takes the slow corner's clock-to-output at every corner. The models were also
written without port driving cells, so their arcs hold no driver delay, and the cluster's own
constraints set the drivers. Their ``clk`` pin carries the insertion delay as clock-tree-path arcs,
which the cluster's tree builder can balance against.

Outline and pins
================

The outline is fixed at netlist freeze. The frozen netlist of release 1.1 and 2.0 places 8,115.9 um2
of standard cells at scan size and about 139 um2 of taps beside 6,272.3 um2 of macros, and at 52%
utilization that needs 27,938 um2 of core. As a 3:2 rectangle of whole rows and sites this gives the
core below, 2.16 um inside the die on every side. B0 and C0 keep the outline and every pin.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 210.168 x 140.130 um (29,451 um2), origin at its lower left corner
   * - core
     - 205.848 x 135.810 um, 503 rows of 0.270 um, 3,812 sites of 0.054 um
   * - routing inside the block
     - M1 to M7; the abstract blocks M1 to M7 over the whole outline
   * - routing over the block
     - M8 and M9

The pins sit on the die edge, and the edges and positions below are for the block in its own
orientation (R0). A pin is reached from outside the outline on its own layer. North and south pins are 0.024 x 0.084 um on M5, and east pins
0.084 x 0.024 um on M4. The positions are the ranges of the pin centres on the A0 database of release
2.0 (signoff-5); B0's and C0's ``frozen`` checks hold every pin to A0's.

.. list-table::
   :header-rows: 1
   :widths: 40 10 8 8 34

   * - ports
     - pins
     - edge
     - layer
     - position (um)
   * - ``trl_valid``, ``trl_data``, ``trl_last``, ``trl_ready``
     - 259
     - north
     - M5
     - x = 2.17 to 105.08
   * - ``node_valid``, ``node_data``, ``node_last``, ``node_ready``
     - 259
     - east
     - M4
     - y = 51.13 to 100.67
   * - ``clk``
     - 1
     - south
     - M5
     - x = 4.33 (0.024 x 0.5 um)
   * - AXI4-Lite (``s_axil_*``, ``s_axil_phase`` among them), ``rst_n``, ``axil_rst_n``
     - 109
     - south
     - M5
     - x = 8.70 to 83.96
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - 18
     - south
     - M5
     - x = 84.16 to 208.00

Supply
======

The block's supply pins are its M7 straps, which run north to south over the core. The cluster's
grid joins them from M8. Below M7 the block's own grid has the M1 and M2 rails, M5 stripes
(0.120 um wide, 10.8 um pitch), M6 stripes (0.288 um, 10.8 um) and M5 straps at 2.16 um over the
SRAMs' M4 supply pins.

.. list-table::
   :header-rows: 1

   * - net
     - straps
     - width
     - left edges (um)
     - extent (um)
   * - ``VSS``
     - 10
     - 0.544 um
     - x = 4.888 + 21.6 k, k = 0 to 9
     - y = 2.151 to 137.979
   * - ``VDD``
     - 9
     - 0.544 um
     - x = 15.688 + 21.6 k, k = 0 to 8
     - y = 2.151 to 137.979

VDD and VSS straps alternate every 10.8 um. The static drop below is the block's own, with every
M7 strap held at the supply (0.7 V). It is the block's share of the drop, and the specification
allows it 3% on each rail. The cluster's grid must keep its own drop, from the bumps to the straps,
within the rest of the chip's budget.

Clock
=====

``clk`` is the only clock input. It enters at the south-west corner, and a trunk takes it to the
loop band in the middle of the block, from which a balanced tree spreads. ``axil_clk`` is made inside the block by a
clock gate on ``clk`` that passes every second rising edge, so it is not a port. The specification
allows at most 350 ps of insertion on ``clk``, 420 ps on ``axil_clk`` and 80 ps of skew.

The insertion delays below are the mean clock arrival at the registers, counted from the ``clk``
pin. The port budgets count from this arrival, not from the pin, so the cluster's registers that
face the block should be clocked at about the time the block's registers are.

Port budgets
============

A budget is the share of the period that the cluster may use outside the block. An input must
arrive within it after the clock edge at the block's registers, and an output is sampled that long
before the next edge. The minimum delay is 0 ps on every port: an input may not change before the
clock edge at the block's registers. Every input is taken as driven by a ``BUFx4_ASAP7_75t_R``,
and every output as loaded with 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 34 14 26 13 13

   * - ports
     - clock
     - budget
     - A0 (ps)
     - B0 (ps)
   * - ``trl_*`` (both ways)
     - ``clk``
     - 40% of the ``clk`` period
     - 487.8
     - 470.6
   * - ``node_*`` (both ways)
     - ``clk``
     - 50% of the ``clk`` period
     - 609.8
     - 588.3
   * - AXI4-Lite ``s_axil_*``
     - ``axil_clk``
     - 45% of the ``axil_clk`` period
     - 1,097.6
     - 1,058.9
   * - ``s_axil_phase``
     - ``clk``
     - 45% of the ``clk`` period
     - 548.8
     - 529.4
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - ``clk``
     - 40% of the ``clk`` period
     - 487.8
     - 470.6
   * - ``rst_n``, ``axil_rst_n`` (to the synchronisers, no hold check)
     - --
     - at most half the ``clk`` period
     - 609.8
     - 588.3
   * - every port in scan shift
     - ``clk`` at 100 MHz
     - 40% of the 10 ns shift period
     - 4,000
     - 4,000

AXI clock phase
===============

The AXI4-Lite master runs on the same divided clock as the register block and makes it itself.
``s_axil_phase`` is high in the ``clk`` cycle that ends on a rising edge of ``axil_clk``, so a clock
gate on ``clk`` enabled by ``s_axil_phase`` rises on the same ``clk`` edges as the block's
``axil_clk``. The phase output is an ordinary ``clk`` output with 45% of the period, which leaves
the master's gate its enable setup.

The timing models relate every AXI arc to ``clk``, because a model has no generated clock. Read as
they stand, the AXI ports would be timed as one-cycle paths on ``clk``, against the two ``clk``
periods that their budget is cut from. Where the master changes its AXI outputs and samples the
block's only on the edges that ``s_axil_phase`` marks, the cluster's constraints should give the
paths between the master's AXI registers and these ports a multicycle path of 2 for setup and 1 for
hold, so that a bit launched on one ``axil_clk`` edge is captured on the next, two ``clk`` periods
later. The master should also take ``axil_rst_n``, because ``axil_clk`` rises on every ``clk`` edge
while both resets are active, as described below.

The testbench holds the block to what this multicycle path assumes, in every run. It fails when any
AXI output changes away from an ``axil_clk`` rising edge, and around each ``clk`` edge between two
``axil_clk`` edges it drives all nine AXI inputs to random values and restores them after that
edge, so that an input taken at that edge would corrupt a transfer. Both checks were seen to fail
on faulty copies of the register block (an input registered on ``clk``, a ready or the read data
following an input). The simulation has no delays, so the hold side of the path rests on the
cluster's timing of it. The multicycle path applies to the paths from the master's registers
alone. Inside the block, the register block's clock-gate enable follows the AXI valid inputs
through its latch while ``axil_clk`` is low, and the read data register also takes counters on
``clk``; both are timed by the block's own sign-off.

Release 1.1
===========

Release 1.1 has the same function, outline, pins, macros and port budgets as release 1.0, and the
same testbench passes on it. Three things change for the cluster:

* Register groups that share a load enable now have clock gates of their own (378 gates against
  11), which lowers the standard-cell power on the workload by over 40% (see the power figures
  above). Five of the new gates take their enable straight from a port: the leaf queue's input
  register and three event counters on ``trl_valid``, and two counters on ``node_ready``. These
  inputs therefore end at a clock gate's enable inside the block, whose clock arrives about 100 ps
  before the registers'. They keep their budgets (40% and 50% of the period), which the models
  carry as setup arcs to ``clk`` as before.
* Each SRAM is now clocked earlier than the registers around it, by up to about 60 ps at SS, so
  that its hold is met mostly by the clock. The spread of the clock over the block's registers and
  macros grows from 37 to about 64 ps at SS, within the 80 ps limit; the port registers keep their
  arrival within 5% of the mean, as sign-off checks.
* The ``clk`` pin of the timing models changes. Its capacitance rises by about 1.1 fF because the tree
  builder placed the root buffer further from the pin, on a longer wire, and the earliest clock-tree path is shorter because the
  SRAMs are tapped higher up the tree. The latest path is within 3 ps of release 1.0's.

.. list-table:: ``clk`` pin of the A0 timing models (B0's are the same), release 1.0 against 1.1
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - capacitance (fF)
     - 2.70 / 3.82
     - 2.79 / 3.91
     - 2.93 / 4.05
   * - min clock-tree path over the slew table (ps)
     - 245.8 to 291.9 / 220.0 to 265.8
     - 186.2 to 218.8 / 166.0 to 198.7
     - 151.4 to 174.7 / 135.5 to 159.0
   * - max clock-tree path over the slew table (ps)
     - 287.8 to 333.8 / 290.4 to 336.1
     - 217.2 to 249.7 / 218.8 to 251.2
     - 177.1 to 200.4 / 178.8 to 202.1

Release 1.0 stays buildable from commit f6243b2, whose views are unchanged.

Release 2.0
===========

Release 2.0 has the same function, netlist, macros, pin edges and port budgets as release 1.1. Its
outline is fixed again for the netlist of release 1.1, at 52% planned utilization, so the block is
7.7 um narrower and 5.1 um shorter (29,451 um2 against 31,651 um2, 7% less in each of the twelve
clusters). For the cluster's floorplan this means:

* The abstract is 210.168 x 140.130 um. The block's origin and its south-west corner, where
  ``clk`` enters at x = 4.33 um, stay where they were, so a cluster that keeps the block's origin
  keeps its clock spine.
* The treelet pins span x = 2.17 to 105.08 um on the north edge (108.92 before), now at
  y = 140.13 um. The node pins keep y = 51.13 to 100.67 um, on an east edge that moved to
  x = 210.168 um. The AXI pins span x = 8.70 to 83.96 um and the test pins 84.16 to 208.00 um on the
  south edge.
* There are 19 supply straps on M7 (10 VSS, 9 VDD) at the same 21.6 um pitch and offsets,
  reaching y = 137.979 um.
* The tree inside is rebuilt, with buffers sized by load and a closer balance (hold-2), so the
  ``clk`` pin of the models changes. The pin capacitance falls by about 2.3 fF, and both clock-tree
  paths grow by about 20 ps at SS (8 to 13 ps at FF and TT).

.. list-table:: ``clk`` pin of the A0 timing models (B0's are the same), release 1.1 against 2.0
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - capacitance (fF)
     - 3.82 / 1.56
     - 3.91 / 1.65
     - 4.05 / 1.79
   * - min clock-tree path over the slew table (ps)
     - 220.0 to 265.8 / 240.1 to 285.8
     - 166.0 to 198.7 / 178.7 to 211.1
     - 135.5 to 159.0 / 143.7 to 166.9
   * - max clock-tree path over the slew table (ps)
     - 290.4 to 336.1 / 309.7 to 355.3
     - 218.8 to 251.2 / 231.3 to 263.7
     - 178.8 to 202.1 / 186.7 to 209.9

The insertion delay measured from the pin at the nominal slew stays within the 350 ps limit
(333.4 ps, ``make check-clock-tree``); the model's upper figure is taken at the largest input slew
of its table. Release 1.1 stays buildable from commit 9b97c50 with its own views.

Resets
======

Both resets are active low and asynchronous. Each goes through a two-flop synchroniser on ``clk``
inside the block, so ``clk`` must run while a reset is low, since every register behind the
synchronisers resets synchronously.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - rule
     - value
   * - length of each reset
     - at least 8 ``clk`` cycles (9.76 ns for A0, 9.41 ns for B0), alone or together
   * - order
     - any order and any overlap
   * - at power-on
     - both low together for at least 4 ``clk`` cycles, within the 8 above
   * - path to the block
     - at most half a ``clk`` period from the pin to the synchroniser, no hold requirement

Counting ``clk`` edges from the first edge at which a reset pin is seen low, the core reset is
active from the second edge and the registers on ``clk`` are cleared on the third. The AXI reset
reaches its retiming register on the first ``axil_clk`` edge after the second ``clk`` edge, and the
register block is cleared on the ``axil_clk`` edge after that. Release follows the same counts from
the first edge at which the pin is seen high. While its domain is in reset, a port takes no
transfer: ``trl_ready``, ``node_valid`` and the AXI ready and valid outputs are low.

The divider that makes ``axil_clk`` has no reset, so its phase after power-on is set by the overlap
of the two resets. Once both synchronised resets have been active for two ``clk`` edges, the divider
is held at 1, ``axil_clk`` rises on every ``clk`` edge and ``s_axil_phase`` stays high. When either
reset ends, ``axil_clk`` rises once more and then returns to every second edge with a full period.
This is why both pins must be low together at power-on, and why no AXI transfer can be made while
both are low.

Figures
=======

.. list-table:: Timing (release 2.0)
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
     - run
   * - A0 setup slack, functional mode (ps)
     - +49.9
     - +260.4
     - +328.5
     - signoff-5
   * - B0 setup slack, functional mode (ps)
     - +19.4
     - +238.9
     - +307.4
     - signoff-5
   * - hold slack, both modes, A0 and B0 (ps)
     - +31.6
     - +17.7
     - +10.3
     - signoff-5
   * - mean clock arrival at the registers, ``clk`` (ps)
     - 288.6
     - 213.0
     - 170.2
     - signoff-5
   * - mean clock arrival at the registers, ``axil_clk`` (ps)
     - 291.4
     - 216.4
     - 174.1
     - signoff-5

.. list-table:: Clock tree, power and drop (release 2.0)
   :header-rows: 1

   * - figure
     - A0
     - B0
     - run
   * - insertion delay at SS, ``clk`` / ``axil_clk``, latest pin
     - 333.4 / 329.1 ps
     - 333.4 / 329.1 ps
     - ``make check-clock-tree`` in signoff-5
   * - skew at SS, ``clk`` / ``axil_clk``
     - 64.7 / 25.8 ps
     - 64.7 / 25.8 ps
     - ``make check-clock-tree``
   * - clock skew and slew at TT (sign-off)
     - 43.0 ps, 32.6 ps
     - 43.0 ps, 32.6 ps
     - signoff-5
   * - spread of the port registers' clock arrival about the mean
     - 21.2 ps at most
     - 21.2 ps
     - signoff-5
   * - power on the workload, TT, 0.7 V (estimate)
     - 51.0 mW at 820 MHz, 43.9 mW of it the SRAMs, 1.48 mW leakage; standard cells 7.19 mW
     - 52.2 mW at 850 MHz, 44.7 mW of it the SRAMs; standard cells 7.46 mW
     - signoff-5, ``make power-groups``
   * - static drop on VDD (estimate)
     - 2.42% (17.0 mV)
     - 2.47% (17.3 mV)
     - signoff-5
   * - static drop on VSS (estimate)
     - 1.42% (9.9 mV)
     - 1.47% (10.3 mV)
     - signoff-5
   * - utilization after routing
     - 54.2% (cells, taps and macros over the core)
     - 54.2%
     - signoff-5
   * - wire on M8 and M9
     - none
     - none
     - signoff-5

The block's static drop is its own share of the cluster's 3% per rail, taken with supplies ideal at
its M7 straps, so the cluster's grid adds its own drop on top.

Estimates
---------

The SRAMs have a typical timing view only, which stands for every corner with 10% of derate each
way. The slacks of paths through the SRAMs are therefore estimates, and so is the minimum period in
the SS and FF models. The port arcs of the models pass through no SRAM, since every SRAM input and
output is registered beside its macro. The SRAMs' power is their stated 1.5 mW (256x32) and 3 mW
(64x256) each, which makes the power and the static drop above estimates. The GDS has no layout for
the SRAM cells, and the block's DRC and LVS took them as black boxes.

Revisions
=========

B0 is made from the final A0 database by a timing ECO alone, and C0 from B0's by a second one. Each
changes only threshold voltages, cell sizes and buffers, on at most 5% of the instances for both
ECOs together. Logic, outline, pins, macros, supply straps and the clock-tree topology stay as in
A0, so the three abstracts are the same file. The timing models, netlists, SPEF, GDS and SDC are
each revision's own and replace A0's.

.. list-table::
   :header-rows: 1

   * - item
     - A0
     - B0
     - C0
   * - ``clk``
     - 820 MHz, 1.2195 ns
     - 850 MHz, 1.1765 ns
     - 900 MHz, 1.1111 ns
   * - ``axil_clk``
     - 410 MHz, 2.439 ns
     - 425 MHz, 2.353 ns
     - 450 MHz, 2.222 ns
   * - port budgets
     - 40%, 50% and 45% of the periods above
     - the same shares of the shorter periods
     - the same shares of the shorter periods
   * - shift clock
     - 100 MHz
     - 100 MHz
     - 100 MHz
   * - views
     - ``build/handoff/a0``
     - ``build/handoff/b0``
     - ``build/handoff/c0``

C0 at 900 MHz
-------------

C0 has the function, outline, pins and clock tree of B0. Its ECO changed the threshold voltage of
cells on the FP32 stages, the emitter's box loads and the enumerator (529 in release 3.0, runs c0-1
and signoff-6; 408 in release 4.0, signoff-7), and no cell moved, so for the cluster only the period
and the views change.

.. list-table:: Port budgets at 900 MHz
   :header-rows: 1

   * - ports
     - budget
     - C0 (ps)
   * - ``trl_*`` (both ways)
     - 40% of the ``clk`` period
     - 444.4
   * - ``node_*`` (both ways)
     - 50% of the ``clk`` period
     - 555.6
   * - AXI4-Lite ``s_axil_*``
     - 45% of the ``axil_clk`` period
     - 1,000.0
   * - ``s_axil_phase``
     - 45% of the ``clk`` period
     - 500.0
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - 40% of the ``clk`` period
     - 444.4
   * - ``rst_n``, ``axil_rst_n``
     - at most half the ``clk`` period
     - 555.6
   * - every port in scan shift
     - 40% of the 10 ns shift period
     - 4,000

A reset must last at least 8 ``clk`` cycles, which is 8.89 ns for C0.

The ``clk`` pin of C0's models is B0's. The capacitance is the same (1.56, 1.65 and 1.79 fF at SS,
TT and FF), and both clock-tree paths are within 0.05 ps of B0's over the whole slew table, because
the tree was not touched. The small difference comes from the coupling of the nets that the ECO
routed again. The sessions that wrote the models timed the block at the C0 period as follows
(router's timing, ``make handoff-c0``):

.. list-table:: Block timing in the model sessions, C0 at 1111.1 ps
   :header-rows: 1

   * - corner
     - setup WNS (ps)
     - hold WNS (ps)
   * - SS
     - +10.0
     - +32.1
   * - TT
     - +209.7
     - +18.1
   * - FF
     - +276.8
     - +10.6

.. list-table:: Which hand-off views differ between the revisions
   :header-rows: 1

   * - view
     - A0 to B0
     - B0 to C0
   * - ``javari_trb.lef``
     - same file
     - same file
   * - ``javari_trb.gds``, ``javari_trb.v``, ``javari_trb_physical.v``, SPEF
     - differ (B0's 16 cells and their nets in release 4.0)
     - differ (C0's 408 cells and their nets in release 4.0)
   * - ``javari_trb_*.lib``
     - differ (period and arcs)
     - differ (period and arcs); the ``clk`` pin is the same within 0.05 ps
   * - ``javari_trb_func.sdc``
     - differ (period and budgets)
     - differ (period and budgets)
   * - ``javari_trb_shift.sdc``
     - same file
     - differ only in the register chosen as the reference pin for the mean clock arrival

The sign-off figures of C0 are in the README's table and in signoff-8: setup +16.2 ps at SS, hold
+10.1 ps at FF, static drop 2.56% on VDD and 1.57% on VSS (estimates), and 54.0 mW on the workload
at TT (estimate), of which the SRAMs take 46.1 mW.

Spare cells and metal fixes
===========================

Every revision carries the same 48 spare clusters, in the same places: each holds two INVx2, a
BUFx2, two NAND2x1, two NOR2x1, an AOI21x1, an OAI21x1, an AOI22x1, an AO22x1, an XOR2x1, an
XNOR2x1 and an SDFHx1, all LVT, and a TIELOx1 that holds their inputs low. The hand-off folder of
each revision has the map as ``javari_trb_spares.tsv``: cluster, cell, function, master, place,
orientation, tie net and, for the flop, its clock net. No logic cell is farther than 30.8 um
(Manhattan) from a cluster, and the register block, counters, enumerator and emitter have more
clusters than the FP32 datapaths. The spares appear in both netlists as cells with tied inputs and
open outputs, and the timing models do not see them.

A late fix is asked for as a change of the RTL. The block's owner synthesizes the changed RTL,
derives its difference from the routed netlist (the points whose function changed and the new
registers, rewired to nets near each point where one or two gates serve), synthesizes that onto
the spare masters, maps it onto the nearest cluster that holds it and routes the changed nets; the
patched database is then proved equal to the changed RTL (``make drill`` shows the whole procedure
on a drill change; the specification's section Metal-only ECO gives the steps). Such a fix changes
only M1 to M7 and the vias between them: every cell, the fill and the decaps keep their place, so
the base layers and the abstract stay as handed off, and the netlists, SPEF, GDS and timing models
are delivered again. The drill's fix touched 8 nets and changed shapes on M1 to M6 and the vias
between them, because the router chose its own layers; a fix must be expected to cost a mask of
each metal and via layer up to M7. The derivation refuses a change that it can't make on the
spares: a register removed, a new clock gate or latch, or a port changed needs base layers. A spare
flop is on ``clk`` already; a fix that needs a register on ``axil_clk`` or behind a clock gate could
still be made in metal by moving the spare flop's clock pin to such a leaf, with that leaf's skew,
but the stage refuses it as it stands. A spare flop that a fix uses is not in a scan chain unless
the fix also stitches it.

The block also carries 5,461 decap cells (20.3 pF, 65 nW of leakage at TT), placed before detailed
routing beside the clock tree's cells and in the densest flop tiles. They are physical cells like
fill: they appear in the physical netlist and the GDS, not in the timing models, and the sign-off's
power leaves their leakage out.

Javari-TRB5
===========

``javari_trb5`` is the five-lane derivative: the same ports, pin edges, modes, register map and
node beats, thirteen macros instead of eleven, and one treelet per 375 cycles instead of 421. It
is closed at 850 MHz (``clk`` 1,176.5 ps) with no ECO, and a cluster takes it in place of B0 where
it needs the throughput. Software tells the two apart by the ``LANES`` register. Its figures come
from the sign-off run trb5-signoff-2 (routed database of the flow of 6571b94).

``make handoff`` writes its views to ``build/handoff/trb5`` under the top's name
(``javari_trb5.gds``, ``javari_trb5.lef``, ``javari_trb5_ss.lib`` and so on, and
``javari_trb5_spares.tsv``), made and read back as the four-lane ones.

What a cluster changes to take it:

* The outline, 217.890 x 145.260 um (31,650.7 um2), 7.722 um wider and 5.130 um taller, with a core
  of 213.570 x 140.940 um, 2.16 um inside the die on every side. Routing inside is M1 to M7 as
  before.
* The pins keep their edges and layers. The node pins stand at the same heights as on the
  four-lane die, and the other edges' ranges move with the wider die.
* The supply straps: 20 M7 straps instead of 19, at the same pitch and the same left edges
  (``VSS`` at x = 4.888 + 21.6 k, ``VDD`` at x = 15.688 + 21.6 k, k = 0 to 9), from y = 2.151 to
  143.109 um.
* The block's power, about 8 mW more than B0's at the same frequency (two more 256x32 macros at
  their stated 1.5 mW, and the fifth lane).
* The Liberty models and the SDC of the new top.

.. list-table::
   :header-rows: 1
   :widths: 40 10 8 8 34

   * - ports
     - pins
     - edge
     - layer
     - position (um)
   * - ``trl_valid``, ``trl_data``, ``trl_last``, ``trl_ready``
     - 259
     - north
     - M5
     - x = 2.17 to 108.92
   * - ``node_valid``, ``node_data``, ``node_last``, ``node_ready``
     - 259
     - east
     - M4
     - y = 51.13 to 100.67
   * - ``clk``
     - 1
     - south
     - M5
     - x = 4.33 (0.024 x 0.5 um)
   * - AXI4-Lite, ``rst_n``, ``axil_rst_n``
     - 109
     - south
     - M5
     - x = 8.70 to 87.04
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - 18
     - south
     - M5
     - x = 87.23 to 215.68

Below M7 the grid has the M1 and M2 rails, M5 stripes (0.120 um wide) and M6 stripes (0.288 um) at
5.4 um pitch, half the four-lane pitch, and the M5 straps over the SRAMs.

.. list-table:: Javari-TRB5 figures (trb5-signoff-2)
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - setup slack, functional mode (ps)
     - +49.3
     - +223.8
     - +300.5
   * - hold slack, both modes (ps)
     - +31.2
     - +17.3
     - +10.1
   * - mean clock arrival at the registers, ``clk`` / ``axil_clk`` (ps)
     - 292.4 / 295.4
     - 217.6 / 219.0
     - 175.0 / 175.5

The latest clock pin at SS is 342.9 ps on ``clk`` and 328.8 ps on ``axil_clk``, with 76.7 and 16.0 ps
of skew (``make DESIGN=javari_trb5 check-clock-tree``). On the workload at TT the block draws
60.7 mW (estimate), 52.0 mW of it the SRAMs and 8.68 mW the standard cells (0.056 mW of that
leakage).
The static drop is 1.27% (8.9 mV) on VDD and 0.65% on VSS (estimates, supplies ideal at
the M7 straps). The SRAM figures are estimates, as for the four-lane block.
