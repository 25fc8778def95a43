# Javari-TRB

Javari-TRB is the treelet-restructuring unit of a ray-tracing GPU's acceleration-structure engine.
It takes seven-leaf treelets cut from a fast linear BVH build on a 256-bit stream, computes the
surface-area cost of every subset of their leaves by dynamic programming over four cost lanes, and
returns the cost-optimal topology as up to six internal nodes per treelet. It is one flat block
(`javari_trb`) in ASAP7 with eleven SRAM macros, in three revisions from one database: A0 closed at
820 MHz, B0 taken to 850 MHz by a timing ECO on it, and C0 taken to 900 MHz by a timing ECO on B0.

![Layout by unit: SRAM macros by role, standard cells coloured by top-level unit, spare clusters in magenta (A0 database of signoff-7, flow of b546d68)](doc/images/javari_trb_layout.png)

The design is described in [the specification](doc/specification.rst), its ports and registers in
[the interface](doc/interface.rst), what the cluster needs to place and time it in
[the integration notes](doc/integration.rst), and the reviews in [the design review](doc/design_review.rst).
Every run that decided something has a record in [runs/](runs/index.rst). The routed layout and the
congestion map in doc/images/ are release 2.0's (signoff-5); this release's congestion is given in spare-1.

## Status: Release 4.0

