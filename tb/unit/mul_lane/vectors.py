#!/usr/bin/env python3
import argparse
import random

P = 0x1A0111EA397FE69A4B1BA7B6434BACD764774B84F38512BF6730D2A0F6B0F6241EABFFFEB153FFFFB9FEFFFFFFFFAAAB
DIGIT_BITS = 17
DIGITS = 23
R = 1 << (DIGIT_BITS * DIGITS)
R_INVERSE = pow(R, -1, P)


def special_values():
    top = P >> (DIGIT_BITS * (DIGITS - 1))
    below_top = 1 << (DIGIT_BITS * (DIGITS - 1))
    values = [
        0, 1, 2, P - 1, P - 2, 1 << 380, (1 << 380) - 1,
        below_top - 1,
        top * below_top - 1,
        R % P, R * R % P,
        sum(0x1FFFF << (DIGIT_BITS * k) for k in range(0, DIGITS - 1, 2)),
        sum(0x1FFFF << (DIGIT_BITS * k) for k in range(1, DIGITS - 1, 2)),
    ]
    assert all(0 <= value < P for value in values)
    return values


def digit_pattern(rng):
    value = 0
    for k in range(DIGITS):
        value |= rng.choice([0, 0x1FFFF, 1, 0x10000, rng.getrandbits(DIGIT_BITS)]) << (DIGIT_BITS * k)
    return value % P


def main():
    parser = argparse.ArgumentParser(description="write lines of a, b and a*b*2^-391 mod p in hexadecimal")
    parser.add_argument("output")
    parser.add_argument("--count", type=int, default=3000)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    specials = special_values()
    pairs = [(x, y) for x in specials for y in specials]
    while len(pairs) < args.count:
        kind = rng.randrange(4)
        if kind == 0:
            pairs.append((digit_pattern(rng), digit_pattern(rng)))
        elif kind == 1:
            pairs.append((rng.choice(specials), rng.randrange(P)))
        else:
            pairs.append((rng.randrange(P), rng.randrange(P)))
    rng.shuffle(pairs)

    with open(args.output, "w") as out:
        for x, y in pairs:
            out.write(f"{x:096x} {y:096x} {x * y * R_INVERSE % P:096x}\n")


if __name__ == "__main__":
    main()
