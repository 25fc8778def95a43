==============================================
signoff-3: A0 at the netlist freeze
==============================================

The whole sign-off of ``signoff/javari_trb.toml``, with ``--record``, on the database that ``make
final gds`` built from commit 347c7bc, the netlist freeze. It follows the closure changes: the
divider's hold (reset-x-1), the fixed outline (outline-1), ``scan_en`` timed in shift with hold
repaired there (scan-en-1), the chains ordered by clock-tree leaf and the measured hold margins
(hold-1), the three-entry min-tree FIFO and the reset bypass as a kit cell.

``SIGNOFF PASS javari_trb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults,
record``. The run before it, on the database one change earlier, failed ``crossings`` (the bypass
folded into an OR-AND with a redundant term, through which both reset ports reached the reset
tree) and shift hold at one SE pin by 4.5 to 8.2 ps; both were fixed at their cause as the commit
messages of 347c7bc say.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-2 (6afb844)
     - signoff-3 (347c7bc)
   * - setup slack func SS / TT / FF (ps)
     - +63.4 / +246.3 / +321.5
     - +50.2 / +259.2 / +332.7
   * - hold slack SS / TT / FF, both modes (ps)
     - +38.3 / +22.7 / +14.1
     - +32.2 / +17.9 / +10.5
   * - scan-enable paths timed in shift
     - 11
     - 11,574 (setup +1.4 ns or more, hold met)
   * - standard cells placed / area
     - 70,341 / 9,993.0 um2
     - 67,388 / 9,755.0 um2
   * - utilization after routing
     - 54.5%
     - 53.7%
   * - synthesized cells / registers
     - 62,149 / 11,567
     - 61,743 / 11,528
   * - clock skew / slew at TT / port-register skew (ps)
     - 30.4 / 26.0 / --
     - 27.5 / 27.5 / 12.6
   * - static drop VDD / VSS
     - 2.42% / 1.94%
     - 2.43% / 2.06%
   * - power on the workload, TT (estimate)
     - 56.9 mW
     - 56.8 mW (43.9 mW SRAMs, 1.47 mW leakage)
   * - DRC judged markers / router violations
     - 0 / 0
     - 0 / 0 (19,362 markers in the 13 rules that stock blocks break too, on 66 of 330 windows)
   * - coverage lines / branches
     - 99.8% / 99.6%
     - 99.8% / 99.8%
   * - mutants all / control
     - 86.7% / 95%
     - 86.7% / 95%

Setup at SS lost 13 ps against signoff-2: 6 ps to the chain reorder's hop buffers and the lower
hold margins (hold-1), the rest to synthesis moving with the RTL changes; the worst path is a
bounds-unit multiplier into its first adder. The equivalence with the RTL rests for 306 of 35,813
points (lane adder sum bits) on 20,000 random cycles, as before. The mutant survivors are those
of signoff-2 less the min tree's fourth FIFO entry, which no longer exists, plus bit 4 of the min tree's
running-minimum split stuck at 0, which no bench run exposes. That survivor is not explained; it
is listed as open, and the bench needs a case in which a subset that continues into the next issue
cycle keeps a split holding leaf 4 from the earlier cycle.

The own scripts on this database are in the release record.
