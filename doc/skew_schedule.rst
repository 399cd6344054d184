==========================
Farsund-SBM skew schedule
==========================

The clk_core tree is built of SLVT buffers (BUFx24 at the root, BUFx12f
below it), behind an SLVT root mux and SLVT clock gates, and routed on M5
to M7. Every tree net above the leaves carries a
double-spacing rule at the default width (a double-width rule left Rect
Only markers that detailed routing could not clear, see the specification,
section Clock tree and skew schedule). The global router demotes the rule
on a congested net with a warning (GRT-0273) but leaves it in the database,
and detailed routing follows it. ``make check-clock-rule`` lists every net
above the leaves that lacks the rule in the final DEF or is tapered over
most of its length. In the sixth pass none was, although five nets had the
warning. Most endpoints are flops, and the tree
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
register tree through a buffer of its own (an SLVT BUFx12f) that sits next to the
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

Clock repair and routing move the macro pins against the register mean.
In the fifth and sixth passes every pin came out 5 to 35 ps earlier after
routing than the clock stage had placed it, by a different amount for each
pin, so no single correction at the tree could hold them all. A schedule
stage on the routed database (``make schedule``) therefore measures every
scheduled pin at SS from the extracted wires and corrects its tap buffer
where it is more than 10 ps from intent, leaving the other 10 ps of the
limit for the next extraction. A threshold twin of the buffer is tried
first, because the kit draws the twins alike and nothing is routed again.
An LVT twin comes about 5 ps later than the SLVT buffer and an RVT twin
later again. A candidate may raise the macro pin's slew at SS by 20 ps at
most. A pin that no twin brings within the goal tries the other buffer
sizes (BUFx4f to BUFx24, in any of the three flavours) and takes the
candidate nearest its intent. The same stage gives each logic cell that
drives a pin over 300 ps of slew at SS the next drive strength. Resized
cells are legalized with every other cell locked, and the whole design is
then routed again from its guides, since a route of the resized cells'
nets alone stopped with DRT-1231 on an untouched register (record
Thirteenth full pass). The timing ECO that
follows extracts the wires again and logs each pin's offset
(``build/flow/reports/5_3_eco.txt``).

Before the scheduled pins, the same stage closes the spread of the
register clock pins. After routing, the earliest register pins of the
twelfth full pass lay 58 ps before the mean, on leaves that the leaf
balance had hung on early taps, while the latest lay 48 ps after it.
Every leaf whose earliest register sits more than 60 ps before the latest
register clock pin of the tree steps its leaf buffer, and the buffers
above it that feed that leaf alone, to slower threshold twins (SLVT to LVT
to RVT), one swap at a time, while a swap brings the leaf's earliest pin
nearer and keeps its latest pin no later than the tree's latest. No wire
changes. Clock gates are not swapped, since their other leaves would move
with them. Each trimmed leaf is logged in
``build/flow/reports/5_2_schedule.txt``.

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
database of the twelfth full pass with its extracted parasitics
(``6_final.odb`` and ``6_final.spef``, record Twelfth full pass; ``make
checks`` on that database in ``make signoff``), after the schedule stage
on the routed database had moved eight of the twelve tap buffers to their
RVT twins.
Each range runs over the pins of the row.

The hand-off views carry the same offsets pin by pin at SS, TT and FF
(``handoff/farsund_sbm_schedule_*.csv``, to 0.1 ps, written by ``make handoff`` from
the same database and SPEF), each with the hold-buffer area. They count
from the mean late arrival of every clk_core clock pin, as the schedule
stage does.

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Intent
     - SS
     - FF
   * - regfile read clocks
     - -100
     - -140.9 to -99.7
     - -79.4 to -59.4
   * - regfile write clocks
     - 0
     - +3.9 to +5.0
     - +10.4 to +22.5
   * - staging macro clocks
     - -100
     - -136.6 to -118.4
     - -78.2 to -68.0
   * - landing macro clocks
     - -100
     - -115.4 to -105.1
     - -66.2 to -55.3
   * - tag macro clocks
     - -60
     - -64.4 to -54.9
     - -40.5 to -28.7

Two pins are more than 20 ps from intent at SS, both early: a regfile read
clock (admission ``g_bank[0]`` ``rclk``, -140.9 ps against -100) and a
staging clock (``g_half[0]``, -136.6 ps against -100). The schedule stage
moved both taps to their RVT twins, which made them about 8 ps later; a
threshold twin moves a tap only that far, so the swap alone cannot bring
them in. A smaller tap buffer would (a BUFx8 RVT tap made the sixth pass's
worst landing pin 27 ps later by estimate), but it needs the ECO route
that the flow leaves off.

Insertion at SS is 508.3 ps, and the skew among unscheduled endpoints is
106.5 ps at SS and 74.8 ps at FF, so insertion and SS skew are over their
limits. The mean of the unscheduled endpoints is 460.0 ps at SS. The
latest pin is a register of the refetch window
(``u_schedule.u_window.g_entry[27].seq[4]``). In the earlier passes
insertion was 468.3, 461.3, 448.9, 449.9, 457.0, 457.4, 468.8, 486.0,
468.8, 506.7 and 517.4 ps, and the SS skew 109.1, 88.0, 85.5, 72.5, 83.2,
82.3, 88.8, 91.0, 86.2, 111.6 and 108.9 ps. The tree builder delays the
earlier subtrees with delay buffers to match the latest subtree as it
times it, which keeps the mean about 160 ps over the 300 ps budget; the
worst sink of this pass passes four such buffers (record Twelfth full
pass, section Clock insertion and skew). A designed trunk with gate copies
reached 312.9 ps at the tree stage by estimate, but does not yet hold
through clock repair (record Clock trunk study).

Hold-buffer area
================

Early launch from a macro moves hold onto its output paths at FF. Hold is
repaired at SS and FF with a 10 ps margin, after the tree and again at
global route. The hold-buffer area is measured by ``make check-hold`` and
must stay under 10% of standard-cell area.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value (final database, twelfth full pass)
   * - hold buffers
     - 15,605 buffers named ``hold<number>``: the repair after the tree
       reports 12,278 inserted, global route 2,670 in the functional pass
       and 657 in the shift view; 18 of them are RVT in the final database
   * - share of standard-cell area
     - 4.82% (1,137.60 of 23,616.73 um2)

The sixth full pass had 12,595 (4.00%), the seventh 15,434 (4.83%), the
eighth 14,482 (4.53%), the ninth 14,762 (4.62%), the tenth 14,260
(4.42%) and the eleventh 17,054 (5.24%).
