===============
Fifth full pass
===============

The fifth complete run of the layout, on the frozen RTL of commit 3ecbf71
with the flow of commit 4273720, from synthesis to the GDS in an empty
build folder, followed by the whole sign-off run
(``make signoff RECORD=1 THREADS=12``). It builds two changes that the
fourth pass's sign-off runs asked for.

What changed
============

.. list-table::
   :header-rows: 1

   * - change
     - miss it answers
   * - the macro grids stop 1 um outside the macros instead of 2 um
       (``flow/pdn.tcl``), so the core's M5 straps reach the rail on the
       edge of a placement halo
     - static drop 4.24% on VDD (29.7 mV), worst on the rail at y 49.95 um
       above the staging macro, which had no M2 to M5 stack from x 183 to
       216 um
   * - register clock leaves wider than 40 um are split in two after the
       tree (``flow/cts_repair.tcl``; 60 um before)
     - clock-pin slew at TT, 81.7 ps on 144 register clock pins, all on
       leaves 38 to 60 um wide

Stages
======

.. list-table::
   :header-rows: 1

   * - stage
     - result
     - time
   * - synthesis
     - same netlist as the fourth pass
     - 13 min
   * - floorplan and placement
     - no PDN warning; 54% after placement repair (37,381 um2), setup
       -0.6 ps at SS
     - 4 min
   * - tree
     - register clock pins at SS: mean 453.4 ps, 415.7 to 497.5 ps
       (estimate)
     - 5 min
   * - clock repair (``make cts``)
     - 419 wide leaves split in three rounds (312, 81 and 26, against 64
       at 60 um); 11,142 hold buffers; setup +8.7 ps SS, +161.7 ps FF;
       hold +17.3 ps SS, +8.5 ps FF; 55% utilization
     - 12 min
   * - global route (``make grt``)
     - no overflow, 1,755,931 um; 810 repair buffers on 411 nets, 951
       hold buffers in the functional pass and 498 in the shift view;
       functional setup +5.0 ps SS, +214.8 ps FF, hold +11.1 ps SS,
       +10.0 ps FF; shift view hold +14.6 ps SS, +9.7 ps FF
     - 36 min
   * - detailed route (``make route``, 14 threads)
     - 0 violations after seven passes (39,682, 5,129, 3,166, 68, 1, 1,
       0); 1,493,787 um of wire and 1,553,416 vias; no antenna violation;
       peak 28.1 GB
     - 48 min
   * - threshold ECO (``make eco``)
     - before: func setup +3.3 ps SS, hold +3.6 ps SS and +0.2 ps FF;
       40 cells to RVT (hold buffers, inverters and OA21 gates on the
       segment-out registers, one scan input buffer); after: func hold
       +12.7 ps SS, +3.0 ps FF; shift view hold +11.2 ps SS, 0.0 ps FF at
       ``u_seg_in.skid_data[369]`` SI, whose scan input buffer is RVT
       already
     - 4 min
   * - final (``make final``)
     - fill, parasitics, GDS; setup +3.3 ps SS, +226.6 ps FF, hold
       +20.1 ps SS, +3.0 ps FF; 56% utilization (39,387 um2)
     - 4 min

The stages ran alone on the machine, apart from a scratch study of the tree
on three threads during global and detailed routing (record Clock insertion
study). Setup at SS came out 5 ps below the fourth pass's, and the ECO moved 40
cells against the fourth pass's seven, most of them on the segment-out
register by the north pins.

The layout picture of the final database is ``runs/6_final.png``.

Project checks
==============

``make -k checks CLOCK_SPEF=build/flow/results/6_final.spef``, run by
``make signoff`` beside the sign-off command (log
``build/checks/checks.log``):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``check-xstate``
     - passed: no control output unknown after reset
   * - ``check-clock``
     - failed: insertion 457.0 ps at SS (limit 350); skew among
       unscheduled sinks 83.2 ps at SS (limit 80) and 54.8 ps at FF; 5 of
       12 scheduled pins more than 20 ps from intent at SS; achieved
       offsets in the document Skew schedule
   * - ``check-hold``
     - passed: 12,591 hold buffers, 917.88 of 22,927.17 um2 (4.00%)
   * - ``check-vt``
     - passed: 431 SLVT of 144,332 standard cells (0.30%)
   * - ``check-scan``
     - passed: 4 flops without scan, all reset synchronizer first stages,
       every chain shifts its length
   * - ``check-shift``
     - passed: 206 D pins under the exception, from 71 launching flops

Clock skew
----------

The split at 40 um left the mean where it was but widened the spread. The
fourth pass read 72.5 ps of skew at SS; this pass reads 83.2 ps, from
373.9 ps at the single register behind ``u_refetch.u_merge.out_clk`` and
375.4 to 382 ps on ungated leaves of the read skid buffer, to 449 to 457 ps
on the small gated groups of the refetch window entries
(``u_schedule.u_window.g_entry[9]``, ``[11]`` and ``[26]``). From
``build/checks/clock_latency_SS.txt``:

.. list-table::
   :header-rows: 1

   * - quantile of 33,931 register clock pins
     - arrival at SS (ps)
   * - earliest
     - 373.9
   * - 1%
     - 381.7
   * - median
     - 415.9
   * - 99%
     - 444.0
   * - latest
     - 457.0

Three pins sit more than 40 ps below the median (415.9 ps) and four more
than 40 ps above it, so the miss comes from a handful of sinks at either
end, not from the tree as a whole.

Sign-off run
============

``make signoff RECORD=1 THREADS=12`` from an empty build folder, on the
committed files of commit 4273720. The
flow ran from 20:05 to 22:12 and ``signoff run signoff/farsund_sbm.toml
-j 12 --record --out build/signoff/full`` from 22:12 to about 00:26 (8,044 s
to its last group). It ended::

  SIGNOFF FAIL farsund_sbm (not signed off): 24 passed; failed: slack, electrical; open: ir, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

