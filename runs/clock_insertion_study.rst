=======================
Clock insertion study
=======================

The flow's tree reaches about 450 ps of insertion at SS against the
specification's 350 ps (records Fourth full pass and Clock tree
experiments). This study asked where the extra 100 ps go and whether a
different tree structure removes them. Six builds were made from the placed
database of the fifth pass (identical to the fourth pass's, RTL of commit
3ecbf71), each with a modified scratch copy of the tree stage on three
threads, and measured with ``scripts/clock_report.py`` on the scheduled
tree (placement parasitics, clock wires estimated on M5). The scratch
copies are not in the repository, and no build went on to repair, routing
or extraction.

Baseline
========

The tree stage as it stands reproduces the fourth pass: mean 448.9 ps at the
tree, 453.4 ps after gate balance. The report on ``4_2_schedule.odb``::

  clock_report: SS: 33943 sinks, 12 scheduled; insertion 499.4 ps at u_spill.u_axi_write.marker_tail[2]$_SDFF_PP0_/CLK; unscheduled mean 453.1 ps, skew 86.0 ps
  clock_report: FF: 33943 sinks, 12 scheduled; insertion 311.6 ps at u_spill.u_axi_write.marker_tail[2]$_SDFF_PP0_/CLK; unscheduled mean 276.2 ps, skew 59.7 ps

The worst path at SS, stage by stage:

.. list-table::
   :header-rows: 1

   * - stage
     - cell delay (ps)
     - arrival (ps)
   * - clk_core port (19.2 fF, 83.6 ps slew)
     - 50.7
     - 50.7
   * - root mux (AO22x2)
     - 54.8
     - 105.5
   * - four CTS delay buffers (BUFx24)
     - 41.1, 26.9, 25.9, 25.6
     - 230.8
   * - two root buffers
     - 26.3, 31.8
     - 290.4
   * - three levels of the register tree
     - 32.9, 29.6, 40.3
     - 424.9
   * - leaf BUFx12f (41 flops) and wire to the clock pin
     - 45.2
     - 499.4

Cause
=====

The tree builder takes the 206 clock gates as sinks with subtrees of their
own. The 37 large gates (512 to 539 registers each) get their clock at 290
to 334 ps and have three buffer levels below them (110 to 125 ps), so their
registers sit at 440 to 465 ps. The 5,125 ungated registers have the
shallower tree, and the builder gives every one of them the same four delay
buffers (about 120 ps) to match.

The root mux ends 116 um inside the die (at 166.0, 94.5 um, with the
clk_core pin at 188.4, 188.4 um), although the stage places it at the pin
before the builder runs. The port driver then sees 19 fF and the mux 84 ps
of input slew, so 105 ps pass before the first tree buffer.

Builds
======

Insertion is the latest register clock pin at SS (latest macro clock pin in
brackets), skew is among unscheduled sinks, "off" counts the 12 scheduled
macro clock pins more than 20 ps from intent, and slew is the worst register
clock pin at TT with placement parasitics. The baseline has 1,978 clock
buffers and 206 gates on clk_core.

.. list-table::
   :header-rows: 1

   * - build
     - change
     - insertion SS (ps)
     - skew SS / FF (ps)
     - off
     - slew TT (ps)
   * - baseline
     - none
     - 499.4 (455.4)
     - 86.0 / 59.7
     - 1
     - 67.5
   * - 1
     - root mux, its inverter and a BUFx24 after it held at the pin
     - 601.3 (tree only)
     - 142.7 / 95.9
     - stopped in the schedule
     - 68.7
   * - 2
     - every gate copied once for each leaf cluster (up to 32 registers,
       35 um), a leaf buffer for each ungated cluster
     - 546.4 (tree only)
     - 224.2 / 168.6
     - stopped
     - 40.9
   * - 3
     - as 2, six leaf drivers per trunk cluster
     - 448.2 (386.8)
     - 101.9 / 60.1
     - 3
     - 38.3
   * - 4
     - ten leaf drivers per BUFx24 cluster, no gate balance
     - 432.3 (392.4)
     - 83.3 / 62.4
     - 2
     - 38.5
   * - 5
     - as 3, repeaters every 120 um, no gate balance
     - 418.0 (385.0)
     - 69.1 / 59.3
     - 7
     - 38.3
   * - 6
     - as 5, the schedule may use taps of two buffers
     - 416.3
     - 65.5 / 57.4
     - 8
     - not measured

Holding the root at the pin (build 1) did what it should: the port took 1.8
ps and the mux 28.8 ps, and the first tree buffer was reached 16 ps earlier.
The builder then balanced the tree with 70 delay buffers instead of 27, and
the mean rose by 66 ps. Copying the gates down to their leaf clusters
(builds 2 to 5, 1,583 ICGx8DC copies) removed the padding. Gated and ungated
registers then sit at the same depth, no delay buffer is left, and the mean
fell by about 73 ps.

What remains is the trunk. The latest registers lie in the south-west
corner, about 376 um (Manhattan) from the clk_core pin in the middle of the
north edge. From the first tree buffer to the leaf drivers the trunk took
230 to 290 ps whether it had six, five or four levels, because fewer levels
mean longer and heavier nets, and an LVT buffer takes 30 ps or more at SS
even lightly loaded. Build 5's worst path (418.0 ps) is mux 28.8, root
buffer 37.8, four trunk buffers 43 to 61 ps each with 14 to 35 ps of wire
before each, leaf driver 46.6 and gate 35.8 ps.

Conclusion
==========

None of the builds met 350 ps. The best, build 5, reaches 418.0 ps with
skew inside 80 ps, but seven scheduled pins land 35 to 65 ps from intent
(the trunk taps come in steps of 60 to 90 ps), its trunk slew at SS rises to
121 ps at buffer inputs, and it adds about 660 um2 of clock gates. It is not
in the flow. With the clock root at the north edge and LVT clock cells, the
structure alone leaves the tree about 70 ps over the limit. Together with
the tree builder settings of the record Clock tree experiments and the
fourth and fifth passes, this is the third approach that has missed the
target, so the miss stays listed in signoff/pending with its best routed
figure and this cause.

Not tried
=========

The stage after the tree (leaf split, restitching, repair), routing and
extraction of any of these trees, an own trunk instead of the builder's,
``-num_static_layers`` and ``-sink_clustering_levels``, and SLVT clock
cells, which the SS tables put about 18% faster (about 55 ps on build 5's
worst path) and which the specification does not use in the tree. The cost
of the gate copies in hold repair, scan restitching (2,082 leaves of about
16 registers instead of 1,474 of 23), enable timing and the equivalence
check was not measured.
