===============
Third full pass
===============

The third complete run of the layout, on the RTL of commit 3ecbf71 (the
RTL freeze), from the clock repair stage on, with the flow of commit
06b1d1c. Synthesis, floorplan,
placement and the tree stage were up to date in the build folder: their
inputs' content had not changed since they were built from that RTL.

What changed
============

Each change answers a miss of the second full pass.

.. list-table::
   :header-rows: 1

   * - change
     - miss it answers
   * - shift view for the hold repair at global route (``flow/views.tcl``):
       scan_clk through both root muxes, every output budgeted from the
       mean arrival of scan_clk, the shift exception of the crossings, and
       ``scan_en`` free
     - shift output hold on ``scan_out[0]`` and the register port outputs,
       -80.8 ps at SS (34 outputs at FF). The second pass had held these
       outputs against the clk_core tree in the functional clocks, where
       the constraints' hold false path from the held request words to
       clk_core and the unrelated clk_cfg period (STA-1010, no common
       period) hid every one of them
   * - timing ECO stage on the routed database (``make eco``,
       ``flow/eco.tcl``): extraction, SLVT twins on setup misses, delay
       buffers on hold misses in the functional constraints and then in
       the shift view, incremental global and detailed routing of the
       changed nets only
     - func setup -0.19 ps at SS and func and shift hold -13.4 ps at SS,
       -6.8 ps at FF after detailed routing, which global-route
       parasitics do not show
   * - RTL: trackers count R beats only after the AR handshake at the pins
     - gatesim, registers run seed 4: a stray R beat on the ID of an AR
       still waiting at the pins was written as segment data

Stages
======

.. list-table::
   :header-rows: 1

   * - stage
     - result
     - time
   * - synthesis, floorplan, placement, tree
     - up to date from the RTL of commit 3ecbf71 (built into the shared
       build folder during the second pass's sign-off run, see that
       record); 54% after placement repair
     - 0
   * - clock repair (``make cts``)
     - 1,485 scan links between leaves after restitching; 13,640 hold
       buffers; 598 trunk nets with the double-spacing rule; setup +11.2 ps
       SS, +199.6 ps FF; hold +22.7 ps SS, +9.5 ps FF; 56% utilization
     - 27 min
   * - global route (``make grt``), first try
     - stopped at the shift pass by a syntax fault in the stage's script
       (comment lines without their hash), after the functional repair
     - 40 min
   * - global route, second try
     - no overflow, 1,743,660 um; 798 repair buffers, 572 hold buffers in
       the functional pass, 436 in the shift view for 34 endpoints (worst
       ``cfg_rdata[31]``, -175.7 ps); functional setup +5.4 ps SS,
       +244.1 ps FF, hold +10.6 ps SS, +10.0 ps FF; shift view hold
       +10.6 ps SS, +9.7 ps FF; 56% utilization
     - 39 min
   * - detailed route (``make route``, 14 threads)
     - 0 violations after six passes (28,188, 4,073, 2,581, 112, 2, 0);
       1,481,529 um of wire and 1,564,037 vias; no antenna violation;
       peak 27.1 GB
     - 1 h 43 min
   * - timing ECO (``make eco``, 14 threads), stopped
     - see below
     - 24 min
   * - final (``make final``)
     - 989,376 fillers; parasitics extracted; GDS streamed
     - 15 min

Timing ECO on the routed database
=================================

The stage read ``5_2_route.odb`` and its extracted parasitics
(``build/flow/reports/5_3_eco.txt``):

- before: func SS setup +2.8 ps, hold +5.2 ps; FF setup +244.7 ps, hold
  -10.4 ps. No setup endpoint under the 1 ps margin, so no SLVT swap;
- functional hold: 367 endpoints under the 5 ps margin in the first round
  and 10 in the second, 377 delay buffers; FF hold then +5.0 ps;
- shift view: hold +21.0 ps at SS and +5.0 ps at FF, nothing to mend: the
  shift view at global route had mended the outputs.

Detailed routing of the edits then went wrong. After the incremental
global route every net had a guide (track assignment over 1.16 M wires,
as in the full route), and the router routed them all again over their
own wires: 2,232,078 violations at 30% of its first pass, 24 minutes into
the stage, when it was stopped. The stage was taken out of the chain to
the final database (commit 06b1d1c), and the final stage read the routed
database as it was. Until the router can be kept to the changed nets, a
hold ECO on this block costs a whole detailed route (1 h 43 min).

Timing of the final database
============================

The flow's own report on the final database with its extracted parasitics
(``report_stage 6_final``), functional constraints:

.. list-table::
   :header-rows: 1

   * - corner
     - setup WNS / TNS (ps)
     - hold WNS / TNS (ps)
   * - SS
     - +2.8 / 0
     - +5.2 / 0
   * - FF
     - +244.7 / 0
     - -10.4 / -198.6

