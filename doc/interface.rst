=====================
Javari-TRB interface
=====================

Javari-TRB (``javari_trb``) takes seven-leaf treelets on one 256-bit stream and returns the
cost-optimal topology of each on another. Software sets the cost constants and reads the counters
over AXI4-Lite. This document gives what is seen at the ports and registers. The inside of the
block is in *Javari-TRB specification*.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 12 48

   * - port
     - width
     - direction
     - clock
     - meaning
   * - ``clk``
     - 1
     - in
     - --
     - core clock, 820 MHz (A0) or 850 MHz (B0); enters at the south-west corner
   * - ``rst_n``
     - 1
     - in
     - async
     - core reset, active low, asynchronous to ``clk``
   * - ``axil_rst_n``
     - 1
     - in
     - async
     - AXI reset, active low, asynchronous to ``clk``
   * - ``trl_valid``
     - 1
     - in
     - ``clk``
     - treelet beat valid
   * - ``trl_data``
     - 256
     - in
     - ``clk``
     - treelet beat, one leaf (format below)
   * - ``trl_last``
     - 1
     - in
     - ``clk``
     - marks the seventh beat of a treelet
   * - ``trl_ready``
     - 1
     - out
     - ``clk``
     - the block takes the beat
   * - ``node_valid``
     - 1
     - out
     - ``clk``
     - node beat valid
   * - ``node_data``
     - 256
     - out
     - ``clk``
     - node beat (format below)
   * - ``node_last``
     - 1
     - out
     - ``clk``
     - marks the last beat of a treelet
   * - ``node_ready``
     - 1
     - in
     - ``clk``
     - the node writer takes the beat
   * - ``s_axil_awaddr``
     - 12
     - in
     - ``axil_clk``
     - write address (bits 1:0 are ignored)
   * - ``s_axil_awvalid`` / ``s_axil_awready``
     - 1 / 1
     - in / out
     - ``axil_clk``
     - write address handshake
   * - ``s_axil_wdata``
     - 32
     - in
     - ``axil_clk``
     - write data
   * - ``s_axil_wstrb``
     - 4
     - in
     - ``axil_clk``
     - byte enables of the write data
   * - ``s_axil_wvalid`` / ``s_axil_wready``
     - 1 / 1
     - in / out
     - ``axil_clk``
     - write data handshake
   * - ``s_axil_bresp``
     - 2
     - out
     - ``axil_clk``
     - write response, always OKAY (00)
   * - ``s_axil_bvalid`` / ``s_axil_bready``
     - 1 / 1
     - out / in
     - ``axil_clk``
     - write response handshake
   * - ``s_axil_araddr``
     - 12
     - in
     - ``axil_clk``
     - read address (bits 1:0 are ignored)
   * - ``s_axil_arvalid`` / ``s_axil_arready``
     - 1 / 1
     - in / out
     - ``axil_clk``
     - read address handshake
   * - ``s_axil_rdata``
     - 32
     - out
     - ``axil_clk``
     - read data
   * - ``s_axil_rresp``
     - 2
     - out
     - ``axil_clk``
     - read response, always OKAY (00)
   * - ``s_axil_rvalid`` / ``s_axil_rready``
     - 1 / 1
     - out / in
     - ``axil_clk``
     - read data handshake
   * - ``s_axil_phase``
     - 1
     - out
     - ``clk``
     - high in the ``clk`` cycle that ends on a rising edge of ``axil_clk``
   * - ``scan_en``
     - 1
     - in
     - ``clk``
     - scan shift enable; 0 in functional mode
   * - ``test_mode``
     - 1
     - in
     - static
     - test mode: bypasses the reset synchronisers; 0 in functional mode
   * - ``scan_in``
     - 8
     - in
     - ``clk``
     - scan chain inputs
   * - ``scan_out``
     - 8
     - out
     - ``clk``
     - scan chain outputs; the chains are stitched in the layout (the RTL drives them low), so in functional mode each shows the last flop of its chain and has no defined value

