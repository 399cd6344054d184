============
Verification
============

The block is verified at the top level by one self-checking testbench,
written from the specification and not from the RTL, with an AXI DRAM model
behind the AXI ports. A Python reference model of the spill, block and order
rules and two Murphi models of the protocols come with it. The sign-off
command runs the bench on the RTL, counts its coverage and draws mutants
from the RTL.

Testbench
=========

The DRAM model answers single-beat writes in order and reads with a block
round trip of 500 ns (469 cycles from AR to the last beat), with R out of
order across IDs and interleaved, random gaps and back-pressure on every
channel. It checks the AXI rules and the layout of the spill region: every
write address, one open block per queue, a block read only after all its B
responses, and the read length against the segments written. The scoreboard
checks that every accepted segment leaves exactly once with its data and
queue, in per-queue order, with ``seg_out_spilled`` set exactly for the
segments that went through DRAM. Every 8 cycles, once pressure has been low
for 16 cycles, a queue whose spilled segments have not all been read back
from DRAM must have its bit of ``seg_in_hold`` set. The register host runs the four-phase handshake
on clk_cfg.

.. list-table::
   :header-rows: 1

   * - run
     - what it covers
   * - workload
     - the throughput figures (all-spill rate, refetch backlog, merge with
       both paths busy)
   * - reset_core
     - ``rst_core_n`` alone in mid-traffic, in each window of the register
       handshake, with a segment and a register access right after it
   * - reset_cfg
     - ``rst_cfg_n`` alone in mid-traffic, in twelve windows of the
       handshake, with an access right after it
   * - registers
     - the register map, read-back of both values of every writable bit,
       error responses, stray B, eight stray R beats on ID 15 and one on
       each tracker ID 0 to 7 while that ID has no read outstanding (IDs 0
       to 3 in traffic, 4 to 7 idle), and eight stray R beats on the ID of
       an AR that waits for ``axi_arready``
   * - sweep
     - closes by horizon, by deadline and with pressure low, and a sweep
       visit racing an arrival of the same row
   * - order_stall
     - on-chip segments held by a stopped segment out, which must leave on
       consecutive cycles once it runs again, an on-chip segment ahead of
       spilled segments of its queue with segment out stopped, and refetch
       in deadline order
   * - deadline_wrap
     - segment out stopped for 535,000 cycles, more than half the deadline
       range, with deadlines over the whole range
   * - one_queue
     - one queue with more blocks than landing slots, and beat-by-beat
       interleaved R against a continuous merge, then the admission rate
       (one queue on chip, two queues in turn, one queue spilling)
   * - commits
     - 64 blocks filling together, 64 sweep closes in a row, a close with
       awready low for 100 cycles, every slot in use, B in the cycle after
       its W around a sweep marker
   * - flags
     - lossless flag mixing, the hold vector, all 256 queues held at once,
       spill enable cleared and base writes ignored while slots are allocated
   * - sweep_starve
     - a partial block in bank 0 under continuous bank 0 arrivals, then
       with every free bank 0 cycle taken by a departure
   * - random
     - all of the above at random, including segments of held queues

Two directed checks look at the timing of the ports rather than at the data. In the flags
run, AR is held off while one segment of each of the 256 queues spills, and
pressure then falls. For 64 cycles, starting 8 cycles after the fall,
``seg_in_hold`` must be exactly the set of queues with unread writes, which
is all of them. A segment of each held queue is then offered without the
lossless flag and must still be written to DRAM, and once every queue has
drained the whole vector must be 0 again. In the order_stall run, on-chip
segments are offered 16, 2 and 0 cycles apart with segment out stopped,
until segment in takes no more (11 segments are then held in this build).
Because the merge delivers one segment per cycle, the held segments must
leave on consecutive cycles once ``seg_out_ready`` is high again.

Results
=======

All twelve runs pass (``signoff run signoff/farsund_sbm.toml`` with ``--only
lock,design,bench``, ``--only mutants`` and ``--only coverage``). Together
they simulate 984 us, of which deadline_wrap takes 572 us, in about 33 s.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - result
   * - merge_pct
     - at least 99.0
     - 100.00
   * - spill_pct
     - at least 49.5
     - 50.00
   * - refetch_gbps
     - 95% of min(8 x 32.768, 480) = 249.0
     - 269.8
   * - mutants caught, all logic
     - 26 of 30
     - 27 of 30
   * - mutants caught, control logic
     - 14 of 20
     - 20 of 20
   * - line coverage
     - 90%
     - 99.79%
   * - branch coverage
     - 90%
     - 99.74%

