==================
Eleventh full pass
==================

The eleventh complete run of the layout, on the RTL of commit f4dcd00 with
the floorplan of commit 13d6411, which holds the 690-row outline of the RTL
freeze (376.92 x 188.46 um) instead of sizing the die from the synthesized
area. No flow file changed from commit 13d6411 to commit c597be5. The pass
was followed by the whole sign-off run. The RTL faults that this RTL mends,
and the bench tests that show them, are in the record Tenth full pass,
section RTL faults.

Stages
======

Synthesis, floorplan, placement, the tree and clock repair ran on
2026-12-24 from 23:33 to 00:10 in a build folder of their own (``make
handoff`` on commit 13d6411, stopped during global route). Their inputs
are unchanged since, so their stamps held, and ``make handoff`` on a clean
checkout of commit c597be5 with that build folder ran on from global route
on 2026-12-25 from 01:30 to 04:16: detailed routing on 14 threads, the
other stages on 8, with nothing else running beside it.

.. list-table::
   :header-rows: 1

   * - stage
     - result
     - time
   * - synthesis and floorplan
     - 121,678 cells; cells 20,214.0 um2; die 376.92 x 188.46 um, 690
       rows, utilization 52.23%
     - 4 min
   * - placement
     - 16 chains, 118 clk_cfg and 34,013 clk_core flops
     - 5 min
   * - tree and schedule
     - clk_core register clock pins at SS mean 502.4 ps by estimate;
       largest offset error at the tree stage 39.8 ps (tags g_bank[1],
       -20.2 ps against -60)
     - 9 min
   * - clock repair
     - leaves split from 30 um: 526, 278 and 80; resistive leaves: 199, 4
       and 0; 3 registers moved off trunk nets; 13,948 hold buffers;
       clock_double rule on 944 trunk nets; setup +5.2 ps SS, +162.9 ps
       FF; hold +10.3 ps SS, +9.7 ps FF
     - 21 min
   * - global route and repair
     - no overflow (28.19% of capacity used, 1,815,317 um); 1,716 hold
       buffers in the functional view and 89 in the shift view; setup
       +5.6 ps SS, hold +16.6 ps SS and +10.0 ps FF; 58% utilization
     - 53 min
   * - detailed route
     - 0 violations, 0 antenna violations, 1,546,234 um, 1,638,558 vias;
       router 1 h 28 min, peak 29.7 GB
     - 1 h 35 min
   * - routed schedule
     - largest offset error 37.0 ps before extraction (tags g_bank[1],
       -17.0 ps against -60), 6 tap buffers to the RVT twin and 1 to the
       SLVT twin
     - 3 min
   * - threshold ECO
     - no cell to SLVT for setup, 12 drivers to SLVT for slew (2 pins
       still over 300 ps in the flow's report, worst 308.42 ps at
       ``u_spill.u_admission.push_data[353]``), 69 cells to RVT for hold;
       after it setup +6.5 ps SS, hold +14.5 ps SS, +3.0 ps FF, shift hold
       +9.5 ps SS, +3.0 ps FF
     - 4 min
   * - final and hand-off views
     - setup +6.5 ps SS, +225.5 ps FF; hold +14.5 ps SS, +3.0 ps FF;
       register clock pins' mean arrival 434.6, 334.0 and 276.2 ps at SS,
       TT and FF in the schedule views; views committed in commit e31a20a
     - 11 min

The initial detailed route left 47,802 violations (45,903 in the tenth
pass), and the router took 1 h 28 min against 1 h 43 min in the tenth
pass, which ran beside bench and mutant runs.

Sign-off run
============

