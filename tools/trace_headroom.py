#!/usr/bin/env python3
"""Bound on the trace encoder's queue occupancy over an issue log.

usage: tools/trace_headroom.py ISSUE_LOG [--start CYCLE] [--ring DUMP --pointer N --size-log2 N] [--peak N]
Exits non-zero when the bound reaches the queue depth, when the ring or the peak of the run disagrees
with the replay, or on a missing, empty or unparsed log.
"""

import argparse
import math
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

from fexp import trace  # noqa: E402
from fexp.cli import read_chunks, read_words  # noqa: E402

QUEUE_DEPTH = 32
FRAME_HALFWORDS = 16


class HeadroomError(Exception):
    pass


class Entry:
    def __init__(self, cycle, record=None, start=False):
        self.cycle = cycle
        self.record = record
        self.start = start
        self.form = None
        self.halfwords = []
        self.cycles = 0.0


def read_records(path):
    if not os.path.isfile(path):
        raise HeadroomError(f"no issue log at {path}")
    try:
        entries, _ = trace.read_log(path)
    except ValueError as error:
        raise HeadroomError(str(error)) from None
    if not entries:
        raise HeadroomError(f"{path} holds no records")
    records = []
    for entry in entries:
        if entry.kind == "gap":
            raise HeadroomError(f"{path}: a gap line, which no engine issue log holds")
        if records and entry.cycle <= records[-1][0]:
            raise HeadroomError(f"{path}: record at cycle {entry.cycle} after one at cycle {records[-1][0]}, "
                                f"but the engine offers at most one record per cycle")
        records.append((entry.cycle, entry))
    return records


# planner of the encoder: the stream of one capture without drops, and the halfwords of each entry
def replay(records, start):
    before = [cycle for cycle, _ in records if cycle < start]
    at_start = [record for cycle, record in records if cycle == start]
    entries = [Entry(start, at_start[0] if at_start else None, start=True)]
    entries += [Entry(cycle, record) for cycle, record in records if cycle > start]

    room = 0
    chunk_known = [False] * 4
    last_pc = [0] * 4
    pc_known = [False] * 4
    pushed_cycle = start
    offered_cycle = before[-1] if before else -math.inf
    stream = []
    planned = []

    for entry in entries:
        record = entry.record

        # frame pads once no record has come for 64 cycles, planned as a group of their own
        if entry.cycle - offered_cycle > trace.IDLE_CYCLES and room % FRAME_HALFWORDS:
            pads = room % FRAME_HALFWORDS
            filler = Entry(max(offered_cycle + trace.IDLE_CYCLES + 1, start))
            filler.form = "frame pads"
            filler.halfwords = [trace.PAD_HALFWORD] * pads
            filler.cycles = math.ceil(pads / 2) + pads / FRAME_HALFWORDS
            planned.append(filler)
            stream += filler.halfwords
            room -= pads
        if record is not None:
            offered_cycle = entry.cycle

        # front end
        since = min(entry.cycle - pushed_cycle, trace.LONG_DELTA)
        pushed_cycle = entry.cycle
        issue = record is not None and record.kind == "issue"
        event = record is not None and not issue
        context = record.context if record is not None else 0
        next_address = issue and pc_known[context] and record.value == (last_pc[context] + 1) & 0xFFF
        if entry.start:
            pc_known = [False] * 4

        # planner
        fresh = room == 0
        stamp_here = event or since >= trace.LONG_DELTA or fresh
        short_here = (next_address and chunk_known[context] and not fresh and
                      (since < trace.SHORT_DELTA or since >= trace.LONG_DELTA))
        length = (1 if short_here else 2) + (4 if stamp_here else 0)
        fits = fresh or room >= length
        new_chunk = entry.start or not fits
        stamp = new_chunk or stamp_here
        short = short_here and not new_chunk
        delta = 0 if stamp else since

        pads = room if not entry.start and not fits else 0
        halfwords = [trace.PAD_HALFWORD] * pads
        if stamp:
            halfwords += trace.timestamp(entry.cycle)
        if event:
            kind = trace.EVENT_NAMES.index(record.kind)
            halfwords += [trace.EVENT << 12 | context << 10 | kind << 8, record.value]
            entry.form = "job event"
        elif issue and short:
            halfwords += [context << 13 | delta]
            entry.form = "short issue"
        elif issue:
            halfwords += [0x8000 | context << 12 | record.value, delta]
            entry.form = "long issue"
        stream += halfwords

        moved = 4 + (2 if record is not None else 0)
        room = (-moved) % trace.CHUNK if new_chunk else (room - len(halfwords) + pads) % trace.CHUNK
        if new_chunk or fresh:
            chunk_known = [False] * 4
        if issue:
            chunk_known[context] = True
            pc_known[context] = True
            last_pc[context] = record.value

        # serializer cycles, and a frame writer cycle for every 16 halfwords
        serializer = math.ceil(pads / 2) + (2 if stamp else 0) + (1 if record is not None else 0)
        entry.halfwords = halfwords
        entry.cycles = serializer + len(halfwords) / FRAME_HALFWORDS
        planned.append(entry)

    if room % FRAME_HALFWORDS:
        stream += [trace.PAD_HALFWORD] * (room % FRAME_HALFWORDS)
    return planned, stream


def densest_run(cycles, count):
    best = None
    for first in range(len(cycles) - count + 1):
        span = cycles[first + count - 1] - cycles[first] + 1
        if best is None or span < best[0]:
            best = (span, cycles[first])
    return best


