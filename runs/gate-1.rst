=====================================================
gate-1: register clock gating through the layout
=====================================================

The RTL of commit aecf24b gates the clock of each register group that shares a load enable and
is idle often enough to pay for a gate, as run power-1 measured: 367 gates join the eleven unit
gates. Synthesis keeps the 11,528 registers, and 1,706 of them still have a load enable against
9,082, so the hold multiplexers go and the netlist falls from 61,754 to 47,864 cells (13,407 um2
of standard cells against 14,489). The unchanged testbench passes every run on this RTL, with
coverage at its limits and mutants at 93.3% overall and 100% in control logic on the draw of that
run. The layout was built with ``make final`` in ``build/place``.

First layout: insertion over the limit
======================================

The tree builder gives every gate's output a tree of its own, and a register in a lane's read
group sits behind two gates (the tile's and the group's). The latest path went through the root
buffers, the tile gate, a buffer, the read gate and two more buffers:

.. code-block:: text

   [INFO CTS-0901]  Latency 331.1 - 370.7 ps, skew 39.6 ps, largest slew at a register 37.8 ps
   check_clock_tree: MISS clk: insertion 359.8 ps over 350 ps at u_cost_loop.gen_lane[2].u_cost_lane.cost_p[11]$_DFF_P_/CLK

   39.1  218.5 ^ u_cost_loop.gen_lane[2].u_cost_lane.u_clock_gate.u_cell/GCLK (ICGx1_ASAP7_75t_R)
   39.1  257.5 ^ clkbuf_0_u_cost_loop_gen_lane_2__u_cost_lane__208_/Y (BUFx12_ASAP7_75t_L)
   ...
   31.5 1473.1 ^ u_cost_loop.gen_lane[2].u_cost_lane.u_read_gate.u_cell/GCLK (ICGx1_ASAP7_75t_R)

The RTL's gate is the kit's smallest RVT cell, and with a single buffer behind it it takes as long
as a tree level (39 ps at SS). The builder pads every other branch to the deepest one, so the two
gate levels set the insertion of the whole tree.

Fix
===

``flow/9_clock_tree.tcl`` upsizes every gate to ``clock_gate_master`` before the tree is built.
Two sizes were tried on the same placed database:

.. list-table::
   :header-rows: 1

   * - gate
     - tree builder latency (ps)
     - insertion / skew, routed, SS (ps)
     - setup WNS, layout session (ps)
   * - ICGx1 RVT (as in the RTL)
     - 331.1 to 370.7
     - 359.8 / -- (miss)
     - +47.7
   * - ICGx2 LVT
     - 292.7 to 339.7
     - 319.1 / 62.6
     - +34.5
   * - ICGx3 LVT
     - 285.6 to 333.9
     - 333.1 / 65.7
     - not routed further

``ICGx2`` is kept: the larger gate gave the tree less to balance against and came out later. Skew
rose from 37 ps in release 1.0 to about 63 ps, all of it inside the 80 ps limit, because the
gated branches differ in depth and the macros are now clocked early on purpose (run clock-1).

The sign-off of this database (commit be80d14 with the SRAM taps of 961bf24) gave B0 7.71 mW of
standard-cell power on the workload at TT against 13.61 mW in release 1.0; the records signoff-4
and release-1.1 give the figures of the final databases. Hold repair now places more buffers on
functional D pins (about 1,900 against 728), since gated and free branches meet at more
registers; they cost about 0.14 mW in all.

Not done
========

A register behind two gates could take one gate from the free clock with both enables combined,
which would cut a gate level from the deepest branches. That changes the gating of 300 groups and
adds a gate to each enable path; with the upsized gates the insertion is 30 ps inside its limit,
so it was not needed.
