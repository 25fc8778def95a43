===============================================
scan-en-1: the scan-enable tree timed in shift
===============================================

Functional mode holds ``scan_en`` at 0 at the port, and the shift constraints held the SE pin of
every scan flop at 1 by case analysis, so no mode timed the path from ``scan_en`` through its
buffer tree to the 11,563 SE pins. A tree that missed the shift clock by 10 ns would have passed.
On the routed A0 database of commit 6afb844, with each mode's constraints, the router's timer
found only the clock gates' test enables behind the port:

.. code-block:: text

   shift constraints of 6afb844 (SE pins at 1)
   probe: slow max paths from scan_en 11, worst slack 4564.324218
   probe: fast min paths from scan_en 11, worst slack 213.811431

   scan_en free
   probe: slow max paths from scan_en 11574, worst slack 4564.324218
   probe: fast min paths from scan_en 11574, worst slack 3.438461

The shift constraints now hold only ``test_mode`` at 1, and ``scan_en`` is a timed input at 40% of
the 10 ns shift period like every other port in shift, with its fan-out captured by the shift
clock. No case analysis on inner pins is left. With the SE pins free, OpenSTA passes the clock
through every clock gate, so the registers behind them are timed as before.

Sign-off on that database then failed hold at one SE pin, which no repair had looked at, since
the flow repairs in functional mode only:

.. code-block:: text

   FAIL  slack        35 of 36 items passed
         fail hold/shift/FF: -0.000523 ns (at least 0), scan_en to u_node_queue.ahead_valid[0]$_DFF_P_/SE

The repair stage therefore ends with a hold repair in shift mode (115 buffers on the tree at the
10 ps margin). A first whole sign-off with only that repair still missed by 4.5 ps (SS), 6.6 ps
(TT) and 8.2 ps (FF) at ``u_cost_loop.gen_lane[2].u_cost_lane.cost_s[4]``: routing had taken
about 20 ps from the tree's hold. The detailed-route stage now repeats the shift-mode hold repair
on its extracted wires. The figures of the database that passed are in the freeze record
(signoff-3).

Two side effects were found and fixed on the way, both in the layout of the chain ends: the scan
outputs now pass an AND with ``scan_en`` and a port buffer, so they are 0 in functional mode as in
the RTL.
