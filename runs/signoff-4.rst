==============================================
signoff-4: A0 and B0 of release 1.1
==============================================

The whole sign-off of both configurations, with ``--record``, on the databases that ``make final
gds`` and ``make b0`` built from commit c15963d: the gated RTL (gate-1) and the SRAM clock plan
(clock-1). The run's figures are those of ``runs/signoff.csv`` from commit 9b97c50.

``SIGNOFF PASS javari_trb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults,
record`` and ``SIGNOFF PASS javari_trb_b0: 29 passed; not applicable: antenna, rebuilt, levels,
faults, record``. The record check is not applicable in a run that writes the record. The B0 ECO
took one round and touched 78 of 54,193 standard cells (0.14%): 9 resized and 69 Vt swaps, nothing
added.

An earlier whole run of both configurations on the database of commit be80d14 (the first version of
the SRAM taps) also passed every check but the record, whose figures it was not allowed to write:
A0 setup +47.7 ps at SS, standard-cell power 7.44 mW (A0) and 7.71 mW (B0). Its database left
1,125 hold buffers on SRAM inputs, which clock-1 took to 596.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-3 / b0-1 (release 1.0)
     - signoff-4, A0
     - signoff-4, B0
   * - setup slack func SS / TT / FF (ps)
     - +50.2 / +259.2 / +332.7 (A0), +18.3 / +237.6 / +311.4 (B0)
     - +46.1 / +224.5 / +295.0
     - +20.5 / +202.9 / +273.5
   * - hold slack SS / TT / FF, both modes (ps)
     - +32.2 / +17.9 / +10.5
     - +32.1 / +18.2 / +10.1
     - +32.1 / +18.2 / +10.1
   * - scan shift setup at SS (ns)
     - +1.4
     - +1.47
     - +1.47
   * - power on the workload, TT (estimate)
     - 56.8 / 58.2 mW
     - 51.3 mW (43.85 mW SRAMs)
     - 52.5 mW (44.71 mW SRAMs)
   * - standard-cell power (``make power-groups``)
     - 13.12 / 13.61 mW (release-1.0 run)
     - 7.47 mW (limit 10.5)
     - 7.75 mW (limit 10.9)
   * - hold buffers: SRAM inputs / all (``make hold-buffers``)
     - 1,372 / 2,163
     - 596 / 2,546
     - 596 / 2,546
   * - standard cells placed / area
     - 67,388 / 9,755.0 um2
     - 54,193 / 8,827.2 um2
     - 54,193 / 8,827.1 um2
   * - utilization after routing
     - 53.7%
     - 50.6%
     - 50.6%
   * - synthesized cells / registers / clock gates
     - 61,743 / 11,528 / 11
     - 47,853 / 11,528 / 378
     - the same netlist
   * - clock skew / slew at TT / port-register skew (ps)
     - 27.5 / 27.5 / 12.6
     - 47.4 / 32.2 / 17.8
     - 47.4 / 32.2 / 17.8
   * - insertion / skew on ``clk`` at SS, ``make check-clock-tree`` (ps)
     - 313.9 / 37.0
     - 320.1 / 63.8
     - the same tree
   * - static drop VDD / VSS
     - 2.43% / 2.06% (A0), 2.48% / 2.14% (B0)
     - 2.42% / 1.73%
     - 2.47% / 1.76%
   * - DRC judged markers / router violations
     - 0 / 0
     - 0 / 0 (19,895 markers in the rules that stock blocks break too)
     - 0 / 0 (19,893)
   * - coverage lines / branches
     - 99.8% / 99.8%
     - 99.8% / 99.8%
     - the same bench
   * - mutants all / control
     - 86.7% / 95%
     - 93.3% / 100%
     - the same draw
   * - wire length
     - 377,319 um
     - 346,036 um
     - 346,031 um

Power fell by 5.5 mW on A0 and 5.7 mW on B0, all of it in the standard cells, which are 43% below
release 1.0. By group (A0): registers 2.85 mW against 7.05, clock tree buffers 1.99 mW against 3.22
(745 of them, the gates' own trees included), clock gates 0.10 mW, other logic 2.02 mW against 2.26
and repair buffers 0.24 mW against 0.41. The scan chains now change clock branch at 376 lockup
latches (11 before), since each gate's registers form a branch of their own. The SRAMs' Liberty power is unchanged, since their clocks
keep the unit gates.

Setup at SS lost 4 ps on A0 against signoff-3; the worst path is in a lane's adder, between two
gated stages. The equivalence with the RTL rests for 362 of 36,233 points (lane adder sum bits)
on 20,000 random cycles, as before; the equivalence checker proves the routed netlists in full
(release-1.1). The mutant draw of this RTL leaves two survivors, both among release 1.0's five
and with the reasons given there: bit 3 of the FP adder's exponent difference inverted in its
``> 31`` clamp, and the reset value of the enumerator's ``dec_start`` inverted.

The skew grew from 37 to 64 ps at SS because the macros are clocked early on purpose and the gated
branches differ in depth; it stays inside the 80 ps limit, and the port registers keep 17.8 ps of
spread about their mean (sign-off allows 5% of the period or 30 ps).
