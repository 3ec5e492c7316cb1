import unittest

from fexp import isa
from fexp.isa import Control, IsaError, Op, Operation


def op_word(op0, op1=isa.NOP):
    return Operation(op0, op1)


class Encoding(unittest.TestCase):
    def test_operation_word(self):
        # MUL r12, r0, #3 | ADD b0+3, b1+4, r7
        word = Operation(Op(0x1, 12, 0, 0x383), Op(0x4, 0x203, 0x284, 7))
        self.assertEqual(word.encode(), 0x480E8401C40C00383)
        self.assertEqual(Op(0x2, 20, 0, 0x384).encode(), 0x81400384)

    def test_control_words(self):
        self.assertEqual(Control(0x1, target=5, bases=(12, 24, 36)).encode(), 0x2200A000E240C03000)
        self.assertEqual(Control(0x3, counter=1, count=4095).encode(), 0x26001FFF0000000000)
        self.assertEqual(Control(0x4, target=4095).encode(), 0x29FFE0000000000000)
        self.assertEqual(Control(0x5).encode(), 0x2A0000000000000000)
        self.assertEqual(Control(0x6, bases=(100, None, 300)).encode(), 0x2C000000B2C0019000)

    def test_operation_fields(self):
        word = isa.decode(0x480E8401C40C00383)
        self.assertFalse(word.control)
        self.assertEqual((word.op0.code, word.op0.dst, word.op0.a, word.op0.b), (0x1, 12, 0, 0x383))
        self.assertEqual((word.op1.code, word.op1.dst, word.op1.a, word.op1.b), (0x4, 0x203, 0x284, 7))
        self.assertEqual(word.reserved, 0)

    def test_single_fields(self):
        for shift, width, name in ((30, 4, "code"), (20, 10, "dst"), (10, 10, "a"), (0, 10, "b")):
            for position in (0, 34):
                value = (1 << width) - 1
                word = isa.decode(value << (shift + position))
                op = word.op0 if position == 0 else word.op1
                other = word.op1 if position == 0 else word.op0
                self.assertEqual(getattr(op, name), value, f"{name} at {position}")
                self.assertEqual(other, isa.NOP)

    def test_control_fields(self):
        word = isa.decode(0x2200A000E240C03000)
        self.assertTrue(word.control)
        self.assertEqual((word.cop, word.target, word.bases), (0x1, 5, (12, 24, 36)))
        word = isa.decode(0x26001FFF0000000000)
        self.assertEqual((word.cop, word.counter, word.count, word.bases), (0x3, 1, 4095, (None, None, None)))
        word = isa.decode(0x2C000000B2C0019000)
        self.assertEqual(word.bases, (100, None, 300))
        for cop in range(7):
            self.assertEqual(isa.decode(1 << 69 | cop << 65).cop, cop)

    def test_round_trip(self):
        for value in (0x480E8401C40C00383, 0x2200A000E240C03000, 0x26001FFF0000000000, 0x2C000000B2C0019000, 0):
            self.assertEqual(isa.decode(value).encode(), value)

    def test_operands(self):
        self.assertEqual(isa.base_operand(0, 3), 0x203)
        self.assertEqual(isa.base_operand(2, 127), 0x37F)
        self.assertEqual(isa.rom_operand(127), 0x3FF)
        self.assertTrue(isa.is_rom(0x380))
        self.assertFalse(isa.is_rom(0x37F))
        bases = (500, 7, 510)
        self.assertEqual(isa.resolve(0x1FF, bases), 511)
        self.assertEqual(isa.resolve(0x105, bases), 261)
        self.assertEqual(isa.resolve(0x205, bases), 505)
        self.assertEqual(isa.resolve(0x27F, bases), (500 + 127) % 512)
        self.assertEqual(isa.resolve(0x281, bases), 8)
        self.assertEqual(isa.resolve(0x304, bases), 2)
        for bad in (lambda: isa.store_operand(512), lambda: isa.base_operand(3, 0),
                    lambda: isa.base_operand(0, 128), lambda: isa.rom_operand(128)):
            with self.assertRaises(IsaError):
                bad()

    def test_width(self):
        with self.assertRaises(IsaError):
            isa.decode(1 << 72)


