"""Slot-level reference of one engine job, kept beside the project model as a cross-check."""

P = 0x1A0111EA397FE69A4B1BA7B6434BACD764774B84F38512BF6730D2A0F6B0F6241EABFFFEB153FFFFB9FEFFFFFFFFAAAB
R_INV = pow(1 << 391, -1, P)
TWO_762 = pow(2, 762, P)

MUL_OCC, MUL_LAT = 52, 53
ADD_OCC, ADD_LAT = 2, 3
INV_OCC, INV_LAT = 762, 763

ERR_OK, ERR_CYCLE_LIMIT, ERR_ILLEGAL_WORD, ERR_STACK_FAULT, ERR_INV_ZERO = 0, 4, 5, 6, 7

NOP, MUL, MULI, INV, ADD, SUB, NEG, DBL, SEL, TZ, TZA, MOV = range(12)
JMP, CALL, RET, LOOP, DJNZ, END, SETB = range(7)


def field(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def inv_raw(a):
    return 0 if a == 0 else pow(a, -1, P) * TWO_762 % P


class Operation:
    def __init__(self, bits, bases):
        self.code = field(bits, 30, 4)
        self.dst = self.resolve(field(bits, 20, 10), bases)
        self.a = self.resolve(field(bits, 10, 10), bases)
        self.b = self.resolve(field(bits, 0, 10), bases)
        c = self.code
        self.mulclass = c in (MUL, MULI)
        self.invclass = c == INV
        self.addclass = ADD <= c <= MOV
        self.reads_a = c in (MUL, INV, ADD, SUB, NEG, DBL, SEL, TZ, TZA, MOV)
        self.reads_b = c in (MUL, MULI, ADD, SUB, SEL)
        self.writes_dst = c in (MUL, MULI, ADD, SUB, NEG, DBL, SEL, MOV)
        self.flag = c in (SEL, TZ, TZA)
        self.inv = c in (MULI, INV)

    @staticmethod
    def resolve(operand, bases):
        top = operand >> 7
        if top in (4, 5, 6):
            return ("s", (bases[top - 4] + (operand & 0x7F)) % 512)
        if top == 7:
            return ("r", operand & 0x7F)
        return ("s", operand & 0x1FF)

    def store_reads(self):
        out = []
        if self.reads_a and self.a[0] == "s":
            out.append(self.a[1])
        if self.reads_b and self.b[0] == "s":
            out.append(self.b[1])
        return out


def run(image, store_init, rom, cycle_limit=0xFFFFFFFF, max_slots=2_000_000):
    store = [0] * 512
    for address, value in store_init.items():
        store[address] = value
    pc, stack, counters, bases = 0, [], [0, 0], [0, 0, 0]
    flag, inv_reg, inv_zero = 0, 0, False
    writes = {}              # slot -> list of (target, address, value)
    mul_free = [0] * 4       # first slot in which the lane is free
    add_free = [0] * 4
    inv_free = 0
    log = []
    m = 0
    error = None

    def scheduled(after):
        return [(s, w) for s, lst in writes.items() if s > after for w in lst]

    while m < max_slots:
        landing = writes.pop(m, [])
        for target, address, value in landing:
            if target == "s":
                store[address] = value
            elif target == "flag":
                flag = value
            else:
                inv_reg = value
        if 3 * (m + 1) > cycle_limit:
            error = ERR_CYCLE_LIMIT
            break
        word = image[pc] if pc < len(image) else 0
        if field(word, 69, 1):
            cop = field(word, 65, 4)
            target = field(word, 53, 12)
            k = field(word, 52, 1)
            if cop > SETB:
                error = ERR_ILLEGAL_WORD
                break
            if (cop == CALL and len(stack) == 4) or (cop == RET and not stack):
                error = ERR_STACK_FAULT
                break
            if cop == END:
                if landing or scheduled(m) or inv_free > m:
                    m += 1
                    continue
            log.append((m, pc))
            mask = field(word, 37, 3)
            for i in range(3):
                if mask >> i & 1:
                    bases[i] = field(word, 10 + 9 * i, 9)
            if cop == END:
                error = ERR_INV_ZERO if inv_zero else ERR_OK
                break
            if cop == JMP:
                pc = target
            elif cop == CALL:
                stack.append((pc + 1) % 4096)
                pc = target
            elif cop == RET:
                pc = stack.pop()
            elif cop == LOOP:
                counters[k] = field(word, 40, 12)
                pc = (pc + 1) % 4096
            elif cop == DJNZ:
                counters[k] = (counters[k] - 1) % 4096
                pc = target if counters[k] else (pc + 1) % 4096
            else:
                pc = (pc + 1) % 4096
            m += 1
            continue

        ops = [Operation(field(word, 34 * i, 34), bases) for i in range(2)]
        if any(op.code > MOV for op in ops):
            error = ERR_ILLEGAL_WORD
            break
        pending = scheduled(m)
        pending_store = {w[1] for s, w in pending if w[0] == "s"}
        pending_flag = any(w[0] == "flag" for s, w in pending)
        pending_inv = any(w[0] == "inv" for s, w in pending)
        ok = True
        for op in ops:
            if any(a in pending_store for a in op.store_reads()):
                ok = False
            if op.writes_dst and op.dst[1] in pending_store:
                ok = False
            if op.flag and pending_flag:
                ok = False
            if op.inv and pending_inv:
                ok = False
        need_mul = any(op.mulclass for op in ops)
        need_inv = any(op.invclass for op in ops)
        need_add = sum(op.addclass for op in ops)
        free_mul = [i for i in range(4) if mul_free[i] <= m]
        free_add = [i for i in range(4) if add_free[i] <= m]
        if need_mul and not free_mul:
            ok = False
        if need_inv and inv_free > m:
            ok = False
        if need_add > len(free_add):
            ok = False
        if not ok:
            m += 1
            continue

        log.append((m, pc))

        def value(operand):
            return store[operand[1]] if operand[0] == "s" else rom[operand[1]]

        for op in ops:
            c = op.code
            if op.mulclass:
                lane = free_mul[0]
                mul_free[lane] = m + MUL_OCC
                left = inv_reg if c == MULI else value(op.a)
                result = left * value(op.b) * R_INV % P
                writes.setdefault(m + MUL_LAT, []).append(("s", op.dst[1], result))
            elif op.invclass:
                inv_free = m + INV_OCC
                a = value(op.a)
                if a == 0:
                    inv_zero = True
                writes.setdefault(m + INV_LAT, []).append(("inv", 0, inv_raw(a)))
            elif op.addclass:
                lane = free_add.pop(0)
                add_free[lane] = m + ADD_OCC
                a = value(op.a) if op.reads_a else 0
                b = value(op.b) if op.reads_b else 0
                if c == TZ:
                    entry = ("flag", 0, int(a == 0))
                elif c == TZA:
                    entry = ("flag", 0, int(flag and a == 0))
                else:
                    result = {ADD: (a + b) % P, SUB: (a - b) % P, NEG: (-a) % P, DBL: 2 * a % P,
                              SEL: b if flag else a, MOV: a}[c]
                    entry = ("s", op.dst[1], result)
                writes.setdefault(m + ADD_LAT, []).append(entry)
        pc = (pc + 1) % 4096
        m += 1
    else:
        raise RuntimeError("job did not finish")

    # an aborted job still lands every write in flight, and ctx_done waits for the last one
    done_slot = max([m + 1] + [s + 1 for s in writes])
    for s in sorted(writes):
        for target, address, value in writes[s]:
            if target == "s":
                store[address] = value
    return {"store": store, "error": error, "cycles": 3 * (m + 1), "log": log, "done_slot": done_slot}
