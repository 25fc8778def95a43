====
Runs
====

One row for each run that reached a stage, newest last. The derivative's runs are under ``build/trb5``. The CI script's own runs are in :doc:`ci-1`, :doc:`ci-2`, :doc:`ci-3`, :doc:`ci-4`, :doc:`ci-5`, :doc:`ci-6`, :doc:`ci-7`, :doc:`ci-8`, :doc:`ci-9`, :doc:`ci-10`, :doc:`ci-11` and :doc:`ci-12`, the release runs in :doc:`release-1.0`, :doc:`release-1.1`, :doc:`release-2.0`, :doc:`release-3.0`, :doc:`release-4.0`, :doc:`release-5.0` and :doc:`release-5.1`, and the records of single fixes or measurements without a layout row are :doc:`reset-x-1`, :doc:`outline-1`, :doc:`scan-en-1`, :doc:`eco-dev`, :doc:`axil-mc-1` and :doc:`power-1`. Slack is at SS in ``func`` with OCV and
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
   * - route-1
     - 8182c36
     - GDS
     - +41.2
     - 0
     - +14.4 (FF)
     - 0
     - 0
     - 16,410 (55%)
     - :doc:`route-1`
   * - signoff-1
     - 8182c36
     - whole sign-off (FAIL: structure lists, record)
     - +55.2
     - 0
     - +12.5 (shift, FF)
     - 0
     - 0
     - 9,994 cells, 54.5%
     - :doc:`signoff-1`
   * - route-2
     - 6afb844
     - GDS
     - +46.1
     - 0
     - +14.3 (FF)
     - 0
     - 0
     - 16,306 (54%)
     - :doc:`route-2`
   * - signoff-2
     - 6afb844
     - whole sign-off, SIGNOFF PASS
     - +63.4
     - 0
     - +14.1 (FF)
     - 0
     - 0
     - 9,993 cells, 54.5%
     - :doc:`signoff-2`
   * - hold-1
     - 6afb844 + chain order and margins
     - GDS (reference netlist), sign-off timing
     - +57.2 (sign-off)
     - 0
     - +10.2 (FF)
     - 0
     - not run
     - 9,808 (67,891 cells)
     - :doc:`hold-1`
   * - signoff-3
     - 347c7bc
     - whole sign-off, SIGNOFF PASS
     - +50.2
     - 0
     - +10.5 (FF, both modes)
     - 0
     - 0
     - 9,755 (67,388 cells), 53.7%
     - :doc:`signoff-3`
   * - b0-1
     - 347c7bc, B0 ECO
     - whole B0 sign-off at 1.1765 ns, SIGNOFF PASS
     - +18.3
     - 0
     - +10.5 (FF, both modes)
     - 0
     - 0
     - 9,755 (67,388 cells, 53 touched)
     - :doc:`b0-1`
   * - release-1.0
     - f6243b2 (clean clone)
     - both revisions to GDS and sign-off, SIGNOFF PASS on both with --release
     - +50.2 (A0), +18.3 (B0)
     - 0
     - +10.5 (FF, both modes)
     - 0
     - 0
     - 9,755 (67,388 cells), 53.7%
     - :doc:`release-1.0`
   * - gate-1
     - aecf24b, be80d14
     - GDS, gated RTL; first with the RTL's gates (insertion 359.8 ps, over 350), then upsized
     - +34.5 (layout)
     - 0
     - +10.5 (FF, layout)
     - 0
     - not run
     - 47,864 cells at synthesis
     - :doc:`gate-1`
   * - clock-1
     - 961bf24 to c15963d
     - GDS, SRAM taps in three attempts (1,125, then skew 81.2 ps, then 596 SRAM hold buffers)
     - +28.5 (layout)
     - 0
     - +10.6 (FF, layout)
     - 0
     - not run
     - 54,193 cells placed
     - :doc:`clock-1`
   * - signoff-4
     - c15963d, A0 and B0 ECO
     - whole sign-off of both revisions, SIGNOFF PASS on both
     - +46.1 (A0), +20.5 (B0)
     - 0
     - +10.1 (FF, both modes)
     - 0
     - 0
     - 8,827 (54,193 cells), 50.6%
     - :doc:`signoff-4`
   * - release-1.1
     - 9b97c50 (clean clone)
     - both revisions to GDS and sign-off, SIGNOFF PASS on both with --release
     - +46.1 (A0), +20.5 (B0)
     - 0
     - +10.1 (FF, both modes)
     - 0
     - 0
     - 8,827 (54,193 cells), 50.6%
     - :doc:`release-1.1`
   * - o2
     - c3d841f
     - GDS, new outline, release 1.1's clock-tree stage
     - +38.5 (flow)
     - 0
     - +10.2 (FF, flow)
     - 1 track at global route, 0 routed
     - not run
     - 15,222 with macros, 53.0% placed, 51.97% planned
     - :doc:`outline-2`
   * - c4
     - 4475d6d
     - GDS, skew bound 25 ps and clock-gate taps
     - +41.4 (flow), +52.8 (sign-off slack step)
     - 0
     - +10.7 (FF, flow), +10.4 (sign-off)
     - 1 track at global route, 0 routed
     - not run
     - 1,944 hold buffers, 8.165 mW standard cells
     - :doc:`hold-2`
   * - f5
     - 8efd9e9
     - GDS, skew bound 30 ps, tree buffers sized by load, gate and SRAM taps
     - +38.2 (flow)
     - 0
     - +10.6 (FF, flow)
     - 1 track at global route, 0 routed
     - not run
     - 2,139 hold buffers, 7.19 mW standard cells (f4's tree)
     - :doc:`hold-2`
   * - signoff-5
     - 8efd9e9, A0 and B0 ECO
     - whole sign-off of both revisions, SIGNOFF PASS on both
     - +49.9 (A0), +19.4 (B0)
     - 0
     - +10.3 (FF, both modes)
     - 0
     - 0
     - 8,746 (53,828 cells), 54.2%
     - :doc:`signoff-5`
   * - release-2.0
     - 44fba8f (clean clone)
     - both revisions to GDS and sign-off, SIGNOFF PASS on both with --release
     - +49.9 (A0), +19.4 (B0)
     - 0
     - +10.3 (FF, both modes)
     - 0
     - 0
     - 8,746 (53,828 cells), 54.2%
     - :doc:`release-2.0`
   * - c0-1
     - b075b09, C0 ECO on B0
     - C0 timing ECO, 2 rounds of Vt swaps (529 cells), routed
     - -55.2 before, +10.0 after (router)
     - -4,798 before, 0 after
     - +10.6 (FF, router)
     - --
     - 0 router violations
     - 573 cells touched since A0 (1.06%)
     - :doc:`c0-1`
   * - signoff-6
     - b075b09 and 9f7236f, A0, B0 and C0
     - whole sign-off of the three revisions, SIGNOFF PASS on each (B0 run again alone after running out of memory)
     - +49.9 (A0), +19.4 (B0), +19.0 (C0)
     - 0
     - +10.3 (FF, both modes)
     - 0
     - 0
     - 8,746 (53,828 cells), 54.2%
     - :doc:`signoff-6`
   * - release-3.0
     - 7fa19f3 (clean clone)
     - the three revisions to GDS and sign-off, SIGNOFF PASS on each with --release
     - +49.9 (A0), +19.4 (B0), +19.0 (C0)
     - 0
     - +10.3 (FF, both modes)
     - 0
     - 0
     - 8,746 (53,828 cells), 54.2%
     - :doc:`release-3.0`
   * - spare-1
     - b546d68
     - A0 to GDS, three placements of the spares
     - +37.0 at global route, +44.7 routed (router)
     - 0
     - +10.5 (FF, router)
     - 0 (92% at the tightest spot)
     - 0
     - 8,986 (54,798 cells with 720 spares), 54.6%
     - :doc:`spare-1`
   * - signoff-7
     - b546d68
     - the three revisions with spares and decaps, SIGNOFF PASS on each
     - +56.9 (A0), +19.3 (B0), +16.6 (C0)
     - 0
     - +10.1 (FF, both modes)
     - 0
     - 0
     - 8,849 (54,798 cells), 54.6%
     - :doc:`signoff-7`
   * - drill-1
     - 5799712
     - metal-only ECO on A0's final database, routed and signed
     - +44.1 (router), patched paths +175.6
     - 0
     - +10.5 (router), patched paths +50.7
     - 0
     - 0
     - unchanged, 5 spares used
     - :doc:`drill-1`
   * - droop-1
     - b059694 and runs/droop-1.patch
     - three fixes for the droop estimate's two hot tiles on A0, to the final stage; none taken
     - +44.7 (router, attempt 2), +39.2 (attempt 3)
     - 0
     - +10.5 (router, FF)
     - 0
     - not checked
     - hold buffers 2,152 (attempt 2) and 2,268 (attempt 3)
     - :doc:`droop-1`
   * - drill-2
     - d8edf4e
     - metal-only ECO on A0's final database with the fix derived from the changed RTL, routed and signed
     - +44.7 (router), patched paths +157.5
     - 0
     - +10.5 (router), patched paths +66.4
     - 0
     - 0
     - unchanged, 5 spares used
     - :doc:`drill-2`
   * - release-4.0
     - a5f7241 (earlier runs: b059694, the same verdicts with the hand-written drill fix; 69bfebe, ended on a misread step)
     - the three revisions to GDS and sign-off from a clean clone, SIGNOFF PASS on each with --release, the droop estimate open; the drill, its fix derived, from the same checkout
     - +56.9 (A0), +19.3 (B0), +16.6 (C0)
     - 0
     - +10.1 (FF, both modes)
     - 0
     - 0
     - 8,849 (54,798 cells), 54.6%
     - :doc:`release-4.0`
   * - trb5/synth (trb5-synth-1)
     - f6ad003
     - synthesis of ``javari_trb5`` at 1,176.5 ps
     - +23 (estimate)
     - 0
     - --
     - --
     - --
     - 14,432.9 with macros (50,795 cells)
     - :doc:`trb5-synth-1`
   * - trb5/p1
     - 0414488
     - clock tree, lane 4 in the middle of the band
     - +58.2 (placed)
     - 0
     - not repaired
     - not routed
     - not routed
     - 16,076 with macros
     - :doc:`trb5-place-1`
   * - trb5/bt0
     - 0414488 with the root at the pin
     - repair, lane 4 at the band's west end
     - +40.3
     - 0
     - +10.0 (FF)
     - not routed
     - not routed
     - 16,206 with macros
     - :doc:`trb5-place-1`
   * - trb5/bt1
     - 0414488 with the root at the pin and the area table fed at a gate
     - clock tree, lane 4 at the band's east end
     - +40.7 (placed)
     - 0
     - not repaired
     - not routed
     - not routed
     - 16,092 with macros
     - :doc:`trb5-place-1`
   * - trb5/place (first)
     - 0414488 with the band tile, root and area-table settings of 0ebcdbf
     - final and GDS; hold buffers over both limits
     - +26.0 (router)
     - 0
     - +10.5 (router, FF)
     - 1 track
     - 0 (router)
     - 16,381 with macros
     - :doc:`trb5-route-1`
   * - trb5/h2
     - the same and the leaf queue fed at a gate
     - global route
     - +20.6 (router)
     - 0
     - +10.2 (router, FF)
     - 0
     - not routed
     - --
     - :doc:`trb5-route-1`
   * - trb5/h3
     - 0ebcdbf
     - final and GDS
     - +37.5 (router)
     - 0
     - +10.6 (router, FF)
     - 0
     - 0 (router)
     - 16,320 with macros
     - :doc:`trb5-route-1`
   * - trb5/place (trb5-signoff-1)
     - 0ebcdbf
     - sign-off of ``javari_trb5``: 28 passed, ``record`` failed for want of a row, then recorded
     - +38.2 (func SS)
     - 0
     - +10.4 (FF, both modes)
     - 0
     - 0
     - 9,191.4 (57,713 cells), 54.2%
     - :doc:`trb5-signoff-1`
   * - release-5.0
     - 374ab45
     - the four blocks to GDS and sign-off from a clean clone, SIGNOFF PASS on each with --release, the four-lane droop estimate open; the drill from the same checkout
     - +56.9 (A0), +19.3 (B0), +16.6 (C0), +38.2 (javari_trb5)
     - 0
     - +10.1 (four-lane), +10.4 (javari_trb5), FF
     - 0
     - 0
     - 8,849 and 9,191.4
     - :doc:`release-5.0`
   * - place (counter fix)
     - 71b9050 with the flow of d4a3ce2
     - final and B0, C0; hold buffers over both limits
     - +41.9 (router)
     - 0
     - +10.1 (router, FF)
     - 0
     - 0 (router)
     - 3,160 hold buffers, 1,136 on SRAM inputs
     - :doc:`hold-3`
   * - x1 (x1t)
     - 9c81f29
     - final, both blocks
     - +39.1 (router); the derivative's ``clk`` 351.7 ps, over 350
     - 0
     - +10.4 (router, FF)
     - 0
     - 0 (router)
     - 2,287 and 646 (2,759 and 794)
     - :doc:`hold-3`
   * - x2, x3, x4 (x2t, x3t, x6t, x7t, x10t)
     - 9c81f29 with one change each
     - final or detailed route
     - +27.9 to +39.1 (router)
     - 0
     - +10.3 to +10.6 (router, FF)
     - 0
     - 0 (router)
     - 2,287 to 2,823 (2,389 to 3,290)
     - :doc:`hold-3`
   * - x8
     - d4a3ce2's netlist with eight buffers added
     - final
     - not read
     - 0
     - not read
     - 0
     - 0 (router)
     - 2,278 and 650
     - :doc:`hold-3`
   * - x5t, x9t
     - 9c81f29 with a 40 and a 35 ps skew bound in the derivative
     - final, the same tree
     - +37.3 (router)
     - 0
     - +10.3 (router, FF)
     - 0
     - 0 (router)
     - 2,710 and 979; ``clk`` 342.9 ps, skew 76.7 ps
     - :doc:`hold-3`
   * - signoff-8
     - 9c81f29
     - sign-off of A0, B0 and C0 with ``--record``: SIGNOFF PASS 28, 29 and 29; hold buffers over, B0's droop estimate over (both now listed)
     - +53.5 (A0), +19.1 (B0), +16.2 (C0)
     - 0
     - +10.1 (FF, both modes)
     - 0
     - 0
     - 8,834 (54,554 cells), 54.5%
     - :doc:`signoff-8`
   * - trb5/place (trb5-signoff-2)
     - 6571b94
     - sign-off of ``javari_trb5`` with ``--record``: SIGNOFF PASS 28; hold buffers and power over (listed)
     - +49.3 (func SS)
     - 0
     - +10.1 (FF, both modes)
     - 0
     - 0
     - 9,265.8 (58,357 cells), 54.5%
     - :doc:`trb5-signoff-2`
   * - release-5.1
     - 7796a68
     - the four blocks to GDS and sign-off from a clean clone, SIGNOFF PASS on each with --release, six own steps open as listed
     - +53.5 (A0), +19.1 (B0), +16.2 (C0), +49.3 (javari_trb5)
     - 0
     - +10.1, FF
     - 0
     - 0
     - 8,834 and 9,265.8
     - :doc:`release-5.1`
