P = 0x1a0111ea397fe69a4b1ba7b6434bacd764774b84f38512bf6730d2a0f6b0f6241eabfffeb153ffffb9feffffffffaaab
X_ABS = 0xd201000000010000
K_ABS = (X_ABS + 1) // 3
MONT = pow(2, 391, P)


def fp2_mul(a, b):
    return ((a[0] * b[0] - a[1] * b[1]) % P, (a[0] * b[1] + a[1] * b[0]) % P)


def fp2_pow(a, e):
    result = (1, 0)
    for bit in bin(e)[2:]:
        result = fp2_mul(result, result)
        if bit == "1":
            result = fp2_mul(result, a)
    return result


# gamma[k][i] = xi^(i(p^k-1)/6), the coefficient of w^i under the k-th frobenius
def gamma(k, i):
    return fp2_pow((1, 1), i * (P ** k - 1) // 6)


def rom_constants():
    values = {"ZERO": 0, "ONE": MONT, "ONE_RAW": 1, "R2": MONT * MONT % P, "INV_CORR": pow(2, 411, P)}
    for k in (1, 2, 3):
        for i in range(1, 6):
            g = gamma(k, i)
            values["FROB_%d_%d_re" % (k, i)] = g[0] * MONT % P
            values["FROB_%d_%d_im" % (k, i)] = g[1] * MONT % P
    return values
