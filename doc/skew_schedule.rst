==========================
Farsund-SBM skew schedule
==========================

The clk_core tree is built of LVT buffers (BUFx24 at the root, BUFx12f below
it) and routed on M5 to M7. Every tree net above the leaves carries a
double-spacing rule at the default width (a double-width rule left Rect
Only markers that detailed routing could not clear, see the specification,
section Clock tree and skew schedule). The global router drops the rule on
a congested net with a warning (GRT-0273). Most endpoints are flops, and the tree
balances them to one nominal arrival, the mean latency of the unscheduled
register clock pins at SS. A few macro clock pins are scheduled early
against that mean, so that a read has more of the cycle. No endpoint is
scheduled late, because late offsets would push insertion over 350 ps and
would mostly sit on loops where they cancel.

How the offsets are built
=========================

The tree builder gives the 206 clock gates subtrees of their own and
balances them against each other only coarsely, so whole gated subtrees
came out up to 80 ps from the mean. It would also give the ten macros a
tree of their own with a different insertion delay. The clock stage
therefore takes every macro clock pin off the root net before the tree is
built, and after it works in two steps. Both hang a pin back on the
register tree through a buffer of its own (a BUFx12f) that sits next to the
driver of the net it taps, so the tapped net sees one more input pin and
the long wire belongs to the buffer.

* Every clock gate whose registers sit more than 15 ps from the mean moves
  its clock input to a tap that shifts it by that difference.
* Every macro clock pin gets the tap that brings it nearest its intent.

A tap is chosen from the buffered nets of the tree above the clock gates.
A first guess counts 25 ps for the buffer and 0.12 ps per um of wire from
the tap to the pin. The stage then connects the best guess for every pin at
once, measures the arrivals at SS with placement parasitics, corrects each
guess by its error and tries again, at most four times, keeping the tap
that came closest. A tap more than 120 um from the pin is never taken. The
offsets are therefore real buffering and wiring in the layout, with no
``set_clock_latency`` anywhere.

The schedule is read from ``flow/skew_schedule.csv``. That file drives both
the clock stage and the clock report, so the two cannot disagree.

Schedule
========

Intent is in ps against the nominal arrival. Flops that are not listed
(regfile forward registers, the window matrix and the port registers) are
balanced by the tree at 0 and count among the unscheduled endpoints, whose
skew must stay within 80 ps.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Endpoint
     - Intent
     - Reason
   * - regfile read clocks (``u_state.u_macro/rclk``, 2 pins)
     - -100
     - The one-cycle occupancy loop starts at the regfile read, which takes
       240 ps at SS with the typical-view derate.
   * - regfile write clocks (``u_state.u_macro/wclk``, 2 pins)
     - 0
     - The write port closes the occupancy loop on the edge that also loads
       the forward register, so an offset gains nothing.
   * - staging macro clocks (``g_half*.u_macro.u_macro/clk``, 2 pins)
     - -100
     - Staging read data travels about 100 um to the AXI write data register
       in the pin band.
   * - landing macro clocks (``u_landing.g_bank*.u_macro/clk``, 4 pins)
     - -100
     - Landing read data travels about 100 um through the merge stages
       towards segment out.
   * - tag macro clocks (``u_tags.g_bank*.u_sram.u_macro/clk``, 2 pins)
     - -60
     - The offset balances the two lookup stages on either side of the tag
       macro.

Achieved offsets
================

Achieved offsets are measured by ``make check-clock``. The limits are 20 ps
from intent at SS, 350 ps of insertion at SS and 80 ps of skew among
unscheduled endpoints at SS and FF. The columns below come from the final
database of the third full pass with its extracted parasitics
(``6_final.odb`` and ``6_final.spef``, record Third full pass). Each range
runs over the pins of the row.

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Intent
     - SS
     - FF
   * - regfile read clocks
     - -100
     - -127.5 to -117.2
     - -68.2 to -58.1
   * - regfile write clocks
     - 0
     - -25.0 to -14.8
     - +0.3 to +5.5
   * - staging macro clocks
     - -100
     - -110.7 to -103.7
     - -63.5 to -55.5
   * - landing macro clocks
     - -100
     - -127.5 to -93.5
     - -69.7 to -52.0
   * - tag macro clocks
     - -60
     - -80.6 to -27.5
     - -31.1 to -9.2

Five pins are more than 20 ps from intent at SS: one regfile read clock
(-127.5 ps), one landing clock (-127.5 ps), one regfile write clock
(-25.0 ps) and both tag macro clocks (-27.5 and -80.6 ps against -60).
Insertion at SS is 448.9 ps, and the skew among unscheduled endpoints is
85.5 ps at SS and 57.7 ps at FF. Insertion and the SS skew are over their
limits. The mean of the unscheduled endpoints is 407.5 ps at SS, about
110 ps over the 300 ps
budget, because the tree builder delays the ungated registers to match the
clock gates' deeper subtrees (record Clock tree experiments). In the first
full pass insertion was 468.3 ps and the skew 109.1 ps at SS, in the
second 461.3 ps and 88.0 ps.

Hold-buffer area
================

Early launch from a macro moves hold onto its output paths at FF. Hold is
repaired at SS and FF with a 10 ps margin, after the tree and again at
global route. The hold-buffer area is measured by ``make check-hold`` and
must stay under 10% of standard-cell area.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value (final database, third full pass)
   * - hold buffers
     - 14,648 (13,640 after the tree, 572 at global route in the
       functional pass and 436 in the shift view)
   * - share of standard-cell area
     - 4.65% (1,067.84 of 22,944.97 um2)
