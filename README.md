# Farsund-SBM

Farsund-SBM is the host-memory spillover buffer manager of one 400 Gb/s port
of a 2x400 Gb/s DPU. It sits between the packet buffer and egress. While
packet memory is under pressure it gathers lossless 64-byte segments into
2 KB blocks in DRAM over AXI4, fetches them back by deadline, and merges them
with the segments that stayed on chip so that every queue leaves in order.
It is one flat ASAP7 block at 937.5 MHz with ten SRAM macros.

![routed block](runs/6_final.png)

The picture shows the final database of the tenth full pass (`make
final`): the four landing macros flush with the south and east edges, the
staging and tag macros stacked in the middle of the south edge, the two
regfiles on the west edge, the M8 and M9 mesh of the power grid over
everything, and the segment pins along the north edge.

Three more pictures show the same pass at earlier stages. They are generated
by `flow/image.tcl` from the databases named below, written to
build/flow/reports/ by the make targets, and copied to runs/. The tenth
pass's die is two rows taller than the outline that the floorplan now
holds (record Tenth full pass, section Die area).

| picture | target | database | contents |
| --- | --- | --- | --- |
| runs/3_place.png | `make place-image` | 3_place.odb | Placement density in 5 um squares, macros and the pin markers. The power grid is hidden, and macros count as fully placed. |
| runs/4_cts.png | `make cts-image` | 4_cts.odb | Clock nets, drawn as lines from each driver to its sinks, over the macro outlines. Trunk nets are orange, leaf nets dark green, nets to macro clock pins pink and the two root nets turquoise. |
| runs/5_1_grt.png | `make grt-image` | 5_1_grt.odb | Global route congestion per gcell (usage over capacity, all layers), as the router left it in the database. Gcells under 70% are left blank. |

## Targets and results

Release 1.0 is commit 31b32ce (document Release 1.0), with the seventh full
pass's database and views. The figures below come from the tenth full pass
(record Tenth full pass), the first on the RTL of commit f4dcd00: the flow
of commit 423d020, then the sign-off groups that the new RTL and netlist
could change, run one by one with `signoff run --only` on a clean checkout
of commit ead3cfb, which holds that pass's hand-off views, and `make checks`
on the same database. Every group run passed except goals: the pass's
die came out two rows taller than the outline of the RTL freeze and over
the specification's die area, so no whole sign-off run was made on it; the floorplan now holds
the outline (commit after ead3cfb), and the next pass needs to be run with
it. The block is not signed off. "Tenth pass" in the last column is that
set of runs.

