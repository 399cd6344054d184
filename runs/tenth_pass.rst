================
Tenth full pass
================

The tenth complete run of the layout, the first on the RTL of commit
f4dcd00, with the flow of commit 205d809 (the flow files are unchanged up
to commit 423d020, at which the pass ran). The RTL change mends seven
faults that were found by driving the top-level ports. The pass reached
the GDS with setup and hold met, but its die came out larger than the
specification's die area, so a whole sign-off run could not pass and was
not made. The sign-off groups ran one by one instead.

RTL faults
==========

Each fault was reproduced at the ports of the RTL of commit 3ecbf71 by a
bench test that fails there and passes on the mended RTL (document
Verification). The cause and the mend of each:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - test, failure on 3ecbf71
     - cause
     - mend
   * - cfg_replay: CONTROL reads 1 after a 7-cycle core reset that starts
       at the write's acknowledge
     - the register port held its request level to the core until the host
       dropped ``cfg_req``, so the core served the request again when its
       reset ended
     - the level falls when the acknowledge is seen (``held_req`` is its own
       flop in ``sbm_cfg_port``)
   * - stray_b_early: the block is read 2,798 cycles before the B of its
       only write
     - a write counted as outstanding from the port stages, so a B that
       came while AW or W waited at the pins was taken as its response
     - writes are counted from the later of their AW and W handshakes at
       the pins (``sbm_axi_write``)
   * - stray_error: RESP_ERROR reads 4 after 3 stray B and 4 stray R, all
       SLVERR
     - only a matched B counted its error
     - every BRESP other than OKAY counts
   * - depart_starve: ``seg_in_hold[16]`` still high 40 cycles after the
       queue's last segment left, with 518 arrivals in its bank meanwhile
     - a departure took its bank only in a cycle without an arrival there
     - arrivals of the bank wait a cycle once the departure at the head of
       the FIFO has waited 32 cycles (``sbm_admission``); the bit now
       falls 35 cycles after the last segment leaves
   * - deadline_overdue: an overdue block still open 512 cycles after a
       segment with deadline 32,767 joined it
     - the far deadline passed the half range of the wrap-around compare
       and replaced the overdue one
     - an overdue block keeps its deadline (``sbm_queue_update``)
   * - window_free: the far block is fetched before the overdue one
     - the pick register held its first winner until a tracker took it
     - the register offers the latest winner every cycle, and an offered
       entry still blocks its queue (``sbm_window``)
   * - merge_repick: blocks leave as 1 2 3, the rule gives 1 3 2
     - the merge fixed its next block while segment out stalled
     - the next block gives way to a block that ranks ahead until it is
       the head (``sbm_merge``)

The bench with these tests and merge_age passes 17 of 17 items on the new
RTL. Coverage is 99.80% of lines and 99.50% of branches, and mutants 28 of
30 and 20 of 20 (``signoff run --only lock,design,bench,coverage`` and
``--only mutants``). The second survivor, in the merge's new replace term,
is argued in the document Verification.

Stages
======

The flow ran from synthesis on 8 threads, detailed routing on 14, from
20:03 to 23:17 on 2026-12-24 (``make handoff`` on a clean checkout of
commit 423d020).

.. list-table::
   :header-rows: 1

   * - stage
     - result
     - time
   * - synthesis and floorplan
     - 121,670 cells (120,662 on 3ecbf71); cells 20,214.0 um2; the
       floorplan sized the die from that area at 52%: 378.00 x 189.00 um,
       692 rows, utilization 51.93%
     - 4 min
   * - placement
     - 16 chains, 118 clk_cfg and 34,013 clk_core flops
     - 3 min
   * - tree and schedule
     - largest offset error at the tree stage 33.5 ps (tags g_bank[1])
     - 14 min
   * - clock repair
     - leaves split from 30 um: 515, 294 and 79; resistive leaves: 204, 4
       and 0; 3 registers moved off trunk nets; 12,134 hold buffers;
       clock_double rule on 998 trunk nets; setup +3.6 ps SS, +220.3 ps
       FF; hold +12.5 ps SS, +9.8 ps FF
     - 7 min
   * - global route and repair
     - no overflow (27.83% of capacity used); setup +6.3 ps SS, hold
       +13.5 ps SS and +10.0 ps FF; 57% utilization
     - 49 min
   * - detailed route
     - 0 violations, 0 antenna violations, 1,537,020 um, 1,617,837 vias;
       router 1 h 43 min, peak 29.0 GB
     - 1 h 50 min
   * - routed schedule
     - largest offset error 35.9 ps (landing g_bank[0] low, -135.9 ps
       against -100), 8 tap buffers to the RVT twin
     - 3 min
   * - threshold ECO
     - 41 cells to SLVT for setup, 7 drivers to SLVT for slew (3 pins
       still over 300 ps, worst 319.26 ps at
       ``u_spill.u_admission.push_data[386]``), 34 cells to RVT for hold;
       after it setup +1.7 ps SS, hold +9.4 ps SS, +3.0 ps FF, shift hold
       +10.0 ps
     - 4 min
   * - final and hand-off views
     - setup +1.7 ps SS, +231.2 ps FF; hold +10.0 ps SS, +3.0 ps FF;
       register clock pins at SS mean 264.2 ps in the views
     - 12 min

