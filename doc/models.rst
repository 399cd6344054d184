Protocol models
===============

Two Murphi models check the spill protocol and the admission pipeline before their RTL is written.
They are run with rumur by ``make model`` (the rules are in ``model/model.mk``, included from the top
Makefile), which generates each verifier, compiles it with ``cc -O2 -mcx16``, runs it on two threads
and writes the log to ``build/model/``. A model fails the run on any error, on a cover point that was
never reached, or when it runs longer than 300 s. The sizes below are the smallest at which requests
of the two queues collide on every shared resource, and each model finishes well inside the limit.

Spill protocol model
--------------------

``model/spill_protocol.m`` follows every segment as messages between the units: admission, spill
staging, the AXI write engine and its in-order tracking queue, the DRAM, the tag table and commit
list, the refetch window, the trackers, the landing slots and the merge. Each rule is one unit taking
one message. Deadlines, pressure and the seg_out_ready stall are left free, so the sweep may close any
open block at any time, the window may pick any eligible entry, and the merge may take the on-chip
path or a deliverable landed block in any order.

A segment of a queue with occupancy or an open block always spills. Otherwise it may spill (pressure)
or take the on-chip path. A block closes on fill or by the sweep. A fill close marks the staging entry
of the last segment, and a sweep close pushes a marker-only entry, so every marker passes through
staging behind the block's writes. The engine issues staged writes in order and enters each write and
marker into the tracking queue. The DRAM completes writes in order and returns B. A block commits when
its marker reaches the head of the tracking queue, which is after the B of every earlier write. The
window takes committed blocks in commit order. A pick needs a free tracker and a free landing slot and
records the youngest landing slot of the queue as its predecessor with a pending bit. R beats of
different ARIDs interleave in any order. A tracker and its ARID are free at the last beat. The merge
delivers a block once all beats have landed, its pending bit is clear and the on-chip path holds no
segment of its queue. At the last segment it clears the pending bit of the successor, frees the
landing slot, and sends the departure event and the slot release.

.. list-table:: Spill protocol model sizes
   :header-rows: 1

   * - item
     - design
     - model
   * - queues
     - 256
     - 2
   * - segments per block
     - 32
     - 2
   * - arrivals
     - unbounded
     - 4 on queue 0, 2 on queue 1
   * - DRAM slots
     - 512
     - 3
   * - staging entries
     - 64
     - 3
   * - tracking queue entries
     - outstanding writes
     - 2
   * - window entries
     - 32
     - 2
   * - trackers
     - 12
     - 2
   * - landing slots
     - 16
     - 2
   * - on-chip path entries
     - register and FIFO
     - 2
   * - departure and release FIFOs
     - 4
     - 2 each

With four arrivals queue 0 can hold more blocks than there are landing slots, so landing slots and
DRAM slots are reused while the queue still has older blocks in flight.

.. list-table:: Spill protocol model checks
   :header-rows: 1

   * - kind
     - check
   * - ownership
     - a DRAM slot is allocated only when free and is open for one queue, a landing slot has one
       tracker, a DRAM slot lands in one landing slot, a predecessor link names a busy slot of the same
       queue, and an AR never reuses an outstanding ARID
   * - data
     - a commit finds the B of every write of its block, every R beat carries the segment written to
       that DRAM address, a read of a never-written address is an error, and a release matches the tag
       entry's queue and sequence
   * - order
     - every queue's segments leave in arrival order, and the stored occupancy equals the spilled
       segments without a departure
   * - deadlock
     - no reachable state is stuck, and from every state all accepted segments can be delivered and
       all slots freed
   * - unexpected messages
     - a B with no outstanding write, a commit of a slot that is not closing, a window feed of a slot
       that is not committed, an R beat for a free tracker, a departure larger than the occupancy and a
       release of a slot that is not being fetched are errors

Admission pipeline model
------------------------

