==============================================
signoff-5: A0 and B0 of release 2.0
==============================================

The whole sign-off of both configurations, ``make signoff SIGNOFF_FLAGS=--record``, on the databases
that ``make final gds`` and ``make b0`` built from commit 8efd9e9: the frozen netlist of c15963d on
the new outline (outline-2), with the clock tree of hold-2. The run's figures are those of
``runs/signoff.csv`` from the commit that records this run.

``SIGNOFF PASS javari_trb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults,
record`` and ``SIGNOFF PASS javari_trb_b0: 29 passed; not applicable: antenna, rebuilt, levels,
faults, record``. The record check is not applicable in a run that writes the record. The B0 ECO
took one round and touched 49 of 53,828 standard cells (0.09%): 15 resized and 34 Vt swaps, nothing
added. Every own script passed on both revisions, and the hand-off views of both were built and
read back:

.. code-block:: text

   check_floorplan: planned utilization: 51.97% (cells at scan size 8115.9, taps 139.3, macros 6272.3, core 27956.2 um2)
   check_floorplan: PASS
   check_clock_tree: clk 11607 pins, insertion 333.4 ps (limit 350), mean 311.3, earliest 268.7, skew 64.7 ps (limit 80)
   check_clock_tree: axil_clk 310 pins, insertion 329.1 ps (limit 420), mean 315.2, earliest 303.3, skew 25.8 ps (limit 80)
   power_groups: PASS, standard-cell power 7.194 mW, at most 7.62 mW          (A0)
   power_groups: PASS, standard-cell power 7.461 mW, at most 7.9 mW           (B0)
   hold_buffers: PASS, 647 buffers on SRAM inputs, at most 740
   hold_buffers: PASS, 2139 hold buffers in all, at most 2163
   check_eco: 49 touched, 0.09% of the standard cells (limit 5%) and 0.01% of all instances
   scan: PASS, 8 of 8 chains shift
   reset_x: PASS, all 17 control outputs known after the reset                 (RTL, A0 and B0 netlists)
   equivalence: Verdict: EQUIVALENT (exit 0)                                   (routed A0 and B0 against the RTL)

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-4 (release 1.1), A0 / B0
     - signoff-5, A0
     - signoff-5, B0
   * - die
     - 217.890 x 145.260 um (31,651 um2)
     - 210.168 x 140.130 um (29,451 um2)
     - the same
   * - setup slack func SS / TT / FF (ps)
     - +46.1 / +224.5 / +295.0, B0 +20.5 at SS
     - +49.9 / +260.4 / +328.5
     - +19.4 / +238.9 / +307.4
   * - hold slack SS / TT / FF, both modes (ps)
     - +32.1 / +18.2 / +10.1
     - +31.6 / +17.7 / +10.3
     - +31.6 / +17.7 / +10.3
   * - scan shift setup at SS (ns)
     - +1.47
     - +1.64
     - +1.64
   * - power on the workload, TT (estimate)
     - 51.3 / 52.5 mW
     - 51.0 mW (43.85 mW SRAMs)
     - 52.2 mW (44.71 mW SRAMs)
   * - standard-cell power (``make power-groups``)
     - 7.47 / 7.75 mW
     - 7.19 mW (limit 7.62)
     - 7.46 mW (limit 7.90)
   * - hold buffers: SRAM inputs / all (``make hold-buffers``)
     - 596 / 2,546
     - 647 / 2,139 (limits 740 / 2,163)
     - 647 / 2,139
   * - standard cells placed / area
     - 54,193 / 8,827.2 um2
     - 53,828 / 8,745.8 um2
     - 53,828 / 8,745.9 um2
   * - utilization after routing
     - 50.6%
     - 54.2%
     - 54.2%
   * - clock skew / slew at TT / port-register skew (ps)
     - 47.4 / 32.2 / 17.8
     - 43.0 / 32.6 / 21.2
     - the same tree
   * - insertion / skew on ``clk`` at SS, ``make check-clock-tree`` (ps)
     - 320.1 / 63.8
     - 333.4 / 64.7
     - the same tree
   * - static drop VDD / VSS
     - 2.42% / 1.73% (A0), 2.47% / 1.76% (B0)
     - 2.42% / 1.42%
     - 2.47% / 1.47%
   * - DRC judged markers / router violations
     - 0 / 0
     - 0 / 0 (19,411 markers in the rules that stock blocks break too)
     - 0 / 0 (19,422)
   * - wire length
     - 346,036 um
     - 351,411 um
     - 351,414 um
   * - SLVT share
     - 3.43% / 3.46%
     - 4.31%
     - 4.34%
   * - coverage lines / branches, mutants all / control
     - 99.8% / 99.8%, 93.3% / 100%
     - 99.8% / 99.8%, 93.3% / 100%
     - the same bench and draw

The smaller die costs nothing in timing: A0 setup at SS is 3.8 ps better than release 1.1's, and B0
still reaches the 43 ps shorter period with a round of 49 cells. The wire grew by 1.6% because the
clock tree of hold-2 has more, smaller buffers, and the SLVT share rose from 3.4% to 4.3% as the
repair sized the busier die. Standard-cell power fell by 0.28 mW on A0 and 0.29 mW on B0. The clock
tree's share fell from 1.99 to 1.68 mW (A0), since its buffers are now sized by load, and the
registers (2.86 mW) and other logic (2.09 mW) stayed about where they were. The port registers' clock spread about
their mean grew from 17.8 to 21.2 ps at TT, within the sign-off's allowance.

Not run here: the release bars (``--release``), which the release run applies.
