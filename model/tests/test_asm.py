import json
import os
import tempfile
import unittest

from fexp import asm
from fexp.asm import AsmError

SOURCE = """\
.image id=0x2C limit=0x1000 name=syntax   ; metadata
; whole-line comment
start:
    MUL r12, r0, #3 | ADD b0+3, b1+4, r7
    MULI r20, #INV_CORR
    CALL sub b0=r12 b1=r24 b2=r36
    LOOP 1, 4095
again: DJNZ 1, again
    SETB b0=r100 b2=r300
    NOP
    END
sub: twice:
    RET
"""


INSTRUCTION = (1 << 70) - 1


class Syntax(unittest.TestCase):
    def test_words(self):
        image = asm.assemble(SOURCE)
        self.assertEqual((image.name, image.image_id, image.cycle_limit), ("syntax", 0x2C, 0x1000))
        self.assertEqual([word & INSTRUCTION for word in image.words], [
            0x480E8401C40C00383,
            0x81400384,
            0x22010000E240C03000,
            0x26001FFF0000000000,
            0x280090000000000000,
            0x2C000000B2C0019000,
            0x0,
            0x2A0000000000000000,
            0x240000000000000000,
        ])
        self.assertEqual(image.symbols, {"start": 0, "again": 4, "sub": 8, "twice": 8})

    def test_base_offsets(self):
        image = asm.assemble(".image id=1 limit=10 name=a\nADD b2+100, b1+64, r7\nMOV b0, r511\n")
        self.assertEqual([word & INSTRUCTION for word in image.words], [0x1364B0007, 0x2E007FC00])

    def test_parity_bits(self):
        # bit 70 makes bits 34:0 with it odd, bit 71 bits 69:35
        image = asm.assemble(".image id=1 limit=10 name=a\nNOP\nADD b2+100, b1+64, r7\nEND\n")
        self.assertEqual([word >> 70 for word in image.words], [0b11, 0b11, 0b01])
        for word in image.words:
            self.assertEqual(bin(word & (1 << 35) - 1 | (word >> 70 & 1) << 35).count("1") % 2, 1)
            self.assertEqual(bin(word >> 35 & (1 << 35) - 1 | (word >> 71) << 35).count("1") % 2, 1)

    def test_spelling(self):
        a = asm.assemble(".image id=1 limit=10 name=a\nadd r1,r2,r3\n")
        b = asm.assemble(".image id=1 limit=10 name=a\n  ADD   r1 ,  r2,r3   ; x\n")
        self.assertEqual(a.words, b.words)
        c = asm.assemble(".image id=1 limit=10 name=a\nMUL r1, r2, #ONE\nMUL r1, r2, #1\n")
        self.assertEqual(c.words[0], c.words[1])

    def test_file_round_trip(self):
        image = asm.assemble(SOURCE)
        with tempfile.TemporaryDirectory() as folder:
            path = os.path.join(folder, "syntax.hex")
            image.write(path)
            with open(path) as handle:
                lines = handle.read().splitlines()
            self.assertTrue(lines[0].startswith("//"))
            self.assertEqual(len(lines), 10)
            self.assertTrue(all(len(line) == 18 for line in lines[1:]))
            self.assertEqual(lines[1], "0480e8401c40c00383")
            with open(os.path.join(folder, "syntax.json")) as handle:
                sidecar = json.load(handle)
            self.assertEqual(sidecar["image_id"], 0x2C)
            self.assertEqual(sidecar["cycle_limit"], 0x1000)
            self.assertEqual(sidecar["words"], 9)
            again = asm.load_image(path)
            self.assertEqual(again.words, image.words)


class Errors(unittest.TestCase):
    def assert_error(self, body, line):
        text = ".image id=1 limit=100 name=e\nNOP\n" + body
        with self.assertRaises(AsmError) as caught:
            asm.assemble(text, "prog.s")
        self.assertIn(f"prog.s:{line}:", str(caught.exception))

    def test_operands(self):
        self.assert_error("ADD r512, r0, r1\n", 3)
        self.assert_error("NOP\nADD b3+0, r0, r1\n", 4)
        self.assert_error("ADD b0+128, r0, r1\n", 3)
        self.assert_error("MUL r1, r0, #128\n", 3)
        self.assert_error("MUL r1, r0, #NOPE\n", 3)
        self.assert_error("MUL r1, #1, r0\n", 3)
        self.assert_error("ADD #1, r0, r1\n", 3)
        self.assert_error("ADD r1, r0, x7\n", 3)

    def test_operations(self):
        self.assert_error("FOO r1, r2, r3\n", 3)
        self.assert_error("ADD r1, r2\n", 3)
        self.assert_error("NEG r1, r2, r3\n", 3)
        self.assert_error("ADD r1, r2, r3 | ADD r4, r5, r6 | ADD r7, r8, r9\n", 3)

    def test_word_rules(self):
        self.assert_error("MUL r1, r2, r3 | MUL r4, r5, r6\n", 3)
        self.assert_error("MUL r1, r2, #1 | ADD r4, r5, #2\n", 3)
        self.assert_error("ADD r1, r2, r3 | ADD r4, r1, r5\n", 3)
        self.assert_error("ADD r1, r2, r3 | ADD r1, r4, r5\n", 3)
        self.assert_error("TZ r1 | SEL r2, r3, r4\n", 3)

    def test_control(self):
        self.assert_error("JMP nowhere\n", 3)
        self.assert_error("LOOP 2, 5\n", 3)
        self.assert_error("LOOP 0, 4096\n", 3)
        self.assert_error("SETB b3=r1\n", 3)
        self.assert_error("SETB b0=r512\n", 3)
        self.assert_error("SETB\n", 3)
        self.assert_error("CALL\n", 3)

    def test_labels_and_metadata(self):
        self.assert_error("a: NOP\na: NOP\n", 4)
        self.assert_error(".image id=1 limit=100 name=e\n", 3)
        with self.assertRaises(AsmError):
            asm.assemble("NOP\n")
        with self.assertRaises(AsmError):
            asm.assemble(".image id=0x100 limit=1 name=e\nNOP\n")
        with self.assertRaises(AsmError):
            asm.assemble(".image id=1 name=e\nNOP\n")


if __name__ == "__main__":
    unittest.main()
