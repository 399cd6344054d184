# Farsund-SBM

Farsund-SBM is the host-memory spillover buffer manager of one 400 Gb/s port
of a 2x400 Gb/s DPU. It sits between the packet buffer and egress. While
packet memory is under pressure it gathers lossless 64-byte segments into
2 KB blocks in DRAM over AXI4, fetches them back by deadline, and merges them
with the segments that stayed on chip so that every queue leaves in order.
It is one flat ASAP7 block at 937.5 MHz with ten SRAM macros.

![routed block](runs/6_final.png)

The picture shows the final database of the twelfth full pass (`make
final`): the four landing macros flush with the south and east edges, the
staging and tag macros stacked in the middle of the south edge, the two
regfiles on the west edge, the M8 and M9 mesh of the power grid over
everything, and the segment pins along the north edge.

Three more pictures show the same pass at earlier stages. They are generated
by `flow/image.tcl` from the databases named below, written to
build/flow/reports/ by the make targets, and copied to runs/.

| picture | target | database | contents |
| --- | --- | --- | --- |
| runs/3_place.png | `make place-image` | 3_place.odb | Placement density in 5 um squares, macros and the pin markers. The power grid is hidden, and macros count as fully placed. |
| runs/4_cts.png | `make cts-image` | 4_cts.odb | Clock nets, drawn as lines from each driver to its sinks, over the macro outlines. Trunk nets are orange, leaf nets dark green, nets to macro clock pins pink and the two root nets turquoise. |
| runs/5_1_grt.png | `make grt-image` | 5_1_grt.odb | Global route congestion per gcell (usage over capacity, all layers), as the router left it in the database. Gcells under 70% are left blank. |

## Targets and results

Release 1.0 is commit 31b32ce (document Release 1.0), with the seventh full
pass's database and views. The figures below come from the twelfth full
pass (record Twelfth full pass) on the RTL of commit 2613219 and the flow
of commit cc3c0cb, followed by the whole sign-off run, `make signoff
RECORD=1 THREADS=14` on a clean checkout of commit 2482af9, which holds
that pass's hand-off views. It ends SIGNOFF OPEN: static drop passes again
(VDD 1.68%), and electrical is open on its pending row, three pins over the
320 ps slew limit (360.18 ps at SS). The project's clock report fails as
its pending row clock_insertion says. The block is not signed off.
"Twelfth pass" in the last column is that run: the sign-off command's
groups and `make checks` beside it on the same database.

