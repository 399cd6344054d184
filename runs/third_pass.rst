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

The whole sign-off run was not made in this pass. Two partial runs were:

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
  (its figures come from the bench group). The run took 3 h 14 min, and
  most of it was the timing audits behind sdc, constrained and
  exceptions: each walks the 2,536 ports twice, with and without the
  exceptions, at about 35 ports a minute (func 74 min, shift 73 min, one
  after the other at -j 4). A whole sign-off run therefore takes about 3
  to 3.5 hours on this block.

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
     - met
     - +0.6
     - 0
     -
   * - func FF
     - met
     - -10.4
     - 102, -198.6
     - marker_tail[0] to the SI of busy[194]
   * - shift SS
     - met
     - -18.4
     - 3, -32.4
     - scan_in[10] to the SI of admission skid_data[60]
   * - shift TT
     - met
     - -7.3
     - 2, -9.8
     - as at SS
   * - shift FF
     - met
     - -10.4
     - 104, -200.6
     - as in func FF

Output hold in shift mode, -80.8 ps in the second pass, is met at every
corner. The flow's own report and sign-off agree on func FF (-10.4 ps,
TNS -198.6 ps). The scan input link ``scan_in[10]`` is repaired at global
route in the functional clocks only, against the clk_core mean: the shift
view adds output budgets but no input budgets, so in it the scan inputs,
whose functional budgets refer to the stopped clk_core, are not timed.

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

1. The whole sign-off run of the third pass (about 3 to 3.5 hours here),
   with the record of runs/signoff.csv; the groups ir, routing, macros and
   clocks have never reported on this block.
2. Hold after detailed routing: func FF -10.4 ps (102 endpoints), shift
   SS -18.4 ps on the scan_in[10] link (3 endpoints), func SS -2.7 ps. Detailed
   routing took about 20 ps of FF hold from the global-route estimate in
   all three passes. The ECO stage mends it on the routed database, but its
   detailed routing reroutes every net; a hold margin of 20 ps at global
   route put 34,574 endpoints under it in the second pass. Untried: a
   larger hold margin on the SI pins of scan links between leaves only, or
   a threshold swap (LVT to RVT, the same footprint) on the short paths,
   which needs no routing. The scan input links need input budgets in the
   shift view: added with ``-add_delay``, which the port-budget helper
   allows, they showed the ``scan_in[10]`` link at +3.7 ps against the 10 ps
   margin on this pass's global-route database (trial after the pass). The
   change waits for the next pass, so that the build of this pass stays the
   one that its sign-off run will judge.
3. Clock insertion 448.9 ps at SS (limit 350) and SS skew 85.5 ps (limit
   80), 5 scheduled pins off their intent: the tree builder's balancing of
   the gated subtrees.

A run of ``--only macros,clocks,routing,ir -j 6 --out build/signoff/pass3b``
on this pass's final database, started after the other partial runs, had
reported no group after 50 minutes (five of six timing sessions done, the
routing tiles and the power estimate under way) when it was stopped.
