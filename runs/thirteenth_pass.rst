====================
Thirteenth full pass
====================

The thirteenth run of the layout, on the RTL of commit 2613219 (unchanged
since the twelfth pass). It is not complete: it reached the routed
schedule stage, whose detailed route stopped twice, and no final database,
hand-off view or sign-off run came of it. The hand-off views in handoff/
are still the twelfth pass's. Three things changed against the twelfth
pass, all in the clock stage and the routed schedule stage:

- the clock path is SLVT: the 206 clock gates and the two root muxes take
  their SLVT twins before the tree is built, and the tree and the tap
  buffers of the gate balance, the leaf balance and the schedule are SLVT
  BUFx24 and BUFx12f (commit c64c03b);
- the routed schedule stage makes early register leaves later by slower
  threshold twins of their buffers, with no new wire (leaf trim, commit
  0056228);
- the routed schedule stage tries other tap buffer sizes for a scheduled
  pin that no twin brings within the goal (commit b442d54).

The slew upsizing of commit 97de479, which the twelfth pass's record left
untried, chose its drivers here, but its detailed route has not yet ended.

Stages
======

``make handoff`` in a clean checkout of commit c64c03b, with the build
folder a copy of the twelfth pass's, so that synthesis, floorplan and
placement were reused unchanged (their stamps matched) and every stage
from the tree on ran again, on 2026-12-25 from 15:18: detailed routing on
14 threads, the other stages on 8. The checkout was brought forward for
each run of the routed schedule stage (section Routed schedule stage).

.. list-table::
   :header-rows: 1

   * - stage
     - result
     - time
   * - tree and schedule
     - 208 clock gates and root muxes to SLVT; 43 delay buffers from the
       tree builder; clk_core register clock pins at SS mean 416.6 ps after
       the tree (484.5 ps in the twelfth pass) and 423.4 ps after the gate
       balance, by estimate
     - 6 min
   * - clock repair
     - leaves split from 30 um: 512, 314 and 94; resistive leaves: 72, 3
       and 0; 3 registers moved off trunk nets; 210 ungated and 269 gated
       leaves more than 20 ps from the mean; 12,278 hold buffers;
       clock_double rule on 902 trunk nets; setup +12.1 ps SS, +160.2 ps
       FF; hold +14.1 ps SS, +9.7 ps FF; the clock report on ``4_cts.odb``
       by estimate: insertion 463.1 ps and skew 70.2 ps at SS (531.2 and
       91.3 ps in the twelfth pass), 303.9 ps and 45.7 ps at FF
     - 14 min
   * - global route and repair
     - no overflow (28.12% of capacity used, 1,812,286 um); 1,017 hold
       buffers in the functional view (2,670 in the twelfth pass) and 609
       in the shift view; setup +5.4 ps SS, hold +10.3 ps SS and +10.0 ps
       FF; 57% utilization
     - 38 min
   * - detailed route
     - 0 violations (46,552 after the first pass), 0 antenna violations,
       1,540,476 um, 1,620,611 vias; router 1 h 11 min, peak 28.7 GB
     - 1 h 16 min
   * - routed schedule
     - leaf trim, scheduled pins and slew drivers as below; detailed
       route not ended
     - see below

Routed schedule stage
=====================

The stage reads the routed database with its extracted wires. Its three
mends ran the same way in every run of it, since they come before the
route:

- Leaf trim: before it the register clock pins spread from 349.3 to
  438.2 ps at SS (88.9 ps); 705 of 2,471 register leaves took 1,107
  threshold swaps, after which they spread from 368.5 to 438.2 ps
  (69.7 ps). The latest register clock pin, 438.2 ps, is the tree's
  insertion at SS from routed parasitics, before the final extraction.
  Most trimmed leaves are behind the landing entry gates (395) and the
  write markers (82).
- Scheduled pins with twins alone (commit 0056228): seven tap buffers to
  their RVT twin, five pins still 20.7 to 29.1 ps from intent (tag
  ``g_bank[0]`` -89.1 ps against -60, staging ``g_half[0]`` -129.0 ps
  against -100, admission ``g_bank[1]`` rclk -72.5 ps against -100,
  landing ``g_bank[0]`` high -124.2 ps against -100, tag ``g_bank[1]``
  -39.3 ps against -60).
- Scheduled pins with other sizes as well (commit b442d54): three tap
  buffers to a BUFx10 RVT (landing ``g_bank[0]`` high -114.6 ps, tag
  ``g_bank[0]`` -78.5 ps, staging ``g_half[0]`` -119.5 ps), five to
  their RVT twin, two kept; two pins still over 20 ps from intent: tag
  ``g_bank[1]`` at -39.3 ps (20.7 ps) and admission ``g_bank[1]`` rclk
  at -73.1 ps (26.9 ps), both late with an SLVT buffer, which no twin or
  size makes earlier. These figures come before the route and before
  the final extraction.