| target | limit | measured | run |
|---|---|---|---|
| clock, functional mode | 937.5 MHz (1.0667 ns) at SS | met: setup +1.4 ps at SS, +156.6 ps at TT, +223.8 ps at FF; met in both modes at every corner, TNS 0 (signoff slack 39 of 39) | Twelfth pass |
| hold | closed at SS and FF | met: +9.9 ps SS, +7.3 ps TT, +3.0 ps FF in the functional mode; +9.9, +7.3 and +3.0 ps in shift | Twelfth pass |
| segment port budgets | 427 ps in and out | in the SDC from the mean clock arrival; early sign-off passes | Trial placement |
| AXI port budgets | 533 ps in and out | as above | Trial placement |
| register port | 4 ns in and out on clk_cfg | as above | Trial placement |
| outline | 2:1 at 52% starting utilization, die area at most 71,100 um2 | met: 376.92 x 188.46 um (71,034 um2), 52.20% at the floorplan, the 690 rows of the RTL freeze; floorplan check passes | Twelfth pass |
| pins | north in fabric order on M5 and M7, register and scan south | 2,455 north pins in order; floorplan check passes | Second full pass (CI) |
| clock insertion at SS | 350 ps or less | not met: 508.3 ps with extracted parasitics (517.4 ps in the eleventh pass, 468.8 ps in the ninth); the tree builder's delay buffers, four of them on the worst sink, make the difference to the ninth pass (record Twelfth full pass, section Clock insertion and skew); four approaches have missed it, the latest a designed trunk at 312.9 ps by estimate on the tree that does not yet hold through clock repair (records Clock tree experiments, Clock insertion study, Clock trunk study) | Twelfth pass |
| skew, unscheduled endpoints | 80 ps or less | not met at SS: 106.5 ps at SS, 74.8 ps at FF (108.9 and 76.0 ps in the eleventh pass, 86.2 and 64.9 ps in the ninth) | Twelfth pass |
| clock-pin slew | 60 ps at TT (the kit's bar in sign-off) | met: signoff clocks 13 of 13. Clock-gate pins, which sign-off does not judge, reach 70.0 ps at TT (6 of 206 over 55 ps; record Twelfth full pass, section Clock-gate pins) | Twelfth pass |
| scheduled offsets | within +/-110 ps, achieved within 20 ps | 10 of 12 within 20 ps at SS after the routed schedule stage; admission g_bank[0] rclk -140.9 ps and staging g_half[0] -136.6 ps against -100 (document Skew schedule) | Twelfth pass |
| hold buffers | under 10% of cell area | 4.82% (15,605 buffers, 1,137.60 of 23,616.73 um2) | Twelfth pass |
| SLVT share | 28% of cells at most | 0.35% (525 of 149,208 cells) | Twelfth pass |
| slew | 320 ps | not met: signoff electrical 11 of 13, three pins over at SS in both modes, worst 360.18 ps at `u_refetch.u_merge.out_data[314]/D` behind an SLVT AO21x1 (pending row farsund_sbm:electrical) | Twelfth pass |
| scan | every flop on a chain but the reset synchronizers; chains shift | 4 flops without scan, all synchronizer first stages; all 16 chains shift on the final database | Twelfth pass |
| shift-mode exception | proved pin by pin | 205 D pins from 71 launching flops, each a scan flop loading SI in shift | Twelfth pass (`make check-shift`) |
| detailed route | no violations | 0, no antenna violation in the router; signoff routing passes (6 of 6) | Twelfth pass |
| LVS | no class beyond a stock block's | passes, 7 of 7 (metal and vias traced to the cells' pins; the kit has no LVS deck) | Twelfth pass |
| DRC | no class beyond a stock block's | passes on 145 of 722 windows: 52,933 stock markers in 17 rules, no other class (default draw); release 1.0 passed on three draws (51,343, 50,650 and 51,446 markers) | Twelfth pass |
| static IR drop | 2% per rail | met: VDD 1.68% (11.7 mV), VSS 1.53% (10.7 mV); signoff ir 2 of 2 | Twelfth pass |
| constraints audit | no easier than the specification, nothing unconstrained, every exception real and reasoned | met: signoff sdc 22 of 22, constrained 19 of 19 and exceptions 3 of 3 (17 exceptions, 547 excepted endpoints) on the final database | Twelfth pass |
| merge_pct | at least 99.0 | 100.00 | bench, test=workload |
| spill_pct | at least 49.5 | 50.00 | bench, test=workload |
| refetch | 95% of min(TRACKERS x 32.768, 480) Gb/s | 269.8 Gb/s, 102.9% of 262.1 | bench, test=workload |
| admission rate | one segment a cycle on chip | 1,489 of 1,500 cycles for one queue, 1,500 of 1,500 for two | bench, one_queue run |
| hold bit after the last departure | within 48 cycles of the merge's output registers (interface specification) | 35 cycles after the last segment leaves segment out, under an arrival every cycle in the queue's bank | bench, depart_starve test |
| mutants | 85% of 30, 70% of 20 in control logic | 28 of 30, 20 of 20 (survivors 21 and 25, argued in the document Verification); the whole run's mutants group passes 2 of 2 with the same two survivors | Twelfth pass |
| coverage | 90% of lines and of branches | the whole run's coverage group passes 3 of 3 | Twelfth pass |
| gate-level simulation | every run on both netlists | 24 of 24 on the synthesized and final netlists; equivalence 6 of 6 | Twelfth pass |
| size | about 121,000 synthesized cells and about 145,000 placed at TRACKERS 8 (the first estimate of about 50,000 instances is superseded, see Status) | 121,185 synthesized cells; 149,208 standard cells in the final database | Twelfth pass |

## RTL freeze

The RTL was frozen at commit 0431464 for the first full pass. Two changes
followed, each for a reason that a run gave:

| commit | change | reason |
|---|---|---|
| 9804aca | the root clock muxes are kit cells (INVx2 and AO22x2) | first full pass, electrical: the synthesized muxes shared their select logic in generic gates, whose nets reached 584 ps of slew |
| 3a9dda1 | admission takes one queue's on-chip segments every cycle | bench measurement, then the admission rate phase of the one_queue run: 1,000 of 1,500 cycles accepted (document Verification, section Admission rate) |

The second full pass builds the RTL of commit 3a9dda1. Its gate-level
simulation had already shown one more fault on netlists of that pass, so a
third change followed while it ran:

| commit | change | reason |
|---|---|---|
| 3ecbf71 | a tracker counts R beats only once its AR has been accepted at the pins | gatesim, registers run (seed 4), final netlist of the first full pass: a stray R beat on the ID of an AR still waiting at the pins was delivered as segment data; the bench now aims such beats and fails on the earlier RTL (document Verification, section Weaknesses) |

The third to ninth full passes build the RTL of commit 3ecbf71. Seven
faults were then found by driving the top-level ports, and one change mends
them together:

| commit | change | reason |
|---|---|---|
| f4dcd00 | the register request to the core falls at the acknowledge; a write is outstanding from its AW and W handshakes at the pins; every BRESP error counts, stray or not; a departure queued 32 cycles takes its bank from arrivals; an overdue open block keeps its deadline; the window offers its latest winner until a tracker takes it; the merge's next block gives way to a block that ranks ahead until it is the head | bench runs written for each case (cfg_replay, stray_b_early, stray_error, depart_starve, deadline_overdue, window_free, merge_repick), each failing on the RTL of 3ecbf71 (document Verification) |

The tenth and eleventh full passes build the RTL of commit f4dcd00. One
case of the first fault was left, a read rather than a write, and its
change is the last:

| commit | change | reason |
|---|---|---|
| 2613219 | the register port loads the read word, and raises `cfg_ack`, one clk_cfg cycle after it sees the acknowledge | a core reset just after a read's serve let the core serve the read again 0.03 to 0.5 ns before clk_cfg loaded the word, inside the read-data exception's one clk_core period; the own check `check-cfg-crossing` fails on the RTL of f4dcd00 in 152 of 960 cases (document Own checks) |

The RTL (rtl/ and models/) is frozen at commit 2613219, which the twelfth
full pass builds. Later RTL changes need a reason from a report, a review or
a failing test.

## Status

Every unit is written at full size, and the bench passes its twelve runs.
The flow has run twelve times from synthesis to the GDS (records First to
Twelfth full pass); the thirteenth run, with the SLVT clock path, reached
the routed schedule stage (record Thirteenth full pass). Release 1.0 (commit 31b32ce, document Release 1.0)
hands off the seventh pass's final database with its views. The RTL of
commit f4dcd00 mends seven faults found at the ports, commit 2613219 the
last case of the first of them, and the twelfth pass lays it out in the
outline of the RTL freeze; the hand-off views in handoff/ are that pass's.
Its whole sign-off run ends SIGNOFF OPEN: 28 groups pass, and
electrical is open on its pending row. The block is not signed off. What is
open:

- slew, three pins over 320 ps at SS (worst 360.18 ps) behind logic
  drivers that the threshold ECO cannot strengthen (pending row
  farsund_sbm:electrical; record Twelfth full pass, section Slew). Since
  commit 97de479 the routed schedule stage gives such drivers the next
  drive strength, and since commit 4cb74e9 it then routes the whole
  design again from its guides. It has not yet given a database: on the
  thirteenth pass it chose 10 drivers, and its route of their nets alone
  stopped with DRT-1231 on an untouched register (record Thirteenth full
  pass);
- clock insertion, 508.3 ps against 350 ps, with the skew among
  unscheduled sinks at 106.5 ps at SS (limit 80) and two scheduled pins
  more than 20 ps from intent after the routed schedule stage (the
  project's clock report, pending row clock_insertion). Since commit
  c64c03b the clock path is SLVT, and since commit 0056228 the routed
  schedule stage makes early leaves later by threshold twins. On the
  thirteenth pass the clock report read 463.1 ps of insertion and 70.2 ps
  of skew at SS on the clock stage's estimate (531.2 and 91.3 ps on the
  twelfth), and on the routed database, after the leaf trim, the
  register clock pins lay between 368.5 and 438.2 ps at SS, with two
  scheduled pins 20.7 and 26.9 ps late; the final extraction of that
  pass is still to come (record Thirteenth full pass);
- clock-gate pins up to 70.0 ps of slew at TT (6 of 206 over 55 ps); the
  ninth pass traced such pins to long wires from the gate balance's tap
  buffers, which was not checked again on this pass, and sign-off does not
  judge them (record Twelfth full pass, section Clock-gate pins).

signoff/pending lists every open item with its figure, what limits it and
the attempts made. The run with the release bars, in which an open item
fails, ends as the release notes give it.

The clock tree misses its insertion target because the tree builder delays
the earlier subtrees with delay buffers to match the latest one as it
times it, and because the far corner lies 376 um from the clk_core pin at
the middle of the north edge. On the twelfth pass's worst sink the late
arrival at SS includes 129.4 ps in four delay buffers of the tree builder
and 27.4 ps in a clock gate (record Twelfth full pass, section Clock
insertion and skew). A designed H-tree trunk with the gates copied to their leaf clusters
and SLVT clock cells reached 312.9 ps at the tree stage by estimate, but
its macro offsets and hold after clock repair are not yet closed, so it is
not in the flow; its branch clock-trunk is not in this repository's
history any more, and the record describes it (record Clock trunk
study). The clock rule keeps double spacing at the default width, because
the first detailed route could not clear the shapes of the double-width
version (specification, section Clock tree and skew schedule).

