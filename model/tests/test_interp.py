import unittest

from fexp import asm, interp
from fexp.asm import Image

P = 0x1A0111EA397FE69A4B1BA7B6434BACD764774B84F38512BF6730D2A0F6B0F6241EABFFFEB153FFFFB9FEFFFFFFFFAAAB
HEAD = ".image id=0x11 limit=0xFFFFFFFF name=t\n"


def run(body, limbs):
    return interp.execute(asm.assemble(HEAD + body), limbs)


def job(*values):
    return list(values) + [0] * (12 - len(values))


class AddClass(unittest.TestCase):
    def test_every_add_opcode(self):
        result = run("""
            ADD r20, r0, r1
            SUB r21, r0, r1
            NEG r22, r0
            DBL r23, r1
            MOV r24, r2
            TZ r3
            SEL r25, r0, r1
            TZA r4
            SEL r26, r0, r1
            TZ r3
            TZA r5
            SEL r27, r0, r1
            NEG r28, r3
            SUB r29, r3, r6
            DBL r30, r6
            NOP
            END
        """, job(5, 7, 9, 0, 3, 0, P - 1))
        self.assertEqual(result.error, interp.OK)
        self.assertEqual(result.store[20:31], [12, P - 2, P - 5, 14, 9, 7, 5, 7, 0, 1, P - 2])
        self.assertEqual(result.store[31:512], [0] * 481)
        self.assertEqual(result.words, 17)


class MulClass(unittest.TestCase):
    def test_montgomery(self):
        result = run("""
            MUL r20, r0, #R2
            MUL r21, r1, #R2
            MUL r22, r20, r21
            MUL r23, r22, #ONE_RAW
            MUL r24, r0, r1
            MUL r25, r20, #ONE
            END
        """, job(3, 11))
        self.assertEqual(result.store[20], 3 * 2**391 % P)
        self.assertEqual(result.store[23], 33)
        self.assertEqual(result.store[24], 33 * pow(2, -391, P) % P)
        self.assertEqual(result.store[25], 3 * 2**391 % P)

    def test_inversion(self):
        result = run("""
            MUL r20, r0, #R2
            INV r20
            MULI r21, #INV_CORR
            MUL r22, r21, #ONE_RAW
            MUL r23, r21, r20
            END
        """, job(3))
        self.assertEqual(result.error, interp.OK)
        self.assertEqual(result.store[22], pow(3, -1, P))
        self.assertEqual(result.store[22] * 3 % P, 1)
        self.assertEqual(result.store[23], 2**391 % P)

    def test_inverse_of_zero(self):
        result = run("""
            MOV r20, r1
            INV r0
            MULI r20, #ONE_RAW
            ADD r21, r1, r1
            END
        """, job(0, 4))
        self.assertEqual(result.error, interp.INV_ZERO)
        self.assertEqual(result.store[20], 0)
        self.assertEqual(result.store[21], 8)
        self.assertEqual(result.words, 5)

    def test_dual_issue_reads_before_writes(self):
        result = run("""
            ADD r20, r0, r1 | MUL r21, r0, r1
            MOV r0, r2 | MOV r3, r1
            END
        """, job(5, 7, 9))
        self.assertEqual(result.store[20], 12)
        self.assertEqual(result.store[21], 35 * pow(2, -391, P) % P)
        self.assertEqual(result.store[0], 9)
        self.assertEqual(result.store[3], 7)