Detailed routing took 1 h 43 min against 65 min in the ninth pass. Bench,
coverage and mutant runs used up to five threads beside it for most of
that time, and the initial route left 45,903 violations (5,834, 3,311, 93,
11 and 10 after the next iterations, then 0). The share of each cause was
not measured.

Die area
========

``flow/floorplan.tcl`` sized the die from the synthesized cell area at
every run. The mended RTL is 45 um2 larger, which rounded up to two more
rows, and the die grew from 376.92 x 188.46 um (71,034 um2) to 378.00 x
189.00 um (71,442 um2). The specification's die area is at most
71,100 um2, so the sign-off goals group would fail on this database
whatever else passed. The floorplan now keeps the 690 rows of the RTL
freeze (commit 13d6411). ``make place floorplan-check`` on that commit gives
52.23% utilization at the floorplan, inside the floorplan check's 52 +/-
0.5%, and the check passes. The same flow then ran on in a scratch build
folder at low priority beside the sign-off groups, through global route:
setup +5.6 ps at SS and +201.5 ps at FF, hold +16.6 ps at SS and +10.0 ps
at FF. It was stopped there, before detailed routing, to keep memory for
the sign-off groups, so it is not a pass of its own.

Sign-off groups on this database
================================

The groups that the RTL or the netlist could change were run one by one on
the final database, each with its own ``--out``:

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - groups (``--only``)
     - result
     - figures
   * - slack, electrical, corners, parasitics
     - pass (39, 13, 11 and 3 items)
     - setup +1.7 ps SS, +145.9 ps TT, +224.7 ps FF; shift setup +6.44 ns
       SS; hold +10.0 ps SS, +5.2 ps TT, +3.0 ps FF (shift +2.6 ps FF);
       worst slew 319.26 ps at SS on
       ``u_spill.u_admission.push_data[386]/D`` (limit 320)
   * - clocks, sdc, constrained, exceptions
     - not finished
     - the shift view's constraint audit was still running after 37 min on
       one thread when the session's runs were stopped; the early run in CI
       passes sdc, constrained and exceptions on the placed database
   * - gatesim, equiv
     - pass (24 and 6 items)
     - every bench run on the synthesized and final netlists
   * - crossings, rtl, structure, size, placement, macros, grid, power, ir
     - pass
     - crossings 8 of 8 with ``held_req`` now a flop; 121,670 synthesized
       cells; power 105.4 mW at TT (104.0 mW in the ninth pass); IR 1.68%
       on VDD (11.7 mV) and 1.53% on VSS (10.7 mV)
   * - goals
     - fail
     - die_area_um2 71,442 against at most 71,100; the bench figures were
       not in this run, so their goals reported no figure
   * - frozen, antenna
     - not applicable
     - no frozen table; the kit has no antenna rules
   * - lvs, routing
     - pass (7 and 6 items)
     - 0 routing violations in sign-off's own count
   * - drc
     - pass (3 items)
     - 52,004 stock markers on 145 of 722 windows (default draw), no other
       class
   * - rebuilt, lock, levels, faults, record
     - not run
     - they belong to a whole run

The project's own checks (``make checks`` on the same database):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - reset X-state
     - pass
   * - clock report
     - fails: insertion 506.7 ps at SS at
       ``u_schedule.u_window.g_entry[11].deadline[9]`` (324.7 ps at FF),
       skew among unscheduled sinks 111.6 ps at SS and 79.1 ps at FF, five
       scheduled pins more than 20 ps from intent (pending row
       clock_insertion)
   * - clock rule
     - pass, 998 nets
   * - hold buffers
     - pass, 4.42% (14,260)
   * - SLVT share
     - pass, 0.36% (531 of 148,389)
   * - scan shift
     - pass, 16 chains, 4 flops without scan
   * - shift exception
     - pass, 205 D pins from 71 flops
   * - hand-off views
     - pass against the committed views (the built ones had been removed
       when the hand-off stage was stopped), latency 380.1, 294.4 and
       245.7 ps at SS, TT and FF

The clock got worse against the ninth pass (468.8 ps and 86.2 ps). The
latest pins are now registers of the refetch window's entries, whose clock
gates the window change leaves as they were; the cause was not traced on
this pass, since its die and tree are not the next pass's.

What is open
============

- The eleventh full pass with the held outline, then the whole
  ``make signoff RECORD=1``. The clocks, sdc, constrained and exceptions
  groups were not judged on the tenth pass.
- The slew margin: the worst data pin is at 319.26 ps at SS against the
  specification's 320 ps after the threshold ECO, on a net driven by an
  SLVT INVx1. Sign-off's electrical group gives its own figure above.
- Everything the ninth pass left open (pending row clock_insertion).
