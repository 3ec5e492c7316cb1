p = 0x1A0111EA397FE69A4B1BA7B6434BACD764774B84F38512BF6730D2A0F6B0F6241EABFFFEB153FFFFB9FEFFFFFFFFAAAB
r = 0x73EDA753299D7D483339D80809A1D80553BDA402FFFE5BFEFFFFFFFF00000001
x = -0xD201000000010000

FINAL_EXPONENT = (p**12 - 1) // r

# montgomery form
R_BITS = 391
R = (1 << R_BITS) % p
R_INV = pow(1 << R_BITS, -1, p)


def to_mont(a):
    return a * R % p


def from_mont(a):
    return a * R_INV % p


def mont_mul(a, b):
    return a * b * R_INV % p


def inv_raw(a):
    """Inverter result: a^-1 * 2^762 mod p, and 0 for a = 0."""
    if a % p == 0:
        return 0
    return pow(a, -1, p) * pow(2, 762, p) % p


class Fp2:
    __slots__ = ("c0", "c1")

    def __init__(self, c0=0, c1=0):
        self.c0 = c0 % p
        self.c1 = c1 % p

    def __eq__(self, other):
        return self.c0 == other.c0 and self.c1 == other.c1

    def __hash__(self):
        return hash((self.c0, self.c1))

    def __repr__(self):
        return f"Fp2({self.c0:#x}, {self.c1:#x})"

    def __add__(self, other):
        return Fp2(self.c0 + other.c0, self.c1 + other.c1)

    def __sub__(self, other):
        return Fp2(self.c0 - other.c0, self.c1 - other.c1)

    def __neg__(self):
        return Fp2(-self.c0, -self.c1)

    def __mul__(self, other):
        if isinstance(other, int):
            return Fp2(self.c0 * other, self.c1 * other)
        a0, a1, b0, b1 = self.c0, self.c1, other.c0, other.c1
        return Fp2(a0 * b0 - a1 * b1, a0 * b1 + a1 * b0)

    def is_zero(self):
        return self.c0 == 0 and self.c1 == 0

    def conjugate(self):
        return Fp2(self.c0, -self.c1)

    def mul_by_xi(self):
        return Fp2(self.c0 - self.c1, self.c0 + self.c1)

    def inverse(self):
        norm = (self.c0 * self.c0 + self.c1 * self.c1) % p
        t = pow(norm, -1, p)
        return Fp2(self.c0 * t, -self.c1 * t)

    def __pow__(self, e):
        result, base = Fp2(1), self
        while e:
            if e & 1:
                result = result * base
            base = base * base
            e >>= 1
        return result


XI = Fp2(1, 1)


class Fp6:
    __slots__ = ("c0", "c1", "c2")

    def __init__(self, c0=None, c1=None, c2=None):
        self.c0 = c0 if c0 is not None else Fp2()
        self.c1 = c1 if c1 is not None else Fp2()
        self.c2 = c2 if c2 is not None else Fp2()

    def __eq__(self, other):
        return self.c0 == other.c0 and self.c1 == other.c1 and self.c2 == other.c2

    def __repr__(self):
        return f"Fp6({self.c0}, {self.c1}, {self.c2})"

    def __add__(self, other):
        return Fp6(self.c0 + other.c0, self.c1 + other.c1, self.c2 + other.c2)

    def __sub__(self, other):
        return Fp6(self.c0 - other.c0, self.c1 - other.c1, self.c2 - other.c2)

    def __neg__(self):
        return Fp6(-self.c0, -self.c1, -self.c2)

    def __mul__(self, other):
        a0, a1, a2 = self.c0, self.c1, self.c2
        b0, b1, b2 = other.c0, other.c1, other.c2
        t0, t1, t2 = a0 * b0, a1 * b1, a2 * b2
        c0 = ((a1 + a2) * (b1 + b2) - t1 - t2).mul_by_xi() + t0
        c1 = (a0 + a1) * (b0 + b1) - t0 - t1 + t2.mul_by_xi()
        c2 = (a0 + a2) * (b0 + b2) - t0 - t2 + t1
        return Fp6(c0, c1, c2)

    def mul_by_v(self):
        return Fp6(self.c2.mul_by_xi(), self.c0, self.c1)

    def is_zero(self):
        return self.c0.is_zero() and self.c1.is_zero() and self.c2.is_zero()

    def inverse(self):
        a0, a1, a2 = self.c0, self.c1, self.c2
        t0 = a0 * a0 - (a1 * a2).mul_by_xi()
        t1 = (a2 * a2).mul_by_xi() - a0 * a1
        t2 = a1 * a1 - a0 * a2
        norm = a0 * t0 + ((a2 * t1) + (a1 * t2)).mul_by_xi()
        n = norm.inverse()
        return Fp6(t0 * n, t1 * n, t2 * n)


