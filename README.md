# Javari-TRB

Javari-TRB is the treelet-restructuring unit of a ray-tracing GPU's acceleration-structure engine.
It takes seven-leaf treelets cut from a fast linear BVH build on a 256-bit stream, computes the
surface-area cost of every subset of their leaves by dynamic programming over four cost lanes, and
returns the cost-optimal topology as up to six internal nodes per treelet. It is one flat block
(`javari_trb`) in ASAP7 with eleven SRAM macros, in two revisions from one database: A0 closed at
820 MHz, and B0 taken to 850 MHz by a timing ECO on it.

![Layout by unit: SRAM macros by role, standard cells coloured by top-level unit (A0 database of signoff-5, commit 8efd9e9)](doc/images/javari_trb_layout.png)

The design is described in [the specification](doc/specification.rst), its ports and registers in
[the interface](doc/interface.rst), what the cluster needs to place and time it in
[the integration notes](doc/integration.rst), and the reviews in [the design review](doc/design_review.rst).
Every run that decided something has a record in [runs/](runs/index.rst). The routed layout and the
congestion map are in doc/images/.

## Status: Release 2.0

Both revisions are signed off. Release 2.0 keeps the function, netlist (frozen at commit c15963d),
macros, pin edges and clock root of release 1.1, on an outline fixed again for that netlist at 52%
planned utilization: 210.168 x 140.130 um against 217.890 x 145.260 um, 7% less silicon. The clock
tree is balanced more closely with buffers sized by load, and clock gates whose registers miss hold
are tapped higher up the tree, which takes the hold buffers back below release 1.0's count. The
figures below come from the whole sign-off run signoff-5 of both revisions at commit 8efd9e9, with
the records of [outline-2](runs/outline-2.rst) and [hold-2](runs/hold-2.rst). The release run
[release-2.0](runs/release-2.0.rst) (`make signoff SIGNOFF_FLAGS=--release` from a clean clone of
44fba8f with an empty build folder, 74 minutes) rebuilt byte-identical databases, gave
`SIGNOFF PASS` on both configurations with `--release` (29 and 30 passed, lock and record
included), and every own script passed on both revisions. `signoff/pending` is empty. Releases 1.0 (f6243b2) and 1.1
(9b97c50) stay buildable from their commits; judged by this release's locked limits their lock
check and outline goal fail, since their die is the old one.

| target | limit | A0, 820 MHz | B0, 850 MHz | run |
|---|---|---|---|---|
| verdict | SIGNOFF PASS | PASS, 28 passed | PASS, 29 passed | signoff-5 |
| clock period, SS | 1.2195 ns / 1.1765 ns | setup +49.9 ps (func SS), TNS 0 | setup +19.4 ps (func SS), TNS 0 | signoff-5 |
| hold, SS and FF, both modes | >= 0 | +10.3 ps worst (FF) | +10.3 ps worst (FF) | signoff-5 |
| scan shift, 100 MHz | timed, `scan_en` at 40% | setup +1.64 ns, hold +10.3 ps | the same | signoff-5 |
| throughput | <= 480 cycles a treelet | 421 | 421 (same logic) | testbench workload run |
| 12-cycle cost loop | every subset | asserted in every testbench run, no failure | the same | signoff-5 |
| outline | 3:2 at 52%, die 29,200 to 29,700 um2 | die 210.168 x 140.130 um (29,451 um2), 51.97% planned, 54.2% after routing | unchanged (`frozen` passes) | signoff-5, `make check-floorplan` |
| hold buffers | all <= 2,163 (release 1.0), SRAM inputs <= 740 | 2,139, of them 647 on SRAM inputs (2,546 and 596 in release 1.1) | 2,139 and 647 | `make hold-buffers`, signoff-5 |
| standard-cell power on the workload, TT | <= 2% above release 1.1: 7.62 / 7.90 mW | 7.19 mW (7.47 in release 1.1) | 7.46 mW (7.75) | `make power-groups`, signoff-5 |
| insertion delay `clk` / `axil_clk` | <= 350 / 420 ps | 333.4 / 329.1 ps | 333.4 / 329.1 ps | `make check-clock-tree` |
| skew `clk` / `axil_clk` | <= 80 ps | 64.7 / 25.8 ps | 64.7 / 25.8 ps | `make check-clock-tree` |
| port budgets | 40% treelet, 50% node, 45% AXI | from the mean clock arrival; `sdc` and `clocks` pass | the same shares of the shorter period | signoff-5 |
| SLVT share | <= 35% of cells | 4.31% | 4.34% | `make check-slvt` |
| ECO size | <= 5% of instances | -- | 49 of 53,828 standard cells (0.09%), 1 round | `make b0-check`, signoff-5 |
| equivalence | B0 equal to the frozen netlist | routed netlist proved equal to the RTL | proved equal to the frozen netlist and to the RTL | signoff-5, `make equivalence-routed` |
| pins | treelet north, node east, AXI and clock south | `make check-floorplan` passes | passes | signoff-5 |
| signal layers | M1 to M7 | no wire above M7 | the same | signoff-5 |
| static IR drop | <= 3% per rail | VDD 2.42%, VSS 1.42% (estimate) | VDD 2.47%, VSS 1.47% (estimate) | signoff-5 |
| power on the workload, TT | -- | 51.0 mW (estimate), 43.9 mW of it the SRAMs | 52.2 mW (estimate), 44.7 mW the SRAMs | signoff-5 |
| DRC, LVS, routing | no error class beyond a stock block's | 0 judged markers, LVS and router clean | the same | signoff-5 |
| size | about 50,000 instances | 47,853 cells at synthesis; 53,828 standard cells and 11 macros placed | the same counts | signoff-5 |
| coverage | 90% lines and branches | 99.8% lines, 99.8% branches | the same bench | signoff-5 |
| mutants | 85% of 30, 70% of 20 in control | 93.3% and 100% | the same | signoff-5 |

