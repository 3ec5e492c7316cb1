from .ir import Rom

ZERO = Rom("ZERO")
ONE = Rom("ONE")


class Tower:
    def __init__(self, b):
        self.b = b

    # fp2
    def add2(self, x, y):
        return (self.b.add(x[0], y[0]), self.b.add(x[1], y[1]))

    def sub2(self, x, y):
        return (self.b.sub(x[0], y[0]), self.b.sub(x[1], y[1]))

    def neg2(self, x):
        return (self.b.neg(x[0]), self.b.neg(x[1]))

    def dbl2(self, x):
        return (self.b.dbl(x[0]), self.b.dbl(x[1]))

    def xi2(self, x):
        return (self.b.sub(x[0], x[1]), self.b.add(x[0], x[1]))

    def conj2(self, x):
        return (x[0], self.b.neg(x[1]))

    def mul2(self, x, y):
        b = self.b
        t0 = b.mul(x[0], y[0])
        t1 = b.mul(x[1], y[1])
        t2 = b.mul(b.add(x[0], x[1]), b.add(y[0], y[1]))
        return (b.sub(t0, t1), b.sub(b.sub(t2, t0), t1))

    def sqr2(self, x):
        b = self.b
        re = b.mul(b.add(x[0], x[1]), b.sub(x[0], x[1]))
        im = b.mul(b.dbl(x[0]), x[1])
        return (re, im)

    def mul2_const(self, x, re, im):
        b = self.b
        if im is None:
            return (b.mul(x[0], re), b.mul(x[1], re))
        return (b.sub(b.mul(x[0], re), b.mul(x[1], im)), b.add(b.mul(x[0], im), b.mul(x[1], re)))

    def norm2(self, x):
        return self.b.add(self.b.mul(x[0], x[0]), self.b.mul(x[1], x[1]))

    def inv2(self, x):
        b = self.b
        inverse = b.muli(b.inv(self.norm2(x)), Rom("INV_CORR"))
        return (b.mul(x[0], inverse), b.mul(b.neg(x[1]), inverse))

    # fp6
    def add6(self, x, y):
        return tuple(self.add2(p, q) for p, q in zip(x, y))

    def sub6(self, x, y):
        return tuple(self.sub2(p, q) for p, q in zip(x, y))

    def neg6(self, x):
        return tuple(self.neg2(p) for p in x)

    def v6(self, x):
        return (self.xi2(x[2]), x[0], x[1])

    def mul6(self, x, y):
        t0 = self.mul2(x[0], y[0])
        t1 = self.mul2(x[1], y[1])
        t2 = self.mul2(x[2], y[2])
        s12 = self.mul2(self.add2(x[1], x[2]), self.add2(y[1], y[2]))
        s01 = self.mul2(self.add2(x[0], x[1]), self.add2(y[0], y[1]))
        s02 = self.mul2(self.add2(x[0], x[2]), self.add2(y[0], y[2]))
        c0 = self.add2(t0, self.xi2(self.sub2(s12, self.add2(t1, t2))))
        c1 = self.add2(self.sub2(s01, self.add2(t0, t1)), self.xi2(t2))
        c2 = self.add2(self.sub2(s02, self.add2(t0, t2)), t1)
        return (c0, c1, c2)

    def sqr6(self, x):
        # chung-hasan sqr2
        s0 = self.sqr2(x[0])
        ab = self.mul2(x[0], x[1])
        s1 = self.dbl2(ab)
        s2 = self.sqr2(self.add2(self.sub2(x[0], x[1]), x[2]))
        bc = self.mul2(x[1], x[2])
        s3 = self.dbl2(bc)
        s4 = self.sqr2(x[2])
        c0 = self.add2(s0, self.xi2(s3))
        c1 = self.add2(s1, self.xi2(s4))
        c2 = self.sub2(self.add2(self.add2(s1, s2), s3), self.add2(s0, s4))
        return (c0, c1, c2)

    def inv6(self, x):
        t0 = self.sub2(self.sqr2(x[0]), self.xi2(self.mul2(x[1], x[2])))
        t1 = self.sub2(self.xi2(self.sqr2(x[2])), self.mul2(x[0], x[1]))
        t2 = self.sub2(self.sqr2(x[1]), self.mul2(x[0], x[2]))
        norm = self.add2(self.mul2(x[0], t0), self.xi2(self.add2(self.mul2(x[2], t1), self.mul2(x[1], t2))))
        inverse = self.inv2(norm)
        return (self.mul2(t0, inverse), self.mul2(t1, inverse), self.mul2(t2, inverse))

    # fp12
    def mul12(self, x, y):
        t0 = self.mul6(x[0], y[0])
        t1 = self.mul6(x[1], y[1])
        s = self.mul6(self.add6(x[0], x[1]), self.add6(y[0], y[1]))
        return (self.add6(t0, self.v6(t1)), self.sub6(s, self.add6(t0, t1)))

    def conj12(self, x):
        return (x[0], self.neg6(x[1]))

    def inv12(self, x):
        norm = self.sub6(self.sqr6(x[0]), self.v6(self.sqr6(x[1])))
        inverse = self.inv6(norm)
        return (self.mul6(x[0], inverse), self.neg6(self.mul6(x[1], inverse)))

    def frob12(self, x, k):
        out = [[None] * 3, [None] * 3]
        for i in range(6):
            half, index = i % 2, i // 2
            c = x[half][index]
            if k % 2:
                c = self.conj2(c)
            if i:
                im = None if k == 2 else Rom("FROB_%d_%d_im" % (k, i))
                c = self.mul2_const(c, Rom("FROB_%d_%d_re" % (k, i)), im)
            out[half][index] = c
        return (tuple(out[0]), tuple(out[1]))

    # granger-scott squaring in the cyclotomic subgroup
    def gs_sqr(self, x):
        (x0, x1, x2), (x3, x4, x5) = x[0], x[1]

        def fp4_sqr(a, b):
            a2 = self.sqr2(a)
            b2 = self.sqr2(b)
            ab2 = self.sub2(self.sqr2(self.add2(a, b)), self.add2(a2, b2))
            return self.add2(self.xi2(b2), a2), ab2

        t0, t6 = fp4_sqr(x0, x4)
        t2, t7 = fp4_sqr(x3, x2)
        t4, t8 = fp4_sqr(x1, x5)
        t8 = self.xi2(t8)

        def minus(t, g):
            return self.add2(self.dbl2(self.sub2(t, g)), t)

        def plus(t, g):
            return self.add2(self.dbl2(self.add2(t, g)), t)

        return ((minus(t0, x0), minus(t2, x1), minus(t4, x2)), (plus(t8, x3), plus(t6, x4), plus(t7, x5)))

    # karabina squaring on (g2, g3, g4, g5)
    def karabina_sqr(self, g):
        g2, g3, g4, g5 = g
        s4 = self.sqr2(g4)
        s5 = self.sqr2(g5)
        s45 = self.sqr2(self.add2(g4, g5))
        s2 = self.sqr2(g2)
        s3 = self.sqr2(g3)
        s23 = self.sqr2(self.add2(g2, g3))
        b45 = self.sub2(s45, self.add2(s4, s5))
        b23 = self.sub2(s23, self.add2(s2, s3))
        a45 = self.add2(self.xi2(s5), s4)
        a23 = self.add2(self.xi2(s3), s2)

        def triple_minus(t, gk):
            return self.add2(self.dbl2(self.sub2(t, gk)), t)

        def triple_plus(t, gk):
            return self.add2(self.dbl2(self.add2(t, gk)), t)

        h2 = triple_plus(self.xi2(b45), g2)
        h3 = triple_minus(a45, g3)
        h4 = triple_minus(a23, g4)
        h5 = triple_plus(b23, g5)
        return (h2, h3, h4, h5)