``axil_clk`` is not a port. It is ``clk`` divided by two inside the block, and the AXI4-Lite
master runs on the same divided clock, which it makes from ``clk`` and ``s_axil_phase``. The AXI
ports are timed against ``axil_clk``; every other port but the resets against ``clk``.

The treelet ports sit on the north edge, the node ports on the east edge, and the AXI, clock,
reset and test ports on the south edge, with ``clk`` at the south-west corner.

Treelet input
=============

A treelet is exactly seven beats, and ``trl_last`` is high on the seventh. A beat is taken in a
cycle in which ``trl_valid`` and ``trl_ready`` are both high. ``trl_ready`` does not depend on
``trl_valid``, and the source may raise ``trl_valid`` at any time and must then hold the beat until
it is taken.

.. list-table:: Treelet beat
   :header-rows: 1

   * - bits
     - field
   * - 31:0
     - box minimum x (FP32)
   * - 63:32
     - box minimum y
   * - 95:64
     - box minimum z
   * - 127:96
     - box maximum x
   * - 159:128
     - box maximum y
   * - 191:160
     - box maximum z
   * - 223:192
     - leaf reference
   * - 255:224
     - not used

Leaves are numbered 0 to 6 in their order of arrival, and leaf i is bit i of every leaf mask.
The reference and bits 255:224 are not used. The node writer keeps the treelet's references in the
same order, and the masks name leaves by position, so the block neither stores nor returns them.

Framing errors
--------------

A beat with ``trl_last`` high before the seventh beat, or a seventh beat with ``trl_last`` low,
ends the treelet at that beat. The treelet is discarded, with no output, and
``FRAMING_ERRORS`` counts one. The next beat starts a new treelet. Discarded beats are taken under
the same back-pressure as other beats: ``trl_ready`` is not lowered because of the error, but can be
low for them while the leaf queue is full.

Node output
===========

Every treelet gives one to six beats, in the order in which its treelets arrived, and its last
beat has ``node_last`` high. A beat is taken in a cycle in which ``node_valid`` and
``node_ready`` are both high. Once ``node_valid`` is high, the beat and ``node_valid`` hold until
the beat is taken. ``node_valid`` does not depend on ``node_ready``.

A beat describes one internal node of the optimal tree. Nodes are sent in preorder: a node, then
the subtree of its left child, then that of its right child. The left child is the part that holds
the lowest-numbered leaf of the node. The root has index 0, and each node's index is its place in
this order. A child is a leaf when it holds one leaf or when it is collapsed (its leaves become one
leaf with several primitives). A treelet whose root is collapsed gives a single beat, marked as a
collapsed root, with the root box and mask 0x7F.

.. list-table:: Node beat
   :header-rows: 1

   * - bits
     - field
   * - 191:0
     - node box, six FP32 values in the order of the treelet beat
   * - 198:192
     - node mask (the leaves under the node)
   * - 205:199
     - left child mask
   * - 212:206
     - right child mask
   * - 213
     - left child is a leaf
   * - 214
     - right child is a leaf
   * - 217:215
     - node index
   * - 220:218
     - left child index (0 when the left child is a leaf)
   * - 223:221
     - right child index (0 when the right child is a leaf)
   * - 224
     - collapsed root: the whole treelet is one leaf; child masks, flags and indices are 0
   * - 225
     - last beat of the treelet (equal to ``node_last``)
   * - 255:226
     - zero

The node box is the union of the boxes of its leaves: each minimum is the least and each maximum
the greatest of the leaves' values, in the order defined under *Arithmetic* in the
specification. The values are passed through unchanged, so a subnormal, infinite or NaN input
value can appear in the output box.

As an example, a treelet whose optimal tree is ((0,1),(2,(3,4))) over leaves 0 to 4, with leaves
5 and 6 collapsed into one leaf beside them at the root, ((0,1),(2,(3,4))) | {5,6}, gives:

