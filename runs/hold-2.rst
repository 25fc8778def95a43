==========================================
hold-2: the hold buffers of the gated tree
==========================================

Release 1.1 took the hold buffers from 2,163 (release 1.0) to 2,546, although the SRAM class fell
from 1,372 to 596: the D-pin class grew from 728 to 1,925. This record measures where those buffers
sit by clock branch, finds the cause, and fixes it in the clock-tree stage. All runs start from the
frozen netlist of c15963d; the runs named here with letters are experiment copies of the flow on
the new outline (run o2 of :doc:`outline-2`), each from the same detailed placement to the final
database, and the adopted one is commit 8efd9e9.

Measurement
===========

``make hold-branches`` (``scripts/hold_branches``) times a database at FF and then at SS, each
corner in a session of its own, on extracted wires. It takes the worst hold path into every D pin
and through every hold buffer, and classes the launch and capture registers by their clock branch:
``free`` (no gate), ``unit`` (one of the RTL's ten unit-level gates), ``group`` (a register group's
gate on the free clock), ``two`` (a group gate behind a unit gate), ``divided`` (behind the divider's
gate, ``axil_clk``) or ``port``. For each class it gives the capture minus the launch clock arrival
at FF and SS. It was seen failing (exit 2) on a missing FF table, on a table that is not its own and on a
missing database.

.. code-block:: text

   hold_branches: hold buffers, endpoint, launch -> capture buffers   at FF                  at SS
   hold_branches: D, divided unit -> two                     829      8.8    9.6   10.5     13.3   14.6   16.3
   hold_branches: D, port -> group                           587        -      -      -        -      -      -
   hold_branches: D, group -> group                          154     -0.4   -0.1    0.8     -0.8   -0.2    1.7
   hold_branches: D, port -> divided unit                    137        -      -      -        -      -      -
   hold_branches: D, two -> two                              124     -6.6   -1.4   14.1    -11.2   -1.6   23.7

(release 1.1 rebuilt from c15963d, which gives the same 2,546 hold buffers as signoff-4; min, mean
and max of capture minus launch, ps)

By class of the endpoint and branch:

.. list-table:: Hold buffers by class
   :header-rows: 1

   * - class
     - release 1.0
     - release 1.1
     - new outline (o2)
   * - D pins: treelet and AXI ports into their input registers
     - 673
     - 726
     - 742
   * - D pins: cost constants (``axil_clk``) into the finalize shadow registers
     - 4
     - 829
     - 887
   * - D pins: between gated branches
     - 44
     - 362
     - 285
   * - D pins: other
     - 7
     - 8
     - 0
   * - SRAM inputs
     - 1,372
     - 596
     - 746
   * - scan inputs
     - 60
     - 22
     - 34
   * - other
     - 3
     - 3
     - 0
   * - total
     - 2,163
     - 2,546
     - 2,694

The ports' buffers are the budget's own: a treelet or AXI input arrives with no minimum delay at
the mean clock arrival, and the input register must hold it, as in release 1.0. The growth is in
two places. The shadow registers of finalize, which take the seven collapse scales from the
register block when a treelet starts, sit two gates deep in release 1.1 (the cost loop's unit gate,
then the shadow group gate), where release 1.0 clocked them one gate deep. In release 1.0 they
captured 11.6 ps before the register block launched, in release 1.1 9.6 ps after it at FF (14.6 ps
at SS), and the path between them is one inverter. The other new buffers are on short paths
between registers of different gated branches (the leaf queue's input, skid and write-data
registers, the emitter's node boxes into the node queue's write data).

Cause
=====

