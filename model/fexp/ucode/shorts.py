from .ir import Block, Rom, reg
from .program import (AREA, Program, call, csq_body, decompress_block, flat12, limbs_of, read12, write12)
from .tower import Tower

CONSTANT_NAMES = ["FROB_1_%d_%s" % (i, part) for i in range(1, 6) for part in ("re", "im")] + \
                 ["FROB_3_1_re", "FROB_3_1_im"]
CSQ_SQUARINGS = 8
INV_OPERAND = 0
LOOP_LIMIT = 3000


def enter_block(program):
    block = Block("enter")
    for loc in limbs_of("F"):
        block.write(loc, block.mul(block.read(loc), Rom("R2")))
    program.block(block)


def leave_block(program, area):
    block = Block("leave")
    for src, dst in zip(limbs_of(area), limbs_of("F")):
        block.write(dst, block.mul(block.read(src), Rom("ONE_RAW")))
    program.block(block)


def fp12mul_program():
    program = Program("fp12mul", 0x02)
    enter_block(program)

    # x * x * k * x with k built from rom words
    block = Block("fp12mul")
    t = Tower(block)
    x = read12(block, limbs_of("F"))
    zero = block.sub(block.read(reg(0)), block.read(reg(0)))
    k = [block.add(zero, Rom(name)) for name in CONSTANT_NAMES]
    k = ((tuple(k[0:2]), tuple(k[2:4]), tuple(k[4:6])), (tuple(k[6:8]), tuple(k[8:10]), tuple(k[10:12])))
    square = t.mul12(x, x)
    result = t.mul12(t.mul12(square, k), x)
    for loc, value in zip(limbs_of("F"), flat12(result)):
        block.write(loc, block.mul(value, Rom("ONE_RAW")))
    program.block(block)
    program.control("END")
    return program


def inv_program():
    program = Program("inv", 0x03)
    block = Block("inv")
    loc = reg(INV_OPERAND)
    montgomery = block.mul(block.read(loc), Rom("R2"))
    inverse = block.muli(block.inv(montgomery), Rom("INV_CORR"))
    block.write(loc, block.mul(inverse, Rom("ONE_RAW")))
    program.block(block)
    program.control("END")
    return program


def easy_blocks(program, out_area):
    block = Block("easy_inverse")
    t = Tower(block)
    f = read12(block, limbs_of("F"))
    write12(block, limbs_of("U"), t.mul12(t.conj12(f), t.inv12(f)))
    program.block(block)

    block = Block("easy_frobenius")
    t = Tower(block)
    u = read12(block, limbs_of("U"))
    write12(block, limbs_of(out_area), t.mul12(t.frob12(u, 2), u))
    program.block(block)


def csq_program():
    program = Program("csq", 0x04)
    enter_block(program)
    easy_blocks(program, "D63")
    program.control("LOOP 0, %d" % CSQ_SQUARINGS)
    program.label("squarings")
    call(program, "csq")
    program.control("DJNZ 0, squarings")
    decompress_block(program, ["D63"])
    leave_block(program, "D63")
    program.control("END")
    csq_body(program)
    return program


def loop_program():
    program = Program("loop", 0x05, limit=LOOP_LIMIT)
    program.label("spin")
    program.control("ADD r12, r0, r1")
    program.control("JMP spin")
    return program


# the assembler accepts no illegal word, so the CLI patches word 1 after assembly
BAD_WORD = 1
BAD_OPCODE = 0xC


def bad_program():
    program = Program("bad", 0x06)
    program.control("ADD r12, r0, r1")
    program.lines.append("; word 1 is replaced by an illegal opcode after assembly")
    program.control("NOP")
    program.control("END")
    return program
