from dataclasses import dataclass, field as dc_field

from . import issue

SHORT_DELTA = 1 << 13
LONG_DELTA = 1 << 16
CORE_HZ = 50_000_000

TIMESTAMP, EVENT, GAP, PAD = 0xC, 0xD, 0xE, 0xF


class DecodeError(ValueError):
    pass


def timestamp(cycle):
    return [TIMESTAMP << 12, cycle & 0xFFFF, (cycle >> 16) & 0xFFFF, (cycle >> 32) & 0xFFFF]


def encode(records, dropped=(), origin=0):
    """Halfword stream for engine records [(cycle, record)] sorted by cycle; records whose index is in
    dropped are lost and counted in a gap."""
    dropped = set(dropped)
    out = []
    last_time = origin
    last_pc = [None] * 4
    lost = 0
    stamped = None
    for index, (cycle, record) in enumerate(records):
        if cycle < last_time:
            raise ValueError(f"record {index}: cycle {cycle} before cycle {last_time}")
        if index in dropped:
            lost += 1
            last_pc = [None] * 4
            continue
        if lost:
            out += [GAP << 12, lost & 0xFFFF, (lost >> 16) & 0xFFFF]
            out += timestamp(cycle)
            last_time, stamped, lost = cycle, cycle, 0

        kind, context = record >> 30, (record >> 28) & 3
        if kind == 0:
            pc = (record >> 16) & 0xFFF
            delta = cycle - last_time
            if delta >= LONG_DELTA:
                out += timestamp(cycle)
                delta, stamped = 0, cycle
            if last_pc[context] is not None and pc == (last_pc[context] + 1) & 0xFFF and delta < SHORT_DELTA:
                out.append(context << 13 | delta)
            else:
                out += [0x8000 | context << 12 | pc, delta]
            last_pc[context] = pc
        elif kind in (1, 2):
            if stamped != cycle:
                out += timestamp(cycle)
            out += [EVENT << 12 | context << 10 | (kind - 1) << 8, record & 0xFFFF]
        else:
            raise ValueError(f"record {index}: unknown kind {kind}")
        last_time = cycle
        stamped = cycle if stamped == cycle else None
    if lost:
        out += [GAP << 12, lost & 0xFFFF, (lost >> 16) & 0xFFFF]
    return out


def to_words(halfwords):
    """Pack into 32-bit SDRAM words, lower halfword first, padding the last word."""
    if len(halfwords) % 2:
        halfwords = halfwords + [PAD << 12]
    return [halfwords[i] | halfwords[i + 1] << 16 for i in range(0, len(halfwords), 2)]


def from_words(words):
    halfwords = []
    for word in words:
        halfwords += [word & 0xFFFF, word >> 16 & 0xFFFF]
    return halfwords


@dataclass
class Decoded:
    issues: list = dc_field(default_factory=list)     # (cycle, context, pc)
    events: list = dc_field(default_factory=list)     # (cycle, context, "start"/"end", tag)
    gaps: list = dc_field(default_factory=list)       # (index of the next issue, dropped count)

    @property
    def dropped(self):
        return sum(count for _, count in self.gaps)


def decode(halfwords, origin=0):
    result = Decoded()
    time = origin
    last_pc = [None] * 4
    i = 0

    def take(count):
        nonlocal i
        if i + count > len(halfwords):
            raise DecodeError(f"halfword {i}: stream ends inside a record")
        values = halfwords[i:i + count]
        i += count
        return values

    while i < len(halfwords):
        position = i
        first = take(1)[0]
        if first >> 15 == 0:
            context = (first >> 13) & 3
            if last_pc[context] is None:
                raise DecodeError(f"halfword {position}: short record of context {context} without an address")
            time += first & 0x1FFF
            last_pc[context] = (last_pc[context] + 1) & 0xFFF
            result.issues.append((time, context, last_pc[context]))
        elif first >> 14 == 0b10:
            context = (first >> 12) & 3
            time += take(1)[0]
            last_pc[context] = first & 0xFFF
            result.issues.append((time, context, last_pc[context]))
        elif first >> 12 == TIMESTAMP:
            low, middle, high = take(3)
            time = low | middle << 16 | high << 32
        elif first >> 12 == EVENT:
            kind = (first >> 8) & 3
            if kind > 1:
                raise DecodeError(f"halfword {position}: unknown job event {kind}")
            result.events.append((time, (first >> 10) & 3, ("start", "end")[kind], take(1)[0]))
        elif first >> 12 == GAP:
            low, high = take(2)
            result.gaps.append((len(result.issues), low | high << 16))
            last_pc = [None] * 4
        # pad halfwords carry nothing
    return result


def compare(decoded, issue_log):
    """Problems found when the decoded issues are matched against the issue log [(cycle, context, pc)]."""
    problems = []
    logged = set(issue_log)
    for entry in decoded.issues:
        if entry not in logged:
            problems.append(f"decoded issue {entry} is not in the issue log")
    missing = len(issue_log) - (len(decoded.issues) - len(problems))
    if missing < 0 or missing > decoded.dropped:
        problems.append(f"{missing} logged issues missing from the trace, {decoded.dropped} records dropped")
    if not decoded.gaps and decoded.issues != sorted(issue_log):
        problems.append("trace without gaps differs from the issue log")
    return problems


def rate(sched, jobs_per_context=2, clock_hz=CORE_HZ):
    """Trace rate in MB/s (10^6 bytes) with three contexts running the image back to back."""
    jobs = issue.back_to_back(sched, jobs_per_context)
    _, records = issue.records(jobs)
    halfwords = encode(records)
    span = records[-1][0] - records[0][0] + 1
    return 2 * len(halfwords) * clock_hz / span / 1e6, len(halfwords), span
