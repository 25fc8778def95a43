# Javari-TRB

Javari-TRB is the treelet-restructuring unit of a ray-tracing GPU's acceleration-structure engine.
It takes seven-leaf treelets cut from a fast linear BVH build on a 256-bit stream, computes the
surface-area cost of every subset of their leaves by dynamic programming over four cost lanes, and
returns the cost-optimal topology as up to six internal nodes per treelet. It is one flat block
(`javari_trb`) in ASAP7 with eleven SRAM macros, in three revisions from one database: A0 closed at
820 MHz, B0 taken to 850 MHz by a timing ECO on it, and C0 taken to 900 MHz by a timing ECO on B0.

![Layout by unit: SRAM macros by role, standard cells coloured by top-level unit (A0 database of signoff-5, commit 8efd9e9)](doc/images/javari_trb_layout.png)

The design is described in [the specification](doc/specification.rst), its ports and registers in
[the interface](doc/interface.rst), what the cluster needs to place and time it in
[the integration notes](doc/integration.rst), and the reviews in [the design review](doc/design_review.rst).
Every run that decided something has a record in [runs/](runs/index.rst). The routed layout and the
congestion map are in doc/images/.

## Status: Release 3.0

All three revisions are signed off. Release 3.0 keeps release 2.0's netlist (frozen at commit
c15963d), outline and A0 and B0 databases, which `make` rebuilds byte for byte, and adds C0, a
900 MHz speed grade reached from B0 by a second timing ECO under B0's rules. B0 timed at 900 MHz
missed by 55 ps on FP32 first stages and a few control paths (run [c0-1](runs/c0-1.rst)); two rounds
of threshold-voltage swaps on 529 cells closed it, with no cell moved or resized, so B0 and C0
together touch 573 of A0's 53,828 cells (1.06%). The figures below come from the whole sign-off run
[signoff-6](runs/signoff-6.rst) (flow of commit b075b09, rebuilt byte for byte by 9f7236f), whose A0 and B0 databases equal
release 2.0's (signoff-5). The release run [release-3.0](runs/release-3.0.rst)
(`make signoff SIGNOFF_FLAGS=--release` from a clean clone of 7fa19f3 with an empty build folder,
114 minutes, 29.8 GB of memory at its peak) rebuilt the three databases byte for byte, gave
`SIGNOFF PASS` on all three configurations with `--release` (29, 30 and 30 passed, lock, goals and
record included), every own script passed on each revision, and every figure below equals it.
`signoff/pending` is empty. Releases 1.0 (f6243b2), 1.1 (9b97c50) and
2.0 (44fba8f) stay buildable from their commits. Release 2.0's die (29,450.8 um2) lies within this
release's die limit, so its outline goal passes; its own copy of the limits file is the older one,
so `signoff lock` in a checkout of 44fba8f reports that file as changed until the current copy is
put in, as this release's first commit did. Releases 1.0 and 1.1 keep their old die, so their lock
check and outline goal fail against these limits.

