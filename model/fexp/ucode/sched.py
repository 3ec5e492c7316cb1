from collections import deque

from .ir import FLAG, INV, LATENCY, OCCUPANCY, Loc, Rom, Val, aliases, reg


class ScheduleError(Exception):
    pass


def _descendants(op):
    seen = set()
    stack = [op]
    while stack:
        current = stack.pop()
        for reader in current.dst.readers:
            if reader not in seen:
                seen.add(reader)
                stack.append(reader)
    return seen


def _link(pred, succ, data):
    if pred is succ:
        return
    pred.succs.append((succ, data))
    succ.preds.append((pred, data))


def prepare(block):
    # outputs get their homes; copies where a value cannot be written in place
    homes = []
    placed = set()
    for loc, val in block.outputs:
        if val.op is None or val in placed or val.loc is not None:
            val = block.mov(val)
        val.loc = loc
        placed.add(val)
        homes.append((loc, val))
    for i, (loc, _) in enumerate(homes):
        for other, _ in homes[i + 1:]:
            if aliases(loc, other):
                raise ScheduleError("%s: two outputs alias %s" % (block.name, loc))

    # dead code
    live = set()
    stack = [val.op for _, val in homes]
    while stack:
        op = stack.pop()
        if op in live:
            continue
        live.add(op)
        for v in op.values_read():
            if v.op is not None:
                stack.append(v.op)
    block.ops = [op for op in block.ops if op in live]

    for op in block.ops:
        for v in op.values_read():
            v.readers.append(op)

    # an output written in place must not feed a reader of the old value
    for index, (loc, val) in enumerate(homes):
        writer = val.op
        old_readers = [r for iloc, ival in block.inputs.items() if aliases(iloc, loc) for r in ival.readers]
        if not old_readers:
            continue
        below = _descendants(writer)
        if any(r in below for r in old_readers):
            val.loc = None
            copy = block.mov(val)
            copy.loc = loc
            val.readers.append(copy.op)
            homes[index] = (loc, copy)

    for i, op in enumerate(block.ops):
        op.index = i
        for v in op.values_read():
            if v.op is not None:
                _link(v.op, op, True)

    for loc, val in homes:
        for iloc, ival in block.inputs.items():
            if aliases(iloc, loc):
                for reader in ival.readers:
                    _link(reader, val.op, False)

    # flag and inverter register versions keep construction order
    for special, writers in ((FLAG, ("TZ", "TZA")), (INV, ("INV",))):
        earlier = []
        for op in block.ops:
            touches = op.dst.loc == special or any(v.loc == special for v in op.values_read())
            if not touches:
                continue
            if op.code in writers:
                for prior in earlier:
                    _link(prior, op, False)
            earlier.append(op)

    for op in reversed(block.ops):
        own = LATENCY[op.cls]
        op.height = own
        for succ, data in op.succs:
            op.height = max(op.height, (own if data else 1) + succ.height)
    return homes


def _fixed_reads(op):
    return [v.loc for v in op.values_read() if v.loc is not None and v.loc.kind in ("abs", "base")]


def _compatible(first, second):
    if first.cls != "add" and second.cls != "add":
        return False
    if len(first.rom()) + len(second.rom()) > 1:
        return False
    if first.uses_flag() and second.uses_flag():
        return False
    for a, b in ((first, second), (second, first)):
        loc = a.dst.loc
        if loc is not None and loc.kind in ("abs", "base"):
            if any(aliases(loc, r) for r in _fixed_reads(b)):
                return False
            other = b.dst.loc
            if other is not None and other.kind in ("abs", "base") and aliases(loc, other):
                return False
    return True


class Scheduled:
    def __init__(self, name, words, length, counts):
        self.name = name
        self.words = words
        self.length = length
        self.counts = counts


def schedule(block, pool):
    prepare(block)
    ops = block.ops
    waiting = {op: len(op.preds) for op in ops}
    candidates = [op for op in ops if waiting[op] == 0]
    mul_free = [0] * 4
    add_free = [0] * 4
    inv_free = 0
    words = []
    t = 0

    def earliest(op):
        e = 0
        for pred, data in op.preds:
            if data:
                e = max(e, pred.issue + LATENCY[pred.cls])
        return e

    def unit_time(op):
        if op.cls == "mul":
            return min(mul_free)
        if op.cls == "inv":
            return inv_free
        return min(add_free)

    while candidates:
        ready = [op for op in candidates if earliest(op) <= t and unit_time(op) <= t]
        if not ready:
            t = min(max(earliest(op), unit_time(op)) for op in candidates)
            continue
        ready.sort(key=lambda op: (-op.height, op.index))
        first = ready[0]
        free_adds = sum(1 for f in add_free if f <= t)
        word = [first]
        for op in ready:
            if op is first:
                continue
            if op.cls == "add" and first.cls == "add" and free_adds < 2:
                continue
            if _compatible(first, op):
                word.append(op)
                break
        for op in word:
            op.issue = t
            op.word = len(words)
            if op.cls == "mul":
                lane = min(range(4), key=lambda k: (mul_free[k] > t, k))
                mul_free[lane] = t + OCCUPANCY["mul"]
            elif op.cls == "inv":
                inv_free = t + OCCUPANCY["inv"]
            else:
                lane = min(range(4), key=lambda k: (add_free[k] > t, k))
                add_free[lane] = t + OCCUPANCY["add"]
            candidates.remove(op)
        for op in word:
            for succ, _ in op.succs:
                waiting[succ] -= 1
                if waiting[succ] == 0:
                    candidates.append(succ)
        words.append(word)
        t += 1
    if any(op.issue is None for op in ops):
        raise ScheduleError("%s: dependency cycle" % block.name)

    allocate(block, words, pool)
    length = max((op.issue + LATENCY[op.cls] for op in ops), default=0)
    counts = {"mul": sum(op.cls == "mul" for op in ops), "inv": sum(op.cls == "inv" for op in ops),
              "add": sum(op.cls == "add" for op in ops)}
    return Scheduled(block.name, words, length, counts)


def allocate(block, words, pool):
    free = deque(pool)
    last_use = {}
    for w, word in enumerate(words):
        for op in word:
            for v in op.values_read():
                last_use[v] = w
    for w, word in enumerate(words):
        for op in word:
            if op.dst.loc is None:
                if not free:
                    raise ScheduleError("%s: out of temporaries" % block.name)
                op.dst.loc = reg(free.popleft())
                op.dst.note = "temp"
        for op in word:
            for v in op.values_read():
                if v.note == "temp" and last_use[v] == w:
                    v.note = "freed"
                    free.append(v.loc.index)


def op_text(op):
    def operand(s):
        return s.text() if isinstance(s, Rom) else s.loc.text()
    code = op.code
    if code == "INV":
        return "INV %s" % operand(op.srcs[0])
    if code in ("TZ", "TZA"):
        return "%s %s" % (code, operand(op.srcs[0]))
    if code == "MULI":
        return "MULI %s, %s" % (op.dst.loc.text(), operand(op.srcs[1]))
    return "%s %s" % (code, ", ".join([op.dst.loc.text()] + [operand(s) for s in op.srcs]))


def word_text(word):
    return " | ".join(op_text(op) for op in word)
