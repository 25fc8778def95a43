===============================================
signoff-6: A0, B0 and C0 of release 3.0
===============================================

The whole sign-off of the A0 and C0 configurations on the databases that ``make final gds``,
``make b0`` and ``make c0`` built with the flow of commit b075b09, C0 with ``--record``, and the own
scripts of C0 run as ``make signoff`` runs them, on the rebuild of commit 9f7236f, whose B0 and C0
DEFs are the same files byte for byte. The A0 and B0 databases are those of release 2.0 byte for
byte (``13_final.def`` and B0's ``14_eco.def`` have the checksums of signoff-5), and C0 is the
database of run c0-1. The C0 rows of ``runs/signoff.csv`` come from this run.

``SIGNOFF PASS javari_trb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`` and
``SIGNOFF PASS javari_trb_c0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record``.
The record check is not applicable in the run that writes the record; A0's passed against the rows
of signoff-5. B0's run ran out of memory beside the other two (below) and was run again alone once
they had ended: ``SIGNOFF PASS javari_trb_b0: 30 passed; not applicable: antenna, rebuilt, levels,
faults``, with every figure equal to signoff-5's and the record check passing against its rows.

Memory
======

The three configurations were started side by side at 4 jobs each. Seven minutes in, with the
three runs' timing sessions loaded at once, the machine's 48 GB ran out and the kernel ended the
main process of the B0 run (``Out of memory: Killed process ... (python3) ... anon-rss:7094892kB``).
B0's run left no verdict, and its orphaned timing sessions were ended by hand. A0 and C0 went on
side by side. Sampled every 5 s, the machine's used memory peaked at 48.2 GB with three runs, and
at 31.5 GB with two; the largest process, the sign-off command's own, reached 8.3 GB. Each run's
main process holds 5.6 to 7.4 GB and each of its timing sessions 2.4 GB. ``make signoff`` now
runs at most two sign-off runs at a time: A0 and then A0's own scripts in one lane, B0 and then
C0 in the other.

C0's own scripts
================

.. code-block:: text

   check_floorplan: PASS
   check_eco: through build/b0/14_eco.def: 0 cells changed by one revision and put back by a later one
   check_eco: 0 added, 15 resized, 558 Vt swapped, 0 moved, 0 removed, 0 of another function
   check_eco: 573 touched, 1.06% of the standard cells (limit 5%) and 0.13% of all instances
   check_eco: 2552 SLVT of 53828 standard cells, 4.74% (limit 35%)
   check_clock_tree: clk 11607 pins, insertion 333.4 ps (limit 350), mean 311.3, earliest 268.7, skew 64.7 ps (limit 80)
   check_clock_tree: axil_clk 310 pins, insertion 329.2 ps (limit 420), mean 315.2, earliest 303.3, skew 25.8 ps (limit 80)
   check_slvt: 2552 SLVT of 53828 standard cells, 4.74% (limit 35%, aim 25%); 376452 taps and fillers and 11 macros not counted
   scan: PASS, 8 of 8 chains shift
   reset_x: PASS, all 17 control outputs known after the reset
   power_groups: PASS, standard-cell power 7.895 mW, at most 8.3 mW
   hold_buffers: PASS, 647 buffers on SRAM inputs, at most 740
   hold_buffers: PASS, 2139 hold buffers in all, at most 2163
   equivalence: build/c0/14_eco.odb against the RTL, eqcheck exit 0 in 31 s

``make handoff-c0`` built C0's views and read them back. Sign-off's ``frozen`` check counts 573
cells resized (it counts a Vt swap as a new master) and 2 moved; the two are B0's resized cells
``rebuffer1943`` and ``u_subset_bounds.gen_extent[2].u_sub._1063_``, which B0's legalization
shifted by 0.16 um (the second also by a row) and C0 then swapped. 1,397 nets differ in their routing from A0's.

Figures
=======

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-6, A0
     - signoff-6, B0
     - signoff-6, C0
   * - setup slack func SS / TT / FF (ps)
     - +49.9 / +260.4 / +328.5
     - +19.4 / +238.9 / +307.4
     - +19.0 / +206.3 / +273.1
   * - hold slack SS / TT / FF, both modes (ps)
     - +31.6 / +17.7 / +10.3
     - +31.6 / +17.7 / +10.3
     - +31.6 / +17.7 / +10.3
   * - scan shift setup at SS (ns)
     - +1.64
     - +1.64
     - +1.64
   * - power on the workload, TT (estimate)
     - 51.0 mW (43.85 mW SRAMs)
     - 52.2 mW (44.71 mW SRAMs)
     - 54.0 mW (46.08 mW SRAMs)
   * - standard-cell power (``make power-groups``)
     - 7.19 mW (limit 7.62)
     - 7.46 mW (limit 7.90)
     - 7.90 mW (limit 8.30)
   * - standard-cell leakage at TT
     - 0.067 mW
     - 0.067 mW
     - 0.068 mW
   * - hold buffers: SRAM inputs / all
     - 647 / 2,139
     - 647 / 2,139
     - 647 / 2,139
   * - clock skew / slew at TT / port-register skew (ps)
     - 43.0 / 32.6 / 21.2
     - the same tree
     - 43.1 / 32.6 / 21.2
   * - static drop VDD / VSS
     - 2.42% / 1.42%
     - 2.47% / 1.47%
     - 2.56% / 1.55%
   * - DRC judged markers / router violations
     - 0 / 0 (19,411 in the rules that stock blocks break too)
     - 0 / 0 (19,422)
     - 0 / 0 (19,460)
   * - wire length
     - 351,411 um
     - 351,414 um
     - 351,457 um
   * - SLVT share
     - 4.31%
     - 4.34%
     - 4.74%

C0 keeps B0's margin at SS on a period 65 ps shorter. TT and FF setup fall by 33 and 34 ps, about
half the shorter period, since the swapped cells are faster at those corners too. Hold did not move at any corner, because
every path through a swapped cell had at least 29 ps of hold (design review R30). The standard-cell
power of C0 is 7.90 mW, which is B0's 7.46 mW scaled to 900 MHz: the workload takes 23.1 us at
900 MHz against 24.4 us at 850 MHz, and the 216 new SLVT cells add 0.0017 mW of leakage at TT.
The drop on VDD rose from 2.47% to 2.56% with the higher clock rate, within the 3% limit.

Not run here: the release bars (``--release``), which the release run applies.
