P = 0x1A0111EA397FE69A4B1BA7B6434BACD764774B84F38512BF6730D2A0F6B0F6241EABFFFEB153FFFFB9FEFFFFFFFFAAAB
R = 0x73EDA753299D7D483339D80809A1D80553BDA402FFFE5BFEFFFFFFFF00000001
X = -0xD201000000010000


def fp2_mul(a, b):
    return ((a[0] * b[0] - a[1] * b[1]) % P, (a[0] * b[1] + a[1] * b[0]) % P)


def fp2_add(a, b):
    return ((a[0] + b[0]) % P, (a[1] + b[1]) % P)


def fp2_pow(a, e):
    result = (1, 0)
    while e:
        if e & 1:
            result = fp2_mul(result, a)
        a = fp2_mul(a, a)
        e >>= 1
    return result


XI = (1, 1)


# Fp12 is taken here as Fp2[w]/(w^6 - (1+u)), the same field as the tower
# because w^2 = v and v^3 = 1+u.

def limbs_to_w(limbs):
    # limb 6*i + 2*j + l is a_l of b_j of c_i, the coefficient of w^(i + 2*j)
    coeffs = [None] * 6
    for i in range(2):
        for j in range(3):
            k = 6 * i + 2 * j
            coeffs[i + 2 * j] = (limbs[k] % P, limbs[k + 1] % P)
    return coeffs


def w_to_limbs(coeffs):
    limbs = [0] * 12
    for i in range(2):
        for j in range(3):
            k = 6 * i + 2 * j
            limbs[k], limbs[k + 1] = coeffs[i + 2 * j]
    return limbs


def fp12_mul(a, b):
    a, b = limbs_to_w(a), limbs_to_w(b)
    wide = [(0, 0)] * 11
    for i in range(6):
        for j in range(6):
            wide[i + j] = fp2_add(wide[i + j], fp2_mul(a[i], b[j]))
    out = wide[:6]
    for e in range(6, 11):
        out[e - 6] = fp2_add(out[e - 6], fp2_mul(wide[e], XI))
    return w_to_limbs(out)


def fp12_pow(a, e):
    result = [1] + [0] * 11
    while e:
        if e & 1:
            result = fp12_mul(result, a)
        a = fp12_mul(a, a)
        e >>= 1
    return result


def crc8(data):
    crc = 0
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = ((crc << 1) ^ 0x07) & 0xFF if crc & 0x80 else (crc << 1) & 0xFF
    return crc