def backlog(entries):
    # work left, in drain cycles, when each entry arrives, and the window of arrivals that built it
    finish = entries[0].cycle
    window_start = 0
    worst = (0.0, 0, 0)
    for index, entry in enumerate(entries):
        left = max(0.0, finish - entry.cycle)
        if left == 0.0:
            window_start = index
        if left > worst[0]:
            worst = (left, window_start, index)
        finish = max(finish, entry.cycle) + entry.cycles
    return worst


def compare_ring(stream, dump, pointer, size_log2):
    try:
        memory = read_chunks(read_words(dump))
        addresses = trace.ring_addresses(1 << size_log2, pointer, wrapped=False)
    except (OSError, ValueError) as error:
        raise HeadroomError(f"ring dump {dump}: {error}") from None
    missing = [address for address in addresses if address not in memory]
    if missing:
        raise HeadroomError(f"ring dump {dump}: {len(missing)} words missing, the first at {missing[0]:#x}")
    captured = [memory[address] for address in addresses]
    replayed = trace.to_words(stream)
    for index, (want, got) in enumerate(zip(replayed, captured)):
        if want != got:
            raise HeadroomError(f"replayed stream differs from the ring at word {index}: "
                                f"{want:08x} replayed, {got:08x} captured")
    if len(replayed) != len(captured):
        raise HeadroomError(f"replayed stream has {len(replayed)} words, the ring {len(captured)}")
    return len(captured)


def main(argv):
    parser = argparse.ArgumentParser(description="staging headroom of the trace encoder on an issue log")
    parser.add_argument("log")
    parser.add_argument("--start", type=int, help="capture start cycle (default: the ring's first "
                        "timestamp, else 100 cycles before the first record)")
    parser.add_argument("--ring", help="TRACE_DATA frames read back from the capture of this log")
    parser.add_argument("--pointer", type=int)
    parser.add_argument("--size-log2", type=int, default=20)
    parser.add_argument("--peak", type=int, help="most entries the queue was seen to hold in the run")
    args = parser.parse_args(argv)

    records = read_records(args.log)
    start = args.start
    if start is None and args.ring:
        try:
            memory = read_chunks(read_words(args.ring))
        except (OSError, ValueError) as error:
            raise HeadroomError(f"ring dump {args.ring}: {error}") from None
        head = [memory.get(address) for address in (0, 1)]
        if None in head or head[0] & 0xFFFF != trace.TIMESTAMP << 12:
            raise HeadroomError(f"ring dump {args.ring}: no timestamp at word 0")
        start = head[0] >> 16 | head[1] << 16
    if start is None:
        start = records[0][0] - 100
    if records[-1][0] < start:
        raise HeadroomError(f"no record at or after the capture start {start}")

    entries, stream = replay(records, start)
    if args.ring:
        if args.pointer is None:
            raise HeadroomError("--ring needs --pointer")
        words = compare_ring(stream, args.ring, args.pointer, args.size_log2)
        print(f"ring          {words} words equal to the replayed stream")

    records = [(cycle, record) for cycle, record in records if cycle >= start]
    first, last = records[0][0], records[-1][0]
    kinds = {}
    for entry in entries:
        if entry.form:
            kinds[entry.form] = kinds.get(entry.form, 0) + 1
    print(f"records       {len(records)} in cycles {first} to {last}, "
          f"{len(records) / (last - first + 1):.3f} per cycle")
    print("forms         " + ", ".join(f"{name} {count}" for name, count in sorted(kinds.items())))
    print(f"stream        {len(stream)} halfwords, {len(stream) / 2:.0f} words")

    captured = [entry.cycle for entry in entries if entry.record is not None]
    if len(captured) > QUEUE_DEPTH:
        span, at = densest_run(captured, QUEUE_DEPTH + 1)
        print(f"densest       {QUEUE_DEPTH + 1} records in {span} cycles from cycle {at}, "
              f"{(QUEUE_DEPTH + 1) / span:.3f} per cycle")

    # the worst window of records alone, then of everything the planner takes
    records_only = [entry for entry in entries if entry.form != "frame pads"]
    for name, groups in (("records", records_only), ("window", entries)):
        left, low, high = backlog(groups)
        window = groups[low:high]
        length = groups[high].cycle - groups[low].cycle
        drain = sum(entry.cycles for entry in window)
        halfwords = sum(len(entry.halfwords) for entry in window)
        held = sum(entry.record is not None for entry in window)
        print(f"{name:13} {held} records and {len(window) - held} other groups in {length} cycles from "
              f"cycle {groups[low].cycle}, {halfwords} halfwords, {drain:.2f} drain cycles, "
              f"{left:.2f} owed at cycle {groups[high].cycle}")

    # every waiting entry owes at least one cycle, and two more cover the cycle from push to plan and
    # a frame bubble left from before the window
    occupancy = math.floor(left) + 2
    margin = QUEUE_DEPTH - occupancy
    print(f"backlog       at most {occupancy} entries in a queue of {QUEUE_DEPTH}")
    print(f"margin        {margin} entries")
    if args.peak is not None:
        print(f"seen          {args.peak} entries at most in the run")
        if args.peak > occupancy:
            print("headroom: FAIL, the run held more entries than the bound")
            return 1
    if margin <= 0:
        print("headroom: FAIL, the queue can fill")
        return 1
    print("headroom: ok")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv[1:]))
    except HeadroomError as error:
        print(f"trace_headroom: {error}", file=sys.stderr)
        sys.exit(1)