class Control(unittest.TestCase):
    def test_loops_bases_and_calls(self):
        result = run("""
                LOOP 0, 3
            top: ADD r20, r20, r1
                DJNZ 0, top
                SETB b0=r100 b2=r510
                MOV b0+5, r0
                MOV b2+4, r1
                CALL sub b1=r30
                JMP skip
                MOV r40, r0
            skip: LOOP 1, 0
            wrap: ADD r41, r41, r4
                DJNZ 1, wrap
                END
            sub: ADD b1+0, b0+5, r1
                RET
        """, job(5, 7, 0, 0, 1))
        self.assertEqual(result.error, interp.OK)
        self.assertEqual(result.store[20], 21)
        self.assertEqual(result.store[105], 5)
        self.assertEqual(result.store[2], 7)
        self.assertEqual(result.store[30], 12)
        self.assertEqual(result.store[40], 0)
        self.assertEqual(result.store[41], 4096)
        # LOOP, 3 x (ADD, DJNZ), SETB, MOV, MOV, CALL, ADD, RET, JMP, LOOP, 4096 x (ADD, DJNZ), END
        self.assertEqual(result.words, 8208)

    def test_four_levels_of_call(self):
        body = """
                CALL a
                END
            a:  CALL b
                RET
            b:  CALL c
                RET
            c:  CALL d
                RET
            d:  ADD r20, r0, r1
                RET
        """
        result = run(body, job(5, 7))
        self.assertEqual(result.error, interp.OK)
        self.assertEqual(result.store[20], 12)
        self.assertEqual(result.words, 10)

    def test_stack_faults(self):
        deep = run("""
                CALL a
                END
            a:  CALL b
                RET
            b:  CALL c
                RET
            c:  CALL d
                RET
            d:  CALL e
                RET
            e:  ADD r20, r0, r1
                RET
        """, job(5, 7))
        self.assertEqual(deep.error, interp.STACK_FAULT)
        self.assertEqual(deep.store[20], 0)
        self.assertEqual(deep.words, 4)
        empty = run("ADD r20, r0, r1\nRET\nEND\n", job(5, 7))
        self.assertEqual(empty.error, interp.STACK_FAULT)
        self.assertEqual(empty.words, 1)

    def test_illegal_codes(self):
        add = asm.assemble(HEAD + "ADD r20, r0, r1\n").words[0]
        end = 0x2A0000000000000000
        for bad in (0xC << 30, 0xF << 64, 1 << 69 | 0x7 << 65, 1 << 69 | 0xF << 65):
            result = interp.execute(Image("bad", 1, 0xFFFFFFFF, [add, bad | 5 << 20, end]), job(5, 7))
            self.assertEqual(result.error, interp.ILLEGAL_WORD, hex(bad))
            self.assertEqual(result.store[20], 12)
            self.assertEqual(result.store[5], 0)
            self.assertEqual(result.words, 1)


class RunJob(unittest.TestCase):
    def setUp(self):
        self.image = asm.assemble(".image id=0x5A limit=0xFFFFFFFF name=t\nEND\n")

    def test_intake_order(self):
        self.assertEqual(interp.run_job(self.image, job(P)).error, interp.LIMB_RANGE)
        self.assertEqual(interp.run_job(self.image, job(0, (1 << 384) - 1)).error, interp.LIMB_RANGE)
        self.assertEqual(interp.run_job(self.image, job(P), image_valid=False).error, interp.LIMB_RANGE)
        self.assertEqual(interp.run_job(self.image, job(), image_valid=False).error, interp.NO_IMAGE)
        self.assertEqual(interp.run_job(self.image, job()).error, interp.ZERO_ELEMENT)
        self.assertEqual(interp.run_job(self.image, job(P - 1)).error, interp.OK)

    def test_status_and_pass(self):
        one = interp.run_job(self.image, job(1))
        self.assertTrue(one.pass_flag)
        self.assertEqual(one.status, 0x5A01)
        self.assertEqual(one.cycles, 3)
        two = interp.run_job(self.image, job(2))
        self.assertFalse(two.pass_flag)
        self.assertEqual(two.status, 0x5A00)
        self.assertEqual(two.limbs, job(2))
        high = interp.run_job(self.image, job(1, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 1))
        self.assertFalse(high.pass_flag)
        bad = interp.run_job(self.image, job(P))
        self.assertEqual((bad.status, bad.cycles, bad.limbs), (0x5A10, 0, [0] * 12))
        self.assertEqual(interp.status_word(True, 7, 0xAB, context=2, replay=True), 0xAB7B)


if __name__ == "__main__":
    unittest.main()
