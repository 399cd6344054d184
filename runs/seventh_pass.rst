=================
Seventh full pass
=================

The seventh complete run of the layout, on the frozen RTL of commit
3ecbf71 with the flow of commit 9c67202, followed by the whole sign-off run
(``make signoff RECORD=1 THREADS=12`` from a clean checkout of that
commit). It builds the power grid's rail-end feeds, the clock stages'
changes of the record Clock cells on rail ends and leaves, and the new
schedule stage on the routed database. The bench runs scan_hold and
landing_overdue came later and are not in this run.

What changed
============

.. list-table::
   :header-rows: 1

   * - change
     - miss it answers
   * - a strap pair 0.5 um inside every rail end whose nearest strap is
       more than 2.5 um away, nine ends (``flow/pdn.tcl``), and the
       floorplan check's bound on that distance
     - ir: 2.42% on VDD and 3.23% on VSS at rows ending 10.3 um beyond
       their last strap west of a tag macro
   * - clock cells moved off rail ends, leaves split from 30 um on, leaves
       inside gated subtrees balanced (commit 48faf5f)
     - ir, as above; clocks: 62.2 ps of clock-pin slew at TT on one leaf
   * - schedule stage on the extracted routed database (``make
       schedule``): each tap buffer more than 10 ps from intent gets its
       nearest threshold twin
     - four scheduled pins 20.6 to 31.9 ps early after routing

Stages
======

The floorplan changed, so every stage from the floorplan on ran again.
Synthesis was up to date. The stages ran on 8 threads, detailed routing on
14, with scratch studies of the tree and the bench beside them on at most
three threads.

.. list-table::
   :header-rows: 1

   * - stage
     - result
     - time
   * - floorplan and placement
     - nine rail ends fed (FLW-0120), largest rail end to stack distance
       1.48 um (10.55 um in the sixth pass)
     - 6 min
   * - tree
     - no clock cell on a rail end (FLW-0111: 0 moved)
     - 4 min
   * - clock repair (``make cts``)
     - 184 gated leaves more than 20 ps from the mean, 95 tapped, 89 back
       on their old input; 13,054 hold buffers; clock_double rule on 717
       trunk nets; setup +10.2 ps SS, +179.1 ps FF; hold +12.2 ps SS,
       +9.2 ps FF; register clock pins at SS 334.0 to 496.9 ps by estimate
     - 13 min
   * - global route (``make grt``)
     - no overflow; GRT-0273 on 8 clock nets; functional setup +5.5 ps SS,
       +238.8 ps FF, hold +12.9 ps SS, +10.0 ps FF; shift view hold
       +20.4 ps SS, +9.7 ps FF
     - 45 min
   * - detailed route (``make route``, 14 threads)
     - 0 violations, no antenna violation; 1,510,510 um of wire and
       1,590,465 vias; peak 28.7 GB
     - 55 min
   * - schedule (``make schedule``)
     - nine of twelve tap buffers to RVT; largest error 29.8 ps before the
       second extraction
     - 6 min
   * - threshold ECO (``make eco``)
     - offsets equal the schedule stage's to 0.1 ps after extraction; 21
       cells to RVT for hold; func setup +20.7 ps SS, hold +16.7 ps SS,
       +3.0 ps FF
     - 5 min
   * - final (``make final``)
     - fill, parasitics, GDS; setup +20.7 ps SS, +244.7 ps FF; hold
       +16.7 ps SS, +3.0 ps FF; 57% utilization (report_design_area: 39,759 um2)
     - 5 min

The schedule stage's report (``build/flow/reports/5_2_schedule.txt``)::

  u_refetch.u_landing.g_bank\[0\].u_high.u_macro/clk: -137.7 ps, intent -100 ps, BUFx12f_ASAP7_75t_L to BUFx12f_ASAP7_75t_R, -129.8 ps
  u_spill.u_admission.g_bank\[1\].u_state.u_macro/rclk: -136.6 ps, intent -100 ps, BUFx12f_ASAP7_75t_L to BUFx12f_ASAP7_75t_R, -127.2 ps
  u_schedule.u_tags.g_bank\[1\].u_sram.u_macro/clk: -92.0 ps, intent -60 ps, BUFx12f_ASAP7_75t_L to BUFx12f_ASAP7_75t_R, -83.2 ps
  0 tap buffers resized, routed again: 0
  largest error before extraction: 29.8 ps (limit 20 ps)

Clock tree on the final database
================================