Release 4.0 makes the block ready for late fixes. It keeps the netlist frozen at c15963d, the
outline, pins, macros, power grid and clock plan, and adds 48 clusters of spare cells (720 cells,
86.8 um2, LVT) and 5,461 decap cells (20.3 pF) to the layout of all three revisions, with a
metal-only ECO stage proved on a drill change. The spares are made once the clock tree is built,
since made before it they reshaped the tree and cost about 500 hold buffers (run
[spare-1](runs/spare-1.rst)). B0 and C0 were closed again by their timing ECOs on the new A0:
B0 in 1 round (16 cells), C0 in 3 rounds of Vt swaps, so both together touch
422 of A0's 54,078 standard cells (spares, decaps, fill and taps left out). The drill counts the
node writer's output stalls from their second cycle. The stage derives the fix from the changed
RTL (two gates on two nets within 1 um of the counter's clock gate, and one register), maps it onto
5 spares of one cluster and reroutes 8 nets in 17 s, with every cell and the fill in place (run
[drill-2](runs/drill-2.rst); [drill-1](runs/drill-1.rst) took a fix written by hand). The figures below come from the sign-off runs of
[signoff-7](runs/signoff-7.rst) (flow of b546d68, commit 755d12c). The release run
[release-4.0](runs/release-4.0.rst) (`make signoff SIGNOFF_FLAGS=--release` from a clean clone of
a5f7241 with an empty build folder, 127 minutes) rebuilt the three databases byte for byte, gave
`SIGNOFF PASS` on all three with `--release` (29, 30 and 30 passed, lock, goals and record
included), and every figure of its reports equals signoff-7's. Every own script passed on each
revision and the hand-off views of all three, now with the spare map, were built and read back;
the run ended `signoff: every step passed but those listed in signoff/pending`, exit 0, the droop
estimate being the one open step. The drill ran in the same checkout (`make drill`, 43 minutes,
exit 0), with its fix derived from the changed RTL and its DEF byte for byte drill-2's: its
sign-off run passed 24 checks, `frozen` with `base_layers` among them, with the function group,
goals and record not run (`SIGNOFF PARTIAL`). Earlier release runs of b059694 (the same verdicts,
exit 0, its drill with the fix written by hand) and 69bfebe (the same verdicts, but `signoff: FAIL`
from a step that read make's exit code instead of the estimate's, mended in 094f750) are in the
same record.

One own check is open and stands in `signoff/pending`: the first-order droop estimate puts two tiles
of dense flops at the loop band's east end at 84.6 and 77.5 mV on A0, above the 67.3 mV that C0's
setup margin of +16.6 ps allows. Three attempts missed it (run [droop-1](runs/droop-1.rst)): the
release's fill by flop count, a fill ranked by edge charge (82.4 and 74.3 mV) and a clock-cell
density limit (worst tile 73.8 mV, and 2,268 hold buffers against the limit of 2,163). By the
estimate's model the two tiles need 1.35 and 0.92 pF more decap, more than their free sites hold,
because a tile refills from the grid in 4 to 7 ps against a 25 ps edge; their edge charge limits
them (specification, Decap cells). Releases 1.0 (f6243b2), 1.1 (9b97c50), 2.0
(44fba8f) and 3.0 (5cbc1e8) stay buildable from their commits. Release 3.0 passes the current lock
(its limits file is the current one); release 2.0's die passes the die limit, but its copy of the
limits file is older, so `signoff lock` in its checkout fails until the current copy is put in;
releases 1.0 and 1.1 keep their old die, so their lock check and outline goal fail.

| target | limit | A0, 820 MHz | B0, 850 MHz | C0, 900 MHz | run |
|---|---|---|---|---|---|
| verdict | SIGNOFF PASS | PASS, 29 passed | PASS, 30 passed | PASS, 30 passed | signoff-7 |
| clock period, SS | 1.2195 / 1.1765 / 1.1111 ns | setup +56.9 ps (func SS), TNS 0 | setup +19.3 ps, TNS 0 | setup +16.6 ps, TNS 0 | signoff-7 |
| hold, SS and FF, both modes | >= 0 | +10.1 ps worst (FF) | +10.1 ps | +10.1 ps | signoff-7 |
| scan shift, 100 MHz | timed, `scan_en` at 40% | setup +1.64 ns, hold +10.1 ps | the same | the same | signoff-7 |
| throughput | <= 480 cycles a treelet | 421 | 421 (same logic) | 421 (same logic) | testbench workload run |
| outline | die 29,449.8 to 29,451.8 um2 | die 210.168 x 140.130 um (29,450.8 um2), 52.28% planned with the spares, 54.6% after routing | unchanged (`frozen` passes) | unchanged (`frozen` passes) | signoff-7, `make check-floorplan` |
| hold buffers | all <= 2,163, SRAM inputs <= 740 | 2,149, of them 651 on SRAM inputs | 2,149 and 651 | 2,149 and 651 (none added) | `make hold-buffers` |
| standard-cell power on the workload, TT | 7.62 / 7.90 / 8.30 mW | 7.26 mW, 0.050 mW of it the spares; decaps add 0.000065 mW of leakage, not in the sign-off's power | 7.53 mW, 0.052 mW of it the spares | 7.97 mW, 0.068 mW of it leakage, 0.055 mW the spares | `make power-groups`, signoff-7 |
| insertion delay `clk` / `axil_clk` | <= 350 / 420 ps | 333.5 / 330.1 ps | 333.5 / 330.1 ps | 333.5 / 330.1 ps | `make check-clock-tree` |
| skew `clk` / `axil_clk` | <= 80 ps | 64.3 / 26.1 ps | 64.3 / 26.1 ps | 64.3 / 26.1 ps | `make check-clock-tree` |
| port budgets | 40% treelet, 50% node, 45% AXI | from the mean clock arrival; `sdc` and `clocks` pass | the same shares of the shorter period | the same shares of the shorter period | signoff-7 |
| SLVT share | <= 35% of cells | 4.26% | 4.28% | 4.62% | `make check-slvt` |
| ECO size, counted from A0 | <= 5% of standard cells, B0 and C0 together | -- | 16 of 54,078 (0.03%), 1 round | 422 (0.78%, B0's 16 and C0's 408 Vt swaps, 2 cells in both), 3 rounds | `make b0-check`, `make c0-check` |
| spares | inputs tied, none used, moved or resized | 48 clusters, 720 cells; at most 30.8 um from any logic cell | all 720 kept | all 720 kept | `make check-spares` |
| decaps | kept by the ECO rounds | 5,461, 20.3 pF at TT | all 5,461 kept | all 5,461 kept | `make c0-check` |
| droop at the clock edge (own estimate) | <= 67.3 mV a tile (from C0's +16.6 ps) | 84.6 mV worst, 2 of 199 tiles over (open) | 84.7 mV worst, the same 2 tiles (open) | 84.5 mV worst, the same 2 tiles (open) | `make decap-estimate` |
| equivalence | ECO netlists equal to the frozen netlist | routed netlist proved equal to the RTL | proved equal to the frozen netlist and to the RTL | proved equal to the frozen netlist and to the RTL | signoff-7, `make equivalence-routed` |
| pins | treelet north, node east, AXI and clock south | `make check-floorplan` passes | passes | passes | signoff-7 |
| signal layers | M1 to M7 | no wire above M7 | the same | the same | signoff-7 |
| static IR drop | <= 3% per rail | VDD 2.42%, VSS 1.40% (estimate) | VDD 2.47%, VSS 1.45% (estimate) | VDD 2.56%, VSS 1.54% (estimate) | signoff-7 |
| power on the workload, TT | -- | 51.1 mW (estimate), 43.9 mW of it the SRAMs | 52.2 mW (estimate), 44.7 mW the SRAMs | 54.0 mW (estimate), 46.1 mW the SRAMs | signoff-7 |
| DRC, LVS, routing | no error class beyond a stock block's | 0 judged markers, LVS and router clean | the same | the same | signoff-7 |
| size | about 50,000 instances | 47,853 cells at synthesis; 54,798 standard cells (720 of them spares) and 11 macros placed | the same counts | the same counts | signoff-7 |
| coverage | 90% lines and branches | 99.8% lines, 99.8% branches | the same bench | the same bench | signoff-7 |
| mutants | 85% of 30, 70% of 20 in control | 93.3% and 100% | the same | the same | signoff-7 |

The own scripts that stand beside the sign-off pass on all three revisions: scan shift through all
eight chains, four-state reset from power-on on the RTL and the routed netlists, clock-tree
insertion and skew per clock, SLVT share, floorplan and scan targets, the ECOs' touched-cell count
with the spares and decaps kept, the spares' ties and places, a proof of each routed netlist
against the RTL, standard-cell power by group and the hold buffers by endpoint class; the hand-off
views of all three revisions, now with the spare map, are built and read back. The droop estimate
is open, as above.

The metal-only drill (`make drill`) is judged by the sign-off command in its own configuration
(`signoff/javari_trb_drill.toml`, `build/signoff-drill`); its verdicts are in
[drill-1](runs/drill-1.rst), [drill-2](runs/drill-2.rst) and [release-4.0](runs/release-4.0.rst).

## Building

The tools the project needs are the `signoff` sign-off command, the synthesis, place-and-route,
simulation and equivalence tools named in [tools/](tools/README.rst) (with their versions and which
step each runs), OpenROAD and KLayout for pictures and the GDS, Verilator, Python 3 and make.
`build/` holds every result and may be a link to a cache folder.

| command | what it does |
|---|---|
| `make ci` | the test command: model self-test; sign-off of lock, design, bench, coverage and mutants; synthesis and the flow through detailed placement with its checks; equivalence of that netlist with the RTL; early sign-off of the placed DEF; the floorplan and scan check |
| `make final gds` | A0 from synthesis to GDS (about 3 minutes) |
| `make b0` | the B0 timing ECO on the final A0 database, its GDS and the touched-cell check (about 1 minute) |
| `make c0` | the C0 timing ECO on the final B0 database, its GDS and the touched-cell check counted from A0 (about 3 minutes) |
| `make eco-paths` | setup slack by unit, path classes and the cells on the paths under the target, at the start and end of an ECO (`ECO_REVISION=B0` or `C0`) |
| `make signoff` | all three revisions rebuilt, the three sign-off configurations run at most two at a time (two side by side peaked at 31.5 GB in signoff-6, at 29.8 GB in release-3.0 and at 29.8 GB in release-4.0's run of b059694; its run of a5f7241 reached 39.4 GB with drill-2's sign-off run as a third beside them; three product runs at once ran out of the machine's 48 GB in signoff-6), every own script on each revision and the hand-off views; `SIGNOFF_FLAGS=--release` for the release bars |
| `make handoff` | for A0, B0 and C0, in `build/handoff/a0`, `b0` and `c0`: GDS, abstract LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC of both modes, each read back |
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

One own estimate is open (`signoff/pending`): two tiles over the droop target after three attempts,
as above. The next lever is a lower register density at the loop band's east end or more straps
over it, which moves the placement or the grid and so needs the hold-buffer count taken down with
it. These weaknesses are known:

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
- The hold buffers are 14 under their limit, and the count moves by about a hundred with any small
  change of the clock tree (spare-1 shows 500 for spares made before the tree, droop-1 119 for 23
  leaf buffers moved by up to 5.6 um), because the router's hold repair pads every end that lands near the
  margin (hold-2). Design review R22 (a lane's SRAM delay buffer is tried with its tile gate
  unsized) is not fixed in this release for that reason: its fix gave 2,231.
- The hold buffers between gated branches (580) are now the largest class that the tree could
  still take back; the ports' 722 are the budgets' own, as in release 1.0.
- Two mutants survive in the draw, both among release 1.0's five. Each is equivalent to the design
  or unreachable by its function, for the reasons in the release-1.0 record; the sign-off
  command's own proofs of them ran out of time in release 1.0, so that rests on reasoning, not on a
  proof.
- The sign-off command's RTL check leaves the lane adder sum bits to random cycles. The
  equivalence checker proves the routed netlists of all three revisions equal to the RTL in full
  (`make equivalence-routed`, part of `make signoff`).
- Five clock-gate enables take an input port (`trl_valid`, `node_ready`), so those inputs end at a
  gate's enable inside the block (design review R19, integration notes).
- The skew is 64.3 ps of the 80 ps limit, since the SRAMs are clocked early on purpose; lane 0's
  replicas find no earlier tap that keeps the other sinks of their net within 10 ps.
- The synthesized size is 47,853 cells against the estimate of about 50,000.
- C0's setup margin at SS (+16.6 ps, +19.0 ps in release 3.0) sits on the same FP32 first stages
  that missed at 900 MHz (c0-1). 2,282 cells of the touch budget are left.
- The router reads hold at FF up to 5.6 ps better than the sign-off on some SRAM inputs (design
  review R28). The ECO rounds now aim at 8 ps for that reason; the layout stages keep their 5 ps
  margin, which A0's sign-off hold of +10.1 ps covers, since a change would rebuild A0.
- `make eco-paths` reads the worst path of each endpoint, and of each SRAM and port, so a second
  path close behind an endpoint's worst shows only in the next round's timing.
- The timing models relate the AXI arcs to `clk`, and the integration notes give the cluster a
  two-cycle path for them. The bench checks what that path assumes (axil-mc-1), but in a
  simulation without delays, so its hold side rests on the cluster's timing.
