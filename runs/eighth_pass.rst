================
Eighth full pass
================

The eighth complete run of the layout, on the frozen RTL of commit 3ecbf71
with the flow of commit 8e6c0da, followed by the whole sign-off run
(``make signoff RECORD=1 THREADS=12`` on a clean checkout of commit
47b4833, which adds the pass's hand-off views). It changes one thing
against the seventh pass: compact clock leaves whose wire would be too
resistive are split, aimed at the only sign-off miss of release 1.0, the
clock-pin slew at TT.

What changed
============

.. list-table::
   :header-rows: 1

   * - change
     - miss it answers
   * - the clock stage splits every register leaf whose far pins would pass
       36 ps of slew at SS with the leaf's wire taken at M2's resistance
       and capacitance, until none does (``split_resistive_leaves`` in
       ``flow/restitch.tcl``, after the split from 30 um)
     - clocks: 62.7 ps of clock-pin slew at TT on 8 pins of
       ``clknet_leaf_5_core_clk_regs``, a leaf of 40 flops and a dummy load
       in a box of 16.2 x 10.0 um, under the width bound, whose 55.4 um of
       routed wire ran all on M2 and M3

How the bound was chosen
========================

The build folder was empty at the start, so the seventh pass's stages were
first built again with the unchanged flow of commit 6ff5d2b up to the
clock stage. Their figures equal the seventh pass's record: setup +10.2 ps
at SS and +179.1 ps at FF, hold +12.2 ps at SS and +9.2 ps at FF after the
clock stage.

A scratch script timed every register leaf of that clock stage
(``4_3_restitch.odb``, 2,239 leaves) with placement parasitics at SS, once
with the flow's wire model and once with every leaf wire at M2's
resistance and capacitance. The failing leaf had 55.9 um of spanning tree
(its routed wire was 55.4 um) and 40.5 ps at its far pins with M2 wire;
35 leaves had as much or more and did not fail after routing, so the
estimate does not single out the leaf that the router later wires on M2
and M3 alone. The bound is therefore set for the worst case, every leaf
routed like the failing one: its routed TT slew (62.7 ps) was 1.55 times
its estimate, and 36 ps by estimate is about 56 ps at TT routed that way.
203 leaves were over the bound in the first round and 5 in the second.

Stages
======

Synthesis, floorplan, placement and the tree ran on 8 threads, detailed
routing on 14, with scratch timing scripts on at most two threads beside
them.

.. list-table::
   :header-rows: 1

   * - stage
     - result
     - time
   * - synthesis, floorplan and placement (``make place``)
     - equal to the seventh pass's (its inputs are unchanged)
     - 8 min
   * - tree (``make tree``)
     - equal to the seventh pass's
     - 6 min
   * - clock repair (``make cts``)
     - leaves split from 30 um: 507, 285 and 78 in three rounds; resistive
       leaves split: 203, 5 and 0 (FLW-0098); 69 ungated leaves more than
       20 ps from the mean tapped; 12,406 hold buffers (13,054 in the
       seventh pass); clock_double rule on 752 trunk nets; setup +11.5 ps
       SS, +175.6 ps FF; hold +11.1 ps SS, +9.3 ps FF; register clock pins
       at SS 346.7 to 509.1 ps, mean 458.2 ps, by estimate
     - 21 min
   * - global route (``make grt``)
     - no overflow (27.4% of resources used; M2 49.0%, M3 47.4%); GRT-0273
       on 8 clock nets; 1,533 and 475 hold buffers in the two views;
       functional setup +5.5 ps SS, +242.2 ps FF, hold +19.4 ps SS,
       +10.0 ps FF; shift view hold +19.4 ps SS, +9.5 ps FF
     - 50 min
   * - detailed route (``make route``, 14 threads)
     - 0 violations, no antenna violation; 1,511,061 um of wire and
       1,589,110 vias; router 58 min 44 s, peak 28.9 GB
     - 64 min
   * - schedule (``make schedule``)
     - nine of twelve tap buffers to RVT; largest error 25.3 ps before the
       second extraction
     - 4 min
   * - threshold ECO (``make eco``)
     - 34 cells to RVT for hold; func setup +16.1 ps SS, +250.2 ps FF;
       hold +10.3 ps SS, +3.1 ps FF; shift setup +773.4 ps SS
     - 4 min
   * - final (``make final``)
     - fill, parasitics, GDS; setup +16.1 ps SS, +250.2 ps FF; hold
       +10.3 ps SS, +3.1 ps FF; 57% utilization (report_design_area:
       39,757 um2)
     - 5 min
   * - hand-off views (``make handoff``)
     - LEF unchanged; Liberty, SDC and schedules rebuilt and committed
       (commit 47b4833)
     - 8 min

The schedule stage's report (``build/flow/reports/5_2_schedule.txt``)::

  u_refetch.u_landing.g_bank\[0\].u_high.u_macro/clk: -128.5 ps, intent -100 ps, BUFx12f_ASAP7_75t_L to BUFx12f_ASAP7_75t_R, -120.3 ps
  u_schedule.u_tags.g_bank\[1\].u_sram.u_macro/clk: -91.8 ps, intent -60 ps, BUFx12f_ASAP7_75t_L to BUFx12f_ASAP7_75t_R, -83.0 ps
  u_spill.u_admission.g_bank\[1\].u_state.u_macro/rclk: -134.8 ps, intent -100 ps, BUFx12f_ASAP7_75t_L to BUFx12f_ASAP7_75t_R, -125.3 ps
  0 tap buffers resized, routed again: 0
  largest error before extraction: 25.3 ps (limit 20 ps)

Clock-pin slew before sign-off
==============================

A scratch script timed every clock pin of the final database at TT on the
flow's extracted parasitics (``6_final.spef``, read with the TT views of
every cell) before the sign-off run:

- The seventh pass's failing leaf is split; its registers
  (``u_regs.spill_base`` and ``u_spill.u_admission``) are under 55 ps.
- One register clock pin is over 60 ps: ``u_refetch.u_merge.out_data[111]``
  at 71.5 ps. The tree builder left that register on a trunk net,
  ``clknet_1_0__leaf_u_refetch.u_merge.out_clk``, a BUFx24 net that feeds
  leaf buffers, as its far sink 24 um from the driver. The split added five
  leaf-buffer inputs to that net (11 sinks in the seventh pass, 16 now).
  Two more registers sit on trunk nets (``u_seg_out.skid_data[101]`` and
  ``u_seg_out.out_data[138]``); both are under 53 ps.
- The next register pins are the three ``u_cfg_port.held_addr`` flops on
  the clk_cfg tree at 54.7 to 54.8 ps.
- Clock-gate pins: 20 of 206 ICG clock pins are over 55 ps at TT, up to
  90.8 ps at ``u_schedule.u_window.g_entry[31].u_gate.u_icg`` on
  ``gate_tap_50_net``, a tap net of the gate balance. The sign-off
  command judges the 34,050 register clock pins and not the gates' pins,
  and no run so far has timed the gates' pins at TT, so it is not known
  whether earlier passes had them too. This is listed as a weakness.

Sign-off run
============

``make signoff RECORD=1 THREADS=12`` on a clean clone of commit 47b4833,
placed beside the project folder so that the lock group is judged, with
build/ linked to the build folder of this pass. Every flow stage was up to
date; the run built the hand-off views (23:55 to 00:02 on 2026-12-23 and
24) and then ran the sign-off command and the project's own checks side by
side, from 00:02 to 02:25 (the routing group ended last, at 8,540 s). It
ended::

  SIGNOFF OPEN farsund_sbm (not signed off): 28 passed; open: clocks; not applicable: frozen, antenna, levels, faults, record

The clocks group fails on clock-pin slew at TT, listed in the pending row
(sign-off's own TT timing, ``timing/func/TT/sta.tsv`` and
``timing/shift/TT/sta.tsv``)::

  71.528 ps  u_refetch.u_merge.out_data[111]$_DFF_P_/CLK   (1 of 34,050 register clock pins over 60 ps)
  54.776 ps  u_cfg_port.held_addr[2]$_DFFE_PP_/CLK
  48.351 ps  u_seg_out.skid_data[101]$_DFF_P_/CLK

These equal the scratch figures above to 0.1 ps, so the scratch script
times clock pins as the sign-off command does.

