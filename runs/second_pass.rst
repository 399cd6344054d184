================
Second full pass
================

The second complete run, from synthesis to the GDS and the whole sign-off
run, on the RTL of commit 3a9dda1. The build folder started empty, so every
stage ran again.

What changed
============

Each change answers a miss of the first full pass.

.. list-table::
   :header-rows: 1

   * - change
     - miss it answers
   * - root clock muxes as kit cells (INVx2 select inverter and AO22x2),
       the inverter placed beside its mux
     - root mux select and scan clock nets at up to 584 ps of slew, on
       shared generic select logic that repair never touched
   * - ``scan_mode`` case lifted for ``repair_design`` at global route,
       slew margin 25 ps
     - the same nets, which case analysis had kept constant, and 35 data
       pins up to 405 ps after detailed routing
   * - hold margin 20 ps at global route (was 10)
     - func hold -7.0 ps at SS and -6.0 ps at FF after detailed routing
   * - second hold pass at global route with ``scan_en`` free, and the
       register port outputs and ``scan_out[0]`` also held against the
       clk_core tree's mean arrival
     - shift hold on four SI pins (up to -17.8 ps) and on the cfg outputs
       (up to -163.4 ps), which the functional constraints never time
   * - shift-mode hold exception on the 206 D pins that the register port
       crossing registers reach, with its proof (``make check-shift``)
     - shift hold on those D pins, up to -200.7 ps
   * - macro grid via stacks two cuts wide
     - DRC M7.W.2, 87 markers on the 1.536 um wide via pads over the macros
   * - admission fix (one queue's on-chip segments every cycle)
     - the admission rate phase of the one_queue run, 1,000 of 1,500 cycles
   * - detailed route on 14 threads (was 12)
     - 2 h 26 min on 12 threads

Stages
======

.. list-table::
   :header-rows: 1

   * - stage
     - result
     - time
   * - synthesis, floorplan and placement
     - die 376.92 x 188.46 um (71,034 um2), 52.07% at the floorplan, 54%
       after repair; 34,034 scan flops on 16 chains
     - 21 min
   * - tree (``make tree``)
     - 333 tap nets; clk_core registers at SS 417.7 to 498.4 ps, mean
       453.5 ps, at the stage's estimate
     - 8 min
   * - clock repair (``make cts``)
     - 1,488 scan links between leaves after restitching; 11,170 hold
       buffers; 605 trunk nets with the double-spacing rule; setup +6.4 ps
       SS, +188.7 ps FF; hold +18.6 ps SS, +8.7 ps FF
     - 17 min
   * - global route (``make grt``), first try
     - hold margin 20 ps on global-route parasitics; stopped by hand after
       76 min, still in hold repair, where every inserted buffer routed its
       nets again
     - 76 min
   * - global route, second try
     - hold margin 20 ps on placement parasitics: 34,574 endpoints under
       the margin, stopped at the 5% cap after 7,461 buffers (RSZ-0060)
     - 21 min
   * - global route, third try
     - no overflow, 1,732,540 um; 458 repair buffers; 1,523 hold buffers in
       the functional pass and 326 in the shift pass (33 endpoints); setup
       +5.3 ps SS, +221.8 ps FF; hold +10.3 ps SS, +9.7 ps FF; 56%
       utilization
     - 42 min
   * - detailed route (``make route``, 14 threads)
     - 0 violations after eight passes (40,737, 5,297, 3,233, 87, 18, 3,
       3, 0); 1,476,960 um of wire and 1,552,206 vias; no antenna
       violation; peak 27.4 GB
     - 1 h 38 min
   * - final (``make final``)
     - 994,690 fillers; parasitics extracted; GDS streamed
     - 15 min

Detailed routing took 1 h 35 min on 14 threads against 2 h 26 min on 12 in
the first full pass, with a shorter first pass (28 against 39 minutes).

Timing of the final database
============================

The flow's own report on the final database with its extracted parasitics
(``report_stage 6_final``), in the functional mode:

.. list-table::
   :header-rows: 1

   * - corner
     - setup WNS / TNS (ps)
     - hold WNS / TNS (ps)
   * - SS
     - -0.2 / -0.2
     - -13.4 / -19.3
   * - FF
     - +239.4 / 0
     - -6.8 / -36.1

The worst hold path at both corners runs from
``u_spill.u_admission.u_free_map.free_map[335]`` to
``u_spill.u_admission.u_input.out_data[236]``. The others are
``scan_in[11]`` into an admission register (-5.9 ps SS), and at FF seven
skid-to-output links of the admission input stage of up to 3.6 ps. The
setup miss is one free-map path of 0.2 ps. All are left to a timing ECO on
the routed database. Global route had left 10 ps of hold at both corners,
so detailed routing took up to about 24 ps, as in the first full pass.

The layout picture of the final database is ``runs/6_final.png``.

Project checks
==============

``make signoff`` ran the project's checks beside the sign-off command on
the final database and its SPEF (log ``build/checks/checks.log``).

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``check-xstate``
     - failed to build: ``Unknown module type: INVx2_ASAP7_75t_L`` (the
       root clock muxes had become kit cells, which Icarus had no model
       for). Models of both cells were added to ``models/`` after the run,
       and the check then passed on the RTL (``XSTATE samples 1073,
       unknown 0``) and still rejected its bad input.
   * - ``check-clock``
     - failed: insertion 461.3 ps at SS, skew among unscheduled sinks
       88.0 ps at SS and 62.4 ps at FF, 4 of 12 scheduled pins more than
       20 ps from intent at SS
   * - ``check-hold``
     - passed: 13,019 hold buffers, 949.09 of 22,780.86 um2 (4.17%)
   * - ``check-vt``
     - passed: 487 SLVT of 143,858 standard cells (0.34%)
   * - ``check-scan``
     - passed: 4 flops without scan, all reset synchronizer first stages,
       every chain shifts its length
   * - ``check-shift``
     - passed: 206 D pins under the exception, from 71 launching flops

Sign-off run
============

The sign-off command ran from a second checkout at commit b290dba, whose
RTL is that of the layout, with the same build folder, because the RTL of
the main checkout had moved on to the stray R fix. A group marked "passes"
failed only on its stale pending row ("nothing fails under the pending
row"), which has since been removed.

.. list-table::
   :header-rows: 1

   * - group
     - result
     - time (s)
   * - lock, size, design, structure, bench, coverage, equiv, placement,
       mutants
     - pass (mutants 27 of 30, control 20 of 20)
     - 0 to 1,619
   * - grid, lvs, power, parasitics, corners, rtl
     - pass; LVS traced metal and vias to the cells' pins (the kit has no
       device deck)
     - 2,402 to 5,792
   * - crossings, electrical
     - pass
     - 376, 5,726
   * - drc
     - passes: nothing beyond a stock block's classes in the deck's 145
       windows of 722; 52,852 markers in 16 rules that stock blocks break
       too are not judged (the first full pass had M7.W.2 beyond them)
     - 3,275
   * - gatesim
     - open: 23 of 24, the registers run (seed 4) on the final netlist from
       all four starts, the stray R fault
     - 1,555
   * - slack
     - open: 29 of 39 items, see below
     - 5,737
   * - antenna
     - N/A, the kit has no antenna rules
     -

.. list-table::
   :header-rows: 1

   * - mode, corner
     - worst miss (ps)
     - endpoints
     - path
   * - func SS setup
     - -0.19
     - 1
     - free_map[189] to free_map[248]
   * - func SS, TT, FF hold
     - -13.4, -6.7, -6.8
     - 1, 1, 18
     - free_map[335] to the SI of out_data[236]
   * - shift SS, TT, FF hold
     - -13.4, -6.7, -6.8
     - 2, 2, 19
     - as in func
   * - shift SS, TT, FF output hold
     - -80.8, -75.7, -77.0
     - 1, 6, 34
     - held_addr[1], the last flop of the clk_cfg chain, to scan_out[0]

The groups ir, routing, macros, clocks, sdc, constrained, exceptions,
levels, goals, faults and record had not reported when this record was
written. The shift-mode timing audit behind sdc, constrained and
exceptions was still walking the ports, at about 30 a minute, 36 minutes
after it began. No runs/signoff.csv has been written yet.

Setup is met in shift mode at every corner and in func mode at TT and FF.
The shift-mode D pins of the register port crossings, up to -200.7 ps in
the first full pass, no longer appear. The shift output hold misses remain
although the second hold pass at global route held these outputs against
the clk_core tree, and the cause is not yet found.

A make of the target route-image in the main checkout, started during the
run, saw the new RTL and rebuilt synthesis through the tree stage into the
shared build folder from 17:10 to 17:42, when it was stopped. It replaced
``1_2_yosys.v`` at 17:15. The sign-off groups read that netlist at 17:10
(``netlist/synth.log`` and ``gatesim/synth/flatten.log``), and nothing
after the tree stage was touched, so the run's inputs stayed those of the
layout. The picture was then taken by running ``flow/image.tcl`` on the
final database directly.
