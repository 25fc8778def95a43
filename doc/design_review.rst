==========================
Javari-TRB design review
==========================

The plan was reviewed against the requirements before any RTL was written, by working concrete
cases through it. Each row below is a fault that a case showed, the fix now in the specification,
and the test or run that shows the fix holds. A second reading of the plan added rows R11 to R13.
Rows R14 to R18 come from reading the first signed-off database and its records, and the change to
the clock and reset design that R14 needed was reviewed again by working cases through it. Rows
R19 to R21 come from the review of the register clock gating and the SRAM clock plan of release
1.1, which timed the routed A0 and B0 databases at SS and FF in both modes and found no serious or
moderate fault. Rows R22 to R27 come from the review of release 2.0's outline, floorplan, clock tree
and hold change, given the specification's floorplan and clock sections and the flow scripts. It
timed the routed A0 and B0 databases at SS and FF in both modes, one corner a session, and found no
timing failure; A0 and B0 met setup and hold, the clock limits, the gating checks and the SRAM pins'
hold, and the floorplan figures recomputed from the scripts agreed.
Rows R28 to R33 come from the review of the C0 timing ECO of release 3.0, given the specification's
ECO and clocking sections, the ECO stage and C0's sign-off configuration, by a reviewer who had no
part in the ECO. It timed B0 and C0 at the C0 period at SS and FF in both modes, traced every path
through the 529 swapped cells, compared the A0, B0 and C0 DEFs, and read C0's sign-off reports. It
found no timing failure and two minor faults in the stage (R28, R29). R30 to R33 record what it
checked and found clean. Rows R34 to R42 come from the review of release 4.0's spare cells, decap cells and metal-only
ECO, given the specification's spare, decap and ECO sections, the stages, the checks and the drill,
by a reviewer who had no part in them. It compared the spare map with the DEFs of every stage from
the repair to C0, the drill's DEF with A0's component by component, the drill's fix with the routed
netlist, and recomputed the specification's spare, utilization and droop figures; it found every
spare tied and in place, every decap kept, no base-layer change in the drill, and no timing failure.
Row R43 comes from run droop-1, which recomputed what the two hot tiles of the droop estimate need
while trying three fixes for them. Row R44 comes from release 4.0's list of known weaknesses.
Rows R45 to R52 come from the review of the five-lane derivative, given the specification, the
derivative's configuration and flow, its testbench and model, and its records, by a reviewer who
had no part in it. It worked the schedule cycle by cycle at five lanes (sizes 2, 3 and 4 and the
root) against the model and the enumerator's widths, checked the tie rule in the min tree and the
model, ran the bench with its loop probe and mutants of the enumerator and the min tree, measured
the distances and the worst SS paths from finalize and the min tree to the ten replicas, checked
the clock's insertion, the periods and port budgets, every figure of the records against the build,
and the four-lane netlist and stages. It found no fault in the design at five lanes: the schedule,
the 12-cycle bound, the ties and the replica writes hold, and the worst loop path has +59.9 ps.
Its eight rows are faults of the checks, the documents and the configuration.

