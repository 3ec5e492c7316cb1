from dataclasses import dataclass

from . import field, isa, rom
from .field import p

OK, LIMB_RANGE, ZERO_ELEMENT, NO_IMAGE = 0, 1, 2, 3
CYCLE_LIMIT, ILLEGAL_WORD, STACK_FAULT, INV_ZERO, CORE_RESET, PARITY = 4, 5, 6, 7, 8, 9
ERROR_NAMES = ["OK", "LIMB_RANGE", "ZERO_ELEMENT", "NO_IMAGE", "CYCLE_LIMIT", "ILLEGAL_WORD",
               "STACK_FAULT", "INV_ZERO", "CORE_RESET", "PARITY"]

STACK_DEPTH = 4
WORD_GUARD = 1_000_000


class ModelError(RuntimeError):
    pass


_rom = rom.contents()


def evaluate(op, value_a, value_b, inv, flag):
    """Result of one operation: (store value or None, new INV or None, new FLAG or None)."""
    code = op.code
    if code == 0x1:
        return field.mont_mul(value_a, value_b), None, None
    if code == 0x2:
        return field.mont_mul(inv, value_b), None, None
    if code == 0x3:
        return None, field.inv_raw(value_a), None
    if code == 0x4:
        return (value_a + value_b) % p, None, None
    if code == 0x5:
        return (value_a - value_b) % p, None, None
    if code == 0x6:
        return (-value_a) % p, None, None
    if code == 0x7:
        return 2 * value_a % p, None, None
    if code == 0x8:
        return (value_b if flag else value_a), None, None
    if code == 0x9:
        return None, None, value_a == 0
    if code == 0xA:
        return None, None, flag and value_a == 0
    if code == 0xB:
        return value_a, None, None
    return None, None, None


@dataclass
class Execution:
    store: list
    error: int
    words: int
    pcs: list
    inv_zero: bool


def execute(image, limbs, word_limit=None, keep_pcs=False):
    """Run one job from pc 0 to END, an abort, or word_limit issued words (reported as CYCLE_LIMIT)."""
    store = [0] * 512
    store[:12] = list(limbs)
    inv, flag, pc = 0, False, 0
    counters, stack, bases = [0, 0], [], [0, 0, 0]
    inv_zero = False
    words = 0
    pcs = []
    while True:
        if word_limit is not None and words >= word_limit:
            return Execution(store, CYCLE_LIMIT, words, pcs, inv_zero)
        if words >= WORD_GUARD:
            raise ModelError(f"more than {WORD_GUARD} issued words")
        word = image.fetch(pc)
        if not word.is_legal():
            return Execution(store, ILLEGAL_WORD, words, pcs, inv_zero)
        if word.control and (word.cop == 0x1 and len(stack) == STACK_DEPTH or word.cop == 0x2 and not stack):
            return Execution(store, STACK_FAULT, words, pcs, inv_zero)
        if image.rule_error(pc):
            raise ModelError(f"pc {pc:#05x}: {image.rule_error(pc)}")
        words += 1
        if keep_pcs:
            pcs.append(pc)

        if word.control:
            for k in range(3):
                if word.bases[k] is not None:
                    bases[k] = word.bases[k]
            cop = word.cop
            if cop == 0x0:
                pc = word.target
            elif cop == 0x1:
                stack.append((pc + 1) & 0xFFF)
                pc = word.target
            elif cop == 0x2:
                pc = stack.pop()
            elif cop == 0x3:
                counters[word.counter] = word.count
                pc = (pc + 1) & 0xFFF
            elif cop == 0x4:
                counters[word.counter] = (counters[word.counter] - 1) & 0xFFF
                pc = word.target if counters[word.counter] else (pc + 1) & 0xFFF
            elif cop == 0x5:
                error = INV_ZERO if inv_zero else OK
                return Execution(store, error, words, pcs, inv_zero)
            else:
                pc = (pc + 1) & 0xFFF
            continue

        # every read happens at issue, and add-class writes land before the mul-class write
        results = []
        new_inv = new_flag = None
        for op in word.ops():
            if op.code == 0:
                continue
            value_a = store[isa.resolve(op.a, bases)] if isa.USES[op.code][1] else 0
            if isa.USES[op.code][2]:
                value_b = _rom[op.b & 0x7F] if isa.is_rom(op.b) else store[isa.resolve(op.b, bases)]
            else:
                value_b = 0
            value, op_inv, op_flag = evaluate(op, value_a, value_b, inv, flag)
            if value is not None:
                late = op.code in isa.MUL_CLASS
                results.append((late, isa.resolve(op.dst, bases), value))
            if op_inv is not None:
                new_inv = op_inv
                if value_a == 0:
                    inv_zero = True
            if op_flag is not None:
                new_flag = op_flag
        for late in (False, True):
            for is_late, address, value in results:
                if is_late == late:
                    store[address] = value
        if new_inv is not None:
            inv = new_inv
        if new_flag is not None:
            flag = new_flag
        pc = (pc + 1) & 0xFFF


def intake_error(limbs, image_valid=True):
    if len(limbs) != 12:
        raise ModelError("a job has 12 limbs")
    if any(not 0 <= limb < p for limb in limbs):
        return LIMB_RANGE
    if not image_valid:
        return NO_IMAGE
    if not any(limbs):
        return ZERO_ELEMENT
    return OK


@dataclass
class JobResult:
    error: int
    cycles: int
    limbs: list
    pass_flag: bool
    words: int
    status: int = 0


def status_word(pass_flag, error, image_id, context=0, replay=False):
    return int(pass_flag) | int(replay) << 1 | (context & 3) << 2 | (error & 0xF) << 4 | (image_id & 0xFF) << 8


def run_job(image, limbs, image_valid=True, schedule=None, context=0):
    """Intake checks, execution and read-out of one job as the subsystem reports it."""
    error = intake_error(limbs, image_valid)
    image_id = image.image_id if image is not None else 0
    if error:
        return JobResult(error, 0, [0] * 12, False, 0, status_word(False, error, image_id, context))
    if schedule is None:
        from . import issue
        schedule = issue.schedule(image)
    limit = schedule.issued if schedule.error == CYCLE_LIMIT else None
    run = execute(image, limbs, word_limit=limit)
    if run.words != schedule.issued:
        raise ModelError(f"interpreter issued {run.words} words, issue model {schedule.issued}")
    error = run.error
    if schedule.error != OK and error != schedule.error:
        raise ModelError(f"interpreter error {error}, issue model {schedule.error}")
    out = run.store[:12] if error == OK else [0] * 12
    passed = error == OK and out[0] == 1 and not any(out[1:])
    return JobResult(error, schedule.cycles, out, passed, run.words,
                     status_word(passed, error, image_id, context))