The own scripts that stand beside the sign-off pass on both revisions: scan shift through all
eight chains, four-state reset from power-on on the RTL and the routed netlists, clock-tree
insertion and skew per clock, SLVT share, floorplan and scan targets, the B0 touched-cell count, a
proof of each routed netlist against the RTL, standard-cell power by group and the hold buffers by
endpoint class; the hand-off views of both revisions are built and read back.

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
| `make signoff` | both revisions rebuilt, both sign-off configurations run side by side (about an hour, 16 GB each), every own script on each revision and the hand-off views; `SIGNOFF_FLAGS=--release` for the release bars |
| `make handoff` | for A0 and B0, in `build/handoff/a0` and `b0`: GDS, abstract LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC of both modes, each read back |
| `make scan-sim`, `make reset-x`, `make reset-x-netlist` | scan flush of all eight chains; four-state reset runs on the RTL and the routed netlist |
| `make check-clock-tree`, `make check-slvt`, `make check-floorplan`, `make b0-check` | insertion delay and skew, SLVT share, floorplan and scan targets, B0 cells touched |
| `make equivalence-routed` | proof of the routed A0 netlist (or `ROUTED_DB=build/b0/14_eco.odb`) against the RTL |
| `make power-groups`, `make hold-buffers`, `make hold-branches` | standard-cell power by group from the sign-off's power report (`POWER_MAX_MW` for a limit), hold buffers by the endpoints they serve (`HOLD_SRAM_MAX`, `HOLD_TOTAL_MAX`), hold into every D pin and through every hold buffer by clock branch |
| `make layout-picture` | the picture above, from the final DEF |

Every stage is redone only when the content of its inputs changes.

## Open items

Nothing is open against a target. These weaknesses are known:

- Paths and power through the SRAMs rest on their typical-only views and are estimates, and so
  are the IR-drop figures. The SRAMs have no layout in the GDS (the kit has none), so DRC and LVS
  take them as black boxes.
- The hold buffers are 24 under their limit, and the count moves by about a hundred with any small
  change of the clock tree, because the router's hold repair pads every end that lands near the
  margin (hold-2). Design review R22 (a lane's SRAM delay buffer is tried with its tile gate
  unsized) is not fixed in this release for that reason: its fix gave 2,231.
- The hold buffers between gated branches (580) are now the largest class that the tree could
  still take back; the ports' 722 are the budgets' own, as in release 1.0.
- Two mutants survive in the draw, both among release 1.0's five. Each is equivalent to the design
  or unreachable by its function, for the reasons in the release-1.0 record; the sign-off
  command's own proofs of them ran out of time in release 1.0, so that rests on reasoning, not on a
  proof.
- The sign-off command's RTL check leaves the lane adder sum bits to random cycles. The
  equivalence checker proves the routed netlists of both revisions equal to the RTL in full
  (`make equivalence-routed`, part of `make signoff`).
- Five clock-gate enables take an input port (`trl_valid`, `node_ready`), so those inputs end at a
  gate's enable inside the block (design review R19, integration notes).
- The skew is 64.7 ps of the 80 ps limit, since the SRAMs are clocked early on purpose; lane 0's
  replicas find no earlier tap that keeps the other sinks of their net within 10 ps.
- The synthesized size is 47,853 cells against the estimate of about 50,000.
- The timing models relate the AXI arcs to `clk`, and the integration notes give the cluster a
  two-cycle path for them. The bench checks what that path assumes (axil-mc-1), but in a
  simulation without delays, so its hold side rests on the cluster's timing.