The figures are from ``signoff run`` with ``--only
design,bench,coverage`` and ``--only mutants`` on the RTL of commit 3ecbf71
with the bench of the commit after it. Three mutants
survive, and none can be seen at the ports, as far as we could find. The
pressure register's reset value inverted makes pressure read 1 in the first
cycle after reset, while segment in is still closed for the clear pass. A
landing slot's overdue check taken as valid for an empty slot
(``check_valid`` stuck at 1) only marks a block overdue, which changes the
choice between queues, whose order the interface leaves free. The third
ties the select input of a root clock mux's inverter to 0. In functional
mode ``scan_mode`` is 0, so nothing changes. In scan mode the mux then
passes both clocks, and since the functional clock inputs are held in a
scan test, no bench run can show it. The bench never sets ``scan_mode``.

Three control mutants survived earlier runs and are now caught. The first
stops the busy bit of queue 171 from ever being updated, so
``seg_in_hold[171]`` never rises. No run had held that queue, and the flags
run now holds all 256 at once. The second takes the on-chip output register
as always full in admission's accept term. A segment then waits while the
register is empty and the merge's on-chip FIFO is full, so the block holds
one segment fewer with segment out stopped (10 instead of 11), and segment
out shows a gap of one cycle after it restarts. The order_stall run catches
that gap. The third holds tracker 7's ``outstanding`` at 1 in the R beat
lookup, so the tracker takes a beat on ID 7 as its own while idle. No stray
beat had reached ID 7 with tracker 7 idle. The registers run now sends one
stray beat on every tracker ID while it has no read outstanding, and STRAY_R
then reads one short.

Admission rate
==============

After its own traffic, the one_queue run resets the block and offers a
segment in every cycle for 1,500 cycles, with segment out and AXI always
ready. On the on-chip path ``seg_in_ready`` may fall only while the
departure FIFO is full, and for one cycle after 128 cycles in which arrivals
kept the sweep out of its bank. With one queue, refusals must therefore be
at least 128 cycles apart, and with queues 6 and 7 in turn (one in each
bank) there must be none. Spilled segments pass staging at one in two
cycles, so one spilling queue must reach the spill_pct limit of 49.5 per
100 cycles.

The check was added because admission took one queue's back-to-back
on-chip segments at only two in three cycles: an arrival counted as a row
write in flight even when it was issued as certainly on-chip, so the next
segment of its queue waited as a possible spill. The run failed on that
RTL and passes since the fix.

.. list-table::
   :header-rows: 1

   * - phase
     - before the fix
     - after the fix
   * - queue 6 on chip
     - 1,000 of 1,500 cycles (320.0 Gb/s), 499 refusals closer than 128
       cycles
     - 1,489 of 1,500 (476.5 Gb/s), 11 refusals, nearest 130 apart
   * - queues 6 and 7 in turn
     - 1,500 of 1,500
     - 1,500 of 1,500
   * - queue 6 spilling
     - 752 of 1,500 (50.1 per 100)
     - 752 of 1,500

Stray R beats
=============

The RTL of commit 3a9dda1 took a stray R beat as data when its ID belonged
to an AR that the block had presented but the DRAM had not yet accepted. A
tracker counted beats from the cycle its AR was granted inside the block,
not from the AR handshake at the pins, so the stray beat landed as the
first segment of the block and every real beat one place late. This was
the stray beat on ID 0 once delivered as a segment with twelve trackers,
and the gatesim failure of the first full pass. Trackers now count beats
only after the AR handshake at the pins (commit 3ecbf71).

The registers run aims eight stray beats at such IDs. Once the block
presents an AR, the DRAM model holds ``axi_arready`` low, sends one beat on
that ARID 0 to 24 cycles later and keeps ``axi_arready`` low for 4 to 40
cycles after the beat. On every other aim the AR also waits until STRAY_R
has been read, and the count must already include the beat. The scoreboard
then checks the block that the real read on that ID delivers. The run also
sends one stray beat on each tracker ID 0 to 7 while that ID has no read
outstanding.

.. list-table::
   :header-rows: 1

   * - RTL
     - registers run
   * - commit 3a9dda1
     - ``BENCH FAIL cycle 16857: register 09 reads 00000004, expected
       00000005 (mask 0000ffff)``, then segments of queues 42, 13, 1 and 3
       left with the stray data
   * - commit 3ecbf71
     - ``registers: 293 B and 157 R error responses, 3 stray B, 24 stray R
       (8 on an ID whose AR waited)``, then ``BENCH PASS``

Weaknesses
==========

- Verilator is a two-state simulator, so the bench's checks for unknown
  values mean nothing there. The four-state reset simulation in Icarus
  covers that separately (see the project's own checks).
- The deadline order of refetch is checked in one directed scenario, not on
  every read.
- Gate-level simulation (signoff's gatesim) found the stray R fault
  (section Stray R beats) that the RTL runs had missed. On the final netlist of the first full pass the
  registers run (seed 4) failed from all four starts while the synthesized
  netlist passed. Every bench process draws from one random stream, and
  each netlist builds into a different model, so a netlist run does not
  replay the RTL run's stimulus exactly. The failure then hit a window that
  the RTL run missed by one cycle.