===============================
Farsund-SBM block specification
===============================

Farsund-SBM is the spillover buffer manager of one 400 Gb/s network port of
the DPU. It sits in line between the packet buffer and egress. Every segment
of the port enters on the segment in stream and leaves on the segment out
stream. While the packet memory reports pressure, lossless segments are
written to DRAM in 2 KB blocks, one queue per block, and are fetched back by
deadline and merged with the segments that stayed on chip, so each queue
leaves in order. Segments are opaque 64-byte cells. Packet framing travels
inside them and the block never looks at it.

The block is one flat level, ``farsund_sbm``, in ASAP7 at 937.5 MHz
(1.0667 ns). It has about 128,000 placed cells and ten SRAM macros. The
chip carries two of them, one per port. This document describes the block as
it will be built: its data flow, floorplan and clocking, with the main sizes
and margins derived. What is seen at the ports and registers is specified in
the interface specification, and what chip integration must do is in the
integration notes.

Data flow
=========

A segment arrives with its queue (0 to 255), a lossless flag and a deadline.
Admission reads the queue's state and decides in one cycle whether the
segment takes the on-chip path or spills. An on-chip segment goes straight
to the merge. A spilled segment is written to DRAM with its own single-beat
AXI write, at its place in the queue's open block. When a block is full (32
segments) or the background sweep closes it, the block commits once all its
writes have been answered, and it enters the tag table's commit list.

The refetch window takes committed blocks in commit order and picks the one
with the earliest deadline. A tracker reads the block back with one 32-beat
AXI burst into a slot of the landing buffer. The merge sends landed blocks
out in queue order, interleaved with the on-chip path, and tells admission
how many segments of the queue have left.

As an example, take queue 9 under pressure with 40 segments arriving. The
first 32 fill slot 5, which closes on fill and commits once the B of its
32nd write has returned. The next 8 go into slot 6. If queue 9 then goes
quiet, the sweep closes slot 6 once its deadline is inside the close horizon
or pressure has fallen. Both
blocks are fetched, and the merge sends slot 5 before slot 6 because of the
landing buffer's predecessor link.

A queue that has spilled data keeps spilling until all of it has been
delivered. That is the one rule that keeps order. On-chip segments of such a
queue could otherwise overtake its spilled ones.

Units and pipeline
==================

The RTL has three unit groups under the top level, plus the port stages and
the register port.

.. list-table::
   :header-rows: 1
   :widths: 18 22 26 34

   * - Group
     - Modules
     - Macros
     - Job
   * - port stages
     - ``sbm_port_stage``, ``sbm_flag_stage``
     - none
     - one register slice at every wide port, in the pin band
   * - ``sbm_spill``
     - ``sbm_admission``, ``sbm_staging``, ``sbm_axi_write``
     - 2 x fakeregfile_128x64, 2 x fakeram7_64x256
     - queue state, spill decision, gathering, free map, sweep, time
       counter, AXI write
   * - ``sbm_schedule``
     - ``sbm_tags``, ``sbm_window``
     - 2 x fakeram_256x64
     - tag table with the commit list, 32-entry refetch window
   * - ``sbm_refetch``
     - ``sbm_tracker`` x TRACKERS, ``sbm_landing``, ``sbm_merge``
     - 4 x fakeram7_256x256
     - AXI read, landing buffer, in-order merge, on-chip path
   * - register port
     - ``sbm_cfg_port``, ``sbm_regs``
     - none
     - clk_cfg front end, registers in clk_core

TRACKERS is the sizing parameter in ``sbm_pkg``, and 8 to 16 are accepted.
Each tracker keeps one block in flight, so refetch bandwidth is TRACKERS x
2 KB per 500 ns DRAM round trip. At 12 trackers with a turnaround of about
505 ns that is 12 x 16,384 bits / 505 ns = 389 Gb/s. The trial synthesis
gave 121,030 cells, most of them in 512-bit storage, and a tracker adds only
a few hundred. TRACKERS is therefore 8, the accepted value nearest the
planned 50,000 cells, which gives 8 x 16,384 bits / 505 ns = 260 Gb/s. That
is still above the 240 Gb/s spill rate, so spilled data always drains.

Admission loop
--------------

Queue ``q`` sits in regfile ``q[0]``, row ``q[7:1]``. Its 64-bit row holds:

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Field
     - Bits
     - Meaning
   * - spilled occupancy
     - 15
     - segments of the queue in DRAM or in flight, up to 512 x 32 = 16,384
   * - open flag, open slot
     - 1 + 9
     - the DRAM slot being filled, if any
   * - fill
     - 6
     - segments in the open block, 0 to 32
   * - next sequence
     - 16
     - sequence number of the next block opened, from 0 after reset
   * - open deadline
     - 16
     - earliest deadline of the open block's segments

