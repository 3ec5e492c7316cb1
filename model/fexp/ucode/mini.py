import re

from .ref import P, rom_constants

R_INV = pow(pow(2, 391, P), -1, P)
INV_SCALE = pow(2, 762, P)
ADD_CODES = ("ADD", "SUB", "NEG", "DBL", "SEL", "TZ", "TZA", "MOV")


class Operand:
    def __init__(self, text):
        text = text.strip()
        self.text = text
        if text.startswith("#"):
            self.kind, self.name = "rom", text[1:]
        elif text.startswith("r"):
            self.kind, self.index = "reg", int(text[1:])
        else:
            match = re.fullmatch(r"b([0-2])\+(\d+)", text)
            if not match:
                raise ValueError("bad operand %r" % text)
            self.kind, self.base, self.index = "base", int(match.group(1)), int(match.group(2))


def parse(text):
    words, labels = [], {}
    for raw in text.splitlines():
        line = raw.split(";")[0].strip()
        if not line or line.startswith("."):
            continue
        if line.endswith(":"):
            labels[line[:-1]] = len(words)
            continue
        head = line.split()[0]
        if head in ("JMP", "CALL", "RET", "LOOP", "DJNZ", "END", "SETB"):
            words.append(("ctl", line))
        else:
            ops = []
            for part in line.split("|"):
                part = part.strip()
                code = part.split()[0]
                args = [Operand(a) for a in part[len(code):].split(",") if a.strip()]
                ops.append((code, args))
            words.append(("ops", ops))
    return words, labels


class Machine:
    def __init__(self, text, rom=None):
        self.words, self.labels = parse(text)
        self.rom = rom or rom_constants()
        self.sel_log = []

    def run(self, limbs, max_slots=3_000_000, timing=True):
        store = [0] * 512
        store[:12] = list(limbs)
        bases = [0, 0, 0]
        counters = [0, 0]
        stack = []
        inv = 0
        flag = False
        pc = 0
        slot = 0
        pending = {}
        mul_free = [0] * 4
        add_free = [0] * 4
        inv_free = 0
        stats = {"words": 0, "mul": 0, "add": 0, "inv": 0, "ctl": 0}
        self.sel_log = []

        def loc(op):
            if op.kind == "reg":
                return op.index
            return (bases[op.base] + op.index) % 512

        def value(op):
            if op.kind == "rom":
                return self.rom[op.name]
            return store[loc(op)]

        while True:
            if slot > max_slots:
                raise RuntimeError("slot limit at pc %d" % pc)
            kind, body = self.words[pc]
            if kind == "ctl":
                parts = body.replace(",", " ").split()
                head = parts[0]
                settings = [p for p in parts[1:] if "=" in p]
                plain = [p for p in parts[1:] if "=" not in p]
                if head == "END":
                    if timing:
                        slot = max([slot, inv_free] + [w + 1 for w in pending.values()])
                    stats["ctl"] += 1
                    return store[:12], slot, stats
                for setting in settings:
                    name, target = setting.split("=")
                    bases[int(name[1])] = int(target[1:])
                if head == "JMP":
                    pc = self.labels[plain[0]]
                elif head == "CALL":
                    if len(stack) == 4:
                        raise RuntimeError("stack overflow")
                    stack.append(pc + 1)
                    pc = self.labels[plain[0]]
                elif head == "RET":
                    pc = stack.pop()
                elif head == "LOOP":
                    counters[int(plain[0])] = int(plain[1])
                    pc += 1
                elif head == "DJNZ":
                    k = int(plain[0])
                    counters[k] = (counters[k] - 1) % 4096
                    pc = self.labels[plain[1]] if counters[k] else pc + 1
                elif head == "SETB":
                    pc += 1
                stats["ctl"] += 1
                slot += 1
                continue

            # issue time
            if timing:
                while True:
                    ok = True
                    adds = 0
                    for code, args in body:
                        reads = [loc(a) for a in (args[1:] if code not in ("TZ", "TZA", "INV") else args)
                                 if a.kind != "rom"]
                        if code == "MULI":
                            reads = []
                        writes = [loc(args[0])] if code not in ("TZ", "TZA", "INV") else []
                        for r in reads + writes:
                            if pending.get(r, -1) > slot:
                                ok = False
                        if code in ("SEL", "TZ", "TZA") and pending.get("flag", -1) > slot:
                            ok = False
                        if code in ("INV", "MULI") and pending.get("inv", -1) > slot:
                            ok = False
                        if code in ("MUL", "MULI") and min(mul_free) > slot:
                            ok = False
                        if code == "INV" and inv_free > slot:
                            ok = False
                        if code in ADD_CODES:
                            adds += 1
                    if sum(1 for f in add_free if f <= slot) < adds:
                        ok = False
                    if ok:
                        break
                    slot += 1

            # execute
            results = []
            for code, args in body:
                if code == "MUL":
                    results.append((loc(args[0]), value(args[1]) * value(args[2]) * R_INV % P, 53))
                elif code == "MULI":
                    results.append((loc(args[0]), inv * value(args[1]) * R_INV % P, 53))
                elif code == "INV":
                    a = value(args[0])
                    results.append(("inv", pow(a, -1, P) * INV_SCALE % P if a else 0, 763))
                elif code == "ADD":
                    results.append((loc(args[0]), (value(args[1]) + value(args[2])) % P, 3))
                elif code == "SUB":
                    results.append((loc(args[0]), (value(args[1]) - value(args[2])) % P, 3))
                elif code == "NEG":
                    results.append((loc(args[0]), -value(args[1]) % P, 3))
                elif code == "DBL":
                    results.append((loc(args[0]), 2 * value(args[1]) % P, 3))
                elif code == "MOV":
                    results.append((loc(args[0]), value(args[1]), 3))
                elif code == "SEL":
                    self.sel_log.append((pc, flag))
                    results.append((loc(args[0]), value(args[2]) if flag else value(args[1]), 3))
                elif code == "TZ":
                    results.append(("flag", value(args[0]) == 0, 3))
                elif code == "TZA":
                    results.append(("flag", flag and value(args[0]) == 0, 3))
                elif code != "NOP":
                    raise RuntimeError("unknown op %s" % code)
            for code, args in body:
                if code in ("MUL", "MULI"):
                    stats["mul"] += 1
                    lane = min(range(4), key=lambda k: (mul_free[k] > slot, k))
                    mul_free[lane] = slot + 52
                elif code == "INV":
                    stats["inv"] += 1
                    inv_free = slot + 762
                elif code in ADD_CODES:
                    stats["add"] += 1
                    lane = min(range(4), key=lambda k: (add_free[k] > slot, k))
                    add_free[lane] = slot + 2
            for target, result, latency in results:
                if target == "inv":
                    inv = result
                elif target == "flag":
                    flag = result
                else:
                    store[target] = result
                pending[target] = slot + latency
            stats["words"] += 1
            pc += 1
            slot += 1
