====
Runs
====

Every run that decided something has a record in this folder. Slack is in
picoseconds at the slow corner (SS, 0.63 V, 100 C) in the functional mode,
with placement parasitics and ideal clocks until the tree is built. Area is
standard-cell area in um2 without macros.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - first synthesis
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 17,257
     - First synthesis
   * - timing-driven placement
     - global placement, stopped
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Trial placement
   * - trial placement
     - placement and repair
     - +9.5
     - 0
     - not run
     - not run
     - not run
     - 21,253
     - Trial placement
   * - clock tree, stock clustering
     - clock tree, stopped in hold repair
     - -182.1
     - -7,489
     - -112.6 (SS), -87.1 (FF)
     - not run
     - not run
     - n/a
     - Clock tree
   * - clock tree, gates balanced
     - clock tree and repair
     - +10.9
     - 0
     - -68.3 (SS), -61.5 (FF)
     - not run
     - not run
     - 24,018
     - Clock tree
   * - global route
     - global route, stopped in overflow iterations
     - n/a
     - n/a
     - n/a
     - 78 (scratch run)
     - not run
     - 24,018
     - Global route
   * - global route, lighter adjustments
     - global route, running
     - n/a
     - n/a
     - n/a
     - 23 (scratch run)
     - not run
     - 24,018
     - Global route
   * - first clock tree
     - clock tree with repair at SS and FF
     - +10.9
     - 0
     - -61.5 at FF
     - not run
     - not run
     - not measured
     - Clock tree, Hold repair on scan links
   * - second synthesis and placement
     - placement and repair (RTL of commit 0431464)
     - +4.5
     - 0
     - not run
     - not run
     - not run
     - not measured
     - Clock tree (second tree)
   * - second tree, chains by clock leaf
     - clock tree with repair at SS and FF
     - +10.7
     - 0
     - +11.1 (SS), +7.2 (FF)
     - not run
     - not run
     - 22,774
     - Clock tree (second tree)
   * - global route, second tree
     - global route with repair
     - +5.2
     - 0
     - +21.4 (SS), +10.0 (FF)
     - 0
     - not run
     - not measured
     - Global route (second tree)
   * - clock tree experiments
     - eight tree builds from the second tree's placement (scratch)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Clock tree experiments
   * - first full pass
     - final database and GDS (two-cut stacks, double-spacing clock rule)
     - +9.2
     - 0
     - -13.1 (SS), -6.0 (FF)
     - 0
     - 0 after detailed route
     - not measured
     - First full pass
   * - second full pass
     - final database and GDS (RTL of commit 3a9dda1, shift hold pass at
       global route)
     - -0.2
     - -0.2
     - -13.4 (SS), -6.8 (FF)
     - 0
     - 0 after detailed route
     - 22,781
     - Second full pass
   * - third full pass
     - final database and GDS (RTL of commit 3ecbf71, shift view at global
       route; the buffer ECO stopped and left out); whole sign-off run
     - +2.8
     - 0
     - -2.7 (SS), -10.4 (FF), signoff
     - 0
     - 0 after detailed route; DRC passes on 145 of 722 windows
     - 22,945
     - Third full pass
   * - threshold ECO
     - the third pass's routed database, 426 cells to RVT, final database
       and GDS
     - +2.8
     - 0
     - func met; shift -4.4 (SS), signoff
     - 0
     - no wire changed
     - 22,945
     - Threshold ECO
   * - fourth full pass
     - final database and GDS (RTL of commit 3ecbf71, new power grid,
       split clock leaves, threshold ECO in the chain); partial sign-off
       runs
     - +8.4
     - 0
     - +10.0 (SS), +3.4 (FF), signoff; shift +8.7 (SS), +2.8 (FF)
     - 0
     - 0 after detailed route; DRC passes on 145 of 722 windows
     - 22,786
     - Fourth full pass
   * - clock insertion study
     - six tree builds from the fifth pass's placement (scratch), best
       418.0 ps of insertion at SS by estimate
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Clock insertion study
   * - fifth full pass
     - final database and GDS (RTL of commit 3ecbf71, macro grids 1 um
       from the macros, clock leaves split at 40 um); whole sign-off run
     - +3.3
     - 0
     - +20.1 (SS), +3.0 (FF), signoff; shift -0.9 (FF) on one endpoint
     - 0
     - 0 after detailed route; DRC passes on 145 of 722 windows
     - 22,927
     - Fifth full pass
   * - sixth full pass
     - final database and GDS (RTL of commit 3ecbf71, more scan-input
       shift hold margin at global route, SLVT drivers for slew in the
       threshold ECO); whole sign-off run
     - +11.4
     - 0
     - +19.8 (SS), +3.0 (FF), signoff; shift +4.0 (SS), +3.0 (FF)
     - 0
     - 0 after detailed route; DRC passes on 145 of 722 windows
     - 22,927
     - Sixth full pass
   * - clock cells on rail ends and leaves
     - three builds of the clock stages from the fifth pass's placement
       (scratch); build A through global route, its detailed route
       stopped by the out-of-memory killer
     - +5.7 (build A, global route)
     - 0
     - +12.3 (SS), +10.0 (FF)
     - 0
     - not reached
     - n/a
     - Clock cells on rail ends and leaves
   * - clock trunk study
     - eight builds of a designed tree at the tree stage from the fifth
       pass's placement (scratch); clock repair once, on build 6
     - +14.3 (build 6, clock repair)
     - 0
     - -7.5 (SS), -60.7 (FF), build 6 after clock repair
     - n/a
     - not reached
     - n/a
     - Clock trunk study
   * - seventh full pass
     - final database and GDS (RTL of commit 3ecbf71, rail-end feeds,
       clock cells off rail ends, leaves split from 30 um, schedule stage
       on the routed database); whole sign-off run
     - +20.7 (flow's final report)
     - 0
     - +16.7 (SS), +3.0 (FF), flow's final report
     - 0
     - 0 after detailed route
     - see Seventh full pass
     - Seventh full pass
   * - release 1.0 sign-off (commit 31b32ce)
     - hand-off views from the seventh pass's final database; whole
       sign-off run, the run with the release bars beside it, and two more
       DRC draws (``--seed 2``, ``--seed 3``)
     - +20.7 (signoff)
     - 0
     - +19.2 (SS), +3.0 (FF), signoff; shift +13.1 (SS), +3.0 (FF)
     - 0
     - 0 routing violations; DRC passes on three draws of 145 of 722
       windows (51,343, 50,650 and 51,446 stock markers)
     - 23,299
     - document Release 1.0
   * - eighth full pass
     - final database and GDS (RTL of commit 3ecbf71, flow of commit
       8e6c0da: compact leaves split by estimated wire resistance),
       hand-off views (commit 47b4833); whole sign-off run
     - +16.1 (signoff)
     - 0
     - +10.3 (SS), +3.1 (FF), signoff, both modes
     - 0
     - 0 routing violations; DRC passes on 145 of 722 windows (51,537
       stock markers)
     - 23,296
     - Eighth full pass
   * - ninth full pass
     - final database and GDS (flow of commit c0a334b: registers moved off
       trunk nets), hand-off views (commit b73d62e); whole sign-off run
       SIGNOFF FAIL on electrical alone; ECO change (commit 8e4eadd) and
       ``--only electrical,slack`` pass
     - +16.4 (signoff)
     - 0
     - +14.6 (SS), +3.0 (FF), signoff, both modes
     - 0
     - 0 routing violations; DRC passes on 145 of 722 windows (51,868
       stock markers)
     - 23,315
     - Ninth full pass
   * - tenth full pass, RTL of f4dcd00
     - GDS and hand-off views; sign-off groups one by one: all pass but
       goals (die 71,442 um2 over 71,100, from a die sized by area); no
       whole run
     - +1.7 (signoff)
     - 0
     - +10.0 (SS), +3.0 (FF), signoff
     - 0
     - 0 routing violations; DRC passes on 145 of 722 windows (52,004
       stock markers), run on its own
     - 23,500
     - Tenth full pass
   * - eleventh full pass, RTL of f4dcd00, held outline
     - final database and GDS (flow of commit c597be5, floorplan holding
       690 rows), hand-off views (commit e31a20a); whole sign-off run
       SIGNOFF FAIL on ir alone (VDD 2.13% at one row of clock tap
       buffers)
     - +6.5 (signoff)
     - 0
     - +14.5 (SS), +3.0 (FF), signoff, both modes
     - 0
     - 0 routing violations; DRC passes on 145 of 722 windows (52,681
       stock markers)
     - 23,707
     - Eleventh full pass
   * - twelfth full pass, RTL of 2613219, tap buffers on spots of their own
     - final database and GDS (flow of commit cc3c0cb), hand-off views
       (commit 2482af9); whole sign-off run SIGNOFF OPEN on electrical
       alone (three pins over 320 ps of slew); ir passes again (VDD 1.68%)
     - +1.4 (signoff)
     - 0
     - +9.9 (SS), +3.0 (FF), signoff, both modes
     - 0
     - 0 routing violations; DRC passes on 145 of 722 windows (52,933
       stock markers)
     - 23,617
     - Twelfth full pass
   * - thirteenth full pass, SLVT clock path, leaf trim
     - routed database (flow of commit c64c03b to commit 4cb74e9); the
       routed schedule stage's detailed route has not ended, so no final
       database, views or sign-off run
     - +5.4 (global route)
     - 0
     - +10.3 (SS), +10.0 (FF), global route
     - 0
     - 0 routing violations in the route stage
     - not measured
     - Thirteenth full pass
