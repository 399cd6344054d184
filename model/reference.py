#!/usr/bin/env python3
"""Reference model of farsund_sbm segment order and DRAM block contents.

The model is untimed. It replays a trace of what happened at the block's
ports and at admission (arrivals, sweep visits, departures, DRAM writes and
reads, segment out) and checks it against the spill rules: which segments
spill, which slot and address each spilled segment is written to, when a
block closes, what a refetch must read, and the order segment out must keep.

merge_order gives the order in which the merge takes landed blocks that
wait together, by the overdue and deadline rule.

A trace is a JSON-lines file, one event per line:

    {"event": "config", "enable": 1, "base": 1250999271424, "horizon": 2064}
    {"event": "arrive", "serial": 7, "queue": 3, "lossless": 1, "pressure": 1, "deadline": 400, "now": 12}
    {"event": "sweep", "queue": 3, "pressure": 0, "now": 40}
    {"event": "write", "address": 1250999271424, "serial": 7}
    {"event": "read", "address": 1250999271424, "beats": 1}
    {"event": "out", "serial": 7, "queue": 3, "spilled": 1}
    {"event": "depart", "queue": 3, "count": 1}

Arrivals and sweep visits are given in admission order, with the pressure
and time counter that admission saw. Usage:

    python3 model/reference.py TRACE.jsonl
    python3 model/reference.py --self-test
"""

import argparse
import json
import random
import sys
from collections import deque

QUEUES = 256
SLOTS = 512
BLOCK_SEGS = 32
DEADLINE_RANGE = 1 << 16
HALF_RANGE = 1 << 15
DEADLINE_CAP = HALF_RANGE - 1


def segment_address(base, slot, index):
    """Byte address of segment index of block slot in the spill region."""
    return (base & ~((1 << 20) - 1)) | (slot << 11) | (index << 6)


def block_address(base, slot):
    return segment_address(base, slot, 0)


def earlier(a, b):
    """True when deadline a comes before b, both within half the range of now."""
    return a != b and (b - a) % DEADLINE_RANGE < HALF_RANGE


def overdue(deadline, now):
    return 1 <= (now - deadline) % DEADLINE_RANGE <= DEADLINE_CAP


def merge_order(blocks, now):
    """Order in which the merge takes deliverable blocks that wait together.

    blocks holds (name, deadline, age) tuples, a lower age for a block assigned
    to its landing slot earlier. Overdue blocks go first, the oldest first, then
    the earliest deadline, and the older block on equal deadlines."""
    late = sorted((block for block in blocks if overdue(block[1], now)), key=lambda block: block[2])
    waiting = [block for block in blocks if not overdue(block[1], now)]
    order = [block[0] for block in late]
    while waiting:
        best = waiting[0]
        for block in waiting[1:]:
            if earlier(block[1], best[1]) or (block[1] == best[1] and block[2] < best[2]):
                best = block
        waiting.remove(best)
        order.append(best[0])
    return order


class Block:
    def __init__(self, slot, queue, sequence, deadline):
        self.slot = slot
        self.queue = queue
        self.sequence = sequence
        self.deadline = deadline
        self.serials = []
        self.closed = False
        self.acknowledged = 0
        self.read = False
        self.delivered = 0


class TraceError(Exception):
    pass


