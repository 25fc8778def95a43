# Javari-TRB

Javari-TRB is the treelet-restructuring unit of a ray-tracing GPU's acceleration-structure engine.
It takes seven-leaf treelets cut from a fast linear BVH build on a 256-bit stream, computes the
surface-area cost of every subset of their leaves by dynamic programming over parallel cost lanes,
and returns the cost-optimal topology as up to six internal nodes per treelet. It is one flat block
(`javari_trb`) in ASAP7 with four lanes and eleven SRAM macros, in three revisions from one
database: A0 closed at 820 MHz, B0 taken to 850 MHz by a timing ECO on it, and C0 taken to 900 MHz
by a timing ECO on B0. A derivative, `javari_trb5`, is the same design at five lanes with thirteen
macros on its own outline, closed at 850 MHz.

![Layout of javari_trb by unit: SRAM macros by role, standard cells coloured by top-level unit, spare clusters in magenta (A0 database of signoff-8, flow of 9c81f29)](doc/images/javari_trb_layout.png)

The design is described in [the specification](doc/specification.rst), its ports and registers in
[the interface](doc/interface.rst), what the cluster needs to place and time it in
[the integration notes](doc/integration.rst), and the reviews in [the design review](doc/design_review.rst).
Every run that decided something has a record in [runs/](runs/index.rst). The routed layout and the
congestion map in doc/images/ are release 2.0's (signoff-5).

## Status: counter fix (release 5.1)

Release 5.1 mends the counters `TREELETS_IN` and `FRAMING_ERRORS`, which followed their port events
by more than the interface's 8 `clk` cycles: they counted a treelet when its last beat was written
to the leaf queue's SRAM, which waits behind the leaf reads and, with all nine slots committed, for
the emitter to free one. The leaf queue now frames the beats as the input takes them, so both
counters, and the busy period, start on the `clk` edge after the beat. Both testbenches hold every
counter to 8 cycles (the four-lane one is the locked copy), and the derivative's bench has two new
tests, `counter_full` and `counter_late`, that fail on the RTL before the fix. The RTL of both
blocks is frozen again at 71b9050.

Synthesis drew the whole netlist anew for the fix, so A0 and the derivative were laid out again,
and B0 and C0 reached again by their timing ECOs. On the new netlist the flow of release 5.0 gave
3,160 hold buffers on A0 and a derivative whose `clk` insertion was 351.7 ps. The clock-tree stage
now tries a refused gate tap through a buffer beside the tapped net's driver, the four-lane block
takes the derivative's SRAM feeds and tap margin, and the derivative's tree builder takes a 35 ps
skew bound, which stands its root at the pin ([hold-3](runs/hold-3.rst)). Every level passes the
sign-off command, but four rows of own targets stay open in `signoff/pending` after the attempts that
hold-3 records, so the release is not fully signed off:

- hold buffers on A0, B0 and C0: 2,287 against 2,163 (646 on SRAM inputs, within 740);
- the derivative's hold buffers, 2,710 against 2,305 and 979 on SRAM inputs against 871, and its
  standard-cell power, 8.675 mW against 8.455 mW;
- the droop estimate now misses on B0 (four tiles over 65.5 mV) and passes on A0, C0 and the
  derivative.

The four-lane figures below come from the sign-off run [signoff-8](runs/signoff-8.rst) (databases
of the flow of 9c81f29) and the derivative's from [trb5-signoff-2](runs/trb5-signoff-2.rst)
(6571b94), with their own checks. The release run [release-5.1](runs/release-5.1.rst) (`make signoff
SIGNOFF_FLAGS=--release` from a clean clone of 7796a68 with an empty build folder, 73 minutes)
rebuilt the four databases byte for byte and gave `SIGNOFF PASS` with `--release` on all four:
`javari_trb` 29 passed, `javari_trb_b0` 30, `javari_trb_c0` 30 and `javari_trb5` 29, lock, goals
and record included. It ended `signoff: every step passed but those listed in signoff/pending`,
exit 0, with the six open steps of the four rows above; every other own script passed and the
hand-off views of all four were built and read back. Later commits change documents and records
only.

![Javari-TRB5 layout by unit (routed database of trb5-signoff-2)](doc/images/javari_trb5_layout.png)

