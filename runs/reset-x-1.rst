==================================================
reset-x-1: the divider held open in a joint reset
==================================================

The four-state reset simulation of the netlist failed on the power-on case, both reset ports low
from time zero for the minimum of 8 ``clk`` cycles. The old divider was cleared in the first cycle
of a reset of both domains, which a flop holding the previous value of "both resets active" marked.
From power-on that flop is still unknown in the first cycle, because it was loaded while the
synchronisers were unknown. The netlist computes the next divider value as one gate of the divider,
the overlap and the history flop, so the divider stayed unknown, ``axil_clk`` never had a known
edge and the register block never took its reset. The RTL passed only because its ``if`` takes the
``else`` branch on an unknown condition. Run on the netlist of commit 6afb844:

.. code-block:: text

   $ make reset-x-netlist NETLIST=.../synth/javari_trb.v      (netlist of 6afb844)
   reset_x: s_axil_awready unknown in 16 of 16 cycles after the release, never known (values xxxxxxxxxxxxxxxx)
   ...
   reset_x: s_axil_phase unknown in 16 of 16 cycles after the release, never known (values xxxxxxxxxxxxxxxx)
   reset_x: 6 control outputs unknown

Any rule that recognises the first cycle of the overlap needs a history that is unknown at
power-on, so the divider is now set to a known value for as long as both resets last. From the
third ``clk`` edge of the overlap the divider flop is held at 1, which keeps the gate open, and
``axil_clk`` rises on every ``clk`` edge until the edge after either reset ends. Waiting two edges
first means the register block has already taken its retimed reset on a full period before any
period is shortened. The history is two flops with no reset, which are known two edges after the
synchronisers are. The clear is gone, so ``s_axil_phase`` never stays low for two cycles.

The change was reviewed by working cases through it: power-on at the minimum length with every
flop unknown, each reset alone at either phase, both resets at every offset from 12 cycles one way
to 12 the other, overlaps of one to four cycles, releases in either order and together, AXI
pulses inside a core reset, a collapse-scale write and a counter read in flight, scan shift and
capture. Five findings followed (review table rows R14 and R15); the documents now state the hold's
edges from the ports, the 4-cycle overlap that power-on needs, and that a master clocked from
``s_axil_phase`` must be in reset during the hold.

Results after the change (commit of this record):

.. list-table::
   :header-rows: 1

   * - check
     - before
     - after
   * - ``make reset-x`` (RTL)
     - pass
     - pass
   * - ``make reset-x-netlist`` on the synthesized netlist
     - fail, 6 outputs never known
     - pass, 17 of 17 known
   * - ``make reset-x-netlist`` on the routed netlist (``13_final.v``)
     - not run
     - see the freeze run record
   * - testbench, 12 runs, simulator and sign-off's Verilator
     - pass
     - pass (``reset_both`` now also checks the hold, its length and that no ``axil_clk`` period under two cycles reaches the register block out of reset)
   * - ``RESET_CYCLES=4`` (half the minimum)
     - fails
     - fails: ``s_axil_phase`` unknown in the first cycle after the release

The new testbench checks were seen failing on throwaway copies of the RTL: the old clear fails the
hold check, a hold that starts one edge early fails the two-successive-highs check and, with that
check off, the register-block period check, and a hold one edge too long fails the first-period
check.

On the routed netlist the scan outputs were still unknown in functional mode for the six chains
that ended on a register without a reset. The stitch now drives each ``scan_out`` through an AND
with ``scan_en``, so the port is 0 in functional mode, as in the RTL.