class Fp12:
    __slots__ = ("c0", "c1")

    def __init__(self, c0=None, c1=None):
        self.c0 = c0 if c0 is not None else Fp6()
        self.c1 = c1 if c1 is not None else Fp6()

    @staticmethod
    def one():
        return Fp12(Fp6(Fp2(1)))

    def __eq__(self, other):
        return self.c0 == other.c0 and self.c1 == other.c1

    def __repr__(self):
        return f"Fp12({self.c0}, {self.c1})"

    def __add__(self, other):
        return Fp12(self.c0 + other.c0, self.c1 + other.c1)

    def __sub__(self, other):
        return Fp12(self.c0 - other.c0, self.c1 - other.c1)

    def __mul__(self, other):
        a0, a1, b0, b1 = self.c0, self.c1, other.c0, other.c1
        t0, t1 = a0 * b0, a1 * b1
        return Fp12(t0 + t1.mul_by_v(), (a0 + a1) * (b0 + b1) - t0 - t1)

    def square(self):
        return self * self

    def is_zero(self):
        return self.c0.is_zero() and self.c1.is_zero()

    def is_one(self):
        return self == Fp12.one()

    def conjugate(self):
        return Fp12(self.c0, -self.c1)

    def inverse(self):
        t = (self.c0 * self.c0 - (self.c1 * self.c1).mul_by_v()).inverse()
        return Fp12(self.c0 * t, -(self.c1 * t))

    def __pow__(self, e):
        if e < 0:
            return self.inverse() ** (-e)
        result, base = Fp12.one(), self
        for bit in bin(e)[2:]:
            result = result * result
            if bit == "1":
                result = result * base
        return result

    def coefficients(self):
        """Fp2 coefficients of w^0 .. w^5 (w^2 = v)."""
        return [self.c0.c0, self.c1.c0, self.c0.c1, self.c1.c1, self.c0.c2, self.c1.c2]

    @staticmethod
    def from_coefficients(coeffs):
        return Fp12(Fp6(coeffs[0], coeffs[2], coeffs[4]), Fp6(coeffs[1], coeffs[3], coeffs[5]))

    def frobenius(self, k=1):
        coeffs = self.coefficients()
        out = []
        for e, c in enumerate(coeffs):
            if k % 2:
                c = c.conjugate()
            out.append(c * frobenius_gamma(k, e) if e else c)
        return Fp12.from_coefficients(out)


_gamma_cache = {}


def frobenius_gamma(k, i):
    """gamma[k][i] = xi^(i*(p^k-1)/6) as Fp2 (canonical)."""
    key = (k, i)
    if key not in _gamma_cache:
        _gamma_cache[key] = XI ** (i * (p**k - 1) // 6)
    return _gamma_cache[key]


# limbs: limb 6*i + 2*j + l is coefficient a_l of b_j of c_i

def to_limbs(f):
    limbs = []
    for c in (f.c0, f.c1):
        for b in (c.c0, c.c1, c.c2):
            limbs += [b.c0, b.c1]
    return limbs


def from_limbs(limbs):
    if len(limbs) != 12:
        raise ValueError("an Fp12 element has 12 limbs")
    b = [Fp2(limbs[2 * j], limbs[2 * j + 1]) for j in range(6)]
    return Fp12(Fp6(b[0], b[1], b[2]), Fp6(b[3], b[4], b[5]))


def final_exp_reference(f):
    return f ** FINAL_EXPONENT


def final_exp_split(f):
    """Easy part, then the hard part by the identity used in the microprogram."""
    t = f.conjugate() * f.inverse()
    m = t.frobenius(2) * t
    a = (m ** (x - 1)) ** ((x - 1) // 3)
    c = (a ** x) * a.frobenius(1)
    d = ((c ** x) ** x) * c.frobenius(2) * c.conjugate()
    return d * m


def random_element(rng):
    return from_limbs([rng.randrange(p) for _ in range(12)])
