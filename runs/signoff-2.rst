====================================
signoff-2: whole sign-off, A0 passes
====================================

``signoff run signoff/javari_trb.toml --record -j 8`` on route-2 (layout of commit 6afb844,
configuration of the same commit), every group, both modes, SS, TT and FF, with the workload's power
and static IR drop. It took 34 minutes and ended in SIGNOFF PASS; its figures are in
``runs/signoff.csv``.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 43 s
   PASS  structure    7 of 7 items passed, 59 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 82 s
   PASS  crossings    4 of 4 items passed, 206 s
   PASS  placement    4 of 4 items passed, 227 s
   PASS  coverage     3 of 3 items passed, 230 s
   PASS  grid         7 of 7 items passed, 283 s
   PASS  equiv        6 of 6 items passed, 451 s
   PASS  lvs          7 of 7 items passed, 567 s
   PASS  parasitics   3 of 3 items passed, 610 s
   PASS  electrical   13 of 13 items passed, 610 s
   PASS  slack        36 of 36 items passed, 613 s
   PASS  corners      11 of 11 items passed, 613 s
   PASS  bench        15 of 15 items passed, 866 s
   PASS  macros       11 of 11 items passed, 948 s
   PASS  power        3 of 3 items passed, 1392 s
   PASS  routing      5 of 5 items passed, 1404 s
   PASS  rtl          7 of 7 items passed, 1574 s
   PASS  gatesim      24 of 24 items passed, 1665 s
   PASS  ir           2 of 2 items passed, 1737 s
   PASS  exceptions   3 of 3 items passed, 1809 s
   PASS  constrained  19 of 19 items passed, 1810 s
   PASS  clocks       13 of 13 items passed, 1810 s
   PASS  sdc          20 of 20 items passed, 1811 s
   PASS  drc          3 of 3 items passed, 1909 s
   PASS  mutants      2 of 2 items passed, 2019 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS javari_trb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup slack (ps)
     - hold slack (ps)
   * - func
     - SS
     - +63.4
     - +38.3
   * - func
     - TT
     - +246.3
     - +22.7
   * - func
     - FF
     - +321.5
     - +14.1
   * - shift
     - SS
     - +534.3
     - +38.3
   * - shift
     - TT
     - --
     - +22.7
   * - shift
     - FF
     - --
     - +14.1

TNS is zero in every mode and corner. Other figures of the run:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - clock latency (mean, SS) / skew / slew at TT
     - 281 ps / 30.4 ps / 26.0 ps
   * - port skew
     - 21.1 ps
   * - static IR drop
     - VDD 2.42% (17.0 mV, at the area table), VSS 1.94% (13.6 mV, at the leaf queue's clock buffer)
   * - power, workload at 820 MHz
     - 56.9 mW, of which 43.9 mW is the macros' stated 1.5 and 3 mW each and 1.46 mW leakage (estimate: the SRAMs have typical views only)
   * - router violations / DRC markers judged
     - 0 / 0 (20,305 markers in 13 rules that stock blocks break too, on the 66 of 330 windows that the deck ran)
   * - utilization after routing
     - 54.5% (cells, taps and macros over the core)
   * - wire on M7 / M8 and above
     - 17,456 um / none
   * - coverage
     - 99.8% of lines, 99.6% of branches
   * - mutants
     - 26 of 30 (86.7%), 19 of 20 in control logic (95%)

Notes the run printed that bound what it shows: paths through the SRAMs rest on their typical-only
views with a 10% derate, so those slacks are estimates; one set of RC rules serves every corner;
the RTL check proved 35,615 of 35,929 points and left 314 (sum bits of the lane adders) to 20,000
random cycles; the LVS has no device extraction on ASAP7 and traced metal to the cells' pins, with
the SRAMs as black boxes; activity comes from a run without cell delays, so glitch power is left
out.

The survivors of the mutant draw, with the reasons they stay: an inverted bit 3 of an exponent
difference compared with 31 (no value crosses 31 by it); the reset value of the enumerator's start
strobe, whose only effect is an extra sample into a shadow set that nothing reads before it is
sampled again; bit 6 of the split entry of {0, 6}, which is always {0}; a bit of the min tree's
fourth FIFO entry, which the fixed schedule never loads (the FIFO is one entry deeper than the
schedule needs); and, in the control draw, a lane register enable whose extra loads nothing uses.