``make check-clock`` with the final SPEF::

  clock_report: SS: 33943 sinks, 12 scheduled; insertion 468.8 ps at u_seg_out.skid_data[34]$_DFF_P_/CLK; unscheduled mean 419.2 ps, skew 88.8 ps
  clock_report: FF: 33943 sinks, 12 scheduled; insertion 304.3 ps at u_schedule.u_window.g_entry[24].deadline[10]$_DFF_P_/CLK; unscheduled mean 263.3 ps, skew 67.2 ps
  clock_report: FAIL: SS insertion 468.8 ps is over 350 ps
  clock_report: FAIL: SS skew among unscheduled sinks 88.8 ps is over 80 ps
  clock_report: FAIL: 3 scheduled sinks are more than 20 ps from intent at SS

.. list-table::
   :header-rows: 1

   * - figure
     - sixth pass
     - seventh pass
   * - insertion at SS
     - 457.4 ps
     - 468.8 ps
   * - skew among unscheduled sinks, SS / FF
     - 82.3 / 55.2 ps
     - 88.8 / 67.2 ps
   * - scheduled pins more than 20 ps from intent at SS
     - 4
     - 3
   * - largest offset error at SS
     - 31.9 ps
     - 29.8 ps

The leaf balance and the 30 um split made the placed tree look better in
the scratch builds and the routed tree worse. The routed skew runs wider
than the estimate had it, as in every pass, and the extra leaf buffers of
the split added one more spread of wire under the gates. The schedule
stage brought nine pins in by 8 to 10 ps each, but routing had put three
pins 32 to 38 ps early, which no threshold twin can mend. The remedy is a
smaller tap buffer with an ECO route (document Skew schedule), which the
flow leaves off, or the designed trunk (record Clock trunk study).

``make check-clock-rule`` on the final DEF passes: 717 clock nets above
the leaves, none without the clock_double rule over most of its length,
although global route logged GRT-0273 on eight of them.

Sign-off run
============

The sign-off run took 2 h 7 min for its checks (the clock and routing
groups ended at 7,611 s) and ended::

  SIGNOFF FAIL farsund_sbm (not signed off): 25 passed; failed: ir; open: clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The run was made in a clone outside the project's usual folder, so the
lock group found no reference lock and reported N/A. ``signoff lock`` in
the project folder passes on the same limits file. ir failed only because
nothing was left under its pending row (the row is removed), and its drop
items pass::

  FAIL  ir           2 of 3 items passed, 4939 s
          fail pending/*: nothing fails under the pending row farsund_sbm:ir: remove the row

.. list-table::
   :header-rows: 1

   * - rail
     - sixth pass
     - seventh pass
     - worst node
   * - VDD
     - 2.42% (16.9 mV at skew_tap_0)
     - 1.66% (11.6 mV)
     - regfile u_spill.u_admission.g_bank[0] pin at (5.26, 75.60) um
   * - VSS
     - 3.23% (22.6 mV at skew_tap_11)
     - 1.52% (10.6 mV)
     - regfile u_spill.u_admission.g_bank[1] pin at (5.26, 112.80) um

The row ends west of the tag macro no longer hold the worst node. Both
rails now peak at the west-edge regfiles, whose drop the grid study had put
at 12.0 and 10.5 mV. clocks stays open on clock-pin slew at TT::

  fail slew/func/TT: 62.688 ps (at most 60), u_regs.spill_base[7]$_SDFFE_PP0P_/CLK; 8 of 34050 pins over

The 30 um split removed the landing leaf of the sixth pass from the list,
and another leaf, in the register block, took its place with 8 pins at
62.7 ps. That leaf was not examined in this run.

Worst slack per mode and corner, from the group's path reports
(``build/signoff/full/timing/MODE/CORNER``). TNS is 0 everywhere.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS
     - hold WNS
   * - func SS
     - +20.7 ps
     - +19.2 ps
   * - func TT
     - +184.0 ps
     - +9.4 ps
   * - func FF
     - +240.4 ps
     - +3.0 ps
   * - shift SS
     - +6.49 ns
     - +13.1 ps
   * - shift TT
     - +6.62 ns
     - +9.4 ps
   * - shift FF
     - +6.69 ns
     - +3.0 ps

Other groups: drc passes (51,343 markers in 16 stock rules, not judged),
lvs 7 of 7, routing 6 of 6, electrical 13 of 13, gatesim 24 of 24, mutants
2 of 2 (27 of 30 and 20 of 20 on the bench of this run), coverage, equiv,
crossings, power (103.07 mW) and goals (die 71,034 um2 against 71,100)
pass. The project checks beside it: check-clock fails (above),
check-clock-rule, check-hold (15,434 hold buffers, 1,125.14 of 23,298.97
um2, 4.83%), check-vt (469 SLVT of 147,712 cells, 0.32%), check-scan (16
chains), check-shift and check-xstate pass. The run wrote runs/signoff.csv.