The worst FF hold path runs from ``u_spill.u_axi_write.marker_tail[0]`` to
``u_spill.u_admission.busy[194]`` (-10.4 ps); the next are merge-to-output
skid links, ``u_refetch.u_merge.out_data[84]`` to
``u_seg_out.skid_data[93]`` and others, from -5.5 ps. Global route had
left +10.0 ps at FF, so detailed routing took up to about 20 ps from FF
hold, as in both earlier passes.

The layout picture of the final database is ``runs/6_final.png``.

Project checks
==============

``make -k checks CLOCK_SPEF=build/flow/results/6_final.spef`` on the final
database (log ``build/checks/checks.log``):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``check-xstate``
     - passed: no control output unknown after reset
   * - ``check-clock``
     - failed: insertion 448.9 ps at SS (limit 350), skew among
       unscheduled sinks 85.5 ps at SS (limit 80) and 57.7 ps at FF, 5 of
       12 scheduled pins more than 20 ps from intent at SS; achieved
       offsets in the document Skew schedule
   * - ``check-hold``
     - passed: 14,648 hold buffers, 1,067.84 of 22,944.97 um2 (4.65%)
   * - ``check-vt``
     - passed: 439 SLVT of 145,959 standard cells (0.30%)
   * - ``check-scan``
     - passed: 4 flops without scan, all reset synchronizer first stages,
       every chain shifts its length
   * - ``check-shift``
     - passed: 206 D pins under the exception, from 71 launching flops

Sign-off groups
===============

Whole run
---------

``make signoff RECORD=1 THREADS=8`` on the build folder of this pass, whose
stamps matched the committed files of commit 6c595f0 (every stage up to
date, so it went straight to sign-off): ``signoff run
signoff/farsund_sbm.toml -j 8 --record --out build/signoff/full`` beside
``make -k checks`` on the final database. The sign-off process ran from
02:12 to 06:25 (4 h 13 min) and ended ``SIGNOFF FAIL``: 23 groups passed;
macros, routing and record failed only on their pending rows, which nothing
failed under any more (the rows are removed); ir, slack and clocks are open.
It wrote runs/signoff.csv (18 figures). The make process around it was
ended at about 06:11 by a kill aimed at another run, while ir ran; the
sign-off process itself ran on to its verdict, and the project checks had
ended at 02:30 (``build/checks/checks.log``, results above).

