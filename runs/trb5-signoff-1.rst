===============================================
trb5-signoff-1: the derivative's first sign-off
===============================================

``javari_trb5`` was built by the flow of 0ebcdbf (``make DESIGN=javari_trb5 final gds``, its final
DEF byte for byte that of trb5/h3 in trb5-route-1) and judged by the sign-off command with
``signoff run signoff/javari_trb5.toml -j 4`` (started 03:37, 57 minutes). Every check passed but
``record``, because ``runs/signoff.csv`` had no row for the new configuration yet. The bench was
the one of that hour, before the ``fifo5`` case, so mutant 26 (a stuck bit in the min tree's result
queue) survived; the bench of e9022b7 catches it. The figures were then recorded with
``--record --only`` on the groups that make them (``build/signoff-trb5-record``), and the row
committed. Later commits change checks and documents, not the database.

.. code-block:: text

   PASS  bench        15 of 15 items passed, 1737 s
   PASS  slack        36 of 36 items passed, 1249 s
   PASS  clocks       13 of 13 items passed, 2402 s
   PASS  mutants      2 of 2 items passed, 3429 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for javari_trb5: run once with --record, and commit it
   SIGNOFF FAIL javari_trb5 (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - ``javari_trb5`` at 1,176.5 ps
     - B0 at 1,176.5 ps (signoff-7)
   * - setup at SS / TT / FF (ps)
     - +38.2 / +193.2 / +275.4
     - +19.3 / -- / --
   * - hold at SS / TT / FF, both modes (ps)
     - +31.2 / +17.2 / +10.4
     - +10.1 at FF
   * - scan shift at SS (ns)
     - setup +1.455
     - setup +1.64 (A0)
   * - ``clk`` insertion / skew, ``axil_clk`` (ps, ``make check-clock-tree``)
     - 342.7 / 64.0, 321.6 / 8.1
     - 333.5 / 64.3, 330.1 / 26.1
   * - mean clock arrival at SS, ``clk`` (ps)
     - 299.1
     - --
   * - hold buffers, all / SRAM inputs (limits 2,279 / 871 and 2,163 / 740)
     - 2,057 / 668
     - 2,149 / 651
   * - standard-cell power, TT (mW)
     - 8.448 (limit 8.4548 at 375 cycles)
     - 7.531
   * - energy per treelet, standard cells (nJ)
     - 8.448 mW x 375 / 850 MHz = 3.727
     - 7.531 mW x 421 / 850 MHz = 3.730
   * - power on the workload, TT (mW, estimate)
     - 60.4, 52.0 of it the SRAMs
     - 52.2, 44.7 the SRAMs
   * - static drop VDD / VSS (estimate)
     - 1.27% / 0.67%
     - 2.47% / 1.45%
   * - droop at the clock edge (own estimate)
     - worst tile 27.6 mV, target 154.4 mV from +38.2 ps, grid 3.32 ohm
     - 84.7 mV against 67.3 mV (open), grid 7.1 ohm
   * - SLVT share
     - 0.79%
     - 4.28%
   * - die, utilization after routing
     - 31,650.7 um2, 54.2%
     - 29,450.8 um2, 54.6%
   * - cells at synthesis, placed
     - 50,782 (sign-off's count), 57,713 with 13 macros
     - 47,853, 54,798 with 11 macros
   * - spares, decaps
     - 720 (at most 32.4 um from a logic cell), 5,613
     - 720 (30.8 um), 5,461
   * - wire, DRC
     - 384,831 um, none on M8 and M9; 0 judged markers
     - --
   * - coverage, mutants
     - 99.8% / 99.8%; 90.0% (27 of 30) and 100%
     - 99.8% / 99.8%; 93.3% and 100%

The own checks on the same database (``make DESIGN=javari_trb5`` with each check, and
``make trb5-hold-buffers trb5-power-groups``) all passed: the floorplan and scan targets (52.09%
planned, 54.22% placed), the clock tree, SLVT, scan shift through all eight chains, reset from X on
the RTL and the routed netlist (17 control outputs known), the routed netlist proved equal to the
RTL (28 s), the spares, the hold buffers, the standard-cell power and the droop estimate. The
bench with its loop probe (``make loop-probe``) passed its twelve tests and failed its four broken
ones.

Power passes by 0.0067 mW (0.08%). The grid's stripes at half pitch halved the resistance that the
droop estimate fits (3.32 against 7.1 ohm) and brought the static drop to about half A0's, and the
derivative's larger setup margin gives a target more than twice A0's. The hold buffers and the
insertion delay have 222 buffers and 7.3 ps in hand.