``model/admission_pipeline.m`` is cycle accurate: one rule firing is one clk_core edge, and the
inputs of that cycle (an arrival with its start condition, a departure event from the merge, and the
sweep's close decision) are chosen freely. Both banks are modelled with their regfile, the update
stage and the forward register. An operation reads its row at one edge and writes it at the next.
A regfile read of the row written on the same edge returns an unknown value, which the model keeps
undefined, so the update must take the forward register instead. Using an unknown value is an error.

The issue order in a cycle is: the clear pass while it runs, then the arrival, then the departure
head in its bank if the arrival left that bank idle, then the sweep in every bank still idle. An
arrival is accepted only while the clear pass is done, the departure FIFO has room and no forced idle
cycle is due. After a core reset every row reads as unknown until the clear pass has written it, and
a reset can be taken in any cycle, including during the clear pass.

.. list-table:: Admission pipeline model sizes
   :header-rows: 1

   * - item
     - design
     - model
   * - queues
     - 256 (2 banks of 128 rows)
     - 4 (2 banks of 2 rows), traffic on queues 0 to 2
   * - segments per block
     - 32
     - 2
   * - occupancy
     - 16 bits
     - 0 to 2
   * - block identity
     - slot and 16-bit sequence
     - 1-bit sequence
   * - departure FIFO
     - 4 entries
     - 1 entry
   * - starvation limit
     - 128 cycles
     - 2 cycles
   * - clear pass
     - 128 cycles
     - 2 cycles

Queues 0 and 2 share bank 0 on different rows, so the row compare of the forward register matters,
and queue 1 has bank 1. Queue 3 carries no traffic, but the sweep still visits its row.

.. list-table:: Admission pipeline model checks
   :header-rows: 1

   * - check
     - meaning
   * - stored row equals the reference
     - every row write, and every row with no operation in flight, equals a reference that applies
       each arrival, departure and sweep close atomically in issue order
   * - no segment into a closed block
     - a spilled segment goes to the block that the reference has open, and the spill decision equals
       the reference's
   * - no unknown read is used
     - covers same-edge reads without forwarding and reads before the clear pass
   * - sweep progress
     - the sweep visits each bank at least once in every 5 cycles
   * - departure progress
     - the departure FIFO head is taken within 5 cycles

In the design, with its limit of 128, the same rule bounds each wait at about two starvation periods
(2 x 129 cycles).

What the models leave out
-------------------------

The spill protocol model leaves out deadlines and the overdue scan (the pick order is free), the tag
table lookup latency and its write forwarding (design review R7), the landing write queues per bank
and the rready credits (R5), the separate AW and W channels, stray and error responses, resets, the
spill enable and base registers, and the seg_in_hold output. Its arrivals are bounded, so it checks
sequences of up to six segments.

The admission pipeline model leaves out the staging-full, no-free-slot and on-chip-ready stalls of the
spill rule, the seg_in_hold register, deadlines (the sweep's close decision is free) and the
allocation of DRAM slots. Its departure FIFO has one entry, because two entries did not finish within
the time limit. It checks a FIFO-full stall, but never two queued departures.

Decisions taken in the models
-----------------------------

These rules are not stated elsewhere. The RTL follows them, or a rule with the same effect where
this section says so.

- The AXI write engine holds ``axi_bready`` low while a marker is at the head of the tracking queue.
  The marker commits in that cycle, and the next B then pairs with the write behind it. Without this
  rule a B that returns while a sweep marker is at the head meets no write at the head. The RTL keeps
  ``axi_bready`` high and avoids the hazard another way: writes are counted, not queued, and each
  marker records how many writes were issued before it. A marker commits once that many B responses
  have returned, so a B never has to meet a marker at all.
- A fill close needs no staging entry of its own. The staging entry of the block's last segment
  carries the marker. A sweep close takes one staging entry.
- A landing slot's pending bit is cleared by comparing every busy slot's predecessor with the slot
  whose last segment leaves. The queue's youngest pointer is cleared when that slot was the youngest,
  so a later block of the queue gets no predecessor.
- The merge sends the departure event and the slot release in the cycle of a block's last segment, and
  that segment waits while either FIFO is full.
- In an admission bank with no arrival, the departure head goes before the sweep, except in a forced
  idle cycle as below.
- The sweep starvation counter counts consecutive cycles in which the sweep did not get both banks,
  whether an arrival or a departure took the bank. When it reaches its limit, arrivals wait for one
  cycle, and the forced idle cycles give priority to the sweep and to the departure head in turn. This
  replaces the first form of the rule (see the counterexample below). The RTL gives every forced cycle
  to the sweep. It has a rule of its own for departures instead, which the model does not have: once
  the departure head has waited 32 cycles, arrivals of its bank wait for one cycle. Without it a bank
  with an arrival in every cycle never gives the head a cycle, because the FIFO fills only when
  departures come faster than that.

Results
-------

Both models pass at the sizes above with rumur 2025.02.02 on two threads.

.. list-table:: Model results
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
   * - spill_protocol
     - 2,974,534
     - 10,830,358
     - 104 s
   * - admission_pipeline
     - 968,529
     - 7,825,573
     - 58 s

The cover points show that the collisions are reached: a landed block waits for its predecessor
(107,382 states), a landed block waits behind the on-chip path (98,730), R beats of two trackers
interleave (1,786), a sweep marker waits behind staged writes of its block (365,235), both queues have
blocks in the window (33,403), one queue has more blocks than landing slots (14,058), a sweep close is
forwarded to an arrival of the same row (203,840), a forced idle cycle meets a queued departure
(334,080), and the departure FIFO is full (573,632).

Each model was seen to fail on a planted fault. With the sweep marker pushed straight into the
tracking queue instead of through staging, the spill model stops after 37 states with "commit before
the B of every write of its block". With only arrival writes forwarded, the pipeline model stops after
63 states with "update used unknown read data".

Counterexamples and their bench tests
-------------------------------------

.. list-table::
   :header-rows: 1

   * - found
     - scenario
     - fix
     - bench test
   * - sweep starvation by departures
     - Queues 0 and 2 share bank 0. Arrivals of queue 0 or 2 come in two consecutive cycles, then a
       cycle without an arrival that a departure event of queue 0 takes, and the pattern repeats. The
       first form of the starvation rule counted only cycles in which an arrival took the bank, and the
       departure cycle restarted the count, so the sweep never visited bank 0 and an open block there
       was never closed.
     - The counter counts cycles in which the sweep lost a bank to an arrival or a departure, and
       forced idle cycles alternate priority between the sweep and the departure head (in the RTL,
       forced cycles all go to the sweep).
     - ``sweep_bank_starvation`` in run ``sweep_starve``: open a one-segment block on queue 4 (bank 0)
       with a deadline beyond the close horizon. Queues 0 and 2 (bank 0) then arrive in turn at full
       rate, queue 0 on chip and queue 2 spilling full blocks, so arrivals take every bank 0 cycle
       except those that the departures of queue 2 take. Pressure then falls, which makes the block of
       queue 4 closable. It must be delivered within two sweep periods (2 x 256 x 129 cycles), one for
       the close and one for the refetch and delivery. The sweep pointer cannot be seen at the ports,
       so the bound allows a full walk of the rows rather than the 2 x 129 cycles of one visit.
   * - B with a marker at the head
     - Queue 0 writes one segment and the sweep closes its block, so a marker-only entry follows the
       write. Queue 1 then writes a segment. The first B commits nothing. The marker reaches the head,
       and the B of queue 1's write arrives in the same cycle, before the marker has left.
     - ``axi_bready`` is low while a marker is at the head, and the marker commits in that cycle. The
       RTL instead counts B responses against the write count that each marker recorded.
     - ``commit_marker_meets_b`` in run ``commits``: with AW or W held, spill one segment of queue 0,
       let the sweep close its block, and spill one segment of queue 1. Then open the channel with the
       DRAM model returning each B in the cycle after its write. Queue 0's block has the earlier
       deadline, so it is read before queue 1's block only if it committed first. No B may be counted
       as stray, and both blocks must be delivered in order. Four rounds hold W or AW and let the sweep
       close queue 1's block before or after the channel opens.
