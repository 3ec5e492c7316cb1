import os
import unittest

from fexp import field, rom

import schoolbook

P = schoolbook.P
ROOT = os.path.join(os.path.dirname(__file__), "..", "..")


class RomMap(unittest.TestCase):
    def test_fixed_words(self):
        values = rom.contents()
        self.assertEqual(len(values), 512)
        self.assertEqual(values[0], 0)
        self.assertEqual(values[1], pow(2, 391, P))
        self.assertEqual(values[2], 1)
        self.assertEqual(values[3], pow(2, 782, P))
        self.assertEqual(values[4], pow(2, 411, P))
        self.assertEqual([rom.ADDRESS[n] for n in ("ZERO", "ONE", "ONE_RAW", "R2", "INV_CORR")], [0, 1, 2, 3, 4])

    def test_inverse_correction(self):
        # MULI dst, INV_CORR takes INV = (aR)^-1 * 2^762 to a^-1 * R
        a = 0x5555AAAA
        raw = pow(a * pow(2, 391, P) % P, -1, P) * pow(2, 762, P) % P
        values = rom.contents()
        self.assertEqual(raw * values[4] * pow(2, -391, P) % P, pow(a, -1, P) * pow(2, 391, P) % P)

    def test_frobenius_words(self):
        values = rom.contents()
        for k in (1, 2, 3):
            for i in range(1, 6):
                gamma = schoolbook.fp2_pow(schoolbook.XI, i * (P**k - 1) // 6)
                word = 5 + 10 * (k - 1) + 2 * (i - 1)
                self.assertEqual(rom.ADDRESS[f"FROB_{k}_{i}_re"], word)
                self.assertEqual(rom.ADDRESS[f"FROB_{k}_{i}_im"], word + 1)
                self.assertEqual(values[word], gamma[0] * pow(2, 391, P) % P)
                self.assertEqual(values[word + 1], gamma[1] * pow(2, 391, P) % P)
        self.assertEqual(values[35:], [0] * 477)

    def test_every_word_reduced(self):
        self.assertTrue(all(0 <= v < P for v in rom.contents()))


class StoreLayout(unittest.TestCase):
    def test_spread(self):
        self.assertEqual(rom.to_store(0xFFFFFFFF), 0xFFFFFFFF)
        self.assertEqual(rom.to_store(1 << 32), 1 << 33)
        self.assertEqual(rom.to_store(1 << 383), 1 << 394)
        full = rom.to_store((1 << 384) - 1)
        self.assertEqual(full.bit_length(), 395)
        reserved = [32 + 33 * g for g in range(12)]
        self.assertTrue(all(not (full >> bit) & 1 for bit in reserved))
        self.assertEqual(bin(full).count("1"), 384)

    def test_round_trip(self):
        value = 0x1A0111EA397FE69A4B1BA7B6434BACD764774B84F38512BF6730D2A0F6B0F6241EABFFFEB153FFFFB9FEFFFFFFFFAAAA
        self.assertEqual(rom.from_store(rom.to_store(value)), value)
        self.assertEqual(rom.from_store(rom.to_store(value) | (1 << 32) | (1 << 395)), value)


class RomHexFile(unittest.TestCase):
    def test_committed_file_matches(self):
        path = os.path.join(ROOT, "rtl", "core", "rom_init.hex")
        with open(path) as handle:
            lines = handle.read().splitlines()
        self.assertTrue(lines[0].startswith("//"))
        data = [line for line in lines[1:] if line.strip()]
        self.assertEqual(len(data), 512)
        self.assertTrue(all(len(line) == 99 for line in data))
        values = [rom.from_store(int(line, 16)) for line in data]
        self.assertEqual(values, rom.contents())
        self.assertEqual(int(data[1], 16), rom.to_store(pow(2, 391, P)))


if __name__ == "__main__":
    unittest.main()
