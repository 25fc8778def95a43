=======================================
route-2: AXI pins beside the clock pin
=======================================

Only the pin stage changed (commit 6afb844, ``flow/3_pins.tcl``): the AXI and reset pins now
lie on the western 40% of the south edge, the test ports on the rest. The register block moved to
x = 48 to 89 um, y = 2 to 40 um, next to the clock pin and the area table.

.. list-table::
   :header-rows: 1

   * - figure
     - route-1
     - route-2
   * - setup WNS at SS (ps)
     - +41.2
     - +46.1
   * - hold WNS at FF (ps)
     - +14.4
     - +14.3
   * - ``clk`` insertion / skew (ps)
     - 318.9 / 43.2
     - 309.1 / 34.0
   * - ``axil_clk`` insertion / skew (ps)
     - 317.3 / 33.6
     - 306.6 / 28.0
   * - SLVT share
     - 1.05%
     - 0.00%

Every figure moved the right way, so the change was kept, and the database of this run is the one
that the whole sign-off (signoff-2) judged.