``make signoff RECORD=1 THREADS=14`` on a clean checkout of commit e31a20a,
with the same build folder, from 04:20 to 06:32 on 2026-12-25. The
hand-off stage ran again (its views matched the committed ones: rebuilt
9 of 9), then the sign-off command ran every group, with ``make checks``
beside it. The command's last line::

  SIGNOFF FAIL farsund_sbm (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - groups
     - result
     - figures
   * - slack, corners, parasitics
     - pass (39, 11 and 3 items)
     - setup +6.5 ps SS, +163.7 ps TT, +231.0 ps FF; hold +14.5 ps SS,
       +9.1 ps TT, +3.0 ps FF; shift setup +6.38 ns SS, shift hold
       +10.2, +9.1 and +3.0 ps
   * - electrical
     - pass (13 items)
     - worst slew 308.42 ps at SS on
       ``u_spill.u_admission.push_data[353]/D`` (limit 320)
   * - clocks, sdc, constrained, exceptions
     - pass (13, 22, 19 and 3 items)
     - 17 exceptions, 547 excepted endpoints, 143,546 timed endpoints; the
       two modes' constraint audits ran one after the other on one thread
       and took 36 min (shift) and 37 min (functional), which sets the
       length of the run
   * - gatesim, equiv, bench, coverage, mutants
     - pass (24, 6, 17, 3 and 2 items)
     - mutant survivors 21 and 25, as in the document Verification
   * - lvs, routing, drc
     - pass (7, 6 and 3 items)
     - DRC on 145 of 722 windows: 52,681 markers in 16 rules that stock
       blocks break too, no other class
   * - power, grid, macros, placement, structure, size, crossings, rtl,
       design, lock, rebuilt, goals
     - pass
     - power 107.2 mW at TT (105.4 mW in the tenth pass); die 71,034 um2;
       121,668 synthesized cells
   * - ir
     - fail (1 of 2 items)
     - VDD 2.13% (14.9 mV at ``leaf_tap_223``, 51.678 22.41) against 2%;
       VSS 1.54% (10.8 mV) passes
   * - frozen, antenna, levels, faults, record
     - not applicable
     - no frozen table; the kit has no antenna rules; no hardened block; no
       fault listed; record wrote 18 figures to runs/signoff.csv

Static drop
===========

Sign-off's drop map (``ir/VDD.voltage.csv`` of the run), read in 20 um
squares, is under 11 mV everywhere but one spot. The worst points are the
M1 rails of three rows at y 22.14 to 22.68 um, where 17 BUFx12f clock tap
buffers (five ``gate_tap_*`` and twelve ``leaf_tap_*``) and the leaf buffer
``clkbuf_leaf_46_core_clk`` stand side by side from x 50.0 to 57.3 um, read
from the final database. The gate and leaf balance (``tap_pins`` in
``flow/skew_schedule.tcl``) put each new tap buffer 2 um east of the tap
that it joins, so buffers that join one tap start on one spot and
legalization sets them on the nearest free sites. The tenth pass had
1.68% and 1.53%; where its tap buffers stood was not read. Spreading tap
buffers that share a tap needs a new pass from the tree stage, which did
not fit in this session's time; it is the pending row farsund_sbm:ir.

The project's own checks
========================

``make signoff`` runs ``make checks`` on the same database beside the
sign-off command:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - reset X-state
     - pass: 1,071 samples, no unknown, 10 of 10 segments out
   * - clock report
     - fails: insertion 517.4 ps at SS at
       ``u_schedule.u_window.g_entry[28].deadline[14]`` (330.2 ps at FF),
       skew among unscheduled sinks 108.9 ps at SS and 76.0 ps at FF, two
       scheduled pins more than 20 ps from intent at SS (tags g_bank[1]
       -23.0 ps against -60, landing g_bank[0] high -127.9 ps against
       -100); pending row clock_insertion
   * - clock rule
     - pass, 944 nets
   * - hold buffers
     - pass, 5.24% (17,054, 1,243.24 of 23,706.98 um2)
   * - SLVT share
     - pass, 0.33% (506 of 151,165)
   * - scan shift
     - pass, 16 chains, 4 flops without scan
   * - shift exception
     - pass, 205 D pins from 71 flops
   * - hand-off views
     - pass, latency 401.7, 309.4 and 257.0 ps at SS, TT and FF at 34,015
       register clock pins, every port budget met

Clock-gate pins
===============

The sign-off command does not judge the clock-gate cells' clock pins, so
they were timed in an OpenSTA session of their own on this pass's final
database at TT, with the TT Liberty of every threshold group, the macros'
typical views, ``6_final.spef`` and the functional SDC with propagated
clocks (``openroad -exit -no_init -threads 1``, 2026-12-25)::

  set platform $::env(FLOW_HOME)/platforms/asap7
  set r build/flow/results
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach vt {LVT SLVT RVT} {
      read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*] 0]
    }
  }
  foreach macro {fakeregfile_128x64 fakeram7_64x256 fakeram_256x64 fakeram7_256x256} {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
  read_db $r/6_final.odb
  read_spef $r/6_final.spef
  read_sdc constraints/func.sdc
  set_propagated_clock [all_clocks]
  set n 0; set over 0; set worst 0; set wp ""
  foreach pin [get_pins -hier */CLK] {
    set inst [$pin instance]
    if {![string match ICG* [[$inst liberty_cell] name]]} continue
    set f [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    incr n
    if {$f > $worst} {set worst $f; set wp [get_full_name $pin]}
    if {$f > 55.0} {incr over}
  }
  puts [format "ICG clock pins %d, over 55 ps %d, worst %.1f ps at %s" $n $over $worst $wp]

It printed ``ICG clock pins 206, over 55 ps 11, worst 83.5 ps at
u_refetch.g_tracker[5].u_tracker.u_field_gate.u_icg/CLK``. The ninth pass
had 16 over 55 ps and a worst of 82.8 ps; the cause given there (the gate
balance's tap buffers drive 85 to 123 um of wire) was not checked again on
this pass. The script is not part of the flow or of ``make checks``, and
no bad input was tried on it.

Against the tenth pass
======================

The die is back at the outline of the RTL freeze. Setup at SS is 4.8 ps
better in the flow's final report (+6.5 against +1.7 ps), hold at FF the
same (+3.0 ps, the ECO's floor). The worst data pin's slew in the flow's
report fell from 319.26 to 308.42 ps. The tree is built on a die two rows
lower, with 3,000 more hold buffers (17,054 against 14,260, 5.24% against
4.42% of cell area) and a later mean arrival (434.6 against 411.5 ps at
SS in the schedule views). Insertion at SS is 517.4 ps (506.7 in the tenth
pass) and the SS skew 108.9 ps (111.6). Ten of the twelve scheduled pins
are within 20 ps of intent (seven in the tenth pass). Why the mean arrival
grew was not traced.

What is open
============

- Static drop on VDD: 2.13% against 2% at one row of clock tap buffers
  (section Static drop; pending row farsund_sbm:ir). The block is not
  signed off until a pass with those buffers spread passes the whole run.
- Clock insertion 517.4 ps, SS skew 108.9 ps and two scheduled pins off
  (pending row clock_insertion). Why the mean arrival grew against the
  tenth pass was not traced.
- Of the 17,054 hold buffers, 1,301 were not traced to a repair call's
  count in the logs.
- Clock-gate pins up to 83.5 ps at TT (section Clock-gate pins), which
  sign-off does not judge.