.. list-table::
   :header-rows: 1

   * - beat
     - node mask
     - left mask
     - right mask
     - leaf flags (left, right)
     - index
     - child indices
   * - 0
     - 0x7F
     - 0x1F
     - 0x60
     - 0, 1
     - 0
     - 1, 0
   * - 1
     - 0x1F
     - 0x03
     - 0x1C
     - 0, 0
     - 1
     - 2, 3
   * - 2
     - 0x03
     - 0x01
     - 0x02
     - 1, 1
     - 2
     - 0, 0
   * - 3
     - 0x1C
     - 0x04
     - 0x18
     - 1, 0
     - 3
     - 0, 4
   * - 4
     - 0x18
     - 0x08
     - 0x10
     - 1, 1
     - 4
     - 0, 0

Beat 4 has bit 225 and ``node_last`` high.

Registers
=========

The registers sit on ``axil_clk``. Addresses are byte addresses, and bits 1:0 of an address are
ignored. Every access gets an OKAY response. A read of an address not listed returns 0, and a
write to it or to a read-only register has no effect.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - meaning
   * - 0x000
     - ``VERSION``
     - RO
     - 0x5452_0100
     - block identifier and revision
   * - 0x004
     - ``LANES``
     - RO
     - 4 (``javari_trb``), 5 (``javari_trb5``)
     - number of cost lanes
   * - 0x010 + 4(k-1), k = 1..7
     - ``COLLAPSE_SCALE1`` .. ``COLLAPSE_SCALE7``
     - RW
     - k as FP32 (0x3F80_0000, 0x4000_0000, 0x4040_0000, 0x4080_0000, 0x40A0_0000, 0x40C0_0000, 0x40E0_0000)
     - cost of collapsing a subset of k leaves into one leaf, per unit of area
   * - 0x040
     - ``TREELETS_IN``
     - RO
     - 0
     - treelets taken with correct framing
   * - 0x044
     - ``TREELETS_OUT``
     - RO
     - 0
     - beats with ``node_last`` taken by the node writer
   * - 0x048
     - ``NODES_OUT``
     - RO
     - 0
     - node beats taken by the node writer
   * - 0x04C
     - ``BUSY_CYCLES``
     - RO
     - 0
     - ``clk`` cycles in which a treelet that ``TREELETS_IN`` has counted has not had its last beat taken
   * - 0x050
     - ``INPUT_STALL_CYCLES``
     - RO
     - 0
     - ``clk`` cycles with ``trl_valid`` high and ``trl_ready`` low
   * - 0x054
     - ``OUTPUT_STALL_CYCLES``
     - RO
     - 0
     - ``clk`` cycles with ``node_valid`` high and ``node_ready`` low
   * - 0x058
     - ``FRAMING_ERRORS``
     - RO
     - 0
     - treelets discarded for a framing error

The counters are 32 bits wide, count in the ``clk`` domain and wrap. A counter follows its event
at the ports by at most 8 ``clk`` cycles. ``TREELETS_IN`` and ``FRAMING_ERRORS`` count on the
``clk`` edge after the one that takes the treelet's last beat (its seventh beat, or the beat that
ends it in error), whatever the leaf queue is doing, and the treelet's busy period starts at that
edge. The counters are cleared only by the core reset. The collapse scales are cleared to their
reset values only by the AXI reset, and a write changes the bytes whose ``s_axil_wstrb`` bit is
high.

Software tells the five-lane derivative ``javari_trb5`` from ``javari_trb`` by ``LANES`` alone (5
on it, 4 on ``javari_trb``), since their ports, register map and ``VERSION`` are the same and they
return the same node beats for the same treelets and scales.

AXI4-Lite behaviour
-------------------

The slave holds one write at a time. It takes the write address and the write data in either
order, or in one cycle, and performs the write on the ``axil_clk`` edge that takes the later of
the address and the data.
``s_axil_bvalid`` rises on the next edge. It takes no new write address or data until that
response has been taken. Reads are handled one at a time as well: ``s_axil_rvalid`` rises on the
edge after the read address is taken, and no new read address is taken until the data has been
taken. Reads and writes proceed independently of each other.