Each segment takes one read and one write of its bank. The read is launched
from the arrival register. In the next cycle the update closes: occupancy
add, fill compare against 32, spill select and the next row value, which is
written back and also kept in a forward register. Because the write lands on
the same edge as the next read, every row write (from a segment, a departure
or the sweep) is forwarded to a read of the same row in the next cycle, and
the regfile's read data is not used then. Two back-to-back segments of one
queue therefore see each other's update.

The spill rule is evaluated in this order:

1. If the queue has spilled occupancy or an open block, the segment spills.
2. Otherwise, if it is lossless, pressure is high and spill is enabled, it
   spills and opens a block.
3. Otherwise it takes the on-chip path.

``seg_in_lossless`` only decides whether a queue may start spilling. Once a
queue has spilled occupancy or an open block, every one of its segments
spills, whatever its flag (review S3). A spilling segment waits while staging
is full, or while no slot is free when it must open a block. An on-chip
segment waits while the on-chip register is full.

Delivered blocks come back from the merge as departure events (queue,
segment count) through a 4-entry FIFO, which stamps each event with the
cycle it entered. Departures and sweep visits take cycles with no arrival in
their bank. A bank that takes an arrival every cycle would never free one,
so once the head event has waited 32 cycles, arrivals of its bank wait for a
cycle and the departure takes it. All arrivals wait while the FIFO is full.
When an arrival and a departure of one queue fall in one cycle, the
departure waits for a free cycle of its bank, and both updates are applied
in the order the loop takes them. A departure thus reaches its row about 35
cycles after the merge reports it, a few more when other departures are
queued ahead of it, and the queue's hold bit falls within the 48 cycles that
the interface gives.

The sweep walks the 256 rows in queue order, one row per visit, and uses the
idle cycles of each bank. To keep a stream of arrivals from starving it,
admission counts consecutive cycles in which the sweep could not make its
visit, whether an arrival or a departure took the bank. After 128 such
cycles it holds its ready low for one cycle and gives that cycle to the
sweep ahead of any departure, so the sweep gets its visit (review S4). A
count of arrival cycles alone is not enough: the admission model showed
that departures in the free cycles of the same bank then restart it
forever. In the worst case the sweep
therefore visits one row per 129 cycles, and a full period is
256 x 129 = 33,024 cycles, 35.2 us or 2,064 deadline units. The HORIZON
reset value is 0x1020 (4,128 units), twice that period, so a block that is
closed at the last possible visit still has one full period left for its
refetch and delivery.

After every core reset a clear pass writes zero to all 128 rows of both
regfiles, one row per cycle, and segment in stays not ready until it ends
(128 cycles).

Hold vector
-----------

A queue that keeps spilling after pressure falls would spill at half rate
for as long as it keeps receiving traffic, and a busy queue might not
drain. The spill group therefore keeps a 256-bit hold register, set and
cleared from admission's row updates. Bit ``q`` is high while
``seg_in_pressure`` is low and queue ``q`` has spilled occupancy or an open
block. It leaves the block on ``seg_in_hold`` after one more register. The
packet buffer must not offer segments of a held queue, so the queue drains
through DRAM and its bit falls at its last departure. While pressure is
low, the sweep closes every open block it visits, whatever its deadline.
Segments of a held queue that arrive anyway are spilled as usual, so order
is kept (review S1).

Gathering and commit
--------------------

