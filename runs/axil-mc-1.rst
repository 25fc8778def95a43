======================================================
axil-mc-1: bench checks behind the AXI multicycle path
======================================================

The timing models relate the AXI arcs to ``clk``, and the integration notes ask the cluster to
time the paths from its master's registers to the ``s_axil_*`` ports as a multicycle path of 2
for setup and 1 for hold. Nothing in the project backed that. The bench watched only
``s_axil_bvalid``, ``s_axil_rvalid`` and ``s_axil_bresp`` for changes away from an ``axil_clk``
edge, and its master held every AXI input for a whole ``axil_clk`` period, so a register that took
an input at the ``clk`` edge between two ``axil_clk`` edges would have gone unseen.

Commit e6ef336 adds two checks to every bench run. Each of the eight AXI outputs (the three
readies, ``bvalid``, ``bresp``, ``rvalid``, ``rdata``, ``rresp``) may change only at an
``axil_clk`` rising edge. Around every ``clk`` edge that falls between two ``axil_clk`` edges
(known from ``s_axil_phase`` as sampled at the falling edge before it, and never in a divider
hold), an overlay drives all nine AXI inputs to random values from 0.75 of a ``clk`` period after
the ``axil_clk`` edge until 0.1 of a period after the intermediate edge, and then hands the ports
back to the master. The overlay draws from a random stream of its own, so the stimulus and the
cycle counts of every run are unchanged (axil 24,055 cycles, workload 20,731). A run with AXI
transfers but no overlay fails, so the check cannot go silent.

Bad copies of the register block, run in the sign-off's simulator set-up with the bench before
and after the change:

.. list-table::
   :header-rows: 1

   * - copy
     - bench before
     - bench after, first failing line
   * - ``wdata`` registered on ``clk``
     - 12 of 12 runs pass
     - 11 of 12 fail: ``register 010 read cb185684, expected 3f800000``
   * - ``awvalid`` registered on ``clk``
     - 12 of 12 pass
     - 12 of 12 fail: ``s_axil_bvalid is high with no write outstanding``
   * - ``awready`` follows ``awvalid`` combinationally
     - 12 of 12 pass
     - 12 of 12 fail: ``s_axil_awready changed away from an axil_clk rising edge``
   * - ``rdata`` shows the read multiplexer while not valid
     - 12 of 12 pass
     - 12 of 12 fail: ``s_axil_rdata changed away from an axil_clk rising edge``

The run that still passes on the ``wdata`` copy is ``reset_both``, whose writes all have a zero
strobe. Five broken overlays (never on, on at every edge, held past the falling edge, a master
that drives late, and the never-on case with the per-edge check removed) each failed all 12 runs
on the real RTL with the bench's own ``bench error`` lines.

On the real RTL, ``signoff run --only bench`` passed all 12 runs (treelet_cycles 421), and
``--only bench,coverage`` left coverage at 1,070 of 1,072 lines and 474 of 475 branches. The
overlays per run range from 8,661 (scale) to 31,561 (reset_axil). Gate-level runs and the
mutants with the new bench were left to the release run.

What the checks do not show: the simulation has no delays, so the hold side of the multicycle
path, and any glitch in gates, rest on the cluster's timing. The overlay is off in the divider
hold, where every ``clk`` edge is an ``axil_clk`` edge, and the integration notes ask the master
to be in reset then.
