# Javari-TRB

Javari-TRB is the treelet-restructuring unit of a ray-tracing GPU's acceleration-structure engine.
It takes seven-leaf treelets cut from a fast linear BVH build on a 256-bit stream, computes the
surface-area cost of every subset of their leaves by dynamic programming over four cost lanes, and
returns the cost-optimal topology as up to six internal nodes per treelet. It is one flat block
(`javari_trb`) in ASAP7 with eleven SRAM macros, in two revisions from one database: A0 closed at
820 MHz, and B0 taken to 850 MHz by a timing ECO on it.

![Layout by unit: SRAM macros by role, standard cells coloured by top-level unit (A0 database of signoff-4, commit c15963d)](doc/images/javari_trb_layout.png)

The design is described in [the specification](doc/specification.rst), its ports and registers in
[the interface](doc/interface.rst), what the cluster needs to place and time it in
[the integration notes](doc/integration.rst), and the reviews in [the design review](doc/design_review.rst).
Every run that decided something has a record in [runs/](runs/index.rst). The routed layout and the
congestion map are in doc/images/.

## Status: Release 1.1

Both revisions are signed off. Release 1.1 gates the clocks of the register groups that share a
load enable (378 clock gates against 11) and clocks each SRAM earlier than its input registers, with
the same function, outline, pins and macros as release 1.0. The netlist is frozen at commit c15963d.
The figures below come from the whole sign-off run signoff-4 of both revisions at that commit.
The release run release-1.1 (`make signoff SIGNOFF_FLAGS=--release` from a clean clone of 9b97c50
with an empty build folder, 63 minutes) rebuilt byte-identical databases, gave `SIGNOFF PASS` on
both configurations with `--release` (29 and 30 passed, lock and record included), and every own
script passed on both revisions. See [its record](runs/release-1.1.rst).
`signoff/pending` is empty. Release 1.0 stays buildable from commit f6243b2 (its record is
release-1.0).

| target | limit | A0, 820 MHz | B0, 850 MHz | run |
|---|---|---|---|---|
| verdict | SIGNOFF PASS | PASS, 28 passed | PASS, 29 passed | signoff-4 |
| clock period, SS | 1.2195 ns / 1.1765 ns | setup +46.1 ps (func SS), TNS 0 | setup +20.5 ps (func SS), TNS 0 | signoff-4 |
| hold, SS and FF, both modes | >= 0 | +10.1 ps worst (FF) | +10.1 ps worst (FF) | signoff-4 |
| scan shift, 100 MHz | timed, `scan_en` at 40% | setup +1.47 ns, hold +10.1 ps | the same | signoff-4 |
| throughput | <= 480 cycles a treelet | 421 | 421 (same logic) | testbench workload run |
| 12-cycle cost loop | every subset | asserted in every testbench run, no failure | the same | signoff-4 |
| standard-cell power on the workload, TT | at least 20% below release 1.0: <= 10.5 / 10.9 mW | 7.47 mW (13.12 in release 1.0, -43%) | 7.75 mW (13.61, -43%) | `make power-groups`, signoff-4 |
| hold buffers on SRAM inputs | at least halved: <= 740 | 596 (1,372 in release 1.0; 1,479 in hold-1) | 596 | `make hold-buffers`, clock-1 |
| insertion delay `clk` / `axil_clk` | <= 350 / 420 ps | 320.1 / 299.8 ps | 320.1 / 299.8 ps | `make check-clock-tree` |
| skew `clk` / `axil_clk` | <= 80 ps | 63.8 / 17.5 ps | 63.8 / 17.5 ps | `make check-clock-tree` |
| port budgets | 40% treelet, 50% node, 45% AXI | from the mean clock arrival; `sdc` and `clocks` pass | the same shares of the shorter period | signoff-4 |
| SLVT share | <= 35% of cells | 3.43% | 3.46% | `make check-slvt` |
| ECO size | <= 5% of instances | -- | 78 of 54,193 standard cells (0.14%), 1 round | `make b0-check`, signoff-4 |
| equivalence | B0 equal to the frozen netlist | routed netlist proved equal to the RTL | proved equal to the frozen netlist (11,905 registers, 301 outputs) and to the RTL | signoff-4, `make equivalence-routed` |
| outline | 3:2 at 52%, fixed at RTL freeze | die 217.890 x 145.260 um; 48.3% planned, 50.6% after routing | unchanged (`frozen` passes) | signoff-4 |
| pins | treelet north, node east, AXI and clock south | `make check-floorplan` passes | passes | signoff-4 |
| signal layers | M1 to M7 | no wire above M7 | the same | signoff-4 |
| static IR drop | <= 3% per rail | VDD 2.42%, VSS 1.73% (estimate) | VDD 2.47%, VSS 1.76% (estimate) | signoff-4 |
| power on the workload, TT | -- | 51.3 mW (estimate), 43.9 mW of it the SRAMs | 52.5 mW (estimate), 44.7 mW the SRAMs | signoff-4 |
| DRC, LVS, routing | no error class beyond a stock block's | 0 judged markers, LVS and router clean | the same | signoff-4 |
| size | about 50,000 instances | 47,853 cells at synthesis; 54,193 standard cells and 11 macros placed, 59,125 with taps, 501,251 with fill | the same counts | signoff-4 |
| coverage | 90% lines and branches | 99.8% lines, 99.8% branches | the same bench | signoff-4 |
| mutants | 85% of 30, 70% of 20 in control | 93.3% and 100% | the same | signoff-4 |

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
| `make power-groups`, `make hold-buffers` | standard-cell power by group from the sign-off's power report (`POWER_MAX_MW` for a limit), hold buffers by the endpoints they serve (`HOLD_SRAM_MAX`) |
| `make layout-picture` | the picture above, from the final DEF |

