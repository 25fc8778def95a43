# Javari-TRB

Javari-TRB is the treelet-restructuring unit of a ray-tracing GPU's acceleration-structure engine.
It takes seven-leaf treelets cut from a fast linear BVH build on a 256-bit stream, computes the
surface-area cost of every subset of their leaves by dynamic programming over four cost lanes, and
returns the cost-optimal topology as up to six internal nodes per treelet. It is one flat block
(`javari_trb`) in ASAP7 with eleven SRAM macros, in two revisions from one database: A0 closed at
820 MHz, and B0 taken to 850 MHz by a timing ECO on it.

![Layout by unit: SRAM macros by role, standard cells coloured by top-level unit (A0 database of signoff-3, commit 347c7bc)](doc/images/javari_trb_layout.png)

The design is described in [the specification](doc/specification.rst), its ports and registers in
[the interface](doc/interface.rst), what the cluster needs to place and time it in
[the integration notes](doc/integration.rst), and the reviews in [the design review](doc/design_review.rst).
Every run that decided something has a record in [runs/](runs/index.rst). The routed layout and the
congestion map are in doc/images/.

## Status: Release 1.0

Both revisions are signed off. The netlist is frozen at commit 347c7bc. The figures below come
from the whole sign-off runs signoff-3 (A0) and b0-1 (B0) of that commit. The release run
release-1.0 (`make signoff SIGNOFF_FLAGS=--release` from a clean clone of f6243b2 with an empty
build folder, 63 minutes) rebuilt byte-identical databases, gave `SIGNOFF PASS` on both
configurations with `--release`, with every figure equal to those runs but power (the bench
now toggles the AXI inputs), and every own script passed on both revisions. See [its record](runs/release-1.0.rst). `signoff/pending` is empty.

| target | limit | A0, 820 MHz | B0, 850 MHz | run |
|---|---|---|---|---|
| verdict | SIGNOFF PASS | PASS, 28 passed | PASS, 29 passed | signoff-3, b0-1 |
| clock period, SS 0.63 V 100 C | 1.2195 ns / 1.1765 ns | setup +50.2 ps (func SS), TNS 0 | setup +18.3 ps (func SS), TNS 0 | signoff-3, b0-1 |
| hold, SS and FF, both modes | >= 0 | +10.5 ps worst (FF) | +10.5 ps worst (FF) | signoff-3, b0-1 |
| scan shift, 100 MHz | timed, `scan_en` at 40% | setup +1.4 ns, hold +10.5 ps | the same | signoff-3, b0-1 |
| throughput | <= 480 cycles a treelet | 421 | 421 (same logic) | testbench workload run |
| 12-cycle cost loop | every subset | asserted in every testbench run, no failure | the same | signoff-3 |
| insertion delay `clk` / `axil_clk` | <= 350 / 420 ps | 313.9 / 312.1 ps | 313.9 / 312.1 ps | `make check-clock-tree` |
| skew `clk` / `axil_clk` | <= 80 ps | 37.0 / 20.3 ps | 37.0 / 20.3 ps | `make check-clock-tree` |
| port budgets | 40% treelet, 50% node, 45% AXI | from the mean clock arrival; `sdc` and `clocks` pass | the same shares of the shorter period | signoff-3, b0-1 |
| SLVT share | <= 35% of cells | 0.95% | 0.99% | `make check-slvt` |
| ECO size | <= 5% of instances | -- | 53 of 67,388 standard cells (0.08%), 1 round | `make b0-check`, b0-1 |
| equivalence | B0 equal to the frozen netlist | routed netlist proved equal to the RTL | proved equal to the frozen netlist (11,539 registers, 301 outputs) and to the RTL | b0-1, release-1.0 |
| outline | 3:2 at 52%, fixed at RTL freeze | die 217.890 x 145.260 um; 51.8% planned, 53.7% after routing | unchanged (`frozen` passes) | signoff-3, b0-1 |
| pins | treelet north, node east, AXI and clock south | `make check-floorplan` passes | passes | release-1.0 |
| signal layers | M1 to M7 | no wire above M7 | the same | signoff-3, b0-1 |
| static IR drop | <= 3% per rail | VDD 2.43%, VSS 2.06% (estimate) | VDD 2.48%, VSS 2.14% (estimate) | signoff-3, b0-1 |
| power on the workload, TT | -- | 56.8 mW (estimate); 57.0 mW with the AXI input overlay of the bench | 58.2 mW (estimate); 58.3 mW with the overlay | signoff-3, b0-1; release-1.0 |
| DRC, LVS, routing | no error class beyond a stock block's | 0 judged markers, LVS and router clean | the same | signoff-3, b0-1 |
| size | about 50,000 instances | 61,743 cells at synthesis; 67,388 standard cells and 11 macros placed, 72,331 with taps, 484,715 with fill | the same counts | signoff-3 |
| coverage | 90% lines and branches | 99.8% lines, 99.8% branches | the same bench | signoff-3 |
| mutants | 85% of 30, 70% of 20 in control | 86.7% and 95% | the same | signoff-3 |

The own scripts that stand beside the sign-off pass on both revisions in the release run: scan
shift through all eight chains, four-state reset from power-on on the RTL and the routed netlists,
clock-tree insertion and skew per clock, SLVT share, floorplan and scan targets, the B0
touched-cell count, and a proof of each routed netlist against the RTL; the hand-off views of both
revisions are built and read back.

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
| `make layout-picture` | the picture above, from the final DEF |

Every stage is redone only when the content of its inputs changes.

## Open items

Nothing is open against a target. These weaknesses are known:

- Paths and power through the SRAMs rest on their typical-only views and are estimates, and so
  are the IR-drop figures. The SRAMs have no layout in the GDS (the kit has none), so DRC and LVS
  take them as black boxes.
- Five mutants survive (signoff-3 lists them). Each is equivalent to the design or unreachable by
  its function, for the reasons in the release record; the sign-off command's own proofs of them
  ran out of time, so that rests on reasoning, not on a proof.
- The sign-off command's RTL check leaves 306 of 35,813 points (lane adder sum bits) to 20,000
  random cycles. The equivalence checker proves the routed netlists of both revisions equal to the
  RTL in full (`make equivalence-routed`, part of `make signoff`).
- The scan-chain reorder and the lower hold margins cost 6 ps of setup at SS (hold-1); the SRAM
  inputs are now the largest class of hold buffers (1,479).
- The synthesized size is 61,743 cells against the estimate of about 50,000 (the specification's
  sizes table says where).
- The timing models relate the AXI arcs to `clk`, and the integration notes give the cluster a
  two-cycle path for them. The bench checks what that path assumes (axil-mc-1), but in a
  simulation without delays, so its hold side rests on the cluster's timing.
