=========================
Farsund-SBM design review
=========================

Before design work the block's architecture was reviewed against the
requirements alone, in three independent passes. Each pass hunted one kind of
failure: ordinary operation, then limits, errors and mode changes, then the
budgets. Every finding below was worked as a concrete case through the
architecture, and the architecture was changed. These are R1 to R17. The
revised architecture was then reviewed again in the same way, which gave six
more cases, S1 to S6.

Tests are runs of the top-level testbench, named as ``test=NAME``. All
twelve runs pass on the RTL of the trial netlist. Rows R13 to R17 name the
clock-tree, layout and sign-off runs that answer them, with their results;
the run records in runs/ give the tool lines.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A quiet queue's partial block gets all its B responses before the sweep
       closes it, so a commit at the last B does not happen and the block is
       not fetched.
     - high
     - Every close pushes a commit marker into the in-order write tracking
       queue, and the block commits when the marker reaches the head.
     - ``test=sweep`` (passes), first Murphi model with sweep closes (passes)
   * - R2
     - With 20 blocks of one queue on 12 trackers, a predecessor named by
       tracker index points at a reused tracker, and every tracker waits on
       another.
     - high
     - The predecessor link sits in the landing slot, with a pending bit that
       the predecessor's last segment clears, once per assignment.
     - ``test=one_queue`` (passes), first Murphi model with slot reuse (passes)
   * - R3
     - With ``seg_out_ready`` low, an on-chip segment waits while later
       segments of its queue spill, land and go out first.
     - high
     - A landed block is not deliverable while the on-chip path holds a
       segment of its queue.
     - ``test=order_stall`` (passes), first Murphi model with the on-chip path (passes)
   * - R4
     - A tracker held until its block is merged turns around in 534 ns, which
       caps refetch at about 364 Gb/s with 12 trackers.
     - high
     - The tracker and its ARID are freed at the last R beat, and the block
       stays in its landing slot until delivered.
     - ``test=workload`` (passes), refetch_gbps 269.8 against 249.0 at 8 trackers
   * - R5
     - Interleaved R beats behind a continuous merge fill a single landing
       write queue on bank conflicts, and a registered rready admits one beat
       too many, which is lost.
     - high
     - One 8-beat write queue per bank, and rready from credits that count
       beats in flight.
     - ``test=one_queue`` with beat-by-beat interleaving and a no-drop check (passes), refetch_gbps
   * - R6
     - Departures that take arrival cycles make all-spill traffic take 65
       cycles per 32 segments, 49.2% against the 49.5% goal.
     - medium
     - Departures and sweep visits use only cycles with no arrival in their
       bank, and an arrival waits only while the departure FIFO is full.
     - ``test=workload`` (passes), spill_pct 50.00
   * - R7
     - Two commits two cycles apart read one tag entry before the first
       write lands, and one update is lost.
     - medium
     - Pending tag writes are forwarded to later reads of the same entry.
     - ``test=commits`` (passes)
   * - R8
     - After power-on or a core reset the queue-state rows hold random values,
       so the first spill is written outside the spill region.
     - high
     - A clear pass writes zero to all 128 rows of both regfiles, with
       segment in not ready until it ends. Tag entries are read only for
       allocated slots.
     - ``test=reset_core`` with an access in the first ready cycle (passes),
       four-state reset simulation (passes), gate-level simulation from
       random and all-ones starts (not run yet)
   * - R9
     - The sweep closes queue 9's block, and a segment of queue 9 in the next
       cycle reads the old row and writes into the closed slot.
     - high
     - Every row write, from a segment, a departure or the sweep, is
       forwarded to the next read of that row.
     - ``test=sweep`` (passes), second Murphi model with the sweep and
       departures (passes)
   * - R10
     - Deadlines 0, 22,000 and 44,000 each lose to another under a 16-bit
       wrap-around compare, so no entry wins the pick.
     - high
     - Deadlines are stored as time left plus the block's own counter, a scan
       marks overdue entries, which go first by age, and the oldest eligible
       entry is picked when none wins.
     - ``test=deadline_wrap`` with a 535,000-cycle stall (passes)
   * - R11
     - A core reset with an AW accepted and its W unsent pairs the next W
       with the orphan, and every later write lands one segment off.
     - high
     - Integration resets the fabric's AXI side with ``rst_core_n``, spill
       enable resets to 0, and stray R and B are dropped and counted.
     - ``test=reset_core`` with the DRAM model reset and ``test=registers``
       with stray R and B (both pass)
   * - R12
     - A cfg reset while a write's request is in the core's synchronizer
       clears the held address and data under it.
     - medium
     - The held words have no reset and load only on a handshake step.
     - ``test=reset_cfg`` and ``test=reset_core``, each reset in each
       window of the handshake
   * - R13
     - Late offsets of 80 ps on a 300 ps tree give 380 ps of insertion
       against 350 ps, and gain nothing on loops that launch and capture on
       one register.
     - high
     - No late offsets. Regfile read clocks at -100 ps, other macro clocks
       early, tree budgeted at 300 ps.
     - clock report (``make check-clock``) on the final database of the
       sixth full pass with extracted parasitics: insertion 457.4 ps at SS,
       over the limit, skew 82.3 ps at SS (over) and 55.2 ps at FF, 8 of 12
       scheduled pins within 20 ps of intent (record Sixth full pass,
       doc Skew schedule; the fifth pass read 457.0 ps and 83.2 ps). No
       late offset is scheduled. The insertion miss comes from the tree
       builder's latency balancing and the 376 um from the north-edge root
       to the far corner (records Clock tree experiments and Clock
       insertion study).
   * - R14
     - Two mirrored landing pairs with 12 um channels need 157 um, and the
       first floorplan gave them 153 um.
     - high
     - The pairs sit back to back, flush with the east edge.
     - floorplan check, no macro overlap at 52.07% (passes on the placed
       database of every flow run, in CI, and of the five full passes that
       placed; the sixth reused the fifth's placed database)
   * - R15
     - M8 runs parallel to the rails, so rails are fed only where M9 crosses,
       and a single feed per bump cannot hold 2% static drop.
     - medium
     - M9 straps at most 20 um apart per net (7.2 um in the fourth pass), one over each
       regfile, and feed points modelled as bump footprints on a 50 um pitch.
     - sign-off ir check with feed points from ``flow/bumps.py``: a 50 um
       bump array in a VDD/VSS checkerboard, 16 um pads on M9 feeding each
       strap of their rail that they cross (16 bumps a rail, 120 VDD and 96 VSS
       points on the grid of the fourth to sixth passes).
       The third full pass's whole sign-off run failed it: 20.9% on VDD and
       22.6% on VSS against 2%, worst at the west regfiles, with about two
       fifths of each rail's nodes over the limit. The fourth pass's grid
       has M5 straps over the rows, an M8 and M9 mesh 7.2 um apart per net,
       and macro grids that stop at M5. Its ir check reads 4.24% on VDD and
       2.84% on VSS, with 228 and 90 of 1,145,177 nodes over the limit, all
       in short rows beside macro halos. The fifth pass's macro grids stop
       1 um outside the macros, and its whole sign-off run reads 2.42% on
       VDD and 3.23% on VSS, with 42 and 105 nodes over the limit, all at
       the end of the rows west of a tag macro, 10.3 um beyond their last
       M5 strap, where six BUFx24 clock buffers and two skew-schedule taps
       sit (x 146 to 152 um, y 94 to 95 um). The sixth pass has the same
       tree and reads the same figures, so the fault still stands there.
       The clock stages now move clock cells off such rail ends (record
       Clock cells on rail ends and leaves), not yet in a whole run
   * - R16
     - ASAP7 has no scan flop with an asynchronous reset, and 1,000 to 1,500
       flops need a reset.
     - medium
     - Synchronous reset gated into D of scan flops, from a synchronizer held
       4 cycles. Only the synchronizer keeps an asynchronous reset.
     - scan check (``make check-scan``) on the final database of the sixth
       full pass: 4 flops without scan, all first stages of the two reset
       synchronizers, and every chain shifts through its length; gatesim
       (signoff, whole run of the sixth full pass) passes all twelve runs
       on the synthesized and on the final netlist. In the second pass the final netlist's
       registers run had shown a stray R fault of the RTL, fixed in the
       frozen RTL
   * - R17
     - SLVT as the first threshold puts 13,000 flops, 26% of cells, in SLVT
       against the 28% cap before any repair.
     - medium
     - Flops are LVT. The clock path (root muxes, clock gates, tree and
       tap buffers, about 3,600 cells) is SLVT, since insertion at SS
       binds; elsewhere SLVT is used only by timing repair.
     - threshold-share report (``make check-vt``): 0.30% SLVT (436 of
       144,336 cells) on the final database of the sixth full pass
   * - S1
     - After pressure falls a busy queue with spilled data keeps spilling its
       arrivals at half rate, so it may never drain.
     - high
     - ``seg_in_hold`` asks the packet buffer not to offer such a queue, and
       the sweep closes every open block it visits while pressure is low.
       Held segments that arrive anyway are spilled.
     - ``test=flags`` and ``test=sweep`` (pass)
   * - S2
     - The sweep closes a block whose last segments are still in staging, and
       its marker passes the earlier B responses before those writes are
       issued, so the block commits before its data is in DRAM.
     - high
     - The close marker travels through staging behind the block's last
       segment and enters the tracking queue only after every earlier write
       has been issued.
     - ``test=commits`` with awready low for 100 cycles (passes), second
       Murphi model's sweep marker behind staged writes (passes)
   * - S3
     - A queue with data in DRAM gets a segment with ``seg_in_lossless`` low,
       which takes the on-chip path and overtakes the spilled data.
     - high
     - The lossless flag only decides whether a queue may start spilling.
       While a queue has spilled data, every segment of it spills.
     - ``test=flags`` (passes)
   * - S4
     - Arrivals in both banks every cycle leave the sweep no idle cycle, so a
       quiet queue's partial block is not closed and its segments stay.
     - medium
     - After 128 cycles of arrivals in the bank that the sweep wants,
       admission takes no segment for one cycle. The HORIZON reset value
       covers the resulting sweep period of 256 x 129 cycles.
     - ``test=sweep_starve`` (passes), second Murphi model (passes)
   * - S5
     - Software clears spill enable while a queue has data in DRAM, and its
       next segments overtake that data on chip. Or it moves BASE while
       blocks are in DRAM, and they are read from the wrong address.
     - high
     - Clearing spill enable stops only queues without spilled data from
       starting. BASE writes are ignored while any slot is allocated, and
       STATUS.idle shows when none is.
     - ``test=flags`` (passes)
   * - S6
     - ``rst_core_n`` asserted just before an edge reaches the domain through
       the synchronizer's asynchronous clear, so registers can take it on
       different edges and a port can accept a transfer while the logic
       behind it is already in reset.
     - medium
     - The synchronizer has two asynchronous-clear flops, then two plain
       flops, then the 4-cycle hold. Every other register sees only that
       synchronous reset.
     - ``test=reset_core`` and ``test=reset_cfg`` with resets at random
       points in the cycle (pass), four-state reset simulation (passes),
       sign-off crossing check (not run yet)
