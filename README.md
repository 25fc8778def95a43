# Javari-TRB

Javari-TRB is the treelet-restructuring unit of a ray-tracing GPU's acceleration-structure engine.
It takes seven-leaf treelets cut from a fast linear BVH build on a 256-bit stream, computes the
surface-area cost of every subset of their leaves by dynamic programming over four cost lanes, and
returns the cost-optimal topology as up to six internal nodes per treelet. It is one flat block
(`javari_trb`) in ASAP7 with eleven SRAM macros, closed at 820 MHz for the A0 stepping; the
850 MHz B0 stepping is to follow by a timing ECO on the same database.

![Routed layout](doc/images/javari_trb_routed.png)

The design is described in [the specification](doc/specification.rst), its ports and registers in
[the interface](doc/interface.rst), and the plan review in [the design review](doc/design_review.rst).
Every run that decided something has a record in [runs/](runs/index.rst).

## Status

The RTL is frozen (see below). The A0 database made from commit 6afb844 passed the whole sign-off in run signoff-2
(`SIGNOFF PASS javari_trb: 28 passed`), in both modes at SS, TT and FF. B0 (850 MHz) has not been
started. One own check is open: the four-state reset simulation of the gate netlist
(`make reset-x-netlist`, see Open items).

| target | limit | measured | run |
|---|---|---|---|
| clock, SS 0.63 V 100 C | 820 MHz (1.2195 ns) | setup slack +63.4 ps (func, SS); TNS 0 everywhere | signoff-2 |
| hold, SS and FF | >= 0 | +14.1 ps worst (FF, both modes) | signoff-2 |
| throughput | <= 480 cycles a treelet | 421 | testbench workload run, signoff-2 |
| 12-cycle cost loop | every subset | asserted in every testbench run, no failure | signoff-2 |
| setup / hold uncertainty | 35 / 8 ps | in both modes' constraints; `sdc` check passes | signoff-2 |
| insertion delay `clk` / `axil_clk` | <= 350 / 420 ps | 309.1 / 306.6 ps | route-2, `make check-clock-tree` |
| skew | <= 80 ps | 34.0 (`clk`), 28.0 (`axil_clk`) ps | route-2, `make check-clock-tree` |
| port budgets | 40% treelet, 50% node, 45% AXI | from the mean clock arrival; `sdc` and `clocks` checks pass | signoff-2 |
| SLVT share | <= 35% of cells | 0.00% | route-2, `make check-slvt` |
| outline | 3:2 at 52% | die 217.89 x 145.26 um; 52.9% at detailed placement, 54.5 after routing | place-1, signoff-2 |
| pins | treelet north, node east, AXI and clock south | `make check-floorplan` passes | route-2 |
| signal layers | M1 to M7 | no wire above M7 | signoff-2 |
| static IR drop | <= 3% per rail | VDD 2.42%, VSS 1.94% | signoff-2 |
| size | about 50,000 instances | 62,160 cells at synthesis (24% over), LANES = 4 | synth-1 |
| coverage | 90% lines and branches | 99.8% lines, 99.6% branches | signoff-2 |
| mutants | 85% of 30, 70% of 20 in control | 86.7% and 95% | signoff-2 |

## RTL freeze

The RTL is frozen as of commit 6afb844. From here the logic, floorplan, pins, macros and
clock-tree topology stay fixed, and B0 changes only sizes, Vt and buffers. The frozen netlist's
placed standard-cell area with taps is 9,377.6 um2 (9,233.0 um2 of cells at scan size and 144.6 um2
of taps), beside 6,272.3 um2 of macros. At 52% utilization that needs a core of 30,096 um2; as a
3:2 rectangle with whole rows and sites this gives a core of 213.570 x 140.940 um and a die of
217.890 x 145.260 um (`die_area_um2` = 31,651).

## Building

The tools the project needs are the `signoff` sign-off command, the synthesis, place-and-route,
simulation and equivalence tools named in [tools/](tools/README.rst) (with their versions and which
step each runs), OpenROAD and KLayout for pictures and the GDS, Verilator, Python 3 and make.
`build/` holds every result and may be a link to a cache folder.

| command | what it does |
|---|---|
| `make ci` | the test command: model self-test; sign-off of lock, design, bench, coverage and mutants; synthesis and the flow through detailed placement with its checks (unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies); equivalence of that netlist with the RTL; early sign-off of the placed DEF; the floorplan and scan check |
| `make final gds` | synthesis to GDS (about 3 minutes) |
| `make signoff` | `make final gds`, the whole sign-off (about 35 minutes, 16 GB) and the own checks |
| `make handoff` | GDS, abstract LEF, Liberty at SS, TT and FF, netlists, SPEF and SDC of both modes |
| `make scan-sim`, `make reset-x`, `make reset-x-netlist` | scan flush of all eight chains; four-state reset runs on the RTL and the netlist |
| `make check-clock-tree`, `make check-slvt`, `make check-floorplan` | own checks of insertion delay and skew, SLVT share, floorplan and scan targets |

Every stage is redone only when the content of its inputs changes.

## Open items

- B0 (850 MHz by timing ECO) is not started: no ECO script, no B0 configuration, no B0 sign-off.
- `make reset-x-netlist` fails and stands in `signoff/pending`: with both reset ports low from
  time zero, the gate netlist's divider stays unknown in a four-state simulation, because the flop
  that marks the start of the reset overlap is itself unknown then. The RTL run passes, and the
  netlist passes when the ports are seen high for one `clk` edge first.
- The synthesized size is 62,160 cells against the estimate of about 50,000 (synth-1 says where).
- Paths and power through the SRAMs rest on their typical-only views and are estimates. The SRAMs
  have no layout in the GDS (the kit has none), so DRC and LVS take them as black boxes.
- Five mutants survive (signoff-2 gives each reason), and the min tree's result FIFO has one entry
  more than the schedule ever fills.
- The RTL assertions, the loop checker among them, wait for the first reset; before it, from a
  random start state, they are not armed.