| target | limit | A0, 820 MHz | B0, 850 MHz | C0, 900 MHz | run |
|---|---|---|---|---|---|
| verdict | SIGNOFF PASS | PASS, 29 passed | PASS, 30 passed | PASS, 29 passed (record written) | signoff-6 |
| clock period, SS | 1.2195 / 1.1765 / 1.1111 ns | setup +49.9 ps (func SS), TNS 0 | setup +19.4 ps, TNS 0 | setup +19.0 ps, TNS 0 | signoff-6 |
| hold, SS and FF, both modes | >= 0 | +10.3 ps worst (FF) | +10.3 ps | +10.3 ps | signoff-6 |
| scan shift, 100 MHz | timed, `scan_en` at 40% | setup +1.64 ns, hold +10.3 ps | the same | the same | signoff-6 |
| throughput | <= 480 cycles a treelet | 421 | 421 (same logic) | 421 (same logic) | testbench workload run |
| 12-cycle cost loop | every subset | asserted in every testbench run, no failure | the same | the same | signoff-6 |
| outline | die 29,449.8 to 29,451.8 um2 | die 210.168 x 140.130 um (29,450.8 um2), 51.97% planned, 54.2% after routing | unchanged (`frozen` passes) | unchanged (`frozen` passes) | signoff-6, `make check-floorplan` |
| hold buffers | all <= 2,163, SRAM inputs <= 740 | 2,139, of them 647 on SRAM inputs | 2,139 and 647 | 2,139 and 647 (none added) | `make hold-buffers` |
| standard-cell power on the workload, TT | 7.62 / 7.90 / 8.30 mW | 7.19 mW | 7.46 mW | 7.90 mW, 0.068 mW of it leakage (B0 0.067) | `make power-groups`, signoff-6 |
| insertion delay `clk` / `axil_clk` | <= 350 / 420 ps | 333.4 / 329.1 ps | 333.4 / 329.1 ps | 333.4 / 329.2 ps | `make check-clock-tree` |
| skew `clk` / `axil_clk` | <= 80 ps | 64.7 / 25.8 ps | 64.7 / 25.8 ps | 64.7 / 25.8 ps | `make check-clock-tree` |
| port budgets | 40% treelet, 50% node, 45% AXI | from the mean clock arrival; `sdc` and `clocks` pass | the same shares of the shorter period | the same shares of the shorter period | signoff-6 |
| SLVT share | <= 35% of cells | 4.31% | 4.34% | 4.74% | `make check-slvt` |
| ECO size, counted from A0 | <= 5% of instances, B0 and C0 together | -- | 49 of 53,828 standard cells (0.09%), 1 round | 573 (1.06%): B0's 49 and C0's 529 Vt swaps, 5 cells in both; 2 rounds | `make b0-check`, `make c0-check` |
| equivalence | ECO netlists equal to the frozen netlist | routed netlist proved equal to the RTL | proved equal to the frozen netlist and to the RTL | proved equal to the frozen netlist and to the RTL | signoff-6, `make equivalence-routed` |
| pins | treelet north, node east, AXI and clock south | `make check-floorplan` passes | passes | passes | signoff-6 |
| signal layers | M1 to M7 | no wire above M7 | the same | the same | signoff-6 |
| static IR drop | <= 3% per rail | VDD 2.42%, VSS 1.42% (estimate) | VDD 2.47%, VSS 1.47% (estimate) | VDD 2.56%, VSS 1.55% (estimate) | signoff-6 |
| power on the workload, TT | -- | 51.0 mW (estimate), 43.9 mW of it the SRAMs | 52.2 mW (estimate), 44.7 mW the SRAMs | 54.0 mW (estimate), 46.1 mW the SRAMs | signoff-6 |
| DRC, LVS, routing | no error class beyond a stock block's | 0 judged markers, LVS and router clean | the same | the same | signoff-6 |
| size | about 50,000 instances | 47,853 cells at synthesis; 53,828 standard cells and 11 macros placed | the same counts | the same counts | signoff-6 |
| coverage | 90% lines and branches | 99.8% lines, 99.8% branches | the same bench | the same bench | signoff-6 |
| mutants | 85% of 30, 70% of 20 in control | 93.3% and 100% | the same | the same | signoff-6 |

The own scripts that stand beside the sign-off pass on all three revisions: scan shift through all
eight chains, four-state reset from power-on on the RTL and the routed netlists, clock-tree
insertion and skew per clock, SLVT share, floorplan and scan targets, the ECOs' touched-cell count,
a proof of each routed netlist against the RTL, standard-cell power by group and the hold buffers
by endpoint class; the hand-off views of all three revisions are built and read back.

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
| `make signoff` | all three revisions rebuilt, the three sign-off configurations run at most two at a time (two side by side peaked at 31.5 GB; three at once ran out of the machine's 48 GB), every own script on each revision and the hand-off views; `SIGNOFF_FLAGS=--release` for the release bars |
| `make handoff` | for A0, B0 and C0, in `build/handoff/a0`, `b0` and `c0`: GDS, abstract LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC of both modes, each read back |
| `make scan-sim`, `make reset-x`, `make reset-x-netlist` | scan flush of all eight chains; four-state reset runs on the RTL and the routed netlist |
| `make check-clock-tree`, `make check-slvt`, `make check-floorplan`, `make b0-check`, `make c0-check` | insertion delay and skew, SLVT share, floorplan and scan targets, B0's and C0's cells touched |
| `make equivalence-routed` | proof of the routed A0 netlist (or `ROUTED_DB=build/b0/14_eco.odb`, `build/c0/14_eco.odb`) against the RTL |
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
  equivalence checker proves the routed netlists of all three revisions equal to the RTL in full
  (`make equivalence-routed`, part of `make signoff`).
- Five clock-gate enables take an input port (`trl_valid`, `node_ready`), so those inputs end at a
  gate's enable inside the block (design review R19, integration notes).
- The skew is 64.7 ps of the 80 ps limit, since the SRAMs are clocked early on purpose; lane 0's
  replicas find no earlier tap that keeps the other sinks of their net within 10 ps.
- The synthesized size is 47,853 cells against the estimate of about 50,000.
- C0's setup margin at SS (+19.0 ps) sits on the same FP32 first stages that missed at 900 MHz:
  163 endpoints of the bounds unit are within 50 ps in the router's timing (c0-1). 2,118 cells of
  the touch budget are left.
- The router reads hold at FF up to 5.6 ps better than the sign-off on some SRAM inputs (design
  review R28). The ECO rounds now aim at 8 ps for that reason; the layout stages keep their 5 ps
  margin, which A0's sign-off hold of +10.3 ps covers, since a change would rebuild A0.
- `make eco-paths` reads the worst path of each endpoint, and of each SRAM and port, so a second
  path close behind an endpoint's worst shows only in the next round's timing.
- The timing models relate the AXI arcs to `clk`, and the integration notes give the cluster a
  two-cycle path for them. The bench checks what that path assumes (axil-mc-1), but in a
  simulation without delays, so its hold side rests on the cluster's timing.