class SpillModel:
    def __init__(self):
        self.enable = 0
        self.base = 0
        self.horizon = 0x1020
        self.free = [True] * SLOTS
        self.occupancy = [0] * QUEUES
        self.open_block = [None] * QUEUES
        self.sequence = [0] * QUEUES
        self.blocks = {}
        self.queue_blocks = [deque() for _ in range(QUEUES)]
        self.pending_out = [deque() for _ in range(QUEUES)]
        self.spilled = {}
        self.block_of = {}
        self.expected_writes = deque()
        self.errors = []

    # admission

    def hold(self, queue, pressure):
        busy = self.occupancy[queue] != 0 or self.open_block[queue] is not None
        return not pressure and busy

    def spill_decision(self, queue, lossless, pressure):
        if self.occupancy[queue] != 0 or self.open_block[queue] is not None:
            return True
        return bool(lossless and pressure and self.enable)

    def allocate(self):
        for slot in range(SLOTS):
            if self.free[slot]:
                self.free[slot] = False
                return slot
        raise TraceError("no free slot for a new block")

    def close(self, block):
        block.closed = True
        self.open_block[block.queue] = None

    def arrive(self, serial, queue, lossless, pressure, deadline, now):
        spill = self.spill_decision(queue, lossless, pressure)
        self.spilled[serial] = spill
        self.pending_out[queue].append(serial)
        if not spill:
            return
        stored = (now + min(deadline, DEADLINE_CAP)) % DEADLINE_RANGE
        block = self.open_block[queue]
        if block is None:
            block = Block(self.allocate(), queue, self.sequence[queue], stored)
            self.sequence[queue] = (self.sequence[queue] + 1) % DEADLINE_RANGE
            self.open_block[queue] = block
            self.blocks[block.slot] = block
            self.queue_blocks[queue].append(block)
        elif earlier(stored, block.deadline):
            block.deadline = stored
        index = len(block.serials)
        block.serials.append(serial)
        self.block_of[serial] = block
        self.occupancy[queue] += 1
        self.expected_writes.append((segment_address(self.base, block.slot, index), serial, block))
        if len(block.serials) == BLOCK_SEGS:
            self.close(block)

    def sweep(self, queue, pressure, now):
        block = self.open_block[queue]
        if block is None:
            return
        if not pressure or overdue(block.deadline, now) or (block.deadline - now) % DEADLINE_RANGE < self.horizon:
            self.close(block)

    # DRAM

    def write(self, address, serial):
        if not self.expected_writes:
            raise TraceError(f"write of segment {serial} at {address:#x}, but no spilled segment is waiting")
        expected_address, expected_serial, block = self.expected_writes.popleft()
        if (address, serial) != (expected_address, expected_serial):
            raise TraceError(f"write of segment {serial} at {address:#x}, expected segment {expected_serial} at {expected_address:#x}")
        block.acknowledged += 1

    def read(self, address, beats):
        slot = (address >> 11) & (SLOTS - 1)
        block = self.blocks.get(slot)
        if address != block_address(self.base, slot) or block is None:
            raise TraceError(f"read at {address:#x} names no block")
        if not block.closed:
            raise TraceError(f"read of slot {slot} while its block is still open")
        if block.read:
            raise TraceError(f"slot {slot} read twice")
        if block.acknowledged != len(block.serials):
            raise TraceError(f"read of slot {slot} before all of its writes")
        if beats != len(block.serials):
            raise TraceError(f"read of slot {slot} for {beats} beats, the block holds {len(block.serials)}")
        for older in self.queue_blocks[block.queue]:
            if older is block:
                break
            if not older.read:
                raise TraceError(f"block {block.sequence} of queue {block.queue} read before block {older.sequence}")
        block.read = True

    # segment out

    def out(self, serial, queue, spilled):
        if not self.pending_out[queue]:
            raise TraceError(f"segment {serial} of queue {queue} out, but nothing of that queue is waiting")
        expected = self.pending_out[queue][0]
        if serial != expected:
            raise TraceError(f"queue {queue} out of order: segment {serial} left where {expected} was due")
        self.pending_out[queue].popleft()
        if bool(spilled) != self.spilled[serial]:
            raise TraceError(f"segment {serial} left with spilled={int(bool(spilled))}, the rules give {int(self.spilled[serial])}")
        if spilled:
            block = self.block_of[serial]
            if not block.read:
                raise TraceError(f"spilled segment {serial} left before its block was read")
            block.delivered += 1

    def depart(self, queue, count):
        if not self.queue_blocks[queue]:
            raise TraceError(f"departure of queue {queue} with no block")
        block = self.queue_blocks[queue][0]
        if block.delivered != len(block.serials) or count != len(block.serials):
            raise TraceError(f"departure of {count} segments of queue {queue}, block {block.sequence} has {block.delivered} of {len(block.serials)} out")
        self.queue_blocks[queue].popleft()
        self.occupancy[queue] -= count
        self.free[block.slot] = True
        del self.blocks[block.slot]

    def finish(self):
        left = sum(len(pending) for pending in self.pending_out)
        if left:
            raise TraceError(f"{left} segments never left segment out")
        if self.expected_writes:
            raise TraceError(f"{len(self.expected_writes)} spilled segments never written")

    def replay(self, trace):
        for number, event in enumerate(trace, 1):
            kind = event["event"]
            try:
                if kind == "config":
                    self.enable = event.get("enable", self.enable)
                    if "base" in event:
                        if not all(self.free):
                            raise TraceError("base changed while slots are allocated")
                        self.base = event["base"]
                    self.horizon = event.get("horizon", self.horizon)
                elif kind == "arrive":
                    self.arrive(event["serial"], event["queue"], event["lossless"], event["pressure"], event["deadline"], event["now"])
                elif kind == "sweep":
                    self.sweep(event["queue"], event["pressure"], event["now"])
                elif kind == "write":
                    self.write(event["address"], event["serial"])
                elif kind == "read":
                    self.read(event["address"], event["beats"])
                elif kind == "out":
                    self.out(event["serial"], event["queue"], event["spilled"])
                elif kind == "depart":
                    self.depart(event["queue"], event["count"])
                else:
                    raise TraceError(f"unknown event {kind}")
            except TraceError as error:
                raise TraceError(f"event {number}: {error}") from None
        self.finish()