Blocks are gathered in DRAM address space. The spill region is 512 slots of
2 KB (1 MB, aligned) from the base register. Segment ``i`` of slot ``s`` is
written to ``{base[39:20], s[8:0], i[4:0], 6'b0}``. For example, with base
0x80_0000_0000 the fourth segment (``i`` = 3) of slot 5 goes to
0x80_0000_28C0. Slots come from a 512-bit free map with a find-first-free
encoder and go back to it when the schedule group releases them.

The spill enable bit resets to 0. Software writes BASE before it sets
CONTROL.spill_enable. The block does not check this, and spills from BASE 0
otherwise. Clearing spill enable only stops queues with no
spilled occupancy and no open block from starting to spill. Queues that have
spilled data go on spilling until drained. Writes to the base registers are
ignored while any slot is allocated, and STATUS.idle shows when none is
(review S5).

A block closes when its fill reaches 32, or when the sweep finds that
pressure is low, that its deadline is overdue, or that the deadline is inside
the close horizon. Every close produces a commit marker. The marker travels
through staging in order behind the block's last segment, as a flag on that
entry for a close on fill and as a marker-only entry for a sweep close. It
enters the AXI write engine's in-order tracking queue only after every
earlier write has been issued (AW and W accepted). All writes use one AXI
ID, so B responses return in order, and the block commits when its marker
reaches the head, after every earlier B (review S2). A write counts as
outstanding only from the later of its AW and W handshakes at the pins, so
a B that arrives while either still waits there is stray and commits
nothing. Commits leave the spill
group in commit order, which is also per-queue sequence order.

Staging
-------

The two single-port 64x256 macros sit side by side and form one 64-entry,
512-bit FIFO in front of AXI write. Writes and reads alternate, which limits
spill to one segment per two cycles (240 Gb/s). With all traffic spilling
and AXI always ready, that gives the 50 segments per 100 cycles that the
spill_pct figure is held to within 1%.

Tag table
---------

The tag table has one entry per DRAM slot, 512 in all, in two 256x64 macros.
Entry ``s`` sits in macro ``s[0]``. An entry holds queue (8 bits), sequence
(16), segment count (6), deadline (16), state and the next slot in commit
order (9). Requesters are commit (write the entry and link it to the commit
list), the window feeder (follow the list) and slot release (check the
entry), arbitrated per bank.

A lookup registers the request, reads the macro, matches the stored queue
and sequence against the request, and answers in the fourth cycle when
nothing contends. The macros have no write mask, so an update is a read and
a later write, and a pending write is forwarded to any later read of the same
entry. Two requests on one entry are served in arbitration order and the
later one sees the earlier one's write. An entry is read only while the free
map shows its slot allocated, so the tag macros need no clear.

At release the schedule group checks the entry. On a match it frees the
slot. On a mismatch it counts the error (TAG_ERROR) and still frees the
slot.

Deadlines
---------

``seg_in_deadline`` carries the time left in units of 16 clk_core cycles
(17.07 ns). Admission keeps its own 16-bit time counter ``now``, which
starts at 0 after reset, and stores ``now + min(seg_in_deadline, 32767)``
modulo 2^16. A stored deadline is thus less than half the range ahead,
32,767 units or 559 us. For example, at ``now`` = 65,000 a segment with
1,000 units left is stored as 464. A block's deadline is the earliest of its
segments' deadlines. Once the open block's deadline has passed, it is kept,
because against a later arrival's deadline the gap can exceed half the
range and the compare would take the later one.

A wrap-around compare is only an order while all values lie within half the
range of each other. A deadline ``d`` is overdue when ``(now - d)`` modulo
2^16 is between 1 and 32,767. A scan marks window entries and landed blocks
overdue, one entry per cycle, and the mark stays set. Overdue entries go
first, oldest first, so no compare is trusted across more than half the
range. A committed block that waits longer than 559 us for a window entry
loses its deadline priority but still leaves, because the window takes
blocks in commit order and always makes progress.

Refetch window
--------------

The feeder fills up to 32 window entries (queue, sequence, deadline, slot,
count) in commit order from the tag table's list. A pairwise order matrix is
updated at insertion by comparing the new deadline with all entries, so the
pick itself is one AND level per entry. An entry is eligible only if no
older entry of its queue is present. Overdue entries win first. When no
eligible entry wins outright, the oldest eligible entry is picked, so the
window always makes progress. The winner is offered to the trackers in
every cycle, and a newer winner replaces it until a tracker takes it, so
the pick is the best entry when a tracker and a landing slot are free. An
entry that is offered but not yet taken still blocks the younger entries of
its queue. A pick needs a free tracker and a free landing slot, and clears
its row and column in the same cycle.

Trackers
--------

A tracker issues one AR with its index as ARID, address
``{base[39:20], s[8:0], 11'b0}`` and ARLEN = count - 1, and counts R beats
into its landing slot. Beats of different trackers may interleave. The
tracker and its ARID are free again at the block's last beat, so a tracker
turns around in about 505 ns and does not wait for the merge (review R4).

An R beat whose ARID has no outstanding read and a B with no outstanding
write are accepted, dropped and counted. Error responses are counted, stray
or not, and the data is used. Errors never stop the block.

Landing buffer
--------------

The landing buffer holds 16 slots of 2 KB in two banks of 16 KB. Each bank is
two 256x256 macros side by side, 256 rows of 512 bits. Segment ``i`` of slot
``l`` sits in bank ``i[0]``, row ``16 x l + i[4:1]``. A slot holds its block
from assignment until its last segment is delivered.

At assignment a slot records the youngest slot of the same queue as its
predecessor, with a pending bit that the predecessor's last-segment event
clears. Because the link names a slot and is made once per assignment, a
reused tracker cannot form a cycle (review R2).

R beats go through one 8-beat write queue per bank, so a write to the bank
that the merge is not reading does not wait behind another. When an R write
and a merge read want one bank in one cycle, the merge read wins and the
write waits in its bank queue. ``axi_rready`` comes from credits and falls
while the free entries are fewer than the beats already in flight, so no
beat is lost (review R5).

Merge
-----

A landed block is deliverable when all its beats have landed, its
predecessor's pending bit is clear, and no entry of the on-chip path carries
its queue. The spill group keeps an on-chip segment in a single output
register, and the refetch group's on-chip FIFO and that register together
count as the on-chip path. The last rule keeps a block behind on-chip
segments of its queue that were admitted before the spill began (review R3).

Among deliverable blocks the overdue ones go first, then the earliest
deadline. The next block is chosen while the head block is read, and until
it becomes the head it gives way to any deliverable block that ranks ahead
of it, so a block that lands or turns overdue during a stall of segment out
still goes first. When both the on-chip path and the landing buffer have data, the
merge alternates segment by segment, and it gives the landing buffer every
cycle once its head block is overdue. It delivers one segment per cycle
(480 Gb/s) with the landing read pipelined across block boundaries, and two
register stages between the landing macros and segment out. At a block's
last segment it frees the landing slot, clears its successor's pending bit,
and sends the departure event to admission and the release to the tag
table.

Register port
-------------

The register port is a four-phase handshake on clk_cfg. Its inputs are
registered on clk_cfg. The request reaches clk_core through three stages and
the acknowledge returns through two. Address, write flag and data cross as
held words that are qualified by the synchronized request, and read data
crosses back as a held word qualified by the synchronized acknowledge. The
held words have no reset and load only on a handshake step, so a reset of
either side never changes a word under a qualifier in flight, and a write
either completes intact or does not happen (review R12). The request to
the core falls at the clk_cfg edge that sees the acknowledge, and the read
word loads one clk_cfg cycle later, together with ``cfg_ack``. A core reset
can cut the acknowledge short and end while the request is still high, and
the core then serves the request a second time. It sees the request fall
within five clk_core cycles, so that serve is over well before the load.
The registers themselves are in clk_core. Their map is in the interface
specification.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 14 30 14 42

   * - Clock
     - Source and pin
     - Period
     - Drives
   * - clk_core
     - packet-memory fabric, north edge centre
     - 1.0667 ns
     - everything but the register front end
   * - clk_cfg
     - management subsystem, south edge
     - 10 ns
     - ``sbm_cfg_port``, asynchronous to clk_core
   * - scan_clk
     - tester, south edge
     - 10 ns
     - both trees in shift, through a mux at each root

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - Mode
     - scan_mode
     - scan_en
     - Clocks timed
   * - func
     - 0
     - 0
     - clk_core and clk_cfg, asynchronous to each other
   * - shift
     - 1
     - 1
     - scan_clk on both roots

Clock gates sit behind the ``sbm_clock_gate`` wrapper with the test enable on
``scan_en``. Synchronizers and SRAMs sit behind their own wrappers. There are
16 scan chains. Chain 0 holds the flops of the clk_cfg tree and chains 1 to
15 those of clk_core.

Resets
------

``rst_core_n`` and ``rst_cfg_n`` are asserted asynchronously into a reset
synchronizer in their own domain. The synchronizer has two flops with an
asynchronous clear, then two plain flops, then a 4-cycle hold. Every other
register sees only that synchronous reset, gated into D (review S6). An
asynchronous clear feeding the 1,000 to 1,500 flops that take a reset would
reach some of them on one edge and some on the next. The two plain flops make
the assertion reach all of them on the same edge. ASAP7 has no scan flop with
an asynchronous reset, so only the synchronizer flops keep one, and scan_mode
bypasses it (review R16). Counting from the first clock edge after release, the
synchronized reset falls at the ninth edge.

No port accepts a transfer while the logic behind it is in reset. Valids and
readies are low during reset, and ``seg_in_ready`` also stays low through the
clear pass.

A reset of one domain leaves the other running:

* A core reset alone returns every clk_core register to its reset value.
  Spill is disabled, the base and the counters are 0, HORIZON is 0x1020 and
  ``now`` restarts at 0. Every segment inside the block is lost, including
  those spilled to DRAM, whose blocks are forgotten. The clear pass runs and
  segment in is ready again about 140 cycles after ``rst_core_n`` rises. The
  register front end keeps running. A request is not acknowledged while the
  core is in reset and completes once it ends. Integration must reset the
  fabric's side of the AXI port with ``rst_core_n``, because AXI has no way
  to abandon an accepted AW whose W is unsent (review R11).
* A cfg reset alone resets the clk_cfg front end. The core, its registers and
  all traffic are unaffected. A request in flight is dropped and no new
  access completes during the reset, but a write that the core has already
  seen completes.

Floorplan
=========

Outline
-------

The outline is a 2:1 rectangle at 52% starting utilization, counted as
synthesized standard cells with scan flops plus macros over the core area.
The macros are:

.. list-table::
   :header-rows: 1
   :widths: 30 10 22 18 20

   * - Macro
     - Count
     - Size (um)
     - Area each (um2)
     - Area (um2)
   * - fakeregfile_128x64
     - 2
     - 8.36 x 33.6
     - 280.9
     - 561.8
   * - fakeram7_64x256
     - 2
     - 33.25 x 46.8
     - 1,556.1
     - 3,112.2
   * - fakeram_256x64
     - 2
     - 16.72 x 42.0
     - 702.2
     - 1,404.5
   * - fakeram7_256x256
     - 4
     - 33.25 x 84.0
     - 2,793.0
     - 11,172.0
   * - total
     - 10
     -
     -
     - 16,250.5

The first estimate of the cell area came before any synthesis. At about 13,000 scan
flops (SDFHx1, 0.365 um2) and 37,000 other cells of about 0.10 um2 we get
4,740 + 3,700, about 8,500 um2. The core area is then
(16,250 + 8,500) / 0.52 = 47,600 um2, and a 2:1 rectangle of that area is
2H x H with H = sqrt(47,600 / 2) = 154 um. The core is about 308 x 154 um.

The register count is the least certain part of that estimate. The landing
write queues alone hold 2 x 8 x 512 bits and the port stages 2 x 2,183 bits,
so we expect 20,000 flops or more. At 22,000 flops (8,000 um2) and 28,000
other cells (2,800 um2) the same arithmetic gives 323 x 161 um.

The trial synthesis settled it. It gave 121,030 cells and 34,032 flops, and
after the scan flop swap the cells take 20,169 um2. The core is then
(20,169 + 16,250) / 0.52 = 70,040 um2, and H = sqrt(70,040 / 2) = 187 um.
The flow rounds to rows and sites, giving a core of 375.30 x 186.57 um
(70,020 um2, 52.01%) inside a die of 377.46 x 188.73 um. The macro positions
below are given as first drawn for 308 x 154 um. The flow derives
them again from the real outline, with the same order and the same edges.

Macro placement
---------------

The data flow runs from the north pins down to the macros and back. We place
each macro group under the pins it serves, with pins facing the logic:

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Macros
     - Place
     - Reason
   * - landing, 4 x fakeram7_256x256
     - two mirrored pairs back to back, flush with the south and east edges,
       x from about 151 to 308, y from 0 to 84
     - under the AXI pins, pins facing a 12 um channel inside each pair
   * - staging, 2 x fakeram7_64x256
     - one mirrored pair flush with the south edge, x from about 70 to
       148.5
     - between admission and AXI write
   * - tags, 2 x fakeram_256x64
     - one mirrored pair above the staging pair
     - between commit and the window
   * - queue state, 2 x fakeregfile_128x64
     - on the west edge at mid height, pins facing east
     - under the segment in pins, with the admission loop against them

The landing row needs 4 x 33.25 + 2 x 12 = 157 um of width, which is why the
pairs sit back to back against the east edge (review R14). The staging pair
needs 2 x 33.25 + 12 = 78.5 um. That leaves 2.5 um between the staging and
landing rows, more than the 2 um cell keep-out around every macro. Above the
84 um landing macros and below the 25 um pin band, 154 - 84 - 25 = 45 um of
height is left for the window, trackers and merge. The window and trackers
sit under the AXI read pins and the merge under the segment out pins.
Channels get soft blockages where global routing overflows.

Pin band and pin pitch
----------------------

All four wide buses use the north edge on M5 and M7, in the fabric tile's
order from west to east: segment in, segment out, AXI write, AXI read, each
LSB first. The register port and scan pins go on the south edge.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Group
     - Pins
     - Contents
   * - segment in
     - 796
     - 540 stream pins and the 256-bit ``seg_in_hold``
   * - segment out
     - 523
     - valid, ready, 512 data, 8 queue, spilled
   * - AXI write
     - 561
     - AW 42, W 515, B 4
   * - AXI read
     - 575
     - AR 54, R 521
   * - total
     - 2,455
     - plus ``clk_core`` and ``rst_core_n`` at the edge centre

M5 and M7 are vertical layers, with track pitches of 0.048 and 0.064 um. Their smallest common multiple is 0.192 um (4 M5 tracks, 3 M7
tracks). We place pins alternately on M5 and M7, each layer at a 0.192 um
pitch, so the mean pitch along the edge is 0.096 um. The 2,455 bus pins then
take 2,455 x 0.096 = 236 um of the 308 um edge. Segment in takes
796 x 0.096 = 76.4 um and just fits its quarter of the edge (77 um). The
other groups take 50 to 55 um of their quarters, which leaves room for the
clock pin between segment out and AXI write. If the outline comes out
narrower than 306 um, segment in no longer fits a quarter at this pitch and
reaches into the second quarter.

The pin band is 25 um deep under the north edge and holds the port stages
in pin order. The port stages hold 2 x 2,183 data flops, plus the 257 flops
of the hold and pressure stages and about 2,183 muxes. That is about
4,620 x 0.365 + 2,183 x 0.10 = 1,900 um2, or 25% of the 308 x 25 um band.
At 52% the stages alone would need a 12 um band. We keep the deeper band
because the 2,455 nets turn from the pin layers into the band there and
need room for their buffers.

Signals route on M1 to M7. M8 and M9 carry the power grid.

Clock tree and skew schedule
============================

Both roots have a mux between the functional clock and scan_clk. The tree is
built of SLVT buffers, routed on M5 to M7 with a double-spacing rule at the
default width. A double-width rule was tried first and left 14,343 Rect Only
markers on M5 after three detailed routing passes, because the kit makes M2
to M7 RECTONLY and the wide wires meet narrower via landings. Flops are
LVT. The clock path is SLVT: the two root muxes, the 206 clock gates, the
tree buffers and the tap buffers of the gate, leaf and schedule
balances, about 3,600 cells or 2.3% of the design after clock repair. Insertion at SS binds, and an
LVT tree reached 508.3 ps in the twelfth full pass. Elsewhere SLVT is used
only where timing repair needs it, and the whole stays under 28% of cells
(review R17).

Clock pins must see at most 60 ps of slew at TT. Leaves behind clock gates
with few, scattered registers came out of the tree builder up to 110 um
wide, and their far pins reached 100 ps. After the tree, every leaf whose
registers span more than 40 um (width plus height) is therefore split across
its longer side, and the far half gets a copy of the leaf buffer on the same
input. The fourth full pass split at 60 um. With placement parasitics no
register clock pin was then over 50 ps at TT, but after routing 144 pins on
14 leaves spanning 38 to 60 um (mostly 40 registers each, behind the landing
entry gates) reached 61 to 82 ps. No leaf spanning less than 35 um went
over 54 ps, so the limit was lowered to 40 um. In the fifth full pass one
leaf of 40 registers over 32.4 um still reached 62.2 ps after routing. Its
buffer put out 29.9 ps and the wire, 74 um on M2 to M4, did the rest, so
that a stronger driver alone would not have met the limit (a BUFx24 SLVT
in its place gave 57.6 ps on that pass's parasitics). Leaves are now split
from 30 um on.

Insertion budget
----------------

Insertion at SS must stay at or under 350 ps, offsets included. We budget
the tree at a mean of 300 ps for the unscheduled endpoints and schedule no
endpoint late (review R13). With at most 80 ps of skew among unscheduled
endpoints, the latest lands at 300 + 80 / 2 = 340 ps, 10 ps under the limit.
Scheduled endpoints are early and sit at 200 to 240 ps. A tree that comes in
above a 310 ps mean breaks the limit through skew alone.

Skew schedule
-------------

.. list-table::
   :header-rows: 1
   :widths: 34 12 54

   * - Endpoints
     - Intent
     - Reason
   * - regfile read clocks (rclk)
     - -100 ps
     - the one-cycle occupancy loop starts at a 240 ps read
   * - staging and landing macro clocks
     - -100 ps
     - read data travels about 100 um to AXI write and to the merge
   * - tag macro clocks
     - -60 ps
     - balances the two lookup stages on either side of the macro
   * - regfile write clocks (wclk), forward register, window matrix
     - 0
     - a loop that launches and captures on one register gains nothing from
       an offset
   * - port registers
     - 0
     - within 5% of the period (53 ps) of the mean, for the port budgets

Offsets are allowed within 110 ps of nominal and must be achieved within
20 ps of intent at SS. For a -100 ps intent those two rules together accept
achieved offsets from -110 to -80 ps, and the budgets below use the worse
end of that range. A -60 ps intent accepts -80 to -40 ps. Our own scripts
measure insertion, skew among unscheduled endpoints and each offset against
intent, at SS and FF.

Early macro clocks make setup into the macros tighter, so address and data
registers sit against the macro pins. Early launch from a macro moves hold
onto its output paths at FF, but the 218 ps read time is more than the 100 ps
offset plus the 10 ps hold uncertainty, so macro outputs need no hold
buffers. Hold buffers are held under 10% of standard-cell area (about
850 um2) at both corners.

Power grid
==========

The grid has M1 and M2 rails on every row boundary, narrow M5 straps, and a
mesh of M8 and M9 straps above them. The M5 straps (0.12 um, 10.8 um apart
for each net, as in the platform's own grid) feed the rails through M2 to M5
stacks. M8 and M9 straps are 2.0 um wide and 7.2 um apart for each net, and
the bumps feed M9. M5 to M8 stacks are six cuts tall, because a stack under
the whole width of an M8 strap left M6 pads 1.54 um tall, against the deck's
maximum M6 width of 640 nm.

Each macro has a grid of its own that stops at M5: M5 straps 9.6 um apart
for each net over the RAMs and 1.2 um apart over the regfiles, each joined
to every M4 pin bar that it crosses and to the core's M8 above. The core's
M8 and M9 therefore run on over the macros. The macro grids keep a 1 um
halo, inside the 2 um placement halo, so that the core's M5 straps reach
the rail on the placement halo's edge. Note that the M5 straps are
supply wiring on a signal layer.

Where a row ends at a macro's placement halo, the strap pitch can leave the
rails beyond the last M5 strap up to 10.8 um long with no feed. Clock cells
switch every cycle, and in the fifth and sixth full passes a column of CTS
buffers and two skew-schedule taps on such rail ends west of a tag macro,
10.3 um beyond the last strap, made the only nodes over the drop limit
(2.42% on VDD, 3.23% on VSS in the sixth). Every rail end, at a macro or at
the core's edge, whose nearest strap pair is more than 2.5 um away now gets
a strap pair of its own 0.5 um inside the end, with the same stacks to the
rails and to M8. There are nine such ends (at the staging, tag and landing
macros and at the core's east edge). The floorplan check measures the
distance from every M2 rail end to its nearest M2 to M5 stack and fails
above 2.5 um. It read 10.55 um on the sixth pass's floorplan and 1.48 um
with the feeds. The clock stages still move every clock cell that sits more
than 1.5 um beyond the last strap of its row onto that strap, before each
legalization, and log how many are left on rail ends after the last one.
With the feeds none sits there.

The first three full passes fed the rails only from M9 straps 14 um apart,
through M2 to M9 stacks two cuts wide (about 46 ohm a stack), with no strap
layer in between, and their macro grids reached M9 with M4 to M9 stacks.
Their static drop was 146 mV on VDD and 158 mV on VSS (Runs, Grid study).

IR budget
---------

The static drop limit is 2% per rail, taken at the typical corner
(0.70 V), which is 14.0 mV. The block is one level, so the whole 2% is its
own. Power for the analysis is 38 mW of macros at full access
(4 x 2 + 2 x 3 + 4 x 6 mW) on top of the macros' own Liberty power, plus
the logic from the workload run. That made 101.7 mW in the third full pass,
70.7 mW of it in the macros.

A VDD rail serves 0.54 um of row height, so at 3 W/mm2 it carries
3 x 0.54 / 0.70 = 2.31 uA per um of length. The M1 and M2 rails in parallel
are 27.9 ohm/um (70.4 and 46.2 ohm/um from the ASAP7 platform's RC table).
With feeds every L um the worst drop of a distributed load is
I x R x L^2 / 8, which is 0.94 mV at L = 10.8 um. A rail end beyond its
last feed carries its load to one side only, I x R x L^2 / 2, which is
3.4 mV at 10.3 um and 0.2 mV at the 2.5 um bound of the rail-end feeds. Each M2 to M5 stack then
feeds 25 uA through about 63 ohm (V1 to V4 single cuts), another 1.6 mV.
The rest of the limit is left for the M5 straps, the M8 and M9 mesh and the
bumps, which the IR analysis decides with feed points as bump footprints on
a 50 um pitch (review R15).

The two queue-state regfiles on the west edge are the hardest loads. Each
is 8.36 um wide and draws about 7.5 mW (10.6 mA), and the drop analysis
takes a macro's whole current at one node tied to the middle of each of its
pin bars. A macro grid that reaches M9 cuts the core's M8 out of the macro
and its halo, so a regfile's current then ran tens of um along the single
M9 strap of each net over it. That was 84 mV of the drop at its pins in a
scratch analysis of the first version of the fourth pass's grid. With the
macro grids stopped at M5, the same analysis read 12.0 mV on VDD and
10.5 mV on VSS at the worst node (Runs, Grid study).

Timing budgets
==============

Every budget below is at SS with 32 ps of setup uncertainty and 5% OCV on
cells, nets and clock paths. The macro views are typical only, so macro
delays take a 10% derate instead, and a read is 218 x 1.10 = 240 ps. We
count 90 ps of clock to output and 40 ps of setup for an LVT scan flop, 50 ps
of setup at a macro pin, and a 300 ps tree. Figures are budgets, not
results.

A plain register-to-register stage at 0 offset has
1,066.7 - 32 - 30 (clock OCV) - 40 = 964.7 ps, which leaves
964.7 / 1.05 - 90 = 829 ps for logic and wire. An SRAM read stage at 0
offset leaves about 690 ps after the read. Paths that need more than about
20 logic levels are split in the RTL during the trial. Every path from the
pin band to a macro gets a register near the band and another near the
macro.

Hold closure
------------

Hold is repaired with delay buffers after the clock tree and at global
route, at SS and FF, in the functional mode and in a shift view. Global-route
parasitics overstate the clock wires' capacitance, because the clock rule
doubles their spacing, so the routed block loses some hold at FF that the
estimate did not show. Those misses are mended on the routed database by
moving cells of the failing paths from LVT to their RVT twins, which the kit
draws alike but for the threshold layer: no wire changes. A setup miss at
that stage moves cells to their SLVT twins, and so does the driver of a net
that detailed routing left over 300 ps of slew. RVT cells appear only
through this step; SLVT stays within its share. The scan inputs have
nothing to slow at that stage once their port buffers are RVT, so global
route repairs their shift hold with 10 ps more margin.

Ports
-----

Port delays are taken from the mean clock arrival at the port registers.
A segment input has 1,066.7 - 427 - 32 = 608 ps from the pin to its first
register, and an AXI input 1,066.7 - 533 - 32 = 502 ps. After setup and OCV
that is 526 and 425 ps for wire and buffers within the 25 um band. Outputs
have the same budgets less the register's clock to output.

Occupancy update
----------------

The occupancy loop launches at the regfile read clock and ends at the
regfile write pins and the forward register, one cycle later. The read clock
is scheduled early, the write clock is not.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Step
     - ps
     - Left
   * - clock period
     - 1,066.7
     - 1,066.7
   * - setup uncertainty
     - -32.0
     - 1,034.7
   * - rclk early, worst achieved 80 ps less 5% of a 220 ps launch path
     - +69.0
     - 1,103.7
   * - capture clock, 5% of a 300 ps path
     - -15.0
     - 1,088.7
   * - setup at the regfile write pins
     - -50.0
     - 1,038.7
   * - regfile read, 218 ps + 10%
     - -239.8
     - 798.9
   * - 5% OCV on logic and wire (798.9 / 1.05)
     - -38.0
     - 760.9

That leaves about 760 ps for the forward mux, the occupancy add, the fill
compare, the spill select and the next-row mux. Without the rclk offset it
would be 680 ps, so the offset buys about two logic levels. The read address
path pays for the offset. It launches from the arrival register at 0 and is
captured at a clock up to 110 ps early, which leaves 720 ps, far more than
the address mux needs.

Tag lookup
----------

A lookup answers within 4 cycles without contention. The tag macro clocks
are scheduled at -60 ps, so time moves from the stage into the macro to the
stage out of it.

.. list-table::
   :header-rows: 1
   :widths: 10 28 34 28

   * - Cycle
     - Path
     - Work
     - Left for logic and wire
   * - 1
     - request register to tag macro pins (worst -80 ps)
     - per-bank arbitration, pending-write address compare
     - (1,034.7 + 209 - 315 - 50) / 1.05 - 90 = 747 ps
   * - 2
     - tag macro read (worst -40 ps) to read register
     - 240 ps read, pending-write data mux
     - (1,034.7 + 285 - 273 - 40 - 240) / 1.05 = 730 ps
   * - 3
     - read register to match register
     - queue and sequence compare, 24 bits
     - 829 ps
   * - 4
     - match register to the requester's register
     - route across the block
     - 829 ps

Cycles 1 and 2 share nearly a fixed total. At -100 ps (worst -110 and -80)
they would split as 720 and 770 ps, which would give the slack to the stage
that needs it least. The route of cycle 4 can be up to 300 um long, which is
why the answer gets a cycle of its own.

Verification
============

Two Murphi models come first and run with ``make model``, outside CI. The
first covers blocks of two queues through close (on fill and by the sweep),
commit, window, trackers, landing slots with their predecessor links, and the
merge with the on-chip path, with R out of order. The second covers the
admission pipeline cycle by cycle with both banks, forwarding, departure
events, the sweep and the clear pass. The document Protocol models gives
what each model covers, what it leaves out and its results.

A Python reference model comes next, then the RTL and a self-checking
testbench with an AXI DRAM model whose block round trip (AR to last beat) is
500 ns, with out-of-order and interleaved R. The document Verification
describes the bench runs, their checks and results. The workload run prints
these figures, which the sign-off limits hold:

.. list-table::
   :header-rows: 1
   :widths: 18 54 28

   * - Figure
     - Meaning
     - Limit
   * - merge_pct
     - segment out transfers per 100 cycles while both paths have data and
       ``seg_out_ready`` is high
     - at least 99.0
   * - spill_pct
     - spilled segments per 100 cycles with all traffic spilling and AXI
       always ready
     - at least 49.5
   * - refetch_gbps
     - refetched payload bandwidth at 937.5 MHz
     - at least 95% of the lesser of TRACKERS x 32.768 and 480
   * - trackers
     - TRACKERS, read from the package
     -

At 8 trackers the refetch goal is 0.95 x 262.1 = 249.0 Gb/s against the
260 Gb/s that the turnaround allows.