The slave samples its inputs only on rising edges of ``axil_clk``, and every AXI output, read data
included, comes from a register on ``axil_clk``. No AXI output depends on an AXI input within a
cycle, so the ready outputs do not wait for the valid inputs. An AXI input may therefore take any
value at the ``clk`` edge between two ``axil_clk`` edges, and an AXI output changes only at an
``axil_clk`` edge.

.. list-table:: Where requests meet
   :header-rows: 1

   * - case
     - outcome
   * - read and write of one register on the same ``axil_clk`` edge
     - the read returns the value from before the write
   * - write address before write data, or data before address
     - the first is held until the second arrives; the write happens on the ``axil_clk`` edge that takes the later of the two
   * - read of a counter while it counts
     - the value that the counter held just before the ``axil_clk`` edge at which the read address was taken
   * - writes of several collapse scales while treelets are in flight
     - each write is one register; a treelet that samples between two writes uses the new value of the first and the old value of the second. Software that needs one consistent set changes the scales while no treelet is in flight
   * - write of a collapse scale while treelets are in flight
     - each treelet uses one whole set of the seven scales, sampled when its search starts (its first leaf cost); treelets sample in the order in which they arrived, so once a treelet has used the new value every later one does. A write that completes before the sample is seen by it
   * - framing error
     - the treelet is discarded, no node beat is sent for it, ``FRAMING_ERRORS`` counts one, and the next beat starts a new treelet
   * - node output stalled for a long time
     - the block stops taking treelets once its queues are full; no result is lost or changed

Resets
======

``rst_n`` resets the core (``clk`` domain), and ``axil_rst_n`` the register block (``axil_clk``
domain). Each is taken into the block through a two-stage synchroniser on ``clk``, on both edges,
so every register enters and leaves reset on one ``clk`` edge. Each must be held low for at least
**8 cycles of** ``clk``, alone or together, in any order and with any overlap. At power-on the
two must also be low together for at least **4 cycles of** ``clk``, since the phase of
``axil_clk`` is set only while both are active.

While both resets are active, ``axil_clk`` runs at the ``clk`` rate and ``s_axil_phase`` is high in
every cycle, from the fourth synchronised edge until the edge after either reset ends (see the
table below). A master that makes its clock from ``clk`` and ``s_axil_phase`` must be in reset for
that time, or ignore the AXI ports until ``s_axil_phase`` next falls, because its own paths see
periods of one ``clk`` cycle then. The block's handshake outputs are low throughout, and
``s_axil_rdata`` may change one ``clk`` cycle before an ``axil_clk`` edge while ``s_axil_rvalid``
is low.

.. list-table:: Reset effects
   :header-rows: 1

   * - reset
     - effect in its own domain
     - effect on the other domain
   * - ``rst_n`` alone
     - treelets in flight are dropped, queues are emptied, counters are cleared. Counting ``clk`` edges from the first at which ``rst_n`` is seen low, the core is cleared from the third edge, and ``trl_ready`` and ``node_valid`` are low from the second, so no beat moves at an edge that clears the core. Counting from the first edge at which ``rst_n`` is seen high, the second edge is the last that clears the core, and ``trl_ready`` rises at the third
     - the register block keeps running and its collapse scales keep their values. A counter read during the core reset returns 0
   * - ``axil_rst_n`` alone
     - collapse scales return to their reset values; a pending access is dropped. ``s_axil_awready``, ``s_axil_wready``, ``s_axil_arready``, ``s_axil_bvalid`` and ``s_axil_rvalid`` fall at the ``axil_clk`` edge at which the retiming register takes the reset, one ``axil_clk`` edge before the register block is first cleared. The ready outputs rise at the last clearing edge, so the next ``axil_clk`` edge can take a transfer
     - treelets in flight keep the scales that they sampled; a treelet that starts its search later samples the reset values
   * - both
     - as above for each domain
     - as above; from the fourth ``clk`` edge of the synchronised overlap until the edge after either reset ends, ``axil_clk`` rises on every ``clk`` edge and ``s_axil_phase`` stays high, so the register block sees its reset and the phase is known after power-on. The next ``axil_clk`` period is a full one
