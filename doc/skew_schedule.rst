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
database of the fifth full pass with its extracted parasitics
(``6_final.odb`` and ``6_final.spef``, record Fifth full pass). Each range
runs over the pins of the row.

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Intent
     - SS
     - FF
   * - regfile read clocks
     - -100
     - -129.8 to -116.3
     - -70.7 to -57.5
   * - regfile write clocks
     - 0
     - -20.7 to -6.8
     - -1.6 to +2.6
   * - staging macro clocks
     - -100
     - -120.1 to -110.0
     - -70.9 to -66.2
   * - landing macro clocks
     - -100
     - -131.1 to -98.4
     - -72.8 to -53.7
   * - tag macro clocks
     - -60
     - -89.3 to -68.5
     - -48.1 to -30.7

Five pins are more than 20 ps from intent at SS: one regfile read clock
(-129.8 ps), one landing clock (-131.1 ps), one staging clock (-120.1 ps),
one tag macro clock (-89.3 ps against -60) and one regfile write clock
(-20.7 ps against 0). Every one of them is early. The tree stage had put
all twelve pins within 20 ps of intent but one, and after clock repair and
routing each pin
came out 5 to 35 ps earlier (17 ps on average) against the unscheduled
mean, so a single shift of every tap cannot bring them all within 20 ps.

Insertion at SS is 457.0 ps, and the skew among unscheduled endpoints is
83.2 ps at SS and 54.8 ps at FF, so both insertion and SS skew are over
their limits. The skew runs from one register of the merge output that
hangs on an upper net of its gate's subtree (373.9 ps) to the small gates
of the refetch window entries, which the gate balance tapped behind a delay
buffer (up to 457.0 ps). The mean of the unscheduled endpoints is 415.6 ps
at SS, about 115 ps over the 300 ps budget, because the tree builder delays
the ungated registers to match the clock gates' deeper subtrees (records
Clock tree experiments and Clock insertion study). In the earlier passes
insertion was 468.3, 461.3, 448.9 and 449.9 ps, and the SS skew 109.1,
88.0, 85.5 and 72.5 ps.

Hold-buffer area
================

Early launch from a macro moves hold onto its output paths at FF. Hold is
repaired at SS and FF with a 10 ps margin, after the tree and again at
global route. The hold-buffer area is measured by ``make check-hold`` and
must stay under 10% of standard-cell area.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value (final database, fifth full pass)
   * - hold buffers
     - 12,591 (11,142 after the tree, 951 at global route in the
       functional pass and 498 in the shift view; 23 of them are RVT and
       3 SLVT in the final database)
   * - share of standard-cell area
     - 4.00% (917.88 of 22,927.17 um2)
