===============
Ninth full pass
===============

The ninth complete run of the layout, on the frozen RTL of commit 3ecbf71
with the flow of commit c0a334b, followed by the whole sign-off run
(``make signoff RECORD=1 THREADS=12`` on a clean checkout of commit
b73d62e, which adds the pass's hand-off views). It changes one thing
against the eighth pass: registers that the tree builder left on trunk
nets are moved to leaves, aimed at the eighth pass's only sign-off miss,
71.5 ps of clock-pin slew at TT on one such register.

What changed
============

.. list-table::
   :header-rows: 1

   * - change
     - miss it answers
   * - after the leaf splits, the clock stage moves every register whose
       clock pin sits on a net that also feeds leaf buffers to the nearest
       leaf net that a buffer of the same net drives, a leaf that drives
       registers alone (``registers_off_trunks`` in
       ``flow/trunk_registers.tcl``, called from ``flow/cts_repair.tcl``
       before the leaf balance)
     - clocks: 71.5 ps of clock-pin slew at TT on
       ``u_refetch.u_merge.out_data[111]``, the far sink of the BUFx24 net
       ``clknet_1_0__leaf_u_refetch.u_merge.out_clk`` that also drove
       15 leaf buffers, 24 um from its driver

The register keeps its clock and its gate, and arrives with the registers
of the subtree it joins. Three registers moved, as in the scratch run of
the eighth pass (FLW-0099)::

  u_seg_out.skid_data[101]/CLK moved from trunk net clknet_1_0__leaf_u_seg_out.skid_clk to leaf net clkbuf_leaf_12_u_seg_out.skid_clk_far, 3.4 um from its buffer
  u_seg_out.out_data[138]/CLK moved from trunk net clknet_1_0__leaf_u_seg_out.main_clk to leaf net clknet_leaf_1_u_seg_out.main_clk, 8.1 um from its buffer
  u_refetch.u_merge.out_data[111]/CLK moved from trunk net clknet_1_0__leaf_u_refetch.u_merge.out_clk to leaf net clknet_leaf_0_u_refetch.u_merge.out_clk, 7.2 um from its buffer

Stages
======

Synthesis, placement and the tree were up to date from the eighth pass
(their inputs are unchanged). The clock stage and everything after it ran
again on 8 threads, detailed routing on 14, from 02:41 to 05:25 on
2026-12-24, with scratch timing scripts on at most three threads beside
them.

.. list-table::
   :header-rows: 1

   * - stage
     - result
     - time
   * - clock repair (``make cts``)
     - leaves split from 30 um: 507, 285 and 78; resistive leaves split:
       203, 5 and 0 (all as in the eighth pass); 3 registers moved off
       trunk nets; 12,500 hold buffers (12,406 in the eighth pass);
       clock_double rule on 748 trunk nets; setup +11.5 ps SS, +175.6 ps
       FF; hold +18.7 ps SS, +9.4 ps FF; register clock pins at SS 346.7
       to 509.1 ps, mean 457.8 ps, by estimate
     - 18 min
   * - global route (``make grt``)
     - no overflow (27.4% of resources used; M2 49.3%, M3 47.2%); GRT-0273
       on 8 clock nets; 1,691 and 571 hold buffers in the two views;
       functional setup +5.3 ps SS, +232.6 ps FF, hold +10.9 ps SS,
       +10.0 ps FF; shift view hold +21.7 ps SS, +9.9 ps FF
     - 51 min
   * - detailed route (``make route``, 14 threads)
     - 0 violations, no antenna violation; 1,511,218 um of wire and
       1,591,142 vias; router 64 min 54 s, peak 28.4 GB
     - 71 min
   * - schedule (``make schedule``)
     - seven of twelve tap buffers to RVT; largest error 29.3 ps before
       the second extraction
     - 4 min
   * - threshold ECO (``make eco``)
     - 45 cells to RVT for hold; func setup +16.4 ps SS, +232.0 ps FF;
       hold +14.6 ps SS, +3.0 ps FF; shift hold +14.6 ps SS, +3.0 ps FF
     - 5 min
   * - final (``make final``)
     - fill, parasitics, GDS; setup +16.4 ps SS, +232.0 ps FF; hold
       +14.6 ps SS, +3.0 ps FF; 57% utilization (report_design_area:
       39,776 um2)
     - 5 min
   * - hand-off views (``make handoff``)
     - LEF unchanged; Liberty, SDC and schedules rebuilt and committed
       (commit b73d62e)
     - 10 min

Clock-pin slew before sign-off
==============================

A scratch script timed every clock pin at TT on the flow's extracted
parasitics, read with the TT views of every cell, first on the routed
database (``5_2_route.odb`` with ``5_2_schedule_routed.spef``) and again on
the final database (``6_final.odb`` with ``6_final.spef``). Both gave the
same register figures:

- The worst register clock pins are the three ``u_cfg_port.held_addr``
  flops on the clk_cfg tree at 47.5 to 47.6 ps (54.8 ps in the eighth
  pass). The worst clk_core register is at 37.3 ps.
- The three moved registers are under 37.3 ps.
- No register clock pin is over 55 ps, so the pending row of the clocks
  group was removed before the sign-off run.
- Clock-gate pins, which the sign-off command does not judge, are as in the
  eighth pass: 16 of 206 ICG clock pins are over 55 ps, up to 82.8 ps at
  ``u_schedule.u_window.g_entry[31].u_gate.u_icg`` on ``gate_tap_50_net``.

Sign-off run
============

``make signoff RECORD=1 THREADS=12`` on a clean clone of commit b73d62e,
05:30 to 08:18, ended::

  SIGNOFF FAIL farsund_sbm (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, levels, faults, record

clocks passes 13 of 13, so the clock-pin slew miss of the eighth pass is
gone. electrical fails on one pin (next section). Worst slack, TNS 0
everywhere: func setup +16.4 ps SS, +179.4 ps TT, +224.8 ps FF; shift
+6.47, +6.60, +6.67 ns; hold +14.6 ps SS, +8.1 ps TT, +3.0 ps FF in both
modes. drc passes (51,868 stock markers in 16 rules, 145 of 722 windows),
lvs 7 of 7, routing 6 of 6, ir 2 of 2, power (104.0 mW at TT), slack 39 of
39, and the other groups pass. The run wrote runs/signoff.csv.

The project's checks beside it: check-clock fails as listed in the pending
row clock_insertion (insertion 468.8 ps at SS, 296.9 ps at FF; skew 86.2 ps
at SS, 64.9 ps at FF; two scheduled pins 24.8 and 29.3 ps early). The clock
rule (748 nets), hold share (4.62%), threshold share (0.27%), scan, shift
exception and view check pass; the views' clk_core latency is 362.1, 279.5
and 232.1 ps at SS, TT and FF. The worst sink's clock path at SS, stage by
stage: pin 43.2, root mux 52.8, root buffer 42.8, two tree buffers 33.4
and 41.0, leaf buffer 45.0, a delay buffer of the tree builder 45.0, gate
tap 27.4, clock gate 43.2, gated subtree 95.0 ps.

Slew miss and the ECO after it
==============================

The sign-off run failed electrical on one pin, in both modes::

  fail slew/func/SS: 1 pins over; worst _115926_/A 0.3261 ns (at most 0.32)

The net ``_004652_`` runs from the QN of the scan register
``u_schedule.u_tags.check_slot[0][16]`` (SDFHx1) to the SI of its chain
neighbour and 98 um west to the inverter ``_115926_``. The threshold ECO
had found it (326.06 ps in ``5_3_eco_slew.txt``, the same figure as
sign-off's) but left it, because the stage kept every register at its
threshold for the sake of hold. The paths from that register held by
128.8 ps at SS in sign-off's own timing. In the eighth pass no register
drove a net over 320 ps, so the rule had never cost anything.

The stage now moves such a register to its SLVT twin when every path from
its outputs holds by 30 ps or more in the functional view at both corners
(``flow/eco.tcl``, commit 8e4eadd), and keeps it out of the hold rounds'
RVT swaps as it does the other slew drivers. The stages from the ECO on ran
again in a second build folder (the first was in use by the sign-off run),
from the same routed database:

.. list-table::
   :header-rows: 1

   * - figure
     - before (ninth pass)
     - after the ECO change
   * - registers left over 300 ps
     - 2 (``check_slot[0][16]``, ``push_data[502]``)
     - 0, both moved to SDFHx1 SLVT
   * - pins over 300 ps after the stage
     - 6
     - 0
   * - hold after the stage, SS and FF
     - +14.6 ps, +3.0 ps
     - +14.6 ps, +3.0 ps (45 cells to RVT, as before)
   * - ``signoff run --only electrical,slack -j 4``
     - electrical 11 of 13
     - electrical 13 of 13 (worst slew 298.4 ps at SS, on
       ``u_refetch.u_merge.g_read[0].data[231]/D``), slack 39 of 39, the
       same WNS in every mode and corner

Only the Liberty views changed with it (the clk_core latency moved in its
fifth decimal), and they were committed again (commit 7b5c670). The whole
sign-off run has not been repeated on that commit.

Clock-gate pins
===============

Every ICG pin over 50 ps is the only load of a ``gate_tap`` net, whose
BUFx12f stands at the tap it was connected to, 85 to 123 um from the gate.
The gate balance (``balance_gates`` in ``flow/skew_schedule.tcl``) takes
taps up to 120 um away and places the buffer at the tap, so the buffer
drives the whole wire. Timed on the eighth pass's final database, the
routed wire matched the placed distance to within 1% and ran mostly on M5
and M6, and the buffers' own output slew was 10 to 23 ps:

.. list-table::
   :header-rows: 1

   * - buffer to gate
     - gate-tap nets
     - worst routed slew at TT
   * - 0 to 60 um
     - 59
     - 28.6 ps
   * - about 69 um
     - 1
     - 32.0 ps
   * - 80 to 100 um
     - 23
     - 65.5 ps
   * - 100 to 123 um
     - 18
     - 90.8 ps

A candidate change was run in scratch on the tree stage only (3 threads,
from the eighth pass's ``4_1_tree.odb``, not routed and not taken through
clock repair): the gate balance keeps the buffer at the tap and adds
BUFx12f repeaters at even steps where the gate is more than 60 um away, and
the first guess of each tap counts 25 ps for each repeater. 28 of the 101
tapped gates got one repeater. With the flow's placement estimate scaled by
the median ratio of routed to estimated slew on the eighth pass (0.96), the
worst ICG pin fell from 77.7 to 36.0 ps and none is over 45 ps; under the
worst ratio seen (1.48), five pins would still pass 50 ps, three of them on
a tree leaf (``clknet_leaf_17_core_clk``) that carries 12 tap-buffer inputs.
Gates more than 20 ps from the register mean fell from 8 to 1, but one gate
(``u_schedule.u_window.g_entry[24]``) ended 29.0 ps early, because its
correction carried over when its repeater count changed, and the worst
scheduled macro pin moved from 20.1 to 33.7 ps off intent at the tree
stage. The change is not in the flow. It needs the correction reset when
the repeater count changes, then the stages from the tree on.