The design is more than twice the planned size, because the architecture's
512-bit storage (landing write queues, port register slices, staging
sideband, merge read queue) needs about 34,000 flops. The outline was derived
from the synthesized area, not from the first estimate.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; `farsund_sbm` is the top |
| models/ | behavioural models of the four SRAM macros and of the kit cells that the RTL instantiates |
| tb/ | self-checking top-level testbench with an AXI DRAM model |
| model/ | Python reference model and the Murphi protocol models |
| constraints/ | SDC for the functional and scan shift modes |
| flow/ | synthesis settings, floorplan, pins, macros, power grid, scan and placement scripts |
| scripts/ | the project's own checks of targets that the sign-off command does not measure |
| signoff/ | sign-off configuration, the locked limits and the pending list |
| doc/ | specification, interface, integration notes, design review, models and checks |
| runs/ | run table, run records and layout pictures |
| tests/ | inputs of the project's own checks (cases/) |
| handoff/ | the committed hand-off views of the release: LEF, Liberty at SS, TT and FF, SDC of both modes, skew schedule at each corner |

## Tools

The project needs the installed `signoff` command (its sign-off), Yosys with
read_slang, OpenROAD, OpenROAD-flow-scripts with the ASAP7 platform in
`$FLOW_HOME`, Verilator, Icarus Verilog and KLayout. `make model` also needs
rumur (Debian package `rumur`).

## Commands

| command | what it does |
|---|---|
| `make -j2 ci` | the test command: RTL, bench, mutants and coverage through `signoff`, the register port crossing check on RTL with its bad input, beside the flow through placement, `signoff run --early` on the placed database, and the floorplan check |
| `make bench` | `signoff run signoff/farsund_sbm.toml --only lock,design,bench` |
| `make place` | synthesis, floorplan, power grid and placement into build/flow/ |
| `make tree` | the clock tree of SLVT buffers behind SLVT clock gates and root muxes, and the skew schedule, with clock cells kept off the rail ends at macro halos and every tap buffer on a spot of its own near its tap (`4_2_schedule.odb`) |
| `make cts` | leaves split from 30 um on and where their wire at M2's resistance would pass 36 ps of clock-pin slew at SS, registers that the tree builder left on trunk nets moved to the nearest leaf of their net, leaf balance (ungated leaves and leaves inside the gated subtrees), scan chains laid again by clock leaf, repair at SS and FF (`4_cts.odb`) |
| `make grt`, `make route`, `make final` | global route and repair (functional view, then the shift view), detailed route, then (after `make eco`) fill, parasitics and GDS (`6_final.odb`, `6_final.gds`) |
| `make schedule` | on the extracted routed database: every register leaf whose earliest clock pin sits more than 60 ps before the tree's latest steps its buffers to slower threshold twins (no wire changes); each scheduled macro clock pin more than 10 ps from intent at SS gets the threshold twin or other size of its tap buffer that brings it nearest; every logic cell that drives a pin over 300 ps of slew at SS gets the next drive strength; resized cells are placed with every other cell locked, and the whole design is routed again from its guides (`5_2_schedule.odb`, figures in `build/flow/reports/5_2_schedule.txt`; document Skew schedule) |
| `make eco` | the timing ECO on the extracted routed database: cells on failing paths move to their threshold twins (RVT for hold, SLVT for setup and for the drivers of nets over 300 ps of slew), which the kit draws alike, so nothing is routed again (`5_3_eco.odb`, figures in `build/flow/reports/5_3_eco.txt`); the final stage reads its database |
| `make handoff` | the hand-off views in `build/handoff/`: GDS, LEF abstract, Liberty at SS, TT and FF (one session per corner), netlist, SPEF, the SDC of both modes and the skew schedule with achieved offsets at each corner; the small ones are committed in handoff/ and sign-off holds them equal to the built ones |
| `make signoff` | the flow to GDS and the hand-off views, then `signoff run signoff/farsund_sbm.toml` with every check in both modes, beside `make checks` on the final database with its parasitics; fails if either part fails |
| `make signoff RECORD=1` | the same, and the sign-off run writes its figures to runs/signoff.csv |
| `make power-sources` | writes signoff/power_sources.toml, the bump-array feed points, from the floorplan |
| `make model` | the two Murphi models (outside CI) |
| `make checks` | the project's own checks on the final database (reset X-state, register port crossing on RTL, clock report, clock rule on the routed trunk nets, hold-buffer and threshold shares, scan shift, shift exception, hand-off views); `make checks-bad` shows each failing on its bad input |

`build/` may be a link to a cache folder. Every stage is redone when the
content of its inputs changes.
