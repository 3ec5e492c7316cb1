import random

from . import asm, field, frames, interp, isa, issue, rom, trace
from .field import p, r, x

SMOKE = """
.image id=0x05 limit=0xFFFFFFFF name=smoke
        MUL r20, r0, #R2 | ADD r30, r1, r2
        MUL r21, r1, #R2
        MUL r22, r20, r21
        INV r22
        MULI r23, #INV_CORR
        MUL r0, r23, #ONE_RAW
        LOOP 1, 3
loop:   ADD r40, r40, r1 | SUB r41, r41, r2
        DJNZ 1, loop
        CALL sub b0=r100
        MOV r1, r40 | NEG r2, r41
        MOV r3, r30
        END
sub:    MOV b0+1, r0 | TZ r0
        SEL b0+2, r0, r1
        RET
"""

# worked by hand from the latencies: mul write m+53, add m+3, inv m+763
SMOKE_SLOTS = [(0, 0), (1, 1), (54, 2), (107, 3), (870, 4), (923, 5), (924, 6), (925, 7), (926, 8),
               (928, 7), (929, 8), (931, 7), (932, 8), (933, 9), (976, 13), (979, 14), (980, 15),
               (981, 10), (982, 11), (986, 12)]


def check(condition, message):
    if not condition:
        raise AssertionError(message)


