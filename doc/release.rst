=======================
Farsund-SBM release 1.0
=======================

Release 1.0 is commit 31b32ce. It is the first hand-off of the block to chip
integration. **It is not signed off.** The whole sign-off run on this commit
ends SIGNOFF OPEN: 28 groups pass, and the clocks group is open on one
pending item. The run with the release bars, in which an open item fails,
ends SIGNOFF FAIL, on that item alone (29 groups pass there). The
project's own clock report fails as listed under Open.

The runs that made the figures
==============================

Every figure below comes from these runs on a clean checkout of commit
31b32ce, unless its line names another:

.. list-table::
   :header-rows: 1
   :widths: 40 22 38

   * - Run
     - Time
     - Verdict
   * - ``make signoff RECORD=1 THREADS=7``: hand-off views, every sign-off
     - 16:12 to 18:59 on 2026-12-23 (hand-off views 11 min, then sign-off
       and own checks side by side)
     - SIGNOFF OPEN (28 passed; open: clocks); own checks: clock report
       fails, the other seven pass; make exits non-zero for the clock report
   * - ``signoff run signoff/farsund_sbm.toml --release -j 7``, beside it
     - 17:04 to 19:42
     - SIGNOFF FAIL (29 passed; failed: clocks, on the slew item that the
       whole run lists as open; record 20 of 20 against runs/signoff.csv)
   * - ``signoff run ... --only drc --seed 2`` and ``--seed 3``, each with
       its own output folder
     - 18 and 27 min
     - drc passes in both

The build folder held the stages of the seventh full pass, whose inputs this
commit leaves unchanged (each stage compares the content of its inputs), so
``make signoff`` went from the final database to the hand-off views, the
sign-off command and the project's own checks. The seventh full pass built
those stages from the RTL of commit 3ecbf71 with the flow of commit 9c67202;
its record (runs, Seventh full pass) gives the flow's times and tool lines.
The sign-off figures written to ``runs/signoff.csv`` equal those of the
seventh pass's run, so the file is unchanged.

What passes
===========

Nothing is signed off: only SIGNOFF PASS signs off. These groups of the
sign-off command pass on this commit: lock, rebuilt, size, structure,
design, bench, placement, coverage, equiv, lvs, grid, gatesim, mutants, drc,
crossings, power, parasitics, electrical, slack, corners, rtl, ir,
exceptions, constrained, sdc, macros, routing and goals. frozen, antenna,
levels, faults and record have nothing to judge in that run (antenna: the
kit has no antenna rules; record: the run wrote its figures). In the run
with the release bars, record passes 20 of 20 against the written file.

The project's own checks on the final database (document Own checks): the
four-state reset check, the clock rule (717 clock nets above the leaves,
none without the rule), the hold-buffer share, the threshold share, the scan
shift, the shift exception (206 D pins from 71 launching flops) and the
hand-off view check pass. The clock report fails, as listed under Open.

Open
====

Each open item is a row of ``signoff/pending`` with its figure, what limits
it and the attempts made.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Item
     - Figure
     - What limits it
   * - clock-pin slew at TT (sign-off clocks, both modes)
     - 62.7 ps on 8 of 34,050 pins, limit 60
     - One leaf, ``clknet_leaf_5_core_clk_regs`` (BUFx12f, 41 sinks), is
       wired on M2 and M3 only (55.4 um); its near pins see 28 ps, its far
       ones 63 ps. The flow splits leaves by distance, and these sinks lie
       within 16 um. Attempts: leaves split at 40 um, split from 30 um, and
       the designed trunk of the record Clock trunk study (not in the flow).
   * - clock insertion at SS (own clock report)
     - 468.8 ps, limit 350
     - Worst sink ``u_seg_out.skid_data[34]``, late arrival at SS, stage by
       stage: clk_core pin 51.9, root mux 40.6, four delay buffers that the
       tree builder put between the root mux and the register tree 118.8,
       register tree root and trunk 57.9, gate tap 24.9, the clock gate
       ``u_seg_out.u_skid_gate`` 41.3, gated subtree 77.8, leaf buffer 49.0,
       leaf wire 6.5 ps. Four approaches are in the records Clock tree
       experiments, Clock insertion study and Clock trunk study and the
       seven full passes; the designed trunk reached 312.9 ps by estimate on
       the tree but does not yet hold its macro offsets or hold after clock
       repair.
   * - skew among unscheduled sinks (own clock report)
     - 88.8 ps at SS, limit 80; 67.2 ps at FF
     - the same tree
   * - scheduled offsets (own clock report)
     - 3 of 12 pins more than 20 ps early at SS
     - landing ``g_bank[0].u_high`` -129.8, regfile ``g_bank[1]`` read
       -127.2 (both against -100) and tag ``g_bank[1]`` -83.2 ps (against
       -60). Routing put them 32 to 38 ps early, and the schedule stage's
       threshold twin moves a tap only 8 to 9 ps; a resized tap needs the
       ECO route that the flow leaves off.

DRC windows
===========

The sign-off deck judges 145 of the die's 722 windows, drawn again for each
seed, on the same GDS. Markers of the rules that stock blocks break too are
counted and not judged.

