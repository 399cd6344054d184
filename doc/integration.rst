=============================
Farsund-SBM integration notes
=============================

Farsund-SBM is delivered as a hard block for the packet-memory fabric tile,
one instance per network port. These notes say what the chip must do around
it. The ports themselves are specified in the interface specification.

Status
======

Farsund-SBM is not signed off yet.

Pins and clocks
===============

The four wide buses are on the north edge, on M5 and M7, in the fabric
tile's order from west to east: segment in (with ``seg_in_hold``), segment
out, AXI write, AXI read, each LSB first. Pins alternate between M5 and M7 at
a 0.192 um pitch on each layer, so the 2,455 bus pins take about 236 um of
the edge. ``clk_core`` and ``rst_core_n`` are at the centre of the north edge,
between segment out and AXI write. The register port, the scan pins,
``clk_cfg``, ``scan_clk`` and ``rst_cfg_n`` are on the south edge. The east
and west edges have no pins.

The block uses every layer up to M9. Signals are on M1 to M7 and the power
grid on M8 and M9, so nothing at chip level may route over it.

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - Clock
     - Source
     - Notes
   * - clk_core
     - packet-memory fabric
     - 937.5 MHz. Port delays are taken from the mean arrival at the port
       registers, which are balanced to within 53 ps of it. The Liberty views
       give that mean as the clock latency (section Hand-off views).
   * - clk_cfg
     - management subsystem
     - 100 MHz, asynchronous to clk_core. The register port synchronizes its
       request and acknowledge, so no phase relation is needed.
   * - scan_clk
     - tester
     - 100 MHz, used in scan shift only.

Resets
======

``rst_core_n`` and ``rst_cfg_n`` are active low and may be asserted
asynchronously. Each is synchronized inside the block, and either may be
asserted alone while the other domain keeps running.

The fabric's side of the AXI port must be reset with ``rst_core_n``, asserted
and released together with it. AXI has no way to abandon a write address
whose data has not been sent. After a core reset alone, a write address
accepted before the reset would pair with the first data beat sent after it,
and every later write would land one segment off. R beats and B responses
that still arrive are dropped and counted, but that does not repair a
half-finished write.

AXI port
========

AXI signals that would be constant are not ports of the block. The fabric
side must tie them as follows:

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Signal
     - Value
     - Reason
   * - ``awid``
     - 0
     - all writes in one ID, so B returns in order
   * - ``awlen``
     - 0
     - every write is one beat
   * - ``awsize``, ``arsize``
     - 3'b110
     - 64-byte beats
   * - ``awburst``, ``arburst``
     - 2'b01
     - INCR
   * - ``awcache``, ``arcache``
     - 4'b0011
     - normal memory, non-cacheable, bufferable
   * - ``awprot``, ``arprot``
     - 3'b000
     - data access
   * - ``awlock``, ``arlock``
     - 0
     - no exclusive access
   * - ``awqos``, ``arqos``, ``awregion``, ``arregion``
     - 0
     - not used
   * - ``wstrb``
     - all 64 bits 1
     - every write is a whole segment
   * - ``bid``
     - not connected
     - it is always 0

``axi_wlast`` is a port and is high with every beat. Reads use
``axi_arid`` from 0 to TRACKERS - 1 (7 in this build) and bursts of 1 to 32
beats. The block has at most one read outstanding per ID. The DRAM path is
budgeted at 533 ps outside the block in both directions. The spill region is
1 MB from the address in BASE and must be DRAM that nothing else writes.

Segment in
==========

``seg_in_deadline`` gives the time left, not an absolute time, in units of
16 clk_core cycles (17.07 ns). A segment that should leave within 10 us
carries 10,000 / 17.07 = 586. Values above 32,767 (559 us) are taken as
32,767.

``seg_in_pressure`` is a level from the packet memory, sampled on clk_core.
The block spills lossless queues while it is high.

The packet buffer must not offer segments of a queue whose ``seg_in_hold``
bit is high. A held queue is one that still has data in DRAM after pressure
has fallen, and holding it lets that data drain. The vector lags by up to
three cycles, and a segment of a held queue offered anyway is spilled and
keeps its order. A packet buffer that ignores the vector still gets every
segment in order, but a busy queue may then go on spilling at half rate long
after pressure has gone.

Power
=====

The supply nets are VDD and VSS. The block's grid ends in straps on M8 and
M9, and the chip connects to it on M9.
The static IR limit of 2% is the block's own share, counted from its M9
feed points. Our analysis feeds each net at bump footprints on a 50 um pitch
over the block, so the chip must feed it at that density or better, and the
drop above M9 must be budgeted at chip level on top of the block's 2%. The
macros account for 38 mW at full access. The logic power will come from the
workload run on the final netlist.

Scan
====