Worst slack per mode and corner, from the group's path reports
(``build/signoff/full/timing/MODE/CORNER``). TNS is 0 everywhere.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS
     - hold WNS
   * - func SS
     - +16.1 ps
     - +10.3 ps
   * - func TT
     - +189.9 ps
     - +6.5 ps
   * - func FF
     - +232.5 ps
     - +3.1 ps
   * - shift SS
     - +6.47 ns
     - +10.3 ps
   * - shift TT
     - +6.61 ns
     - +6.5 ps
   * - shift FF
     - +6.68 ns
     - +3.1 ps

Against release 1.0, setup at SS is 4.6 ps lower (+20.7 ps) and hold at SS
8.9 ps lower (+19.2 ps); hold at FF is unchanged at +3 ps.

Other groups: drc passes (51,537 markers in 16 stock rules, not judged,
145 of 722 windows), lvs 7 of 7, ir 2 of 2 (1.66% on VDD, 11.6 mV at the
regfile ``u_spill.u_admission.g_bank[0]``, 5.26, 75.6 um; 1.52% on VSS,
10.7 mV at ``g_bank[1]``, 5.26, 112.8 um), electrical 13 of 13, slack 39 of
39, gatesim 24 of 24, bench 17 of 17, mutants 2 of 2 (survivor 21 alone),
coverage, equiv, crossings, macros, rtl, parasitics, corners, sdc (22 of
22), constrained (19 of 19), exceptions (3 of 3), routing (6 of 6),
rebuilt (the committed views), lock, power (104.0 mW at TT) and goals (die
71,034 um2 against 71,100) pass. The run wrote runs/signoff.csv (setup
+16.1 ps, hold +3.1 ps, 104.0 mW, 1,511,060 um of wire).

The project's checks beside it (``build/checks/checks.log``):

- check-clock fails, as listed in the pending row clock_insertion::

    clock_report: SS: 33943 sinks, 12 scheduled; insertion 486.0 ps at u_schedule.u_window.g_entry[0].slot[3]$_DFF_P_/CLK; unscheduled mean 435.0 ps, skew 91.0 ps
    clock_report: FF: 33943 sinks, 12 scheduled; insertion 307.0 ps at u_schedule.u_window.g_entry[24].deadline[10]$_DFF_P_/CLK; unscheduled mean 268.6 ps, skew 65.7 ps
    clock_report:   u_spill.u_admission.g_bank[1].u_state.u_macro/rclk: -125.3 ps at SS against -100 ps
    clock_report:   u_schedule.u_tags.g_bank[1].u_sram.u_macro/clk: -82.9 ps at SS against -60 ps
    clock_report:   u_refetch.u_landing.g_bank[0].u_high.u_macro/clk: -120.3 ps at SS against -100 ps

- check-clock-rule passes: 752 clock nets above the leaves, none without
  the clock_double rule over most of its length (GRT-0273 was logged on 8).
- check-hold passes: 14,482 hold buffers, 1,055.74 of 23,296.45 um2,
  4.53%.
- check-vt passes: 401 SLVT of 147,020 standard cells, 0.27%.
- check-scan (16 chains), check-shift (206 D pins from 71 flops),
  check-xstate and check-views pass. The views' clk_core latency is 370.0,
  286.5 and 238.5 ps at SS, TT and FF.

Insertion rose by 17.2 ps and SS skew by 2.2 ps against the seventh pass,
and the latest pin moved from a segment-out skid register to a refetch
window register. The likely cause, not traced pin by pin: the 208 split
leaves each drive half the load and arrive earlier, and the leaf balance
then moves the leaves that sit more than 20 ps from the new mean.

Next
====

The trunk-register move is in ``flow/trunk_registers.tcl``, which the
flow does not yet source, so the committed views still match the flow.
It ran in scratch at the clock stage only, on 3 threads from this pass's
scheduled tree: three registers moved to leaves 3.4 to 8.1 um from their
buffers, none is left on a trunk net, and by estimate setup is +11.5 ps at
SS, hold +18.7 ps at SS and +9.4 ps at FF, with 12,500 hold buffers. It is
not routed. Merged, it needs the stages from the clock stage on, about
2 h 30 min on this machine, and the sign-off run, about 2 h 30 min.