.. list-table::
   :header-rows: 1

   * - Draw
     - Windows judged
     - Markers in stock rules
     - Verdict
   * - default (the whole run)
     - 145 of 722
     - 51,343 in 16 rules
     - pass
   * - ``--seed 2``
     - 145 of 722
     - 50,650 in 17 rules
     - pass
   * - ``--seed 3``
     - 145 of 722
     - 51,446 in 18 rules
     - pass

Three draws of 145 windows cover at most 435 of the 722 windows; the rest
have not been judged.

Views and their sums
====================

``make handoff`` builds the views from the final database into
``build/handoff/`` (document Integration notes, section Hand-off views). The
small views are committed under ``handoff/``, and the group rebuilt holds
each equal to the one just built (9 of 9 pass in the run above). GDS,
netlist and SPEF stay built; their sums are of the files in
``build/handoff/`` of that run.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - View
     - sha256
   * - ``6_final.gds`` (built)
     - ``297e372f72a7c22169837b9edef302b60823e9e8370d594e134c3b9ef58ae2fe``
   * - ``6_final.v`` (built)
     - ``a3182ba2d9839a01f862822862f6aabefacaf73798173a8896eae377cd69d59b``
   * - ``6_final.spef`` (built)
     - ``bf59d7503e16d9c1d406ea8035327145bf1e1b887ad47f805029dcd12a59111f``
   * - ``farsund_sbm.lef``
     - ``d344c10e0defff4cdcd4f571d4449bc1153b57904ae1bcfc8c44eabd649ce803``
   * - ``farsund_sbm_SS.lib``
     - ``8a4e885edfeed622bf580b6e84d688945e396fcbb25d6581ff151010a3259434``
   * - ``farsund_sbm_TT.lib``
     - ``182e44b63917c0beaaf30740e099223a8b17618e486585c90f39ad424cac6ac8``
   * - ``farsund_sbm_FF.lib``
     - ``33320e0c9e3b1b2d93ebab92b3135f68c1c0b8a75ad06eeb926f60945fdacbe7``
   * - ``farsund_sbm_func.sdc``
     - ``ae35890b99d9e7662885bfa125f89a72a882ff5ced51ba802dba17f0d4df4fda``
   * - ``farsund_sbm_shift.sdc``
     - ``24d73088e29a6327b0de0e2495158e20fcecd75f56757289ff736e3ee898165a``
   * - ``farsund_sbm_schedule_SS.csv``
     - ``4db1a3b968f782e0cd69ae95d411395f5dc81e9fafdef6b836b14c1d241df2ad``
   * - ``farsund_sbm_schedule_TT.csv``
     - ``be8963927afb64aef9ad6a8a34b25c1b47e7451d1632a41f40fe62f3404d772b``
   * - ``farsund_sbm_schedule_FF.csv``
     - ``35a14a979f79b2d9cab7201937637bf5446139b2188fd55143053f6c10e7dfba``

Figures
=======

Timing, from the sign-off command (TNS is 0 in every mode and corner):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS
     - Hold WNS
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

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Figure
     - Value
   * - clock insertion (own clock report, extracted parasitics)
     - 468.8 ps at SS, 304.3 ps at FF
   * - skew among unscheduled sinks
     - 88.8 ps at SS, 67.2 ps at FF
   * - scheduled offsets
     - 9 of 12 within 20 ps at SS; all twelve at each corner in the
       schedule views
   * - Liberty clk_core latency (mean register arrival)
     - 357.8 ps SS, 278.2 ps TT, 233.6 ps FF (view check)
   * - clock-pin slew at TT
     - 62.7 ps on 8 of 34,050 pins (limit 60)
   * - port skew, clk_core
     - 42.2 ps at SS (limit 53.3), 31.2 ps TT, 24.5 ps FF
   * - static IR drop
     - 1.66% on VDD (11.6 mV at the regfile
       ``u_spill.u_admission.g_bank[0]``, 5.26 um, 75.6 um); 1.52% on VSS
       (10.6 mV at ``g_bank[1]``, 5.26 um, 112.8 um)
   * - power at TT, workload run
     - 103.1 mW
   * - hold buffers
     - 4.83% of standard-cell area (15,434 cells, 1,125.14 of
       23,298.97 um2)
   * - SLVT share
     - 0.32% (469 of 147,712 standard cells)
   * - routing
     - 0 violations, 0 opens, 0 shorts, nothing above M7 but the grid
   * - DRC
     - pass, see DRC windows
   * - LVS
     - 7 of 7 (the kit has no LVS deck: metal and vias are traced to the
       cells' pins, no device is extracted)
   * - die and utilization
     - 376.92 x 188.46 um (71,034 um2, goal at most 71,100); 57% of the
       core after fill and repair (seventh pass record), 52.07% at the
       floorplan
   * - function
     - bench 17 of 17; gate-level simulation 24 of 24 on both netlists;
       mutants 29 of 30 and 20 of 20; coverage 99.79% of lines, 99.74% of
       branches
   * - scan
     - 16 chains (117, 14 of 2,262, one of 2,261 flops), all shift on the
       final netlist