It is the balance that the tree builder reaches, and the unshared clock path that a gate adds, not a
corner. The gated branch of the shadow registers is later than the register block at both corners,
by about the same share of the latency (9.6 ps of some 190 ps at FF, 14.6 of some 320 at SS), so the
gates' delay scales like the buffers'. The tree builder's default skew bound is a tenth of the
period, and it reached 46.9 ps on its own estimate; the gated branches land anywhere within that.
Two registers under different gates share the tree only down to the gates' parent, so the 5% late
and early derates apply to some 130 ps of clock path on each side, about 13 ps that the clock
reconvergence credit does not return. A path of one inverter does not cover that plus a few ps of
skew. The SRAM taps are not the cause of the D-pin buffers (they move only the SRAMs' clocks), and
neither is the gates' placement, as two attempts below show, although the placer does leave gates
far from their registers: the shadow gates stand 122 um from the 224 registers each clocks, beside
the enable logic, since global placement leaves clock nets out.

The router's hold repair makes any end near the margin count. At global route it found 59 ends under
the 10 ps margin and added 1,030 buffers, because it also pads ends that meet the margin narrowly,
for up to 0.6% of the area in each call (its message RSZ-9495 says so in the routed stage). The
collapse-scale paths into the shadow registers had 15 to 18 ps at global route and still took three
buffers each. So the buffer count follows how many ends lie just above the margin, and the gated
tree put more there.

Attempts
========

.. list-table:: Hold buffers, clock tree and standard-cell power by attempt (A0, flow to the final database)
   :header-rows: 1

   * - run
     - change
     - hold buffers (SRAM, D pins)
     - tree skew, own estimate / clk on extracted wires
     - tree buffers
     - standard-cell power
   * - o2
     - none (release 1.1's stage)
     - 2,694 (746, 1,914)
     - 46.9 / 77.2 ps
     - 635 BUFx12
     - 7.300 mW
   * - g1
     - gate taps, a step kept where the hold into the gate's registers improves and the hold out
       of them stays
     - 2,551 (752, 1,765)
     - 46.9 ps
     - 635
     - not run
   * - g2
     - gate taps by hold need (in and out together)
     - 2,533 (735, 1,763)
     - 46.9 ps
     - 635
     - not run
   * - c1
     - the builder's own gate cloning
     - 2,694, no change
     - 46.9 ps
     - 635
     - not run
   * - c2
     - skew bound of 25 ps
     - 2,313 (511, 1,757)
     - 38.2 ps
     - 1,527 BUFx12
     - not run
   * - c4 (v1)
     - skew bound of 25 ps and gate taps
     - 1,944 (494, 1,406)
     - 38.2 / 66.6 ps
     - 1,527 BUFx12
     - 8.165 mW
   * - c5
     - c4, and every gate moved to the centre of its registers
     - 2,955 (798, 2,122)
     - 40.4 ps, latest register 367.6 ps
     - not counted
     - not run
   * - c6
     - c4, and only the gates over 50 um from their registers moved
     - 2,291 (534, 1,709)
     - 44.1 ps
     - 1,532
     - not run
   * - f1
     - c4 with tree buffers sized by load
     - 2,656 (669, 1,944)
     - 19.7 ps
     - 1,438, mixed
     - not run
   * - f4
     - skew bound of 30 ps, buffers sized by load, gate taps that add no short pin or end
     - 2,171 (696, 1,439)
     - 29.9 ps
     - 947, mixed
     - 7.192 mW
   * - f5 (adopted)
     - f4, and an SRAM tap that would load its net goes through a buffer beside the net's driver
     - 2,139 (647, 1,455)
     - 29.9 / 64.7 ps
     - 947, mixed
     - same tree as f4
   * - f6
     - f5, with a lane's delay buffer tried with its tile gate upsized (design review R22)
     - 2,231 (695, 1,499)
     - 29.9 ps
     - 947, mixed
     - not run

The skew bound is what reduces the gated branches' buffers, and c4 met the count with room, but
with ``BUFx12`` alone the builder balanced by halving its leaf clusters, which took the tree from
635 to 1,527 buffers and standard-cell power from 7.30 to 8.17 mW, over the 7.62 mW target. With
buffers sized by load the same kind of bound costs 947 smaller buffers and less power than release
1.1's tree (7.19 mW). With ``BUFx12`` alone every bound tried from 30 to 122 ps gave one and the same
tree (48.4 ps, 2,718 hold buffers), so the bound is not a dial to sweep.

The gate taps take the shadow class from about 890 to about 150 buffers in every tree: the two
shadow gates climb one level, 25 ps at SS, and the shadow registers now capture 14.9 ps before the
register block at FF. In f1 a tap moved the treelet input gate, which lowered the hold need of its
193 input pins a little but made 247 more ends of its registers short, and the buffers went up.
That is why a step is now refused where it adds short pins or ends. Moving gates to their
registers (c5, c6) made the latest register up to 17 ps later and added buffers; it was not taken.

Two runs not taken, for the record: told to leave alone the ends that meet the margin, the
router's repair took the count to 1,439 with release 1.1's stage and to 1,206 with the gate taps,
but the routed database then keeps about 5 ps of hold at FF in the flow's view instead of 10. That
is a margin by another name, so the padding stays.

Result
======

.. list-table:: A0 hold buffers by class, before and after (commit 8efd9e9 against release 1.1)
   :header-rows: 1

   * - class
     - release 1.1
     - release 2.0
   * - D pins: ports into input registers
     - 726
     - 722
   * - D pins: cost constants into the shadow registers
     - 829
     - 151
   * - D pins: between gated branches
     - 362
     - 580
   * - D pins: other
     - 8
     - 2
   * - SRAM inputs
     - 596
     - 647
   * - scan inputs and other
     - 25
     - 37
   * - total
     - 2,546
     - 2,139

The SRAM clock plan works on the new tree with its taps recomputed (table in the specification's
clock plan): the area table and the leaf queue now take their level through a buffer beside the
tapped net's driver, the node queue climbs three levels, and lane 0's replicas find no level that
keeps the other sinks of the net within 10 ps. The margins of hold-1 are unchanged (10 ps at
placement and global route, 5 ps on extracted wires).

Left open: the count is within 24 buffers of the 2,163 target (f6, the fix of design review R22,
went 68 over it), and the runs above show it moving by
hundreds with small changes of the tree, because the repair pads whatever lands near the margin.
The buffers between gated branches (580) are now the largest class that the tree could still take
back, for example by driving gates whose registers exchange short paths from one parent net.
