#!/usr/bin/env python3
"""Write header CRC vectors, computed with a table, one 'data crc' pair a line."""
import random
import sys

TABLE = []
for byte in range(256):
    value = byte
    for _ in range(8):
        value = ((value << 1) ^ 0x07) & 0xFF if value & 0x80 else (value << 1) & 0xFF
    TABLE.append(value)


def crc8(data):
    value = 0
    for byte in data:
        value = TABLE[value ^ byte]
    return value


# the usual check value of this crc
assert crc8(b"123456789") == 0xF4

random.seed(7)
words = [0x000000, 0xFFFFFF, 0xA10000, 0xA1FFFF, 0xA80001, 0xC00000, 0x800000, 0x000001]
words += [random.getrandbits(24) for _ in range(2000)]
with open(sys.argv[1], "w") as handle:
    for word in words:
        handle.write(f"{word:06x} {crc8(word.to_bytes(3, 'big')):02x}\n")