class WordRules(unittest.TestCase):
    def assert_legal(self, word):
        isa.check(word)

    def assert_illegal(self, word):
        with self.assertRaises(IsaError):
            isa.check(word)

    def test_legal_words(self):
        self.assert_legal(op_word(isa.NOP))
        self.assert_legal(op_word(Op(0x1, 20, 0, 1), Op(0x4, 21, 2, 3)))
        self.assert_legal(op_word(Op(0x4, 21, 2, 3), Op(0x1, 20, 0, 0x383)))
        self.assert_legal(op_word(Op(0x2, 20, 0, 0x384), Op(0x5, 21, 2, 3)))
        self.assert_legal(op_word(Op(0x3, 0, 5, 0), Op(0x9, 0, 6, 0)))
        self.assert_legal(op_word(Op(0x8, 20, 1, 2), Op(0x4, 21, 2, 3)))

    def test_two_mul_class(self):
        self.assert_illegal(op_word(Op(0x1, 20, 0, 1), Op(0x1, 21, 2, 3)))
        self.assert_illegal(op_word(Op(0x1, 20, 0, 1), Op(0x3, 0, 2, 0)))
        self.assert_illegal(op_word(Op(0x2, 20, 0, 1), Op(0x3, 0, 2, 0)))

    def test_rom_operands(self):
        self.assert_illegal(op_word(Op(0x1, 20, 0, 0x381), Op(0x4, 21, 2, 0x382)))
        self.assert_illegal(op_word(Op(0x4, 20, 0x381, 1)))
        self.assert_illegal(op_word(Op(0x4, 0x381, 0, 1)))

    def test_destinations(self):
        self.assert_illegal(op_word(Op(0x4, 20, 1, 2), Op(0x4, 21, 20, 3)))
        self.assert_illegal(op_word(Op(0x4, 20, 1, 2), Op(0x5, 21, 3, 20)))
        self.assert_illegal(op_word(Op(0x4, 20, 1, 2), Op(0xB, 1, 6, 0)))
        self.assert_illegal(op_word(Op(0x4, 20, 1, 2), Op(0x7, 20, 3, 0)))
        self.assert_illegal(op_word(Op(0x1, 20, 1, 2), Op(0x4, 20, 3, 4)))

    def test_flag(self):
        self.assert_illegal(op_word(Op(0x9, 0, 1, 0), Op(0x8, 20, 2, 3)))
        self.assert_illegal(op_word(Op(0x9, 0, 1, 0), Op(0xA, 0, 2, 0)))

    def test_reserved_bits(self):
        self.assert_illegal(isa.decode(1 << 68))
        self.assert_illegal(isa.decode(0x2A0000000000000000 | 1))

    def test_parity_bits(self):
        # bits 71 and 70 carry parity and are not part of the instruction
        self.assertEqual(isa.decode(0b11 << 70), isa.Operation())
        self.assertEqual(isa.with_parity(0), 0b11 << 70)
        self.assertEqual(isa.parity_groups(isa.with_parity(0x2A0000000000000000)), 0)
        self.assertEqual(isa.parity_groups(0x2A0000000000000000), 0b01)
        self.assertEqual(isa.parity_groups(isa.with_parity(1 << 40) ^ 1 << 3), 0b01)
        self.assertEqual(isa.parity_groups(isa.with_parity(1 << 40) ^ 1 << 71), 0b10)
        self.assertEqual(isa.parity_groups(isa.with_parity(1 << 40) ^ 0b11 << 34), 0b11)

    def test_illegal_codes(self):
        for code in range(0xC, 0x10):
            word = isa.decode(code << 30)
            self.assertFalse(word.is_legal())
            self.assert_illegal(word)
        for cop in range(0x7, 0x10):
            word = isa.decode(1 << 69 | cop << 65)
            self.assertFalse(word.is_legal())
            self.assert_illegal(word)


if __name__ == "__main__":
    unittest.main()