.. list-table::
   :header-rows: 1
   :widths: 5 9 34 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - serious
     - Four lanes issue the four size-2 splits of {0,1}, {0,2}, {0,3} and {0,4} in one cycle. With one replica write per cycle the writes land in cycles 9, 10, 11 and 12, so {0,4} is readable only in cycle 13, past the 12-cycle bound. Issuing all 21 size-2 splits back to back pushes the last cost 25 cycles out.
     - The enumerator books a write slot in cycles 9 to 11 for each subset that an issue cycle completes, bookings strictly increasing, and issues only as many splits as the free slots allow. Finalize takes one subset a cycle. Recounted: 421 cycles a treelet at four lanes, 491 at three.
     - ``trb_loop_check`` assertion on every subset of every treelet in every testbench run; ``FIGURE treelet_cycles`` of the workload run against 480
   * - R2
     - serious
     - If the divider were held clear through a reset of both domains, ``axil_clk`` would stop, and the AXI registers, which reset on its edges, would never clear. The first access after the reset could then meet a stale ``bvalid`` or ``rvalid``.
     - The divider keeps toggling through every reset. The minimum reset length (8 ``clk`` cycles) gives the retimed AXI reset at least two ``axil_clk`` edges. (Its clear in the first cycle of a reset of both was later replaced by a hold, row R14.)
     - testbench runs ``reset_axil`` and ``reset_both`` (minimum length, random start, an access in the first cycle after the reset, each phase of a transfer); four-state reset simulation with no unknown control output
   * - R3
     - moderate
     - A treelet whose root collapses (seven equal boxes with the default scales, or ``COLLAPSE_SCALE7`` = 0) has no internal node, so without a rule no beat carries ``node_last`` and the node writer and counters lose the treelet.
     - Every treelet ends in exactly one beat with ``node_last``; a collapsed root is one beat flagged as such, with the root box and mask 0x7F.
     - ``directed`` run (collapsed-root treelets) with the treelet and node counters checked
   * - R4
     - moderate
     - The area table has one port. While treelet n reads areas for its subsets, the bounds unit writes 127 areas of treelet n+1, about 190 accesses in 127 cycles if both take every cycle they want.
     - Finalize's reads have priority and take exactly one cycle per write slot; the bounds unit writes through a FIFO in the free cycles and issues only when the FIFO has room.
     - ``FIGURE treelet_cycles`` of the workload run against 480
   * - R5
     - moderate
     - At a changeover the search of treelet n+1 starts while the root of n is still in finalize. A split store whose banks swapped on the start of a search would write n's root into n+1's bank.
     - The bank is chosen by the parity that travels with every finalize operation, and the emitter takes a bank when its root is written.
     - ``random`` runs (back-to-back treelets with and without back-pressure) compared with the model
   * - R6
     - moderate
     - Two rows of upright replica tiles and the centre band take about 118 um of the 130 um height, leaving no room for the leaf queue, the area table and the bounds unit above or below them.
     - Three columns: west (leaf queue, bounds unit, area table), centre loop box, east (split store, emitter, node queue), with the register block at the south-west.
     - placement run with its layout picture; the floorplan check in CI
   * - R7
     - moderate
     - The sizing rule would choose five lanes by the plan's own estimate (48,000 cells at four lanes, 2,000 a lane), bringing ten replicas and a fifth tile that the floorplan had no room for.
     - The rule stands, since three lanes miss the throughput. The macro count is 2 x ``LANES`` + 3, and choosing five redoes the floorplan, clock and grid.
     - first synthesis count by unit, recorded in the run records with the choice of ``LANES``
   * - R8
     - moderate
     - The cell ceiling of 100,000 lets a netlist of 150,000 cells pass the size check, and sign-off ran out of memory at that size on this machine.
     - None in the limits, which are the specification's. Every synthesis reports its count against the 50,000 estimate, and each run record notes the memory that sign-off took.
     - synthesis counts in the run records
   * - R9
     - moderate
     - The B0 configuration includes the A0 limits, whose period allows 1.2195 ns, so a B0 constraint file left at 820 MHz would pass.
     - B0's design description sets ``target_ns`` to 1.1765 and its configuration adds a goal on ``period_ns`` of at most 1.1765.
     - B0 sign-off run
   * - R10
     - minor
     - The platform's model of ``fakeram7_256x32`` ORs each write into the old word, and ``fakeram7_64x256`` has only an empty stub, so neither can stand in the testbench.
     - The project has its own behavioural models of both macros; their timing views come from the platform.
     - every testbench run on the RTL; gate-level runs in sign-off
   * - R11
     - serious
     - The node writer holds ``node_ready`` low until the node queue is full, and the emitter stops halfway through treelet k in split bank 0. The search finishes k+1 in bank 1, and k+2 is waiting in the leaf queue. Nothing stops k+2's size-2 results from overwriting bank 0, so k comes out with k+2's splits. Short stalls pass because the node queue absorbs them.
     - The emitter releases a bank after its last split read, and the enumerator holds a treelet's first split until the bank of its parity is released.
     - ``stall`` run: long stalls until the block stops taking treelets, every treelet compared with the model
   * - R12
     - moderate
     - Software changes ``COLLAPSE_SCALE1`` and ``COLLAPSE_SCALE7`` while treelet N searches its large subsets. N+1's leaf costs are computed during N's root search, so with one shadow set either N's root uses the new scale 7 or N+1 mixes the old scale 1 with new larger ones. Tests that set the scales before traffic pass.
     - Two shadow sets selected by treelet parity; a treelet's set is sampled before its first leaf cost and the parity travels with every finalize operation.
     - ``scale`` run: every treelet matches one whole set, and once a treelet uses the new set every later one does
   * - R13
     - moderate
     - With an asynchronously asserted reset synchroniser, ``rst_n`` falling just before a ``clk`` edge reaches the synchronous reset inputs of thousands of flops unsynchronised. Some counter bits clear on that edge and some do not, and an AXI read on the next ``axil_clk`` edge returns a count that never existed; ``node_valid`` can glitch toward the node writer.
     - Both edges of each reset pass through two plain ``clk`` flops before any synchronous reset input, and the minimum reset length counts them.
     - ``reset_async`` run: resets falling between clock edges while counters are read; the reset crossing check of sign-off
   * - R14
     - serious
     - Both reset ports low from time zero, as at power-on, with every flop unknown. The divider was cleared in the first cycle of the joint reset, which a history flop marked; that flop is unknown then, so in the four-state netlist the divider, ``axil_clk``, ``s_axil_phase`` and every AXI handshake output stay unknown for good.
     - From the third ``clk`` edge of a reset of both domains the divider is held at 1, so the gate stays open and the register block sees its reset; by then it has taken the retimed reset on a full period, so no shortened period reaches a live register. The second review of the change added: power-on needs the two resets low together for 4 cycles; a master clocked from ``s_axil_phase`` must be in reset during the hold; the hold's edges counted from the ports; ``s_axil_rdata`` may change one cycle before an edge while ``rvalid`` is low.
     - ``make reset-x-netlist`` on the routed netlist (fails before the change, run record reset-x-1); ``reset_both`` checks the hold, its end and that no period under two cycles reaches the register block out of reset (seen failing on bad copies)
   * - R15
     - moderate
     - Any netlist change after the RTL freeze moved the die, because the floorplan sized it from the netlist: the netlist with the divider and min-tree changes would have given 217.485 x 144.990 um, outside the locked area goal.
     - The frozen die and core are settings of the floorplan stage, which reports the utilization that results.
     - ``check_floorplan`` holds die and core to the settings (seen failing on a widened DEF), run record outline-1; sign-off goal ``die_area_um2``
   * - R16
     - moderate
     - A scan-enable tree that misses by 10 ns passes: in ``func`` ``scan_en`` is held at 0, and in ``shift`` every SE pin was held at 1, so only 11 clock-gate enables were timed from ``scan_en``.
     - ``scan_en`` is a free input in shift at 40% of the shift period, timed to 11,574 endpoints, and the repair stage repairs hold in shift mode too.
     - sign-off ``slack`` in ``shift`` at SS and FF (-0.5 ps at one SE pin before the shift repair, met after)
   * - R17
     - moderate
     - 4,643 hold buffers (6.6% of the cells) with no record of their endpoints, and 14.1 ps of hold at FF against a 15 ps margin. Most served scan inputs, whose chains were stitched before the tree and crossed leaves at 3,344 hops.
     - Chains reordered leaf by leaf after the tree, margins set from the measured 4.8 ps gap between the layout session and sign-off.
     - run record hold-1: 2,064 hold buffers, hold met at SS, TT and FF in both modes
   * - R18
     - minor
     - The CI script named the design tools; the sizes table gave only the planning estimate; a min-tree FIFO entry that the schedule never fills; a README picture in which the macro labels were cut.
     - A make target in tools/ checks the tools; the measured syntheses by unit stand beside the estimate; the FIFO has three entries with its overflow assertion kept; ``make layout-picture`` labels the macros by role and colours the units.
     - CI; the min tree's overflow assertion in every bench run; the picture in the README
   * - R19
     - minor
     - Five new gates take their enable from an input port: the stall and take counters from ``node_ready`` and ``trl_valid``, and the leaf queue's input register from ``trl_valid``. The port paths now end at a gate's enable, whose clock arrives about 100 ps before the registers', and the specification said every enable comes from registers. The worst is ``node_ready`` to a counter gate at +109.0 ps of setup at SS in B0.
     - The exception is stated in the specification's gating section and in the integration notes. The paths keep the same input budgets and are timed as clock-gating checks, which sign-off judges.
     - sign-off ``slack`` (gating checks at SS and FF, both revisions) in signoff-4 and release-1.1
   * - R20
     - minor
     - The SRAM taps tested the skew budget against the latest register measured before any tap, but the taps load the tree above them: after them the registers reached 347.4 ps at SS and the node-queue SRAM 285.3 ps, 62.1 ps apart on estimates against the 60 ps budget, and 62.6 ps on the routed database.
     - The budget is taken again after each macro that moves, and the stage logs the final spread over registers and macros. The reserve for routing is 10 ps (budget 70 ps), since the spread moved by under 1 ps from estimates to routing.
     - clock-tree stage log (``spread 64.1 ps (budget 70)``), ``make check-clock-tree`` (skew 63.8 ps, limit 80), run clock-1
   * - R21
     - minor
     - Macros were grouped by the net that fed their buffers, so the area table and the leaf-queue SRAM, on one net, climbed as one, and the area table's early limit held the leaf queue at -30 ps of hold.
     - Only the two replicas of a lane tile move together.
     - clock-tree stage log, one ``macro arrival:`` line for each other macro; run clock-1
   * - R22
     - moderate
     - When a lane tile's replicas are refused a direct tap on their tile gate's output, the stage judged the refusal on the figures of the largest gate tried (ICGx8DC) and then tried a delay buffer with the gate back at ``ICGx2``. Lanes 1 and 2 were refused that buffer for delaying the gate's other registers by 17.4 and 18.3 ps, and stayed at 13.6 and 14.6 ps of hold at FF against the 15 ps target.
     - None in release 2.0. The fix (judge on the gate as it was, try the buffer with the gate sizes too) was built as run f6 of hold-2: lane 1 then took its level through a buffer (18.7 ps), but the hold buffers went from 2,139 to 2,231, over the 2,163 target, since every change of the tree moves the repair's padding by about a hundred buffers. The specification states the behaviour as built.
     - run hold-2 (f5 adopted, f6 tried); clock-tree stage log (``macro arrival:``); ``make hold-buffers`` (647 SRAM-input buffers, limit 740)
   * - R23
     - moderate
     - ``scripts/hold_buffers`` counted only instances named ``hold*``, but the B0 ECO names the hold buffers it inserts by hand ``eco_hold``. With 24 buffers left under the new limit on all hold buffers, an ECO round that pads by hand would pass that limit and the SRAM limit unseen.
     - The script counts ``eco_hold*`` too, as does ``scripts/hold_branches``.
     - a copy of the B0 database with one ``eco_hold`` buffer added: 2,140 counted, 2,139 by the old script; ``make hold-buffers`` on B0 in ``make signoff``
   * - R24
     - minor
     - The specification's SRAM table put the leaf queue's and node queue's delay buffers beside the tapped net's driver. Both were refused for arriving too early, so their buffers stand beside the macro's buffer (``clkbuf_macro_delay_2`` at 38.556, 137.700 um, next to the leaf queue's buffer, and 17 um from the net's driver).
     - Table corrected; only the area table's buffer stands beside the net's driver.
     - clock-tree stage log and instance locations in the final database
   * - R25
     - minor
     - The specification said the register block's gate stays because its registers would make other paths short. It stays because it hangs directly on the divider's gate, above which the climb stops before any trial.
     - Text corrected.
     - clock-tree stage log (``gate taps: u_axil_regs... 0 levels up``, no refusal line)
   * - R26
     - minor
     - The clock plan gave 320 ps of insertion with ``ICGx2`` gates and 333 ps a page later, for two different trees.
     - Each figure now names its release.
     - ``make check-clock-tree`` (333.4 ps, limit 350)
   * - R27
     - minor
     - The specification and the outline record said global route on the new outline ended with no overflow. Its last iteration leaves one track on one gcell edge at the node queue's pin edge (M6, 174.4, 7.4 um), as release 1.1's did; detailed routing clears it.
     - Text and the runs table corrected.
     - ``11_congestion.rpt`` of the A0 run; router violations 0 after detailed routing; sign-off ``routing``
   * - R28
     - minor
     - The ECO rounds aimed hold at 5 ps, the layout stages' margin, which rests on a router-to-sign-off gap of at most 4.8 ps (hold-1). On C0 the sign-off reads two node-queue SRAM inputs 5.6 and 5.3 ps worse than the router at FF (``wd_in[124]``: +36.7 ps against +31.2 ps), so an SRAM input that a round left at +5 ps would read about -0.6 ps at sign-off. Nothing fails, since no endpoint came near the target.
     - Both ECO revisions aim hold at 8 ps (``ECO_HOLD_TARGET_PS`` in ``flow/eco.mk``). B0 and C0 rebuilt byte for byte, since neither added a hold buffer.
     - signoff-6 hold +10.3 ps at FF on C0; the B0 and C0 DEFs of release-3.0 against signoff-6
   * - R29
     - minor
     - ``scripts/check_eco`` compared only A0's DEF with the ECO's, so a cell that B0 changed and C0 set back to its A0 master was not counted, though both revisions touched it. A copy of C0's DEF with B0's swap of ``rebuffer3780`` undone gave 572 touched instead of 573.
     - C0's count goes through B0's DEF as well (``--via``), and counts such a cell once. C0 has no such cell, so its count stays 573.
     - ``make c0-check`` (573 touched, 0 put back); the copy with ``rebuffer3780`` undone counts 573 through B0
   * - R30
     - none
     - Hold after the Vt swaps: paths through the 529 swapped cells reach only register D pins (544 endpoints), none an SRAM, scan, clock-gate, lockup-latch pin or port. The worst sign-off hold at FF on them is +29.3 ps, and the largest loss from B0 is 8.8 ps on endpoints with over 95 ps.
     - None needed.
     - signoff-6 ``slack`` at FF in both modes
   * - R31
     - none
     - Scan in shift: no net changed its connections and the 378 lockup latches are unchanged. 70 nets with an SI pin and 3 at lockup-latch D pins were routed again; their worst shift hold at FF is +17.6 ps, and the worst SI hold stays +10.3 ps as in B0.
     - None needed.
     - ``make scan-sim`` on C0 (8 of 8 chains); signoff-6 shift-mode hold
   * - R32
     - none
     - SRAM hold plan and drop: no swapped cell lies on an SRAM input path and none of the 2,139 hold buffers was touched; the worst SRAM-input hold at FF is +14.2 ps. The added SLVT leakage is small: static drop 2.56% on VDD and 1.55% on VSS against 3%.
     - None needed.
     - ``make hold-buffers`` on C0; signoff-6 ``ir``
   * - R33
     - none
     - Touched count and its denominator: 53,828 standard cells of A0 (fill, taps and macros left out), so the budget is 2,691. B0 changed 49 cells and C0 529, five of them the same cells, which gives 573 (1.06%). Between B0 and C0 the pins, supply nets, outline, rows, tracks and the routing of all 1,341 clock nets are identical, and no cell moved.
     - None needed.
     - ``make c0-check``; signoff-6 ``frozen`` (logic, ports, pins, pin order, outline, clock tree unchanged)
   * - R34
     - serious
     - Spares, decaps and the metal-only ECO were reviewed by a reviewer with no part in them. ``make signoff`` turned any failure of ``decap-estimate`` into an open item once ``signoff/pending`` listed it, including exit 2 (a missing power report or DEF) and a missing sign-off report for the margin, so a run whose estimate could not run ended with exit 0.
     - Only exit 1 with the estimate's "tiles droop more than" line counts as open; anything else fails, and the estimate's old output is removed before each run.
     - ``make signoff`` with an empty power folder fails the step; ``make spare-faults`` (power folder without its report)
   * - R35
     - moderate
     - Spare flops join the ungated ``clk`` leaf of the register nearest their cluster, and ungated leaves are few: ``clknet_leaf_35_clk`` went from 1 sink to 9 (the flops of clusters 11, 18, 25, 32, 41, 42 and 43), and a flop stands up to 77.5 um from its cluster (cluster 33; median 18.7 um). The specification said one pin on each of 16 leaves.
     - Not fixed: capping flops per leaf or keeping them at their cluster reshapes the tree or lengthens a leaf (run spare-1, attempt 2: insertion 346.4 ps, 2,247 hold buffers), and A0 would have to be re-closed. The specification states the real load and distance; a fix far from a spare flop pays that wire.
     - ``make check-clock-tree`` (333.5 ps, skew 64.3 ps with the 48 pins); ``make check-spares``
   * - R36
     - moderate
     - ``check_spares`` accepted a spare flop whose clock pin was moved onto a gated leaf (``clknet_leaf_0_u_counters__0009_``): it asked only for a USE CLOCK net with a driver.
     - The clock net must reach the ``clk`` port through buffers and inverters alone.
     - ``make spare-faults``, fault ``gated``
   * - R37
     - moderate
     - Spares that a fix used were left out of every connection check, so a used spare flop with its SE pin off the tie net (floating) passed with ``--used``.
     - A used spare may connect anywhere, but none of its inputs may float.
     - ``make spare-faults``, fault ``used_floating``; ``make drill-checks``
   * - R38
     - moderate
     - The specification said the two droop tiles over target would need about 3 pF each, which no decap fill reaches. By the estimate's own model tile 13,7 needs about 73 fF more (its free sites hold about 450 fF) and tile 14,6 about 0.64 pF.
     - Figures corrected in the specification and in ``signoff/pending``.
     - ``make decap-estimate`` on A0
   * - R39
     - minor
     - The decap plan ranks tiles by flop count, not by edge charge: tile 14,8, third by droop at 67.1 mV, got 8 fF of decap and tile 13,6 (61.7 mV) 13 fF.
     - Not taken: run droop-1 ranked the fill by edge charge (attempt 2) and took only 2 to 3 mV off the two hot tiles (82.4 and 74.3 mV), closing neither, while filling the finalize stage's tiles to 95% of their free sites. The release keeps the flop-count plan; listed with the open droop item.
     - ``make decap-estimate`` table by tile; run droop-1
   * - R40
     - minor
     - The estimate's clock edge comes from 10 register clock pins of the TT report, and its R is the slope of each tile's drop spread against its current (correlation 0.73), not a drop against current as the specification said.
     - The specification states both as they are.
     - ``make decap-estimate`` (its opening lines give both)
   * - R41
     - minor
     - A0's floorplan check read the placed DEF, which has no spares, so the planned utilization with the spares (52.28%) was checked only on B0's and C0's DEFs.
     - ``make signoff`` checks A0's final DEF (``FLOORPLAN_DEF``).
     - ``make check-floorplan FLOORPLAN_DEF=build/place/13_final.def`` (spares 86.8 um2, 52.28%)
   * - R42
     - minor
     - The specification put the drill's cluster 9 beside the counters; it stands in the bounds unit's area next to the AND-OR that the fix reads, and the fix's output runs 56.5 um to the counter's clock gate. The stage printed the nearest cluster's distance, not the chosen one's.
     - Wording corrected; the stage prints the chosen cluster's distance.
     - run drill-1
   * - R43
     - moderate
     - The specification, the README and the open item said that the two hot tiles need about 73 fF (13,7) and 0.64 pF (14,6) more decap, and that a fill ranked by the estimate would close 13,7. By the estimate's own model they need 0.92 and 1.35 pF more, more than their free sites hold as decaps, so no fill closes either.
     - Figures corrected in the specification, the README and ``signoff/pending``; run droop-1 tried the ranked fill and two other fixes.
     - run droop-1
   * - R44
     - moderate
     - The metal-only ECO stage took the fix's difference as a module written by hand on pins of the routed netlist, so the stage did not derive a fix from a changed RTL: a wrong hand-written difference was caught only by the final proof, and a cluster owner could not ask for a fix by an RTL change alone.
     - ``scripts/eco_diff`` derives the difference from the changed RTL's netlist against the routed one (points matched by name, values on random patterns, new functions rewired to nets near the point or cut from the changed cone); the hand-written module and table are gone from the drill case, and the specification's Metal-only ECO section gives the steps.
     - ``make drill-faults`` (four bad inputs refused), the drill's equivalence proof and directed simulation; run drill-2
   * - R45
     - moderate
     - The derivative's bench checks the cost loop from inside (127 writes on each of the ten replicas per treelet, the same address and data on all ten, the run length of each issue cycle, the 9 to 11 cycle gap, the write order, the loop checker's records) only under ``JAVARI_TRB5_LOOP_PROBE``, which nothing defined: the sign-off's bench printed "built without JAVARI_TRB5_LOOP_PROBE" in 108 logs, so no flow ran those checks.
     - ``make loop-probe`` runs the design description's twelve tests with the probe and fails on a failed test or a log built without it, then runs four with one expected value broken (replica write, cost, schedule, loop checker), which must fail. It is a step of ``make ci`` and of the derivative's own checks.
     - ``make loop-probe`` (12 tests pass, 4 broken ones fail)
   * - R46
     - moderate
     - At f0da58b the derivative's own checks reached the four-lane block's inputs: ``make DESIGN=javari_trb5 decap-estimate`` took A0's power at 1,219.5 ps and the margins of A0, B0 and C0, ``reset-x`` failed to elaborate (its bench named ``javari_trb``), ``scan-sim`` wrote A0's folder, and ``make ci`` ran no derivative step.
     - Commit 40a4f32: each own check takes the derivative's files, period and folders with ``DESIGN=javari_trb5``, the scan and reset benches take the top by a define, and ``make ci`` runs the derivative's steps.
     - ``make -n DESIGN=javari_trb5 decap-estimate``; ``make trb5-checks``; ``make ci``
   * - R47
     - moderate
     - The derivative's own limits (standard-cell power at most 7.531 mW x 421 / N, hold buffers at most 4.0% of the standard cells and 871 on SRAM inputs) stood only in a Makefile comment and a run record, and the power limit decides the verdict by 0.0067 mW (8.448 against 8.4547 mW).
     - The specification's derivative section states the rules and their derivation (Targets of the derivative's own), and the README lists the 0.08% margin among the weaknesses.
     - ``make trb5-power-groups`` and ``make trb5-hold-buffers`` (both seen failing on bad inputs: N = 500, a cut DEF)
   * - R48
     - moderate
     - The derivative's sign-off ended ``SIGNOFF FAIL ... failed: record``: ``runs/signoff.csv`` had no row for ``javari_trb5``.
     - The derivative's figures were recorded with ``--record`` (run trb5-signoff-1) and the row committed.
     - the sign-off of ``javari_trb5`` in release-5.0
   * - R49
     - minor
     - ``make signoff`` took any droop miss of the derivative as open under the pending row ``decap_estimate``, which describes A0's two tiles only: a forced miss printed ``signoff: OPEN TRB5 decap-estimate``.
     - A miss is open only under its block's own row: ``decap_estimate`` for the four-lane revisions, ``trb5_decap_estimate`` for the derivative, which has none.
     - by reading: ``signoff/pending`` has no ``trb5_decap_estimate`` row, so a miss of the derivative fails ``make signoff``; the derivative's estimate passes (31.0 mV against 199.2 mV in trb5-signoff-2)
   * - R50
     - minor
     - The reason given for ``clock_root_at_pin`` (root 68 um from the pin, about 35 ps) was that of floorplan p1, which was not taken; in the floorplan built the root stood 5.4 um from the pin, and in p1 the move took 9.4 ps off, not 35.
     - The specification and ``flow/javari_trb5.tcl`` give p1's 9.5 ps and say that the move is small in the floorplan taken; it stays so that the root never hangs on the port's wire.
     - run trb5-place-1
   * - R51
     - minor
     - Run trb5-route-1 held h3's hold buffers to the first run's limit (2,304, from 57,618 cells); h3's own 56,993 cells allow 2,279.
     - The record gives each database's own limit; h3 passes either way (2,057).
     - ``make trb5-hold-buffers``
   * - R52
     - minor
     - ``flow/2_macros.tcl`` said lane 4 stands in the middle of the band; with ``band_tile_share`` 1 it stands at the band's east end.
     - The comment says that ``band_tile_share`` places lane 4 along the band.
     - none needed; ``make check-floorplan``
