# Farsund-SBM

Farsund-SBM is the host-memory spillover buffer manager of one 400 Gb/s port
of a 2x400 Gb/s DPU. It sits between the packet buffer and egress. While
packet memory is under pressure it gathers lossless 64-byte segments into
2 KB blocks in DRAM over AXI4, fetches them back by deadline, and merges them
with the segments that stayed on chip so that every queue leaves in order.
It is one flat ASAP7 block at 937.5 MHz with ten SRAM macros.

![routed block](runs/6_final.png)

The picture shows the final database of the ninth full pass (`make
final`): the four landing macros flush with the south and east edges, the
staging and tag macros stacked in the middle of the south edge, the two
regfiles on the west edge, the M8 and M9 mesh of the power grid over
everything, and the segment pins along the north edge.

Three more pictures show the same pass at earlier stages. They are generated
by `flow/image.tcl` from the databases named below, written to
build/flow/reports/ by the make targets, and copied to runs/. The placement
picture came out byte for byte as the sixth pass's, whose placement had no
rail-end feeds.

| picture | target | database | contents |
| --- | --- | --- | --- |
| runs/3_place.png | `make place-image` | 3_place.odb | Placement density in 5 um squares, macros and the pin markers. The power grid is hidden, and macros count as fully placed. |
| runs/4_cts.png | `make cts-image` | 4_cts.odb | Clock nets, drawn as lines from each driver to its sinks, over the macro outlines. Trunk nets are orange, leaf nets dark green, nets to macro clock pins pink and the two root nets turquoise. |
| runs/5_1_grt.png | `make grt-image` | 5_1_grt.odb | Global route congestion per gcell (usage over capacity, all layers), as the router left it in the database. Gcells under 70% are left blank. |

## Targets and results

Release 1.0 is commit 31b32ce (document Release 1.0), with the seventh full
pass's database and views. The figures below come from the ninth full pass
(record Ninth full pass): the flow of commit c0a334b on the RTL of commit
3ecbf71, then `make signoff RECORD=1 THREADS=12` on a clean checkout of
commit b73d62e, which holds that pass's hand-off views. That run ended
SIGNOFF FAIL on one group: clocks passes now, and electrical failed on one
pin (326.1 ps of slew at SS against 320). The threshold ECO was changed for
it (commit 8e4eadd), and `signoff run --only electrical,slack` on the
database that it writes passes both groups; the whole run has not been
repeated on that commit. The block is not signed off. The last column names
the run where a figure comes from elsewhere; "Ninth pass" is that run, and
"Release 1.0" the release's run on the seventh pass.