def check(trace):
    """Replay a trace. Returns None when it keeps every rule, else the first fault."""
    try:
        SpillModel().replay(trace)
    except TraceError as error:
        return str(error)
    return None


def generate(seed, length=3000):
    """A trace that a correct design could produce, from a small untimed design
    that follows the rules: writes at once, reads on close, delivery in order."""
    rng = random.Random(seed)
    design = SpillModel()
    base = 0x12345 << 20
    trace = [{"event": "config", "enable": 1, "base": base, "horizon": 64}]
    design.replay(trace[:1])
    waiting = deque()
    landed = [deque() for _ in range(QUEUES)]
    now = 0
    serial = 1
    pressure = 1
    queues = list(range(12))

    for step in range(length):
        if rng.random() < 0.01:
            pressure ^= 1
        if step % 16 == 0:
            now = (now + 1) % DEADLINE_RANGE
        choice = rng.random()
        if choice < 0.6:
            queue = rng.choice(queues)
            event = {"event": "arrive", "serial": serial, "queue": queue, "lossless": int(rng.random() < 0.8),
                     "pressure": pressure, "deadline": rng.choice([0, 30, 400, 4000, 40000]), "now": now}
            serial += 1
            design.arrive(event["serial"], queue, event["lossless"], pressure, event["deadline"], now)
            trace.append(event)
            address, written, block = design.expected_writes[-1] if design.spilled[event["serial"]] else (None, None, None)
            if address is not None:
                trace.append({"event": "write", "address": address, "serial": written})
                design.write(address, written)
        elif choice < 0.8:
            queue = rng.choice(queues)
            design.sweep(queue, pressure, now)
            trace.append({"event": "sweep", "queue": queue, "pressure": pressure, "now": now})
        # refetch closed blocks in commit order, per queue in sequence order
        for queue in queues:
            for block in design.queue_blocks[queue]:
                if block.closed and not block.read:
                    if all(older.read for older in design.queue_blocks[queue] if older.sequence < block.sequence and older is not block):
                        design.read(block_address(base, block.slot), len(block.serials))
                        trace.append({"event": "read", "address": block_address(base, block.slot), "beats": len(block.serials)})
                        landed[queue].append(block)
                    break
        # segment out: the head of a queue leaves when it is on chip or landed
        queue = rng.choice(queues)
        if design.pending_out[queue]:
            head = design.pending_out[queue][0]
            if not design.spilled[head] or design.block_of[head].read:
                block = design.block_of.get(head) if design.spilled[head] else None
                design.out(head, queue, design.spilled[head])
                trace.append({"event": "out", "serial": head, "queue": queue, "spilled": int(design.spilled[head])})
                if block is not None and block.delivered == len(block.serials):
                    design.depart(queue, len(block.serials))
                    trace.append({"event": "depart", "queue": queue, "count": len(block.serials)})
    # drain with pressure low
    for _ in range(20000):
        if not any(design.pending_out[queue] for queue in queues):
            break
        for queue in queues:
            design.sweep(queue, 0, now)
            trace.append({"event": "sweep", "queue": queue, "pressure": 0, "now": now})
            for block in design.queue_blocks[queue]:
                if block.closed and not block.read:
                    design.read(block_address(base, block.slot), len(block.serials))
                    trace.append({"event": "read", "address": block_address(base, block.slot), "beats": len(block.serials)})
                    break
            if design.pending_out[queue]:
                head = design.pending_out[queue][0]
                if not design.spilled[head] or design.block_of[head].read:
                    block = design.block_of.get(head) if design.spilled[head] else None
                    design.out(head, queue, design.spilled[head])
                    trace.append({"event": "out", "serial": head, "queue": queue, "spilled": int(design.spilled[head])})
                    if block is not None and block.delivered == len(block.serials):
                        design.depart(queue, len(block.serials))
                        trace.append({"event": "depart", "queue": queue, "count": len(block.serials)})
    return trace


def find(trace, predicate, start=0):
    for index in range(start, len(trace)):
        if predicate(trace[index]):
            return index
    raise RuntimeError("self-test: the generated trace lacks a case to plant a fault in")