Every stage is redone only when the content of its inputs changes.

## Open items

Nothing is open against a target. These weaknesses are known:

- Paths and power through the SRAMs rest on their typical-only views and are estimates, and so
  are the IR-drop figures. The SRAMs have no layout in the GDS (the kit has none), so DRC and LVS
  take them as black boxes.
- Two mutants survive in the draw of release 1.1, both among release 1.0's five. Each is
  equivalent to the design or unreachable by its function, for the reasons in the release-1.0
  record; the sign-off command's own proofs of them ran out of time in release 1.0, so that rests
  on reasoning, not on a proof.
- The sign-off command's RTL check leaves 362 of 36,233 points (lane adder sum bits) to 20,000
  random cycles. The equivalence checker proves the routed netlists of both revisions equal to the
  RTL in full (`make equivalence-routed`, part of `make signoff`).
- The setup margin that the hold repair gave away in release 1.0 is not back: A0 has +46.1 ps at
  SS against +50.2 ps, with its worst path in a lane adder between two gated stages (signoff-4).
  The SRAM hold buffers that cost it are halved.
- Hold repair places about 1,900 buffers on functional D pins, against 728 in release 1.0, because
  gated and free clock branches now meet at more registers (gate-1). They cost about 0.1 mW.
- Five clock-gate enables take an input port (`trl_valid`, `node_ready`), so those inputs end at a
  gate's enable inside the block (design review R19, integration notes).
- The skew is 63.8 ps of the 80 ps limit, since the SRAMs are clocked early on purpose; the
  node-queue SRAM still needs hold buffers, because an earlier tap would leave the skew budget.
- The synthesized size is 47,853 cells against the estimate of about 50,000, and the core is at
  48.3% planned utilization, since the outline stays that of the release 1.0 netlist.
- The timing models relate the AXI arcs to `clk`, and the integration notes give the cluster a
  two-cycle path for them. The bench checks what that path assumes (axil-mc-1), but in a
  simulation without delays, so its hold side rests on the cluster's timing.