| target | limit | measured | run |
|---|---|---|---|
| clock, functional mode | 937.5 MHz (1.0667 ns) at SS | met: setup +16.4 ps at SS, +179.4 ps at TT, +224.8 ps at FF; met in both modes at every corner, TNS 0 | Ninth pass |
| hold | closed at SS and FF | met: +14.6 ps SS, +8.1 ps TT, +3.0 ps FF in both modes | Ninth pass |
| segment port budgets | 427 ps in and out | in the SDC from the mean clock arrival; early sign-off passes | Trial placement |
| AXI port budgets | 533 ps in and out | as above | Trial placement |
| register port | 4 ns in and out on clk_cfg | as above | Trial placement |
| outline | 2:1 at 52% starting utilization | 376.92 x 188.46 um die (71,034 um2), 52.07%; 56% after global route | Fifth full pass (the sixth reused its floorplan) |
| pins | north in fabric order on M5 and M7, register and scan south | 2,455 north pins in order; floorplan check passes | Second full pass (CI) |
| clock insertion at SS | 350 ps or less | 468.8 ps with extracted parasitics (486.0 ps in the eighth pass, 468.8 ps in release 1.0), not met; four approaches have missed it, the latest a designed trunk at 312.9 ps by estimate on the tree that does not yet hold through clock repair (records Clock tree experiments, Clock insertion study, Clock trunk study) | Ninth pass |
| skew, unscheduled endpoints | 80 ps or less | not met at SS: 86.2 ps at SS, 64.9 ps at FF (91.0 and 65.7 ps in the eighth pass) | Ninth pass |
| clock-pin slew | 60 ps at TT (the kit's bar in sign-off) | met: signoff clocks passes 13 of 13; by the flow's extracted parasitics at TT every register clock pin is at 47.6 ps or less, after the clock stage moved the three registers that the tree builder had left on trunk nets (71.5 ps in the eighth pass). Clock-gate pins, which sign-off does not judge, reach 82.8 ps (16 of 206 over 55 ps) | Ninth pass |
| scheduled offsets | within +/-110 ps, achieved within 20 ps | 10 of 12 within 20 ps at SS after the routed schedule stage; two pins land 24.8 and 29.3 ps early (document Skew schedule) | Ninth pass |
| hold buffers | under 10% of cell area | 4.62% (14,762 buffers, 1,076.15 of 23,315.46 um2) | Ninth pass |
| SLVT share | 28% of cells at most | 0.27% (400 of 147,292 cells) | Ninth pass |
| slew | 320 ps | not met in the ninth pass's run: one pin at 326.1 ps at SS, on a register's 98 um net; with the ECO change of commit 8e4eadd electrical passes 13 of 13 (worst 298.4 ps) in `signoff run --only electrical,slack` on the database that it writes | Ninth pass |
| scan | every flop on a chain but the reset synchronizers; chains shift | 4 flops without scan, all synchronizer first stages; all 16 chains shift on the final database | Ninth pass |
| shift-mode exception | proved pin by pin | 206 D pins from 71 launching flops, each a scan flop loading SI in shift | Ninth pass (`make check-shift`) |
| detailed route | no violations | 0, no antenna violation; signoff routing passes (6 of 6) | Ninth pass |
| LVS | no class beyond a stock block's | passes (metal and vias traced to the cells' pins; the kit has no LVS deck) | Ninth pass |
| DRC | no class beyond a stock block's | passes on 145 of 722 windows: 51,868 markers in 16 stock classes (default draw); release 1.0 passed on three draws (51,343, 50,650 and 51,446 markers) | Ninth pass |
| static IR drop | 2% per rail | met: signoff ir passes 2 of 2 (figures per rail are in the run's ir reports, not yet copied to the record); 1.66% on VDD and 1.52% on VSS in the eighth pass | Ninth pass |
| constraints audit | no easier than the specification, nothing unconstrained, every exception real and reasoned | signoff sdc (22 of 22), constrained (19 of 19) and exceptions (3 of 3, 17 exceptions) pass | Ninth pass |
| merge_pct | at least 99.0 | 100.00 | bench, test=workload |
| spill_pct | at least 49.5 | 50.00 | bench, test=workload |
| refetch | 95% of min(TRACKERS x 32.768, 480) Gb/s | 269.8 Gb/s, 102.9% of 262.1 | bench, test=workload |
| admission rate | one segment a cycle on chip | 1,489 of 1,500 cycles for one queue, 1,500 of 1,500 for two | bench, one_queue run |
| mutants | 85% of 30, 70% of 20 in control logic | 29 of 30, 20 of 20 with the bench runs scan_hold and landing_overdue (the run notes survivor 21 alone, argued in the document Verification) | Ninth pass |
| coverage | 90% of lines and of branches | coverage group passes (3 of 3 items); 99.79% of lines and 99.74% of branches in release 1.0 on the same RTL and bench | Ninth pass |
| gate-level simulation | every run on both netlists | 24 of 24 on the synthesized and final netlists | Ninth pass |
| size | about 121,000 synthesized cells and about 145,000 placed at TRACKERS 8 (the first estimate of about 50,000 instances is superseded, see Status) | 120,662 synthesized cells; 144,336 standard cells in the final database | Sixth full pass |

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

The RTL (rtl/, models/ and design.json) is frozen at commit 3ecbf71. The
third to sixth full passes build it. Later RTL changes need a reason from a
report, a review or a failing test.

## Status

Every unit is written at full size, and the bench passes its twelve runs.
The flow has run nine times from synthesis to the GDS (records First to
Ninth full pass). Release 1.0 (commit 31b32ce, document Release 1.0)
hands off the seventh pass's final database with its views. The ninth pass
moves registers off trunk nets, and its whole sign-off run passes clocks
for the first time; it ended SIGNOFF FAIL on one electrical pin, which the
ECO change of commit 8e4eadd mends (electrical and slack pass on its
database). The whole run has not been repeated on that commit, so the
block is not signed off. What is open:

- the whole sign-off run on the current commit;
- clock insertion, 468.8 ps against 350 ps, with the skew among
  unscheduled sinks at 86.2 ps at SS (limit 80) and two scheduled pins
  24.8 and 29.3 ps early after the routed schedule stage (the project's
  clock report, pending row clock_insertion);
- clock-gate pins up to 82.8 ps of slew at TT, driven over 85 to 123 um by
  the gate balance's tap buffers; sign-off does not judge them (record
  Ninth full pass, section Clock-gate pins).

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