It wrote runs/signoff.csv (18 figures), and the project checks above ran
beside it.

.. list-table::
   :header-rows: 1

   * - group
     - result
   * - lock, size, structure, design, bench, coverage, mutants, equiv,
       rtl, crossings, gatesim, placement, grid, power, parasitics,
       corners, sdc, constrained, exceptions, goals, macros, routing, drc,
       lvs
     - pass; gatesim 24 of 24; mutants pass with three survivors (17, 21
       and 26, the three argued in the document Verification); power
       102.3 mW; sdc 22 of 22, constrained 19 of 19, exceptions 3 of 3;
       drc on 145 of 722 windows, 0 markers in judged rules and 45,913 in
       16 rules that stock blocks break too; lvs passes (metal and vias
       traced to the cells' pins)
   * - slack
     - failed, 38 of 39: shift hold at FF -0.9 ps from ``scan_in[13]`` to
       ``u_seg_in.skid_data[369]`` SI, the only endpoint under 0 of 70,184
   * - electrical
     - failed, 11 of 13: slew 321.9 ps against 320 ps at SS in both modes
       on ``output1871/A``, the buffer of ``axi_wdata[91]``, which an INVx1
       drives over 93 um from y 94.0 to 186.6 um
   * - clocks
     - open, 11 of 13: clock-pin slew at TT 62.2 ps against 60 on 8 of
       34,050 pins (worst ``u_refetch.u_landing.g_bank[1].g_entry[3].data[420]``),
       in both modes; port skew passes
   * - ir
     - open: 2.42% on VDD (16.9 mV) at ``skew_tap_0`` and 3.23% on VSS
       (22.6 mV) at ``skew_tap_11``, both at x 151.7 um, y 94.0 um
   * - frozen, antenna, rebuilt, levels, faults, record
     - not applicable

Worst slack per mode and corner, from the group's path reports
(``build/signoff/full/timing/MODE/CORNER``). TNS is 0 everywhere but shift
FF, where it is the one endpoint's -0.9 ps.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS
     - hold WNS
   * - func SS
     - +3.3 ps
     - +20.1 ps
   * - func TT
     - +172.0 ps
     - +9.2 ps
   * - func FF
     - +218.1 ps
     - +3.0 ps
   * - shift SS
     - +6.47 ns
     - +11.4 ps
   * - shift TT
     - +6.61 ns
     - +5.3 ps
   * - shift FF
     - +6.67 ns
     - -0.9 ps

The two changes of this pass did what they were built for. The clock-pin
slew at TT fell from 144 pins at up to 81.7 ps (fourth pass, scratch
measurement) to 8 pins at up to 62.2 ps, again behind a landing entry gate.
The static drop above the staging macro is gone (118 VDD nodes over 14 mV
there in the fourth pass, none now). No node outside one spot is over 14 mV
on either rail, and the mean drop is 2.5 mV on VDD and 2.2 mV on VSS. That one spot is where the
rows west of the tag macro ``u_schedule.u_tags.g_bank[0]`` end at its halo
(x 152.3 um). Two BUFx24 tap buffers of the skew schedule and one CTS delay
buffer sit side by side at the row ends there (from
``build/signoff/full/ir/*.voltage.csv``):

.. list-table::
   :header-rows: 1

   * - rail
     - nodes over 14 mV (2%)
     - worst
   * - VDD
     - 42, all at x 140 to 160 um, y 80 to 100 um
     - 16.9 mV at ``skew_tap_0``
   * - VSS
     - 105, the same place
     - 22.6 mV at ``skew_tap_11``

The tap buffers are put next to the macro clock pin they drive, and the
tag macro's pins are on its west edge, so they land on the last sites of
the rows, which their rails feed from one side only. Moving them a strap
pitch away from the halo was not tried.

The slack and electrical misses are each one net. The port path into
``scan_in[13]`` had +9.7 ps of shift hold at FF after global route and lost
it in detailed routing; the ECO stage then moved both of its buffers to
RVT and had nothing left to slow. The INVx1 net was under the limit at global
route (its electrical report lists nothing) and went over it after
detailed routing.

Later changes to the flow
=========================

Two changes answer the slack and electrical misses. Neither is in the
database of the run above.

- ``flow/eco.tcl`` moves the driver of every net over 300 ps of slew from
  LVT to its SLVT twin, before the hold rounds, which then leave those
  cells alone. Registers keep their threshold. Run on this pass's routed
  database in a scratch folder, it moved four cells (``_131697_`` included)
  and the final stage's electrical report was empty, with slack unchanged
  at both corners (setup +3.3 ps SS, hold +3.0 ps FF).
- ``flow/grt.tcl`` repairs shift hold on the scan inputs with 10 ps more
  margin (``read_shift_view 10`` in ``flow/views.tcl``). Global route then
  added 502 shift hold buffers instead of 498.

Both changes were built together in a scratch folder, from this pass's
clock stage database through global route, detailed route (14 threads,
0 violations after seven passes), the ECO and the final stage. The ECO
moved five drivers to SLVT and 14 cells to RVT. Its shift view read
+1.9 ps of hold at FF before the edits and +3.0 ps after. The final stage
read setup +11.4 ps at SS, hold +16.4 ps at SS and +3.0 ps at FF, and its
electrical report listed no miss. On that database ``signoff run
signoff/farsund_sbm.toml --only slack,electrical -j 8`` passed both groups
(slack 39 of 39, worst setup +11.4 ps and hold +3.0 ps, 24 minutes). No
other group was run on it, and it is not the database of the whole run.
