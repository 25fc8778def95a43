====
Runs
====

One row for each run that reached a stage, newest last. Slack is at SS in ``func`` with OCV and
uncertainty; before the clock tree the clocks are ideal. The run name is the folder under
``build/`` and the commit is the one whose files made it.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - synth-1
     - b47501b
     - synthesis
     - +14 (estimate)
     - 0
     - --
     - --
     - --
     - 8,390 (62,160 cells)
     - :doc:`synth-1`
   * - place-1
     - b47501b
     - detailed placement, scan stitched
     - +52.8
     - 0
     - not timed
     - not routed
     - not routed
     - 15,927 with macros, 53.0% utilization
     - :doc:`place-1`