There are 16 scan chains on ``scan_in[15:0]`` and ``scan_out[15:0]``. Chain 0
holds the flops of the clk_cfg tree and chains 1 to 15 those of clk_core. In
shift, ``scan_mode`` and ``scan_en`` are 1 and ``scan_clk`` drives both trees
through the root muxes. ``scan_mode`` also keeps the reset inputs from
clearing the reset synchronizers. In functional mode both must be 0. The
chains are stitched after placement, so their lengths are known only from the
placed design.

Hand-off views
==============

The block is handed off as GDS, a LEF abstract, a Liberty timing view, the
netlist, SPEF and SDC for the functional and shift modes. The skew schedule
with intended and achieved offsets at both corners and the hold-buffer area
goes with them.

``make handoff`` writes them to ``build/handoff/``:

- ``6_final.gds``, ``6_final.v`` and ``6_final.spef`` of the final database;
- ``farsund_sbm.lef``, the abstract, with every occupied layer blocked;
- ``farsund_sbm_SS.lib``, ``_TT.lib`` and ``_FF.lib``, functional-mode
  timing models, each written in a session that reads only its own corner's
  libraries. They are written without the constraints' input driver, so the
  top's own drivers apply. write_timing_model sets the derates of the
  constraints aside, so the models are not derated. The min and max clock
  tree path of each clock port both give the mean arrival at that clock's
  register clock pins;
- ``farsund_sbm_func.sdc`` and ``farsund_sbm_shift.sdc``, each mode's
  constraints as the timer holds them. The sources in ``constraints/`` take
  their port budgets from the mean clock arrival at the port registers
  through a helper of the sign-off tool; the written files carry the
  resolved reference pins instead, and need no helper. The commented sources
  are in ``source/``;
- ``skew_schedule.rst`` and ``skew_schedule.csv``.

Left to itself, write_timing_model gives a clock port the earliest and the
latest sink of its tree as min and max clock tree path. A top that balanced
to either would move the block's registers away from the mean arrival that
the port budgets count from, so ``flow/handoff.tcl`` replaces both with the
mean of the register clock pins, each taken midway between its early and
late arrival, with the macros and clock gates left out.

View check
----------

``make check-views`` runs ``scripts/check_views.py`` on the views in
``build/handoff/`` and fails on a missing file, an unreadable line or any
miss. It checks that:

- every port of the final netlist is a pin of the LEF and of each Liberty
  view, with the netlist's direction;
- the LEF keeps the sides, layers and order of ``flow/pins.tcl``, with each
  north group inside its quarter of the edge;
- the SIZE of the abstract equals the die of the final database;
- the clk_core latency of each Liberty view is within 10 ps of the mean
  register arrival, measured from the final database and its SPEF in a
  session of its own for each corner (``scripts/view_latency.tcl``);
- at SS, the setup of every budgeted input and the clock to output of every
  budgeted output, both counted from the mean arrival, fit in the period less
  the setup uncertainty and the budget that the written functional SDC gives
  the port. Outputs are read at the SDC's 4 fF load. The constant outputs and
  unread inputs of the sign-off configuration have no arc and are left out.

``make check-views-bad`` edits a copy of the views three times (a port left
out of the TT view, two LEF pins of one layer traded, 30 ps more clk_core
latency at SS) and passes only when each copy fails for its own fault.

On the sixth full pass's final database the check passes. The latencies
were measured at 33,931 register clock pins.

.. list-table::
   :header-rows: 1

   * - Corner
     - Mean arrival (ps)
     - Liberty latency (ps)
     - write_timing_model, min and max (ps)
   * - SS
     - 356.3
     - 356.3
     - 233.0 and 406.5
   * - TT
     - 274.2
     - 274.2
     - 185.8 and 314.5
   * - FF
     - 227.0
     - 227.0
     - 158.8 and 260.5

The worst port of each group at SS:

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget (ps)
     - Inside (ps)
     - Worst port
     - From the mean (ps)
     - Margin (ps)
   * - segment inputs
     - 427
     - 607.7
     - ``seg_out_ready``
     - 308.9
     - 298.8
   * - segment outputs
     - 427
     - 607.7
     - ``seg_out_data[415]``
     - 215.4
     - 392.3
   * - AXI inputs
     - 533
     - 501.7
     - ``axi_rvalid``
     - 374.1
     - 127.6
   * - AXI outputs
     - 533
     - 501.7
     - ``axi_wdata[83]``
     - 321.0
     - 180.7
   * - register port inputs
     - 4,000 on clk_cfg
     - 5,968.0
     - ``cfg_wdata[6]``
     - 153.6
     - 5,814.4
   * - register port outputs
     - 4,000 on clk_cfg
     - 5,968.0
     - ``cfg_rdata[4]``
     - 459.2
     - 5,508.8

Because the models are not derated, these margins leave out the 5% derate
on the inner paths that flat sign-off applies. The mean arrival and the latency
are equal because the views and the check measure the same database in the
same way. The check guards against views written from another database,
SPEF or corner.
