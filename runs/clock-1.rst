===================================================
clock-1: SRAM clock arrival from the slack around it
===================================================

In release 1.0 each SRAM's clock pin hung one buffer below the nearest register leaf, so the macro
was clocked a few ps after the registers that drive its pins, while its view asks 50 ps of hold at
every corner. Hold repair then put 1,372 buffers on SRAM inputs, the largest hold class (run
power-1). This record plans each macro's arrival from the slack on both sides of it and follows
the change through three attempts on two netlists.

Slack around the macros
=======================

Timed on the clock-tree database of release 1.0 (placement estimates, SS and FF in one session),
before any repair:

.. list-table::
   :header-rows: 1

   * - macro
     - setup into pins, SS (ps)
     - hold into pins, FF (ps)
     - pins under 10 ps of hold
     - setup out of pins, SS (ps)
     - hold out of pins, FF (ps)
   * - area table
     - +868.8
     - -8.8
     - 30
     - +751.6
     - +243.7
   * - lane replicas (8)
     - +827.5 to +946.0
     - -14.7 to -9.6
     - 18 to 39 each
     - +848.4 to +867.0
     - +192.0 to +199.8
   * - leaf queue
     - +958.1
     - -20.6
     - 189
     - +556.4
     - +203.9
   * - node queue
     - +812.6
     - -21.4
     - 75
     - +738.3
     - +208.7

Clocking a macro earlier by some ps gives its input pins that much hold and takes it from their
setup and from the hold of its outputs, which have hundreds of ps in hand. Its outputs gain setup.
So the macros are clocked early, and what limits the move is the skew limit (80 ps at SS over every
register and macro clock pin) and the load that a tap puts on the tree above it.

Attempt 1: one tree level at a time
===================================

Commit 961bf24 moves each macro's buffer up its branch a level at a time until the worst hold at
its pins reaches 15 ps at FF, refusing a level that puts the macro more than 60 ps before the
latest register at SS or delays the tapped net's other sinks by more than 10 ps. Putting the pin
itself on a tree net was tried first and refused, since the pin and its long wire slowed the other
sinks of that net by about 50 ps at SS. A lane's replicas reach their tile gate's output only with
a stronger gate, because the kit's smallest gate drives one buffer.

On the release-1.0 netlist (``build/sramclk``) this took the SRAM class from 1,372 to 407 buffers
and all hold buffers from 2,163 to 1,328. Insertion was 311.6 ps and skew 52.5 ps at SS, and the
layout session's setup at SS went from +38.0 to +65.8 ps. On the gated netlist of release 1.1
(be80d14, with the gates upsized, see gate-1) it left 1,125: the gated tree is deeper, a level is
a larger step, and the queues and the area table were refused their first level for arriving too
early and stayed 20 to 35 ps short.

Attempt 2: a delay buffer between two levels
============================================

Commit 9dd3fb2 lets a macro take a refused level through one delay buffer beside its own buffer,
so that it lands between the two levels, and groups only the two replicas of a lane tile (the area
table and the leaf queue had climbed as one because one net fed them both). Its first run put the
area table and leaf queue's delay buffer on a leaf net without checking that net's other sinks;
the registers on it moved by 30 ps and the routed skew came to 81.2 ps, over the limit. With the
load check on the delay buffer too (``build/tap2``):

.. code-block:: text

   check_clock_tree: clk 11605 pins, insertion 320.1 ps (limit 350), mean 303.6, earliest 256.3, skew 63.8 ps (limit 80)
   hold_buffers: SRAM inputs                               596        506

Attempt 3: the budget against the registers as they are
=======================================================

The review of the change (row R20 of the design review) showed that the skew budget was taken from
the latest register before any tap, although the taps delay the registers above them by a few ps:
the spread after the taps was 62.1 ps on estimates against a 60 ps budget, and 62.6 ps routed.
With the budget taken again after each macro that moved, the 60 ps budget refused the queues their
level and left 1,010 buffers on SRAM inputs. The spread moved by under 1 ps from placement
estimates to the routed database (62.1 to 62.6 ps, and 63.8 ps routed for the run above), so the
reserve for routing was cut from 20 to 10 ps (a 70 ps budget). Commit c15963d gives the taps in
the specification's clock plan and:

.. code-block:: text

   macro arrival: registers at SS from 300.8 to 347.4 ps after the taps, macros from 283.2 ps, spread 64.1 ps (budget 70)
   check_clock_tree: clk 11605 pins, insertion 320.1 ps (limit 350), mean 303.6, earliest 256.3, skew 63.8 ps (limit 80)
   hold_buffers: SRAM inputs                               596        506
   hold_buffers: PASS, 596 buffers on SRAM inputs, at most 740

Before and after
================

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - attempt 1, gated netlist
     - attempt 3 (c15963d)
   * - hold buffers on SRAM inputs / endpoints
     - 1,372 / 715
     - 1,125 / 559
     - 596 / 506
   * - hold buffers on D pins / SI pins
     - 728 / 59
     - 1,915 / 22
     - 1,925 / 19
   * - insertion / skew on ``clk``, SS (ps)
     - 313.9 / 37.0
     - 319.1 / 62.6
     - 320.1 / 63.8
   * - setup WNS at SS, layout session (ps)
     - +43.9
     - +34.5
     - +28.5

The D-pin buffers rose with the gating, not with the taps (gate-1). The node-queue SRAM keeps
-5.6 ps of hold before repair, since a second level or a delay buffer on it would leave the skew
budget. The sign-off figures of this database are in signoff-4.