| target | limit | measured | run |
|---|---|---|---|
| clock, functional mode | 937.5 MHz (1.0667 ns) at SS | met: setup +1.7 ps at SS, +145.9 ps at TT, +224.7 ps at FF; met in both modes at every corner, TNS 0 (signoff slack 39 of 39) | Tenth pass |
| hold | closed at SS and FF | met: +10.0 ps SS, +5.2 ps TT, +3.0 ps FF in the functional mode, +2.6 ps FF in shift | Tenth pass |
| segment port budgets | 427 ps in and out | in the SDC from the mean clock arrival; early sign-off passes | Trial placement |
| AXI port budgets | 533 ps in and out | as above | Trial placement |
| register port | 4 ns in and out on clk_cfg | as above | Trial placement |
| outline | 2:1 at 52% starting utilization, die area at most 71,100 um2 | not met by the tenth pass: 378.00 x 189.00 um (71,442 um2), 51.93%, because the floorplan sized the die from the synthesized area. Held at the freeze's 690 rows the floorplan gives 376.92 x 188.46 um (71,034 um2) and 52.24%, and the floorplan check passes | Tenth pass; `make place floorplan-check` after it |
| pins | north in fabric order on M5 and M7, register and scan south | 2,455 north pins in order; floorplan check passes | Second full pass (CI) |
| clock insertion at SS | 350 ps or less | not met: 506.7 ps with extracted parasitics (468.8 ps in the ninth pass); four approaches have missed it, the latest a designed trunk at 312.9 ps by estimate on the tree that does not yet hold through clock repair (records Clock tree experiments, Clock insertion study, Clock trunk study) | Tenth pass |
| skew, unscheduled endpoints | 80 ps or less | not met at SS: 111.6 ps at SS, 79.1 ps at FF (86.2 and 64.9 ps in the ninth pass) | Tenth pass |
| clock-pin slew | 60 ps at TT (the kit's bar in sign-off) | not judged on the tenth pass: its signoff clocks group had not finished when the session's runs ended. The ninth pass passed 13 of 13, with every register clock pin at 47.6 ps or less at TT. Clock-gate pins, which sign-off does not judge, reached 82.8 ps there (16 of 206 over 55 ps) | Tenth pass (not finished), Ninth pass |
| scheduled offsets | within +/-110 ps, achieved within 20 ps | 7 of 12 within 20 ps at SS after the routed schedule stage; landing g_bank[0] low -135.9, admission g_bank[0] read -131.0 and write -29.9, tags g_bank[1] -86.9 and staging g_half[1] -123.8 ps (document Skew schedule) | Tenth pass |
| hold buffers | under 10% of cell area | 4.42% (14,260 buffers, 1,039.55 of 23,499.56 um2) | Tenth pass |
| SLVT share | 28% of cells at most | 0.36% (531 of 148,389 cells) | Tenth pass |
| slew | 320 ps | met: signoff electrical 13 of 13, worst 319.26 ps at SS on `u_spill.u_admission.push_data[386]`, driven by an SLVT INVx1 after the threshold ECO | Tenth pass |
| scan | every flop on a chain but the reset synchronizers; chains shift | 4 flops without scan, all synchronizer first stages; all 16 chains shift on the final database | Tenth pass |
| shift-mode exception | proved pin by pin | 205 D pins from 71 launching flops, each a scan flop loading SI in shift | Tenth pass (`make check-shift`) |
| detailed route | no violations | 0, no antenna violation in the router; signoff routing passes (6 of 6) | Tenth pass |
| LVS | no class beyond a stock block's | passes, 7 of 7 (metal and vias traced to the cells' pins; the kit has no LVS deck) | Tenth pass |
| DRC | no class beyond a stock block's | passes on 145 of 722 windows: 52,004 stock markers, no other class (default draw); release 1.0 passed on three draws (51,343, 50,650 and 51,446 markers) | Tenth pass |
| static IR drop | 2% per rail | met: signoff ir passes 2 of 2 | Tenth pass |
| constraints audit | no easier than the specification, nothing unconstrained, every exception real and reasoned | signoff sdc (22 of 22), constrained (19 of 19) and exceptions (3 of 3, 17 exceptions) pass on the placed database in CI's early run; the same groups on the final database had not finished when the session's runs ended | CI (commit 13d6411) |
| merge_pct | at least 99.0 | 100.00 | bench, test=workload |
| spill_pct | at least 49.5 | 50.00 | bench, test=workload |
| refetch | 95% of min(TRACKERS x 32.768, 480) Gb/s | 269.8 Gb/s, 102.9% of 262.1 | bench, test=workload |
| admission rate | one segment a cycle on chip | 1,489 of 1,500 cycles for one queue, 1,500 of 1,500 for two | bench, one_queue run |
| hold bit after the last departure | within 48 cycles of the merge's output registers (interface specification) | 35 cycles after the last segment leaves segment out, under an arrival every cycle in the queue's bank | bench, depart_starve test |
| mutants | 85% of 30, 70% of 20 in control logic | 28 of 30, 20 of 20 (survivors 21 and 25, argued in the document Verification) | `signoff run --only mutants` on the RTL of f4dcd00 |
| coverage | 90% of lines and of branches | 99.80% of lines and 99.50% of branches | `signoff run --only lock,design,bench,coverage` on the same RTL |
| gate-level simulation | every run on both netlists | 24 of 24 on the synthesized and final netlists; equivalence 6 of 6 | Tenth pass |
| size | about 121,000 synthesized cells and about 145,000 placed at TRACKERS 8 (the first estimate of about 50,000 instances is superseded, see Status) | 121,670 synthesized cells; 148,389 standard cells in the final database | Tenth pass |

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

The RTL (rtl/ and models/) is frozen at commit f4dcd00, which the tenth
full pass builds; design.json has changed since only in its list of bench
runs. Later RTL changes need a reason from a report,
a review or a failing test.

## Status

Every unit is written at full size, and the bench passes its twelve runs.
The flow has run ten times from synthesis to the GDS (records First to
Tenth full pass). Release 1.0 (commit 31b32ce, document Release 1.0)
hands off the seventh pass's final database with its views. The RTL of
commit f4dcd00 mends seven faults found at the ports, and the tenth pass
lays it out: setup, hold, slew, gate-level simulation, equivalence,
crossings and IR pass in sign-off's own groups. Its die came out two rows
taller than the outline of the RTL freeze and over the specification's die
area, so the floorplan now holds that outline, and the hand-off views in
handoff/ are the tenth pass's. The block is not signed off. What is open:

- the eleventh full pass with the held outline, then the whole
  `make signoff RECORD=1` on it (the tenth pass's clocks, sdc,
  constrained and exceptions groups did not finish);
- clock insertion, 506.7 ps against 350 ps, with the skew among
  unscheduled sinks at 111.6 ps at SS (limit 80) and five scheduled pins
  more than 20 ps from intent after the routed schedule stage (the
  project's clock report, pending row clock_insertion);
- the worst data pin's slew, 319.26 ps at SS against 320 ps, passes with
  less than 1 ps to spare;
- clock-gate pins up to 82.8 ps of slew at TT in the ninth pass, driven
  over 85 to 123 um by the gate balance's tap buffers; sign-off does not
  judge them (record Ninth full pass, section Clock-gate pins), and they
  were not measured on the tenth pass.

signoff/pending lists every open item with its figure, what limits it and
the attempts made. The run with the release bars, in which an open item
fails, ends as the release notes give it.

The clock tree misses its insertion target because the tree builder delays
the ungated registers to match the clock gates' deeper subtrees, and
because the far corner lies 376 um from the root at the middle of the north
edge. On the worst sink the late arrival at SS includes 118.8 ps in four
delay buffers that the tree builder put between the root mux and the
register tree, and 41.3 ps in a clock gate (document Release 1.0, section
Open). A designed H-tree trunk with the gates copied to their leaf clusters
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
| `make -j2 ci` | the test command: RTL, bench, mutants and coverage through `signoff`, beside the flow through placement, `signoff run --early` on the placed database, and the floorplan check |
| `make bench` | `signoff run signoff/farsund_sbm.toml --only lock,design,bench` |
| `make place` | synthesis, floorplan, power grid and placement into build/flow/ |
| `make tree` | the clock tree and the skew schedule, with clock cells kept off the rail ends at macro halos (`4_2_schedule.odb`) |
| `make cts` | leaves split from 30 um on and where their wire at M2's resistance would pass 36 ps of clock-pin slew at SS, registers that the tree builder left on trunk nets moved to the nearest leaf of their net, leaf balance (ungated leaves and leaves inside the gated subtrees), scan chains laid again by clock leaf, repair at SS and FF (`4_cts.odb`) |
| `make grt`, `make route`, `make final` | global route and repair (functional view, then the shift view), detailed route, then (after `make eco`) fill, parasitics and GDS (`6_final.odb`, `6_final.gds`) |
| `make schedule` | the skew schedule on the extracted routed database: each scheduled macro clock pin more than 10 ps from intent at SS gets the threshold twin of its tap buffer that brings it nearest (no wire changes; `5_2_schedule.odb`, figures in `build/flow/reports/5_2_schedule.txt`); `SCHEDULE_RESIZE=1` also tries other buffer sizes and routes their nets again, which the flow leaves off (document Skew schedule) |
| `make eco` | the timing ECO on the extracted routed database: cells on failing paths move to their threshold twins (RVT for hold, SLVT for setup and for the drivers of nets over 300 ps of slew), which the kit draws alike, so nothing is routed again (`5_3_eco.odb`, figures in `build/flow/reports/5_3_eco.txt`); the final stage reads its database |
| `make handoff` | the hand-off views in `build/handoff/`: GDS, LEF abstract, Liberty at SS, TT and FF (one session per corner), netlist, SPEF, the SDC of both modes and the skew schedule with achieved offsets at each corner; the small ones are committed in handoff/ and sign-off holds them equal to the built ones |
| `make signoff` | the flow to GDS and the hand-off views, then `signoff run signoff/farsund_sbm.toml` with every check in both modes, beside `make checks` on the final database with its parasitics; fails if either part fails |
| `make signoff RECORD=1` | the same, and the sign-off run writes its figures to runs/signoff.csv |
| `make power-sources` | writes signoff/power_sources.toml, the bump-array feed points, from the floorplan |
| `make model` | the two Murphi models (outside CI) |
| `make checks` | the project's own checks on the final database (reset X-state, clock report, clock rule on the routed trunk nets, hold-buffer and threshold shares, scan shift, shift exception, hand-off views); `make checks-bad` shows each failing on its bad input |

`build/` may be a link to a cache folder. Every stage is redone when the
content of its inputs changes.
