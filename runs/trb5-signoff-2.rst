=================================================
trb5-signoff-2: the derivative after the counter fix
=================================================

``javari_trb5`` on the RTL of 71b9050 and the flow of 9c81f29 with a 35 ps skew bound for its tree
builder (hold-3's x9t). The database was built in a folder of its own and judged there with
``signoff run signoff/javari_trb5.toml -j 4 --record`` (15:59 to 16:36 UTC, 37 minutes); the same
flow in the working checkout at 6571b94 gave a final DEF byte for byte equal to it, and its
recorded rows were copied into ``runs/signoff.csv``. The own checks (``make trb5-checks``, the
droop estimate and the hand-off views) ran in the working checkout on the same database and
sign-off reports.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 784 s
   PASS  clocks       13 of 13 items passed, 1508 s
   PASS  bench        15 of 15 items passed, 1510 s
   PASS  mutants      2 of 2 items passed, 2162 s
   SIGNOFF PASS javari_trb5: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   check_clock_tree: clk 11926 pins, insertion 342.9 ps (limit 350), mean 314.2, earliest 266.2, skew 76.7 ps (limit 80)
   power_groups: FAIL, standard-cell power 8.675 mW is over 8.4548 mW
   signoff: OPEN TRB5 power-groups, listed in signoff/pending
   hold_buffers: FAIL, 979 buffers on SRAM inputs, more than 871
   signoff: OPEN TRB5 hold-buffers, listed in signoff/pending

.. list-table::
   :header-rows: 1

   * - figure
     - trb5-signoff-2
     - trb5-signoff-1 (release 5.0)
   * - setup at SS / TT / FF (ps)
     - +49.3 / +223.8 / +300.5
     - +38.2 / +193.2 / +275.4
   * - hold at SS / TT / FF (ps)
     - +31.2 / +17.3 / +10.1
     - +31.2 / +17.2 / +10.4
   * - ``clk`` insertion / skew, ``axil_clk`` (ps)
     - 342.9 / 76.7, 328.8 / 16.0
     - 342.7 / 64.0, 321.6 / 8.1
   * - hold buffers, on SRAM inputs (limits 2,305 and 871)
     - 2,710, 979 (open)
     - 2,057, 668
   * - standard-cell power at TT (limit 8.455 mW at 375 cycles)
     - 8.675 mW (open)
     - 8.448 mW
   * - droop estimate, worst tile
     - 31.0 mV against 199.2 mV
     - 27.6 mV against 154.4 mV
   * - IR drop VDD / VSS
     - 1.27% / 0.65%
     - 1.27% / 0.67%
   * - SLVT share
     - 0.98%
     - 0.79%
   * - synthesized cells, placed standard cells
     - 50,661 and 58,357
     - 50,782 and 57,713
   * - coverage, mutants
     - 99.8% / 99.8%, 93.3% / 100%
     - the same

The droop estimate first refused the power report, whose one nearly idle AND2 reads -3.7e-16 W of
internal power; 7796a68 lets internal power be negative and counts such a cell's dynamic power as
none, and the derivative then passes with room. The floorplan (52.06% planned), scan shift
(8 of 8 chains), four-state reset, proofs of the placed and routed netlists, spare check and the
bench with its loop probe (12 tests, and 4 broken runs that fail) passed; the hand-off views were
built and read back.