- Slew drivers: 10 logic cells that drive a pin over 300 ps at SS take
  their x2 size (one AO21x1, ``_115260_``, and nine INVx1 in front of
  admission ``push_data``). The worst pins, up to 359.69 ps, are driven
  by scan flops (SDFHx1, LVT), which the stage leaves to the threshold
  ECO.

The detailed route of the resized cells' nets:

.. list-table::
   :header-rows: 1

   * - run (commit)
     - nets routed again
     - outcome
   * - 0056228
     - the nets of the 10 resized cells
     - stopped by hand 12 min in, for the scheduled pins above
   * - b442d54
     - the nets of the 13 resized cells
     - 1,976 violations after the first iteration, 1,931 after the
       second, then DRT-1231 on ``u_spill.u_staging.g_entry[44].value[29]``
       SE at the start of the third, 58 min in
   * - 987c4d3
     - also the nets of every cell within a site of a resized cell in
       its row (39 nets)
     - 1,998 and 1,931 violations, then the same DRT-1231; the retry
       that was to read the named pin from the stage's log found none
       there and stopped the stage (FLW-0144), as it must when it cannot
       read the pin
   * - 4cb74e9
     - every signal net (149,307), from the guides, as the route stage
       does
     - started at 19:35; 46,577 violations after the first iteration at
       20:11 (46,552 in the route stage); the second iteration was still
       running when the run was stopped at about 20:30

The register whose SE pin the router could not reach lies at 38.4, 52.8
um, 35 um from the nearest resized cell (the tag ``g_bank[0]`` tap
buffer), and none of its neighbours within 2 um was resized or trimmed:
all are LVT logic cells, flops and a scan-enable buffer, as the route
stage left them. Its net is a scan-enable leaf. Why the router lost its
access point in the second iteration was not traced. The first route of
the same placement, in the route stage, reached 0 violations with every
net routed from the guides.

Clock tree at the clock stage
=============================

The clock report (``scripts/clock_report.py``, placement estimate with
clock wires on M5) on ``4_cts.odb``:

.. list-table::
   :header-rows: 1

   * - pass
     - insertion SS (ps)
     - skew SS / FF (ps)
     - scheduled pins over 20 ps at SS
   * - twelfth
     - 531.2
     - 91.3 / not recorded
     - not recorded
   * - thirteenth
     - 463.1
     - 70.2 / 45.7
     - 3 (admission ``g_bank[1]`` rclk -55.6 ps, tag ``g_bank[0]``
       -83.2 ps, landing ``g_bank[0]`` high -121.3 ps)

The tree builder still places delay buffers (43), but SLVT cells make
each level faster. The trial builds that chose this change ran the tree
stage from the twelfth pass's placement in scratch copies (not in the
repository) and measured ``4_2_schedule.odb`` by the same report:

.. list-table::
   :header-rows: 1

   * - build
     - insertion SS (ps)
     - skew SS (ps)
     - scheduled pins over 20 ps
   * - twelfth pass's tree (LVT)
     - 566.4
     - 120.0
     - 1
   * - SLVT clock path
     - 488.3
     - 102.7
     - 3
   * - LVT, the 38 delay buffers removed after the tree
     - 537.9
     - 169.4
     - 6
   * - SLVT, the 43 delay buffers removed after the tree
     - 460.1
     - 147.4
     - 5

Removing the tree builder's delay buffers lowered the mean but left the
subtrees unbalanced, and the gate balance could not take the skew back,
so only the SLVT clock path went into the flow.

The leaf trim was first tried on the twelfth pass's routed database
(scratch copy of the stage, stopped after the trim): with only the LVT to
RVT step available, 649 leaves took 714 swaps, the register clock pins'
spread at SS went from 106.6 to 86.3 ps, setup at SS stayed at +1.3 ps
and hold at FF went to -2.1 ps (16 endpoints under 3 ps), which the
timing ECO mends.

What is open
============

- The routed schedule stage has not given a database on this pass. Its
  run at commit 4cb74e9, which routes the whole design again from the
  guides, was started at 19:35 and was stopped at about 20:30, in the
  second iteration of its detailed route. The route stage needed 1 h 11
  min for the same work, so the schedule stage takes about 1 h 20 min
  with it.
- So the final database, the slew after the upsizing and the threshold
  ECO, the timing, the final clock figures and the whole sign-off run of
  this pass are not known. The figures above are from the clock stage's
  estimate and from the routed database before the final extraction.
- Two scheduled pins stay more than 20 ps late (tag ``g_bank[1]`` and
  admission ``g_bank[1]`` rclk, 20.7 and 26.9 ps before the route),
  because their SLVT tap buffers cannot be made earlier; an earlier tap
  at the clock stage would be needed.
- Scan flops (SDFHx1) drive pins up to 359.69 ps at SS before the
  threshold ECO; the ECO moves such a flop to SLVT only where every path
  from it holds with room, so whether they pass depends on that ECO.