| target | limit | A0, 820 MHz | B0, 850 MHz | C0, 900 MHz | javari_trb5, 850 MHz | run |
|---|---|---|---|---|---|---|
| verdict | SIGNOFF PASS | PASS, 28 passed | PASS, 29 passed | PASS, 29 passed | PASS, 28 passed | signoff-8, trb5-signoff-2 (`--record`) |
| clock period, SS | 1.2195 / 1.1765 / 1.1111 ns | setup +53.5 ps (func SS), TNS 0 | setup +19.1 ps, TNS 0 | setup +16.2 ps, TNS 0 | 1.1765 ns: setup +49.3 ps (func SS), TNS 0 | signoff-8, trb5-signoff-2 |
| hold, SS and FF, both modes | >= 0 | +10.1 ps worst (FF) | +10.1 ps | +10.1 ps | +10.1 ps worst (FF) | signoff-8, trb5-signoff-2 |
| scan shift, 100 MHz | timed, `scan_en` at 40% | setup +1.54 ns, hold +10.1 ps | the same | the same | setup +1.46 ns, hold +10.1 ps | signoff-8, trb5-signoff-2 |
| throughput | <= 480 cycles a treelet | 421 | 421 (same logic) | 421 (same logic) | 375 (limit 435) | testbench workload run |
| counter lag | <= 8 `clk` cycles after the port event | 1 cycle; the locked bench holds every counter to 8 | the same RTL | the same RTL | 1 cycle; `counter_full` and `counter_late` read 9 to 16 cycles after the beat | bench |
| outline | die 29,449.8 to 29,451.8 um2 | die 210.168 x 140.130 um (29,450.8 um2), 52.25% planned with the spares, 54.5% after routing | unchanged (`frozen` passes) | unchanged (`frozen` passes) | die 217.890 x 145.260 um (31,650.7 um2), 52.06% planned with the spares, 54.5% after routing | `make check-floorplan` |
| hold buffers | all <= 2,163, SRAM inputs <= 740; the derivative 4.0% of its cells and 871 | 2,287 (open), 646 on SRAM inputs | 2,287 (open) and 646 | 2,287 (open) and 646, none added | 2,710 against 2,305 and 979 against 871 (both open) | `make hold-buffers`, hold-3 |
| standard-cell power on the workload, TT | 7.62 / 7.90 / 8.30 mW; the derivative 8.455 mW | 7.22 mW | 7.49 mW | 7.92 mW | 8.675 mW at 375 cycles (open) | `make power-groups` |
| insertion delay `clk` / `axil_clk` | <= 350 / 420 ps | 335.0 / 327.0 ps | 335.0 / 327.0 ps | 335.0 / 327.0 ps | 342.9 / 328.8 ps | `make check-clock-tree` |
| skew `clk` / `axil_clk` | <= 80 ps | 65.9 / 24.4 ps | 65.9 / 24.4 ps | 65.9 / 24.4 ps | 76.7 / 16.0 ps | `make check-clock-tree` |
| port budgets | 40% treelet, 50% node, 45% AXI | from the mean clock arrival; `sdc` and `clocks` pass | the same shares of the shorter period | the same shares of the shorter period | the same shares of 1,176.5 ps; `sdc` and `clocks` pass | signoff-8, trb5-signoff-2 |
| SLVT share | <= 35% of cells | 3.91% | 3.94% | 4.33% | 0.98% | `make check-slvt` |
| ECO size, counted from A0 | <= 5% of standard cells, B0 and C0 together | -- | 36 of 54,554 (0.07%), 1 round | 562 (1.04%), 3 rounds | -- (no ECO) | `make b0-check`, `make c0-check` |
| spares | inputs tied, none used, moved or resized | 48 clusters, 720 cells | all 720 kept | all 720 kept | 48 clusters, 720 cells | `make check-spares` |
| decaps | kept by the ECO rounds | 5,420 | all 5,420 kept | all 5,420 kept | 5,836, by the four-lane plan | `make c0-check` |
| droop at the clock edge (own estimate) | <= 65.5 mV a tile (from C0's +16.2 ps) | 64.6 mV worst | 78.6 mV worst, 4 of 196 tiles over (open) | 64.6 mV worst | 31.0 mV worst, target 199.2 mV from its own +49.3 ps | `make decap-estimate` |
| equivalence | ECO netlists equal to the frozen netlist | routed netlist proved equal to the RTL | proved equal to the frozen netlist and to the RTL | proved equal to the frozen netlist and to the RTL | routed netlist proved equal to the RTL | signoff-8, `make equivalence-routed` |
| pins | treelet north, node east, AXI and clock south | `make check-floorplan` passes | passes | passes | passes, same edges | signoff-8 |
| signal layers | M1 to M7 | no wire above M7 | the same | the same | no wire above M7 | signoff-8 |
| static IR drop | <= 3% per rail | VDD 2.42%, VSS 1.43% (estimate) | VDD 2.47%, VSS 1.48% (estimate) | VDD 2.56%, VSS 1.57% (estimate) | VDD 1.27%, VSS 0.65% (estimate) | signoff-8, trb5-signoff-2 |
| power on the workload, TT | -- | 51.1 mW (estimate), 43.8 mW of it the SRAMs | 52.2 mW (estimate), 44.7 mW the SRAMs | 54.0 mW (estimate) | 60.7 mW (estimate), 52.0 mW of it the SRAMs | signoff-8, trb5-signoff-2 |
| DRC, LVS, routing | no error class beyond a stock block's | 0 judged markers, LVS and router clean | the same | the same | 0 judged markers, LVS and router clean | signoff-8, trb5-signoff-2 |
| size | about 50,000 instances | 47,622 cells at synthesis; 54,554 standard cells and 11 macros placed | the same counts | the same counts | 50,661 cells at synthesis, 58,357 placed with 13 macros | signoff-8, trb5-signoff-2 |
| coverage | 90% lines and branches | 99.8% lines, 99.8% branches | the same bench | the same bench | 99.8% lines, 99.8% branches (its own bench) | signoff-8, trb5-signoff-2 |
| mutants | 85% of 30, 70% of 20 in control | 93.3% and 100% | the same | the same | 93.3% and 100% | signoff-8, trb5-signoff-2 |

The own scripts that stand beside the sign-off run on all four blocks: scan shift through all
eight chains, four-state reset from power-on on the RTL and the routed netlists, clock-tree
insertion and skew per clock, SLVT share, floorplan and scan targets, the ECOs' touched-cell count
with the spares and decaps kept, the spares' ties and places, a proof of each routed netlist
against the RTL, standard-cell power by group, the hold buffers by endpoint class and the droop
estimate, and on the derivative its bench with the loop probe (`make loop-probe`); the hand-off
views of all four are built and read back. All pass but the four rows of `signoff/pending` above,
which `make signoff` reports as open. Release 4.0's own account of its spares, decaps and metal-only
drill is in [release-4.0](runs/release-4.0.rst). Releases 1.0 (f6243b2), 1.1 (9b97c50), 2.0
(44fba8f), 3.0 (5cbc1e8), 4.0 (2f1b4b1) and 5.0 (d4a3ce2) stay buildable from their commits.
Releases 4.0 and 3.0 pass the current lock as far as their own configurations go, but the lock
now holds the derivative's limits and the new four-lane testbench as well, so `signoff lock` in
them fails; release 2.0's copy of the four-lane limits is older as well, and releases 1.0 and 1.1
keep their old die, so their lock check and outline goal fail.

The metal-only drill (`make drill`) is judged by the sign-off command in its own configuration
(`signoff/javari_trb_drill.toml`, `build/signoff-drill`); its verdicts are in
[drill-1](runs/drill-1.rst), [drill-2](runs/drill-2.rst) and [release-4.0](runs/release-4.0.rst).
Its change still maps onto the spares of the counter fix's A0 (5 spares, 8 nets); in release-5.1's
checkout its own checks, refusals and directed simulation passed and its sign-off run gave
`SIGNOFF PARTIAL` with 24 passed, as before. The droop attempts' flow change (`runs/droop-1.patch`) is
kept outside the build and CI, and applies to the flow of b059694.

## Building

The tools the project needs are the `signoff` sign-off command, the synthesis, place-and-route,
simulation and equivalence tools named in [tools/](tools/README.rst) (with their versions and which
step each runs), OpenROAD and KLayout for pictures and the GDS, Verilator, Python 3 and make.
`build/` holds every result and may be a link to a cache folder.

| command | what it does |
|---|---|
| `make ci` | the test command: model self-test; the two tops in step; the model and schedule at four and five lanes; sign-off of lock, design, bench, coverage and mutants; synthesis and the flow through detailed placement with its checks; equivalence of that netlist with the RTL; early sign-off of the placed DEF; the floorplan and scan check; the derivative's synthesis, its reset from X on the RTL and its bench with the loop probe |
| `make DESIGN=javari_trb5 final gds` | the derivative from synthesis to GDS in `build/trb5` (about 10 minutes); every own check target takes `DESIGN=javari_trb5` too |
| `make trb5-checks`, `make loop-probe` | every own check on the derivative with its own limits (`trb5-hold-buffers`, `trb5-power-groups`); its bench's twelve tests with the probe on the cost loop |
| `make final gds` | A0 from synthesis to GDS (about 3 minutes) |
| `make b0` | the B0 timing ECO on the final A0 database, its GDS and the touched-cell check (about 1 minute) |
| `make c0` | the C0 timing ECO on the final B0 database, its GDS and the touched-cell check counted from A0 (about 3 minutes) |
| `make eco-paths` | setup slack by unit, path classes and the cells on the paths under the target, at the start and end of an ECO (`ECO_REVISION=B0` or `C0`) |
| `make signoff` | all three revisions and the derivative rebuilt, the four sign-off configurations run at most two at a time (two side by side peaked at 31.5 GB in signoff-6, at 29.8 GB in release-3.0 and at 29.8 GB in release-4.0's run of b059694; its run of a5f7241 reached 39.4 GB with drill-2's sign-off run as a third beside them; release-5.0's run of four peaked at 26.5 GB; three product runs at once ran out of the machine's 48 GB in signoff-6), every own script on each revision and the hand-off views, an own check whose failure `signoff/pending` lists being reported as open; `SIGNOFF_FLAGS=--release` for the release bars |
| `make handoff` | for A0, B0, C0 and the derivative, in `build/handoff/a0`, `b0`, `c0` and `trb5`: GDS, abstract LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC of both modes, the spare map, each read back |
| `make scan-sim`, `make reset-x`, `make reset-x-netlist` | scan flush of all eight chains; four-state reset runs on the RTL and the routed netlist |
| `make check-clock-tree`, `make check-slvt`, `make check-floorplan`, `make b0-check`, `make c0-check` | insertion delay and skew, SLVT share, floorplan and scan targets, B0's and C0's cells touched |
| `make equivalence-routed` | proof of the routed A0 netlist (or `ROUTED_DB=build/b0/14_eco.odb`, `build/c0/14_eco.odb`) against the RTL |
| `make power-groups`, `make hold-buffers`, `make hold-branches` | standard-cell power by group from the sign-off's power report (`POWER_MAX_MW` for a limit), hold buffers by the endpoints they serve (`HOLD_SRAM_MAX`, `HOLD_TOTAL_MAX`), hold into every D pin and through every hold buffer by clock branch |
| `make check-spares`, `make decap-estimate`, `make spare-faults` | the spares of a DEF against the map of the repair stage (`SPARE_DEFS`); droop at the clock edge by tile from a revision's sign-off power (`DECAP_DEF`, `DECAP_POWER_DIR`, `DECAP_PERIOD_PS`); both checks on faulty copies |
| `make drill-cone` | the drill's change through the derivation's other path, the changed netlist's cone without rewiring, to the stage, its own checks and the proof (about 3 minutes, no sign-off) |
| `make drill` | the metal-only ECO drill on A0's final database: the changed RTL synthesized, its difference from the routed netlist derived and mapped onto spares and routed, the derivation's refusals of four bad inputs (`make drill-faults`), its own checks, a directed simulation and the sign-off command in `build/signoff-drill` (43 minutes in release-4.0's run of a5f7241, most of it the sign-off run) |
| `make layout-picture` | the picture above, from the final DEF |

Every stage is redone only when the content of its inputs changes.

## Open items

Four own targets are open (`signoff/pending`), each with its attempts in [hold-3](runs/hold-3.rst)
or [droop-1](runs/droop-1.rst): the four-lane hold buffers (2,287 against 2,163), the derivative's
hold buffers (2,710 against 2,305, 979 against 871 on SRAM inputs) and power (8.675 against
8.455 mW), and B0's droop estimate. The hold-buffer counts follow a few picoseconds of balance
between clock branches that the tree builder sets anew for every placement: the old netlist with
eight buffers added gave 2,278 against release 5.0's 2,149. The levers left are a post-route clock
adjustment between the register block and the finalize shadow registers, which would take back
most of the 560 buffers on those 448 inputs, and, for the derivative's power, a tree with fewer
leaf buffers. These weaknesses are known:

- The counters count a treelet from the input's framing while the SRAM write frames the same beats
  a second time. Both see every beat in order and reset together, so they agree, but no port-level
  test can tell them apart.
- B0's droop estimate takes its clock edge from the slew at the eleven register clock pins of its
  own setup report (24.0 ps against 29.9 ps for A0 and C0 on the same tree), so which revision
  misses can follow which paths are worst.
- The derivative's skew is 76.7 ps of the 80 ps limit, and its SRAM taps have no skew budget left.
- The derivative's top is a second copy of the four-lane top with its name and lane count
  changed; `tests/tops_in_step.py` fails on any other difference, so a change must go into both.
- The derivative's bench checks the cost loop from inside (every replica written once per subset
  with the model's cost, in its slot, the lanes' reads and the schedule rule) only under a define,
  since the sign-off's bench may only use the ports; `make loop-probe` runs it in CI and in the
  derivative's own checks, but the sign-off's coverage and mutants do not see it.
- In the derivative the placer put the enumerator between lanes 0 and 1 rather than in the band.

- The metal fix's difference is derived from the changed RTL by simulation on random patterns
  (`scripts/eco_diff`, run [drill-2](runs/drill-2.rst)): equal values only propose a connection,
  and the equivalence proof of the patched database decides; a proposal that the proof rejects
  fails the stage, with no second proposal tried. Rewiring tries at most two gates on three nets
  within 25 um of the point; a larger change takes the changed netlist's cone, which may read nets
  far from the point. The derivation weighs distance, not the timing of the nets it reads; the
  stage's patched-path report and the sign-off timing judge that afterwards. It matches registers
  by the names that synthesis gives them, so a change that renames registers is refused as too
  many differing points.
- The stage does not confine a fix to fewer masks: the router takes its own layers (M1 to M6 in
  drill-2, M1 to M7 in drill-1). Nor does it hold the wires of nets that the fix does not touch:
  in drill-2 the detailed router moved a jog of one such net (an SRAM read bit) to make room, which
  `scripts/eco_layers` lists and the drill's sign-off timing covers.
- A spare flop is on the ungated `clk` and in no scan chain; a fix on `axil_clk` or in a chain needs
  a clock or scan hookup as well, which the derivation refuses.

- Paths and power through the SRAMs rest on their typical-only views and are estimates, and so
  are the IR-drop figures. The SRAMs have no layout in the GDS (the kit has none), so DRC and LVS
  take them as black boxes.
- The hold-buffer count moves by a hundred or more with any small change of the clock tree
  (spare-1 shows 500 for spares made before the tree, droop-1 119 for 23 leaf buffers moved by up
  to 5.6 um, hold-3 129 for eight buffers added to the netlist), because the router's hold repair
  pads every end that lands near the margin (hold-2). Design review R22 (a lane's SRAM delay buffer
  is tried with its tile gate unsized) is not fixed for that reason.
- The largest hold-buffer classes are the finalize shadow registers' 564 and the treelet ports'
  579; the ports' are the budgets' own, as in release 1.0.
- Two mutants survive in the draw, both among release 1.0's five. Each is equivalent to the design
  or unreachable by its function, for the reasons in the release-1.0 record; the sign-off
  command's own proofs of them ran out of time in release 1.0, so that rests on reasoning, not on a
  proof.
- The sign-off command's RTL check leaves the lane adder sum bits to random cycles. The
  equivalence checker proves the routed netlists of all three revisions equal to the RTL in full
  (`make equivalence-routed`, part of `make signoff`).
- Five clock-gate enables take an input port (`trl_valid`, `node_ready`), so those inputs end at a
  gate's enable inside the block (design review R19, integration notes).
- The four-lane skew is 65.9 ps of the 80 ps limit, since the SRAMs are clocked early on purpose; lane 0's
  replicas find no earlier tap that keeps the other sinks of their net within 10 ps.
- The synthesized size is 47,622 cells against the estimate of about 50,000.
- C0's setup margin at SS (+16.2 ps, +16.6 ps in release 5.0) sits on the same FP32 first stages
  that missed at 900 MHz (c0-1). 2,165 cells of the touch budget are left.
- The router reads hold at FF up to 5.6 ps better than the sign-off on some SRAM inputs (design
  review R28). The ECO rounds now aim at 8 ps for that reason; the layout stages keep their 5 ps
  margin, which A0's sign-off hold of +10.1 ps covers, since a change would rebuild A0.
- `make eco-paths` reads the worst path of each endpoint, and of each SRAM and port, so a second
  path close behind an endpoint's worst shows only in the next round's timing.
- The timing models relate the AXI arcs to `clk`, and the integration notes give the cluster a
  two-cycle path for them. The bench checks what that path assumes (axil-mc-1), but in a
  simulation without delays, so its hold side rests on the cluster's timing.
