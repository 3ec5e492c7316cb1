"""Directed and seeded random test programs for the engine testbench."""

import argparse
import os
import random

import reference as ref

P = ref.P


def operation(code, dst=0, a=0, b=0):
    return (code << 30) | (dst << 20) | (a << 10) | b


def word(op0=0, op1=0):
    return op0 | (op1 << 34)


def control(cop, target=0, counter=0, count=0, mask=0, bases=(0, 0, 0)):
    return ((1 << 69) | (cop << 65) | (target << 53) | (counter << 52) | (count << 40) | (mask << 37)
            | (bases[2] << 28) | (bases[1] << 19) | (bases[0] << 10))


def with_parity(value):
    """Bits 70 and 71: odd parity of bits 34:0 and of bits 69:35."""
    low = value & ((1 << 35) - 1)
    high = (value >> 35) & ((1 << 35) - 1)
    return value | (bin(low).count("1") + 1) % 2 << 70 | (bin(high).count("1") + 1) % 2 << 71


def rom(index):
    return (7 << 7) | index


def based(k, offset):
    return ((4 + k) << 7) | offset


class Program:
    def __init__(self):
        self.words = []

    def here(self):
        return len(self.words)

    def emit(self, value):
        self.words.append(value)
        return len(self.words) - 1

    def image(self):
        return [with_parity(value) for value in self.words]


# random straight-line blocks

READS_B = (ref.MUL, ref.MULI, ref.ADD, ref.SUB, ref.SEL)


def random_operation(rng, pool, allow_mul, allow_flag, allow_muli, rom_free):
    choices = [ref.ADD, ref.SUB, ref.NEG, ref.DBL, ref.MOV, ref.NOP]
    if allow_mul:
        choices += [ref.MUL] * 3 + ([ref.MULI] if allow_muli else []) + ([ref.INV] if rng.random() < 0.2 else [])
    if allow_flag:
        choices += [ref.SEL, ref.TZ, ref.TZA]
    code = rng.choice(choices)
    if code == ref.NOP:
        return 0, code, False
    dst = rng.choice(pool)
    a = rng.choice(pool)
    b = rng.choice(pool)
    used_rom = False
    if code in READS_B and rom_free and rng.random() < 0.2:
        b = rom(rng.randrange(5))
        used_rom = True
    if code in (ref.TZ, ref.TZA, ref.INV):
        dst = 0
    if code == ref.MULI:
        a = 0
    if code in (ref.NEG, ref.DBL, ref.MOV, ref.TZ, ref.TZA, ref.INV):
        b = 0
    return operation(code, dst, a, b), code, used_rom


def writes_dst(code):
    return code in (ref.MUL, ref.MULI, ref.ADD, ref.SUB, ref.NEG, ref.DBL, ref.SEL, ref.MOV)


def random_word(rng, pool, bases, muli_ok):
    while True:
        op0, c0, rom0 = random_operation(rng, pool, True, True, muli_ok, True)
        big0 = c0 in (ref.MUL, ref.MULI, ref.INV)
        flag0 = c0 in (ref.SEL, ref.TZ, ref.TZA)
        op1, c1, rom1 = random_operation(rng, pool, not big0, not flag0, muli_ok, not rom0)
        ops = [ref.Operation(op0, bases), ref.Operation(op1, bases)]
        clash = False
        for i in range(2):
            mine, other = ops[i], ops[1 - i]
            if mine.writes_dst:
                names = [other.a, other.b] + ([other.dst] if other.writes_dst else [])
                if mine.dst in names:
                    clash = True
        if not clash:
            return word(op0, op1) if rng.random() < 0.5 else word(op1, op0)


def random_block(rng, program, pool, bases, count, muli_ok=True):
    for _ in range(count):
        program.emit(random_word(rng, pool, bases, muli_ok))


def random_case(seed):
    rng = random.Random(seed)
    prog = Program()
    direct = list(range(16))
    # prologue: define 12..15 and INV, FLAG
    prog.emit(word(operation(ref.MOV, 12, 0), operation(ref.MOV, 13, 1)))
    prog.emit(word(operation(ref.MOV, 14, 2), operation(ref.MOV, 15, 3)))
    prog.emit(word(operation(ref.INV, 0, 5), operation(ref.TZ, 0, 6)))
    bases = [8, 4, 12]
    prog.emit(control(ref.SETB, mask=7, bases=bases))
    based_pool = [based(0, i) for i in range(8)] + [based(1, i) for i in range(4)] + [based(2, i) for i in range(4)]
    pool = direct + based_pool
    loops = rng.randint(1, 3)
    prog.emit(control(ref.LOOP, counter=0, count=loops))
    top = prog.here()
    random_block(rng, prog, pool, bases, rng.randint(3, 8))
    call_at = prog.emit(0)
    prog.emit(control(ref.DJNZ, target=top, counter=0))
    random_block(rng, prog, direct, bases, rng.randint(2, 6))
    jump_at = prog.emit(0)
    sub = prog.here()
    prog.emit(control(ref.LOOP, counter=1, count=2))
    inner = prog.here()
    random_block(rng, prog, pool, bases, rng.randint(2, 6))
    prog.emit(control(ref.DJNZ, target=inner, counter=1))
    prog.emit(control(ref.RET))
    finish = prog.here()
    random_block(rng, prog, direct, bases, rng.randint(2, 5))
    prog.emit(control(ref.END))
    prog.words[call_at] = control(ref.CALL, target=sub)
    prog.words[jump_at] = control(ref.JMP, target=finish)
    return prog.image()