def field_checks(rng):
    check((p**4 - p**2 + 1) % r == 0 and (x - 1) % 3 == 0, "r divides p^4-p^2+1")
    check((p**4 - p**2 + 1) // r == ((x - 1) ** 2 // 3) * (x + p) * (x * x + p * p - 1) + 1, "hard-part identity")
    f = field.random_element(rng)
    check(f * f.inverse() == field.Fp12.one(), "Fp12 inverse")
    check(f.frobenius(1) == f ** p, "Frobenius against f^p")
    check(f.frobenius(2) == f.frobenius(1).frobenius(1), "Frobenius p^2")
    check(f.frobenius(3) == f.frobenius(2).frobenius(1), "Frobenius p^3")
    check(f.frobenius(6) == f.conjugate(), "conjugate as p^6 Frobenius")
    check(field.from_limbs(field.to_limbs(f)) == f, "limb round trip")
    reference = field.final_exp_reference(f)
    check(reference == field.final_exp_split(f), "reference against the split exponentiation")
    check(reference ** r == field.Fp12.one(), "result lies in the r-torsion")
    a = rng.randrange(1, p)
    check(field.mont_mul(field.to_mont(a), field.R * field.R % p) == field.to_mont(field.to_mont(a)), "mont_mul")
    check(field.inv_raw(a) * a % p == pow(2, 762, p) and field.inv_raw(0) == 0, "raw inverse")


def rom_checks():
    values = rom.contents()
    check(values[:5] == [0, pow(2, 391, p), 1, pow(2, 782, p), pow(2, 411, p)], "ROM words 0..4")
    check(rom.ADDRESS["FROB_1_1_re"] == 5 and rom.ADDRESS["FROB_3_5_im"] == 34, "Frobenius addresses")
    for k in (1, 2, 3):
        for i in range(1, 6):
            gamma = field.XI ** (i * (p**k - 1) // 6)
            check(field.from_mont(values[5 + 10 * (k - 1) + 2 * (i - 1)]) == gamma.c0, f"gamma {k},{i} real")
            check(field.from_mont(values[6 + 10 * (k - 1) + 2 * (i - 1)]) == gamma.c1, f"gamma {k},{i} imag")
    check(not any(values[35:]), "ROM words 35..511 zero")
    check(rom.to_store(1 << 32) == 1 << 33 and rom.from_store(rom.to_store(p)) == p, "store layout")
    lines = rom.hex_lines()
    check(len(lines) == 513 and lines[0].startswith("//") and all(len(s) == 99 for s in lines[1:]), "ROM hex")


def isa_checks(rng):
    for _ in range(200):
        ops = []
        for _ in range(2):
            code = rng.choice([0x1, 0x4, 0x5, 0xB, 0x6])
            uses = isa.USES[code]
            fields = [rng.randrange(512) if used else 0 for used in uses]
            ops.append(isa.Op(code, *fields))
        word = isa.Operation(*ops)
        check(isa.decode(word.encode()) == word, "operation word round trip")
    control = isa.Control(isa.COPS["DJNZ"], target=0xABC, counter=1, count=0x123, bases=(5, None, 511))
    check(isa.decode(control.encode()) == control, "control word round trip")
    check(control.encode() >> 69 == 1, "control word kind bit")
    bad = [
        isa.Operation(isa.Op(1, 1, 2, 3), isa.Op(3, 0, 4, 0)),
        isa.Operation(isa.Op(4, 1, 2, isa.rom_operand(1)), isa.Op(4, 5, 6, isa.rom_operand(2))),
        isa.Operation(isa.Op(4, 1, 2, 3), isa.Op(4, 5, 1, 3)),
        isa.Operation(isa.Op(4, 1, 2, 3), isa.Op(4, 1, 6, 7)),
        isa.Operation(isa.Op(9, 0, 2, 0), isa.Op(8, 5, 6, 7)),
        isa.Operation(isa.Op(4, 1, isa.rom_operand(2), 3)),
        isa.Operation(isa.Op(0, 1, 0, 0)),
    ]
    for word in bad:
        try:
            isa.check(word)
        except isa.IsaError:
            continue
        raise AssertionError(f"word rule not enforced: {word.text()}")


def program_checks():
    image = asm.assemble(SMOKE, "smoke")
    sched = issue.schedule(image)
    check(sched.log == SMOKE_SLOTS, f"smoke issue slots {sched.log}")
    check(sched.cycles == 3 * 987 and sched.error == interp.OK, "smoke cycle count")
    result = interp.run_job(image, [5, 7, 11] + [0] * 9)
    check(result.limbs[:4] == [pow(35, -1, p), 21, 33, 18] and not any(result.limbs[4:]), "smoke results")
    check(result.status == 0x0500, "smoke status")
    run = interp.execute(image, [5, 7, 11] + [0] * 9)
    check(run.store[101] == run.store[102] == pow(35, -1, p), "base-relative writes")
    check(interp.run_job(image, [0] * 12).error == interp.ZERO_ELEMENT, "zero element")
    check(interp.run_job(image, [p] + [0] * 11, image_valid=False).error == interp.LIMB_RANGE, "limb range first")
    check(interp.run_job(image, [0] * 12, image_valid=False).error == interp.NO_IMAGE, "no image over zero")
    zero = interp.run_job(image, [0, 7, 11] + [0] * 9)
    check(zero.error == interp.INV_ZERO and zero.cycles == sched.cycles and not any(zero.limbs), "inverse of zero")
    limited = asm.assemble(SMOKE.replace("0xFFFFFFFF", "300"), "limited")
    ls = issue.schedule(limited)
    check(ls.error == interp.CYCLE_LIMIT and ls.cycles == 303 and ls.issued == 3, "cycle limit abort")
    check(interp.run_job(limited, [5, 7, 11] + [0] * 9).error == interp.CYCLE_LIMIT, "cycle limit run")
    illegal = asm.Image("bad", 1, 0xFFFFFFFF, [0, 0xF << 30])
    check(issue.schedule(illegal).error == interp.ILLEGAL_WORD and issue.schedule(illegal).cycles == 6, "illegal")
    lanes = asm.assemble(".image id=1 limit=0xFFFFFFFF name=lanes\n"
                         + "".join(f"MUL r{20 + k}, r0, r1 | ADD r{30 + k}, r0, r1\n" for k in range(5)) + "END\n")
    check(issue.schedule(lanes).log == [(0, 0), (1, 1), (2, 2), (3, 3), (52, 4), (106, 5)], "fifth MUL waits for a lane")
    deep = asm.assemble(".image id=1 limit=0xFFFFFFFF name=deep\nself: CALL self\n", "deep")
    ds = issue.schedule(deep)
    check(ds.error == interp.STACK_FAULT and ds.issued == 4 and ds.cycles == 15, "stack fault")
    for text, message in (("MUL r1, #R2, r0", "ROM outside src_b"), ("ADD r1, r2", "operand count"),
                          ("JMP nowhere", "undefined label"), ("ADD r1, r2, r3 | MUL r4, r1, r5", "names dst")):
        try:
            asm.assemble(".image id=1 limit=1 name=t\n" + text)
        except asm.AsmError as error:
            check(":2:" in str(error), f"error names the line: {error}")
            continue
        raise AssertionError(f"assembler accepted {message}")
    return sched


def stepped_schedule(image):
    """Slow reference: examine the word in every slot and test the issue rules literally."""
    limit = image.cycle_limit
    ready = {}                      # target -> last scheduled write slot
    write_count = {}
    mul_busy, add_busy, inv_busy = [-1] * 4, [-1] * 4, -1
    pc, log, m = 0, [], 0
    while True:
        if 3 * (m + 1) > limit:
            return log, interp.CYCLE_LIMIT, m
        word = image.fetch(pc)
        if not word.is_legal():
            return log, interp.ILLEGAL_WORD, m
        if word.control:
            if word.cop != isa.COPS["END"]:
                raise AssertionError("stepped reference takes straight-line programs")
            if all(slot < m for slot in ready.values()) and inv_busy < m:
                log.append((m, pc))
                return log, interp.OK, m
            m += 1
            continue
        ops = [op for op in word.ops() if op.code]
        targets = [("s", isa.resolve(v, (0, 0, 0))) for op in ops for _, v in op.fields() if not isa.is_rom(v)]
        targets += [("inv",) for op in ops if op.code in (2, 3)] + [("flag",) for op in ops if op.uses_flag()]
        muls = [op for op in ops if op.code in isa.MUL_CLASS]
        invs = [op for op in ops if op.code in isa.INV_CLASS]
        adds = [op for op in ops if op.code in isa.ADD_CLASS]
        free_adds = [i for i in range(4) if add_busy[i] < m]
        free_muls = [i for i in range(4) if mul_busy[i] < m]
        new_writes = {}
        for op in adds:
            if op.has_dst():
                new_writes[m + 3] = new_writes.get(m + 3, 0) + 1
        for op in muls:
            new_writes[m + 53] = new_writes.get(m + 53, 0) + 1
        if (any(ready.get(t, -1) > m for t in targets) or (muls and not free_muls) or (invs and inv_busy >= m)
                or len(free_adds) < len(adds)
                or any(write_count.get(s, 0) + n > 3 for s, n in new_writes.items())):
            m += 1
            continue
        log.append((m, pc))
        for op in muls:
            mul_busy[free_muls[0]] = m + 51
            ready[("s", op.dst)] = m + 53
        for op in invs:
            inv_busy = m + 761
            ready[("inv",)] = m + 763
        for lane, op in zip(free_adds, adds):
            add_busy[lane] = m + 1
            if op.has_dst():
                ready[("s", op.dst)] = m + 3
            if op.code in isa.WRITES_FLAG:
                ready[("flag",)] = m + 3
        for s, n in new_writes.items():
            write_count[s] = write_count.get(s, 0) + n
        pc += 1
        m += 1


def random_program(rng, length, dense=False):
    lines = [".image id=1 limit=%d name=random" % rng.choice([0xFFFFFFFF, 0xFFFFFFFF, 3000])]
    if dense:
        # sources never written and many destinations, so lanes rather than data bind
        written = iter(range(12, 512))
        register = lambda: f"r{rng.randrange(0, 12)}"
        destination = lambda: f"r{next(written)}"
    else:
        register = destination = lambda: f"r{rng.randrange(12, 24)}"
    for _ in range(length):
        while True:
            choices = []
            for _ in range(rng.choice([1, 2, 2])):
                kind = rng.choice(["MUL", "MUL", "ADD", "SUB", "NEG", "MOV", "TZ", "SEL", "INV", "MULI", "ROM"])
                if kind in ("MUL", "ADD", "SUB", "SEL"):
                    choices.append(f"{kind} {destination()}, {register()}, {register()}")
                elif kind in ("NEG", "MOV"):
                    choices.append(f"{kind} {destination()}, {register()}")
                elif kind in ("TZ", "INV"):
                    choices.append(f"{kind} {register()}")
                elif kind == "MULI":
                    choices.append(f"MULI {destination()}, #INV_CORR")
                else:
                    choices.append(f"MUL {destination()}, {register()}, #R2")
            try:
                asm.assemble(lines[0] + "\n" + " | ".join(choices))
            except asm.AsmError:
                continue
            lines.append(" | ".join(choices))
            break
    lines.append("END")
    return "\n".join(lines)


def stepped_checks(rng):
    for n in range(60):
        image = asm.assemble(random_program(rng, rng.randrange(5, 60), dense=n % 3 == 2), f"random{n}")
        fast = issue.schedule(image)
        log, error, last = stepped_schedule(image)
        check((fast.log, fast.error, fast.last_slot) == (log, error, last), f"stepped reference, program {n}")


def trace_checks(sched):
    jobs = issue.back_to_back(sched, 2)
    log, records = issue.records(jobs)
    entries = trace.log_entries(records)
    stream = trace.decode(trace.from_words(trace.to_words(trace.encode(records))))
    check(stream.entries == entries and not stream.problems, "trace round trip")
    check(sum(entry.kind != "issue" for entry in stream.entries) == 12, "job events")
    dropped = {3, 4, 40}
    stream = trace.decode(trace.encode(records, dropped))
    result = trace.compare(stream.entries, entries, decoded_start=stream.start)
    check(stream.dropped == 3 and not result.problems, "trace with drops")
    check(len(stream.issues) == len(log) - sum(records[i][1] >> 30 == 0 for i in dropped), "issues after drops")
    late = [(5, 0 << 28 | 1 << 16), (8, 0 << 28 | 2 << 16), (8 + 70000, 0 << 28 | 3 << 16)]
    halfwords = trace.encode(late)
    pad = trace.PAD_HALFWORD
    expected = [0xC000, 0, 0, 0, 0x8001, 5, 3] + [pad] * 9 + [0xC000, 70008 & 0xFFFF, 1, 0, 0] + [pad] * 11
    check(halfwords == expected, f"delta overflow {halfwords}")
    check(trace.decode(halfwords).issues == [(5, 0, 1), (8, 0, 2), (70008, 0, 3)], "delta overflow decode")


def frame_checks():
    check(frames.crc8(b"123456789") == 0xF4, "CRC-8 check value")
    word = frames.header(frames.JOB, 0xBEEF)
    check(frames.check_header(word) == (frames.JOB, 0xBEEF), "header")
    check(frames.check_header(word ^ 1) is None and frames.check_header(word ^ 1 << 28) is None, "bad header")
    check(len(frames.job_frame(1, [0] * 12)) == 145 and len(frames.result_frame(1, 0, 0, [0] * 12)) == 147, "lengths")
    check(len(frames.job_beats(1, [0] * 12)) == 73, "job beats")
    items, _ = frames.parse(frames.job_frame(2, [p] * 12) + [1] + [0] * 160 + frames.link_ack_frame(2)
                            + frames.reg_read_frame(3, 8))
    check([getattr(i, "tag", i) for i in items] == [2, ("error", 145, 1), 3], "parser resync")


def run(verbose=print):
    rng = random.Random(2026)
    for name, step in (("field", lambda: field_checks(rng)), ("rom", rom_checks), ("isa", lambda: isa_checks(rng)),
                       ("frames", frame_checks)):
        step()
        verbose(f"{name:8} ok")
    sched = program_checks()
    verbose("program  ok")
    stepped_checks(rng)
    verbose("stepped  ok")
    trace_checks(sched)
    verbose("trace    ok")