.. list-table::
   :header-rows: 1

   * - group
     - result
   * - lock, size, structure, design, bench, coverage, mutants, equiv,
       rtl, crossings, placement, grid, power, electrical, parasitics,
       corners, sdc, constrained, exceptions, goals, drc, lvs
     - pass; rtl by proof (every output, register, clock, reset and
       macro input of the final netlist proved equal to the RTL);
       gatesim 24 of 24; mutants 27 of 30 and 20 of 20;
       coverage 99.79% of lines and 99.74% of branches; power 101.7 mW
       (70.7 mW in the macros) on test=workload at TT; sdc 22 of 22,
       constrained 19 of 19, exceptions 3 of 3 (17 exceptions, 548
       endpoints)
   * - drc
     - pass on 145 of the die's 722 windows: 0 markers in judged rules;
       53,711 markers in 16 rules that stock blocks break too
   * - lvs
     - pass: 0 shorts, 0 of 148,104 nets open, 0 of 2,571 ports without
       their label, no wire of the database missing from the GDS (the kit
       has no LVS deck: metal and vias traced to the cells' pins)
   * - routing
     - 0 violations, 0 opens of 148,102 signal nets, 0 shorts; nothing
       above M7 for signals or above M9 for supplies
   * - macros
     - all four macro types inside, on grid, without overlap, supplies
       and views consistent
   * - slack
     - open, 34 of 39 items: as in the table below, unchanged from the
       partial run
   * - clocks
     - open, 11 of 13: clock-pin slew at TT 78.8 ps against 60 ps on 258 of
       34,050 pins (worst ``u_refetch.u_merge.g_read[3].data[306]``), in
       both modes; port skew passes everywhere (clk_core 39.4 ps against
       53.3 ps at SS)
   * - ir
     - open: static drop 20.9% on VDD (146 mV) and 22.6% on VSS (158 mV)
       against 2%, worst at the pins of the two state regfiles on the west
       edge; 41% of the VDD nodes and 42% of the VSS nodes over 2%, the
       west-edge rows at about 13%; average drop 15.5 mV (VDD) and 18.1 mV
       (VSS)
   * - levels, faults, frozen, rebuilt, antenna
     - not applicable (no hardened block, no fault listed, nothing frozen,
       no rebuilt view, no antenna rules in the kit)

The timing audits behind sdc, constrained and exceptions took most of the
time: func from 03:14 to 04:29 and shift from 04:29 to about 05:50, one
after the other; the routing tiles and the drop analysis came last.

Partial runs
------------

Before the whole run two partial runs were made:

- On the third pass's final database, ``signoff run
  signoff/farsund_sbm.toml --only slack,gatesim,electrical,crossings,equiv,structure,size
  -j 8 --out build/signoff/pass3``. Size, structure and equiv pass;
  gatesim passes all 24 runs on the synthesized and final netlists (its
  only failing item was the stale pending row of the stray R fault, since
  removed). Electrical (13 of 13) and crossings (8 of 8) pass. Slack is
  open, 34 of 39 items, below. The run took 44 minutes.
- On the second pass's final database (before this pass overwrote it),
  ``--only sdc,constrained,exceptions,levels,goals,faults -j 4 --out
  build/signoff/probe2``: sdc (22 of 22), constrained (19 of 19) and
  exceptions (3 of 3) pass; levels and faults are N/A (no hardened block,
  no fault listed); goals could not be judged in a run without the bench
  (its figures come from the bench group). The run took 3 h 14 min.

The whole run's slack, the same as the partial run's:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup worst (ps)
     - hold worst (ps)
     - hold endpoints, TNS (ps)
     - worst hold path
   * - func SS
     - +2.8
     - -2.7
     - 1, -2.7
     - scan_in[10] to the SI of admission skid_data[60]
   * - func TT
     - +207.5
     - +0.6
     - 0
     -
   * - func FF
     - +252.9
     - -10.4
     - 102, -198.6
     - marker_tail[0] to the SI of busy[194]
   * - shift SS
     - +6,492
     - -18.4
     - 3, -32.4
     - scan_in[10] to the SI of admission skid_data[60]
   * - shift TT
     - +6,626
     - -7.3
     - 2, -9.8
     - as at SS
   * - shift FF
     - +6,695
     - -10.4
     - 104, -200.6
     - as in func FF

Output hold in shift mode, -80.8 ps in the second pass, is met at every
corner (worst +12.6 ps at FF). The flow's own report and sign-off agree on
func FF (-10.4 ps, TNS -198.6 ps). The scan input link ``scan_in[10]`` is
repaired at global route in the functional clocks only, against the
clk_core mean: the shift view adds output budgets but no input budgets, so
in it the scan inputs, whose functional budgets refer to the stopped
clk_core, are not timed.

A third partial run of clocks, ir, macros and routing on the second
pass's database was stopped after about an hour, when its routing tiles
(10.5 GB) beside the detailed route (27 GB) left the machine short of
memory; none of its groups had reported.

Trial of the ECO stage
======================

Before the pass, ``flow/eco.tcl`` ran on the second pass's routed database
(``5_2_route.odb``) in a scratch folder, with that database's extracted
SPEF:

- before: func SS setup -0.2 ps, hold -13.4 ps; FF setup +239.4 ps, hold
  -6.8 ps;
- setup: 2 endpoints under the 1 ps margin; 19 cells on their paths moved
  to SLVT; SS setup then +15.8 ps;
- functional hold: 173 endpoints under the 5 ps margin in the first round
  (most of them between 0 and 5 ps at FF), 4 in the second, 1 in the
  third; 178 buffers; SS hold +18.0 ps, FF +5.0 ps;
- shift view: hold -81.8 ps at SS and -77.8 ps at FF (``scan_out[0]`` and
  the register port outputs, which that pass's global route had not
  mended); four rounds left one output under the margin; 244 buffers in
  all.

In the flow's report the worst FF hold path is a scan link between clock leaves: the SI of
``busy[194]`` on leaf 49 of the register tree takes ``marker_tail[0]`` from
leaf 48, which hangs under a gate tap of the skew schedule's trunk. Launch
arrives at 209.6 ps and capture at 261.7 ps, and the one hold buffer that
global route left on the link gives 17.1 ps against 52 ps of skew. The
other four are merge-to-output skid links (D pins, -5.5 to -5.0 ps).

Open, largest first
===================

1. Static IR drop, 20.9% on VDD and 22.6% on VSS against 2%, over the
   limit on about two fifths of each rail's nodes: the grid is too weak
   everywhere, and weakest at the west regfiles and the west edge rows.
2. Hold after detailed routing: func FF -10.4 ps (102 endpoints), shift
   SS -18.4 ps on the scan_in[10] link (3 endpoints), func SS -2.7 ps.
   The threshold ECO (record Threshold ECO) mends it on the routed
   database without routing, except the scan_in[10] link.
3. Clock-pin slew at TT, 78.8 ps against 60 ps on 258 pins, and the clock
   insertion (448.9 ps at SS, limit 350) and SS skew (85.5 ps, limit 80),
   with 5 scheduled pins off their intent: the tree builder's balancing of
   the gated subtrees.

A run of ``--only macros,clocks,routing,ir -j 6 --out build/signoff/pass3b``
on this pass's final database, started after the other partial runs, had
reported no group after 50 minutes (five of six timing sessions done, the
routing tiles and the power estimate under way) when it was stopped.
