import random
import unittest

from fexp import field
from fexp.field import Fp2, Fp6, Fp12

import schoolbook


def unit(k):
    limbs = [0] * 12
    limbs[k] = 1
    return field.from_limbs(limbs)


class Constants(unittest.TestCase):
    def test_values(self):
        self.assertEqual(field.p, schoolbook.P)
        self.assertEqual(field.r, schoolbook.R)
        self.assertEqual(field.x, -0xD201000000010000)
        self.assertEqual(field.p.bit_length(), 381)

    def test_curve_family(self):
        x, p, r = field.x, field.p, field.r
        self.assertEqual(r, x**4 - x**2 + 1)
        self.assertEqual(p, (x - 1) ** 2 * r // 3 + x)
        self.assertEqual((x - 1) ** 2 * r % 3, 0)

    def test_final_exponent(self):
        p, r = field.p, field.r
        self.assertEqual((p**12 - 1) % r, 0)
        self.assertEqual(field.FINAL_EXPONENT, (p**12 - 1) // r)
        self.assertEqual(field.FINAL_EXPONENT, (p**6 - 1) * (p**2 + 1) * ((p**4 - p**2 + 1) // r))

    def test_hard_part_identity(self):
        p, r, x = field.p, field.r, field.x
        self.assertEqual((x - 1) % 3, 0)
        self.assertEqual((p**4 - p**2 + 1) % r, 0)
        hard = (p**4 - p**2 + 1) // r
        self.assertEqual(hard, ((x - 1) ** 2 // 3) * (x + p) * (x**2 + p**2 - 1) + 1)
        self.assertEqual(abs(x - 1) // 3, 0x460055555555AAAB)


class Tower(unittest.TestCase):
    def setUp(self):
        self.rng = random.Random(11)

    def random_limbs(self):
        return [self.rng.randrange(field.p) for _ in range(12)]

    def test_generators(self):
        u = Fp2(0, 1)
        self.assertEqual(u * u, Fp2(-1))
        v = Fp6(Fp2(), Fp2(1))
        self.assertEqual(v * v * v, Fp6(Fp2(1, 1)))
        w = Fp12(Fp6(), Fp6(Fp2(1)))
        self.assertEqual(w * w, Fp12(v))
        self.assertEqual(unit(1), Fp12(Fp6(u)))
        self.assertEqual(unit(2), Fp12(v))
        self.assertEqual(unit(6), w)

    def test_limb_round_trip(self):
        limbs = self.random_limbs()
        self.assertEqual(field.to_limbs(field.from_limbs(limbs)), limbs)
        with self.assertRaises(ValueError):
            field.from_limbs(limbs[:11])

    def test_products_against_schoolbook(self):
        for _ in range(20):
            a, b = self.random_limbs(), self.random_limbs()
            product = field.from_limbs(a) * field.from_limbs(b)
            self.assertEqual(field.to_limbs(product), schoolbook.fp12_mul(a, b))

    def test_power_against_schoolbook(self):
        a = self.random_limbs()
        e = (1 << 70) + 0x1234567
        self.assertEqual(field.to_limbs(field.from_limbs(a) ** e), schoolbook.fp12_pow(a, e))

    def test_ring_laws(self):
        a, b, c = (field.from_limbs(self.random_limbs()) for _ in range(3))
        self.assertEqual(a * (b + c), a * b + a * c)
        self.assertEqual((a * b) * c, a * (b * c))
        self.assertEqual(a * b, b * a)
        self.assertEqual(a - a, Fp12())

    def test_inverses(self):
        a = field.from_limbs(self.random_limbs())
        self.assertEqual(a * a.inverse(), Fp12.one())
        b = Fp6(Fp2(3, 5), Fp2(7, 11), Fp2(13, 17))
        self.assertEqual(b * b.inverse(), Fp6(Fp2(1)))
        c = Fp2(123456789, 987654321)
        self.assertEqual(c * c.inverse(), Fp2(1))

    def test_conjugate(self):
        a = field.from_limbs(self.random_limbs())
        limbs = field.to_limbs(a.conjugate())
        original = field.to_limbs(a)
        self.assertEqual(limbs[:6], original[:6])
        self.assertEqual(limbs[6:], [(-v) % field.p for v in original[6:]])


class Frobenius(unittest.TestCase):
    def setUp(self):
        rng = random.Random(12)
        self.a = field.from_limbs([rng.randrange(field.p) for _ in range(12)])
        self.b = field.from_limbs([rng.randrange(field.p) for _ in range(12)])

    def test_against_power(self):
        p = field.p
        for k in (1, 2, 3):
            self.assertEqual(self.a.frobenius(k), self.a ** (p**k), f"k = {k}")

    def test_sixth_is_conjugate(self):
        self.assertEqual(self.a.frobenius(6), self.a.conjugate())

    def test_multiplicative(self):
        self.assertEqual((self.a * self.b).frobenius(1), self.a.frobenius(1) * self.b.frobenius(1))

    def test_gamma(self):
        p = field.p
        for k in (1, 2, 3):
            for i in range(1, 6):
                expected = schoolbook.fp2_pow(schoolbook.XI, i * (p**k - 1) // 6)
                gamma = field.frobenius_gamma(k, i)
                self.assertEqual((gamma.c0, gamma.c1), expected, f"gamma[{k}][{i}]")


class Montgomery(unittest.TestCase):
    def test_helpers(self):
        p = field.p
        a, b = 0x1234567890ABCDEF, p - 5
        self.assertEqual(field.R, pow(2, 391, p))
        self.assertEqual(field.to_mont(a), a * pow(2, 391, p) % p)
        self.assertEqual(field.from_mont(field.to_mont(a)), a)
        self.assertEqual(field.mont_mul(field.to_mont(a), field.to_mont(b)), field.to_mont(a * b % p))
        self.assertEqual(field.mont_mul(a, b), a * b * pow(2, -391, p) % p)

    def test_inverter(self):
        p = field.p
        for a in (1, 2, p - 1, 0xDEADBEEF):
            self.assertEqual(field.inv_raw(a) * a % p, pow(2, 762, p))
        self.assertEqual(field.inv_raw(0), 0)
        self.assertEqual(field.inv_raw(1), pow(2, 762, p))


class Reference(unittest.TestCase):
    def setUp(self):
        self.rng = random.Random(13)

    def random_element(self):
        return field.from_limbs([self.rng.randrange(field.p) for _ in range(12)])

    def test_rth_power_gives_one(self):
        g = self.random_element() ** field.r
        self.assertTrue(field.final_exp_reference(g).is_one())

    def test_fp6_element_gives_one(self):
        limbs = [self.rng.randrange(field.p) for _ in range(6)] + [0] * 6
        self.assertTrue(field.final_exp_reference(field.from_limbs(limbs)).is_one())

    def test_one_gives_one(self):
        self.assertTrue(field.final_exp_reference(Fp12.one()).is_one())

    def test_random_element(self):
        a = self.random_element()
        result = field.final_exp_reference(a)
        self.assertFalse(result.is_one())
        self.assertTrue((result ** field.r).is_one())
        self.assertEqual(field.final_exp_split(a), result)


if __name__ == "__main__":
    unittest.main()