def planted_faults(trace):
    """Copies of a good trace, each with one fault that the model must find."""
    faults = {}

    # two segments of one queue swapped on segment out
    bad = [dict(event) for event in trace]
    first = find(bad, lambda e: e["event"] == "out")
    queue = bad[first]["queue"]
    second = find(bad, lambda e: e["event"] == "out" and e["queue"] == queue, first + 1)
    bad[first]["serial"], bad[second]["serial"] = bad[second]["serial"], bad[first]["serial"]
    faults["order swapped within a queue"] = bad

    # a spilled segment written one segment off
    bad = [dict(event) for event in trace]
    index = find(bad, lambda e: e["event"] == "write")
    index = find(bad, lambda e: e["event"] == "write" and e["address"] & 0x7C0, index)
    bad[index]["address"] += 64
    faults["write one segment off"] = bad

    # a spilled segment reported as on chip
    bad = [dict(event) for event in trace]
    index = find(bad, lambda e: e["event"] == "out" and e["spilled"])
    bad[index]["spilled"] = 0
    faults["spilled flag lost"] = bad

    # a block read short
    bad = [dict(event) for event in trace]
    index = find(bad, lambda e: e["event"] == "read" and e["beats"] > 1)
    bad[index]["beats"] -= 1
    faults["block read short"] = bad

    # an on-chip segment of a quiet queue that should have started a spill
    bad = [dict(event) for event in trace]
    on_chip = {e["serial"] for e in bad if e["event"] == "out" and not e["spilled"]}
    index = find(bad, lambda e: e["event"] == "arrive" and not e["lossless"] and e["serial"] in on_chip)
    bad[index]["lossless"] = 1
    bad[index]["pressure"] = 1
    faults["spill not started"] = bad

    # a segment written into a block that a sweep visit had just closed
    bad = [dict(event) for event in trace]
    index = find(bad, lambda e: e["event"] == "write" and e["address"] & 0x7C0)
    arrival = max(i for i in range(index) if bad[i]["event"] == "arrive" and bad[i]["serial"] == bad[index]["serial"])
    bad.insert(arrival, {"event": "sweep", "queue": bad[arrival]["queue"], "pressure": 0, "now": bad[arrival]["now"]})
    faults["write after a sweep close"] = bad

    # a segment lost on the way out
    bad = [dict(event) for event in trace]
    index = find(bad, lambda e: e["event"] == "out")
    del bad[index]
    faults["segment lost"] = bad

    # a base change while blocks are allocated
    bad = [dict(event) for event in trace]
    index = find(bad, lambda e: e["event"] == "write")
    bad.insert(index + 1, {"event": "config", "base": 0x0BEEF << 20})
    faults["base changed with slots allocated"] = bad
    return faults


def merge_cases():
    """Merge order cases: (what, blocks, now, expected order)."""
    later_first = [(f"q{k}", 20000 + 100 * (15 - k), k) for k in range(16)]
    return [
        ("later blocks with earlier deadlines", later_first, 400, [f"q{k}" for k in range(15, -1, -1)]),
        ("two overdue blocks ahead, oldest first", later_first[:4] + [("late1", 390, 5), ("late0", 395, 4)], 400,
         ["late0", "late1", "q3", "q2", "q1", "q0"]),
        ("deadlines across the wrap", [("a", 10, 0), ("b", 65530, 1), ("c", 65530, 2)], 65000, ["b", "c", "a"]),
        ("an overdue block across the wrap", [("a", 65535, 1), ("b", 40, 0)], 20, ["a", "b"]),
    ]


def self_test():
    failed = 0
    for what, blocks, now, expected in merge_cases():
        order = merge_order(blocks, now)
        if order != expected:
            print(f"FAIL merge order ({what}): {order}, expected {expected}")
            failed += 1
        else:
            print(f"merge order ({what}): {' '.join(order)}")
    for seed in (1, 2, 3):
        trace = generate(seed)
        spills = sum(1 for event in trace if event["event"] == "write")
        reads = sum(1 for event in trace if event["event"] == "read")
        verdict = check(trace)
        if verdict is not None:
            print(f"FAIL seed {seed}: good trace rejected: {verdict}")
            failed += 1
            continue
        print(f"seed {seed}: good trace of {len(trace)} events ({spills} spilled segments, {reads} blocks) accepted")
        for name, bad in planted_faults(trace).items():
            verdict = check(bad)
            if verdict is None:
                print(f"FAIL seed {seed}: planted fault not found: {name}")
                failed += 1
            else:
                print(f"seed {seed}: found planted fault ({name}): {verdict}")
    print("SELF-TEST PASS" if failed == 0 else f"SELF-TEST FAIL ({failed})")
    return 0 if failed == 0 else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("trace", nargs="?", help="JSON-lines trace to check")
    parser.add_argument("--self-test", action="store_true", help="check generated good traces and planted faults")
    arguments = parser.parse_args()
    if arguments.self_test:
        return self_test()
    if not arguments.trace:
        parser.error("give a trace or --self-test")
    with open(arguments.trace) as stream:
        trace = [json.loads(line) for line in stream if line.strip()]
    verdict = check(trace)
    if verdict is not None:
        print(f"TRACE FAIL {verdict}")
        return 1
    print(f"TRACE PASS {len(trace)} events")
    return 0


if __name__ == "__main__":
    sys.exit(main())