def directed_cases():
    cases = {}

    # read in the write slot from every position: op0 add, op1 add, mul
    prog = Program()
    prog.emit(word(operation(ref.ADD, 12, 0, 1), operation(ref.SUB, 13, 2, 3)))
    prog.emit(word(operation(ref.MUL, 14, 12, 13), operation(ref.ADD, 15, 13, 12)))
    prog.emit(word(operation(ref.DBL, 0, 14), operation(ref.NEG, 1, 15)))
    prog.emit(word(operation(ref.MUL, 2, 0, rom(1)), operation(ref.MOV, 3, 1)))
    prog.emit(word(operation(ref.ADD, 4, 3, 2), operation(ref.MUL, 5, 1, 0)))
    prog.emit(word(operation(ref.TZ, 0, 9), operation(ref.ADD, 6, 4, 5)))
    prog.emit(word(operation(ref.SEL, 7, 6, rom(0)), operation(ref.MOV, 8, 6)))
    prog.emit(word(operation(ref.INV, 0, 7), operation(ref.ADD, 9, 8, 8)))
    prog.emit(word(operation(ref.MULI, 10, 0, rom(4))))
    prog.emit(word(operation(ref.MUL, 11, 10, 7)))
    prog.emit(control(ref.END))
    cases["forward"] = (prog.image(), None)

    # INV starts at zero in every job, even after an inversion in the previous one
    prog = Program()
    prog.emit(word(operation(ref.MULI, 0, 0, rom(1))))
    prog.emit(word(operation(ref.INV, 0, 1)))
    prog.emit(word(operation(ref.MULI, 2, 0, rom(4))))
    prog.emit(control(ref.END))
    cases["inv_start"] = (prog.image(), None)

    # inverse of zero finishes with its own error
    prog = Program()
    prog.emit(word(operation(ref.SUB, 12, 0, 0)))
    prog.emit(word(operation(ref.INV, 0, 12), operation(ref.ADD, 1, 1, 2)))
    prog.emit(word(operation(ref.MULI, 3, 0, rom(4))))
    prog.emit(control(ref.END))
    cases["inv_zero"] = (prog.image(), None)

    # illegal codes, with a multiplication still in flight
    prog = Program()
    prog.emit(word(operation(ref.MUL, 12, 0, 1)))
    prog.emit(word(operation(ref.ADD, 13, 0, 1)))
    prog.emit(word(operation(0xC, 1, 2, 3)))
    prog.emit(control(ref.END))
    cases["illegal_op"] = (prog.image(), None)
    prog = Program()
    prog.emit(word(operation(ref.ADD, 0, 0, 1)))
    prog.emit(control(0x7))
    cases["illegal_control"] = (prog.image(), None)

    # return stack overflow through recursion, and underflow
    prog = Program()
    prog.emit(word(operation(ref.ADD, 0, 0, 1)))
    prog.emit(control(ref.CALL, target=1))
    cases["stack_overflow"] = (prog.image(), None)
    prog = Program()
    prog.emit(word(operation(ref.MUL, 0, 0, 1)))
    prog.emit(control(ref.RET))
    cases["stack_underflow"] = (prog.image(), None)

    # endless loop stopped by the cycle limit while an inversion runs
    prog = Program()
    prog.emit(word(operation(ref.INV, 0, 3), operation(ref.ADD, 0, 0, 1)))
    prog.emit(word(operation(ref.MUL, 1, 1, 2)))
    prog.emit(control(ref.JMP, target=1))
    cases["cycle_limit"] = (prog.image(), 600)
    return cases


def write_case(directory, name, image, jobs, limit, prereset=None):
    path = os.path.join(directory, name)
    os.makedirs(path, exist_ok=True)
    with open(os.path.join(path, "image.hex"), "w") as out:
        out.write("// generated by tb/engine/programs.py\n")
        for value in image:
            out.write(f"{value:018x}\n")
    with open(os.path.join(path, "jobs.txt"), "w") as out:
        for ctx, start, tag, values in jobs:
            out.write(f"job {ctx} {start} {tag} {len(values)}\n")
            for address, value in sorted(values.items()):
                out.write(f"{address} {value:096x}\n")
    with open(os.path.join(path, "limit.txt"), "w") as out:
        out.write(f"{limit if limit is not None else 0xFFFFFFFF}\n")
    if prereset is not None:
        with open(os.path.join(path, "prereset.txt"), "w") as out:
            out.write(f"{prereset}\n")


def random_jobs(rng, contexts, rounds):
    jobs = []
    tag = rng.randrange(0x1000)
    for r in range(rounds):
        for ctx in contexts:
            values = {i: rng.randrange(P) for i in range(12)}
            jobs.append((ctx, rng.randrange(40) + 5 * ctx, tag, values))
            tag += 1
    return jobs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seeds", type=int, default=6)
    args = parser.parse_args()
    rng = random.Random(1)
    for name, (image, limit) in directed_cases().items():
        write_case(args.out, f"{name}_1ctx", image, random_jobs(rng, [rng.randrange(3)], 2), limit)
        write_case(args.out, f"{name}_3ctx", image, random_jobs(rng, [0, 1, 2], 2), limit)
    for seed in range(args.seeds):
        image = random_case(seed)
        contexts = [seed % 3] if seed % 2 == 0 else [0, 1, 2]
        # odd seeds begin with a job cut short by a reset
        prereset = 100 + 37 * seed if seed % 2 else None
        write_case(args.out, f"random{seed}", image, random_jobs(rng, contexts, 2), None, prereset)


if __name__ == "__main__":
    main()
