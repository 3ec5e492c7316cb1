from dataclasses import dataclass

WORD_BITS = 72
PROGRAM_WORDS = 4096

OPCODES = {
    "NOP": 0x0, "MUL": 0x1, "MULI": 0x2, "INV": 0x3, "ADD": 0x4, "SUB": 0x5,
    "NEG": 0x6, "DBL": 0x7, "SEL": 0x8, "TZ": 0x9, "TZA": 0xA, "MOV": 0xB,
}
OPCODE_NAMES = {code: name for name, code in OPCODES.items()}

COPS = {"JMP": 0x0, "CALL": 0x1, "RET": 0x2, "LOOP": 0x3, "DJNZ": 0x4, "END": 0x5, "SETB": 0x6}
COP_NAMES = {code: name for name, code in COPS.items()}

# fields used by each operation: dst, src_a, src_b
USES = {
    0x0: (False, False, False),
    0x1: (True, True, True),
    0x2: (True, False, True),
    0x3: (False, True, False),
    0x4: (True, True, True),
    0x5: (True, True, True),
    0x6: (True, True, False),
    0x7: (True, True, False),
    0x8: (True, True, True),
    0x9: (False, True, False),
    0xA: (False, True, False),
    0xB: (True, True, False),
}
MUL_CLASS = {0x1, 0x2}
INV_CLASS = {0x3}
ADD_CLASS = set(range(0x4, 0xC))
READS_FLAG = {0x8, 0xA}
WRITES_FLAG = {0x9, 0xA}

ROM_TAG = 0b111


class IsaError(ValueError):
    pass


# operand fields

def store_operand(address):
    if not 0 <= address < 512:
        raise IsaError(f"store word {address} out of range 0..511")
    return address


def base_operand(base, offset):
    if base not in (0, 1, 2):
        raise IsaError(f"base {base} out of range 0..2")
    if not 0 <= offset < 128:
        raise IsaError(f"base offset {offset} out of range 0..127")
    return ((0b100 + base) << 7) | offset


def rom_operand(index):
    if not 0 <= index < 128:
        raise IsaError(f"ROM word {index} out of range 0..127")
    return (ROM_TAG << 7) | index


def is_rom(operand):
    return operand >> 7 == ROM_TAG


def resolve(operand, bases):
    """Store address of a store or base operand (not for ROM operands)."""
    if operand >> 9 == 0:
        return operand & 0x1FF
    return (bases[(operand >> 7) & 0b11] + (operand & 0x7F)) & 0x1FF


def operand_text(operand):
    if operand >> 9 == 0:
        return f"r{operand & 0x1FF}"
    if is_rom(operand):
        return f"#{operand & 0x7F}"
    return f"b{(operand >> 7) & 0b11}+{operand & 0x7F}"


# words

@dataclass(frozen=True)
class Op:
    code: int
    dst: int = 0
    a: int = 0
    b: int = 0

    @property
    def name(self):
        return OPCODE_NAMES.get(self.code, f"OP{self.code:X}")

    def is_legal(self):
        return self.code in OPCODE_NAMES

    def fields(self):
        """(role, operand) of every field the operation uses."""
        uses = USES[self.code]
        return [(role, value) for role, value, used in
                (("dst", self.dst, uses[0]), ("a", self.a, uses[1]), ("b", self.b, uses[2])) if used]

    def reads(self):
        return [value for role, value in self.fields() if role != "dst"]

    def has_dst(self):
        return USES[self.code][0]

    def uses_flag(self):
        return self.code in READS_FLAG or self.code in WRITES_FLAG

    def encode(self):
        return (self.code << 30) | (self.dst << 20) | (self.a << 10) | self.b

    @staticmethod
    def decode(bits):
        return Op((bits >> 30) & 0xF, (bits >> 20) & 0x3FF, (bits >> 10) & 0x3FF, bits & 0x3FF)

    def text(self):
        if self.code not in OPCODE_NAMES:
            return f"OP{self.code:X}"
        return " ".join([self.name, ", ".join(operand_text(v) for _, v in self.fields())]).strip()


NOP = Op(0)


@dataclass(frozen=True)
class Operation:
    op0: Op = NOP
    op1: Op = NOP
    reserved: int = 0

    control = False

    def ops(self):
        return (self.op0, self.op1)

    def is_legal(self):
        return self.op0.is_legal() and self.op1.is_legal()

    def encode(self):
        return (self.reserved << 68) | (self.op1.encode() << 34) | self.op0.encode()

    def text(self):
        if self.op1 == NOP:
            return self.op0.text()
        return f"{self.op0.text()} | {self.op1.text()}"


@dataclass(frozen=True)
class Control:
    cop: int
    target: int = 0
    counter: int = 0
    count: int = 0
    bases: tuple = (None, None, None)
    reserved: int = 0

    control = True

    @property
    def name(self):
        return COP_NAMES.get(self.cop, f"COP{self.cop:X}")

    def is_legal(self):
        return self.cop in COP_NAMES

    def encode(self):
        mask = sum(1 << k for k in range(3) if self.bases[k] is not None)
        word = (1 << 69) | (self.cop << 65) | (self.target << 53) | (self.counter << 52) | (self.count << 40)
        word |= mask << 37
        for k in range(3):
            if self.bases[k] is not None:
                word |= self.bases[k] << (10 + 9 * k)
        return word | self.reserved

    def text(self):
        parts = [self.name]
        if self.cop in (COPS["JMP"], COPS["CALL"]):
            parts.append(f"{self.target}")
        elif self.cop == COPS["LOOP"]:
            parts.append(f"{self.counter}, {self.count}")
        elif self.cop == COPS["DJNZ"]:
            parts.append(f"{self.counter}, {self.target}")
        parts += [f"b{k}=r{v}" for k, v in enumerate(self.bases) if v is not None]
        return " ".join(parts)


def parity_bits(word):
    """Bits 71 and 70 for the instruction in bits 69:0: odd parity of bits 69:35 and of 34:0."""
    low = bin(word & ((1 << 35) - 1)).count("1") & 1
    high = bin((word >> 35) & ((1 << 35) - 1)).count("1") & 1
    return (high ^ 1) << 1 | (low ^ 1)


def with_parity(word):
    word &= (1 << 70) - 1
    return parity_bits(word) << 70 | word


def parity_groups(word):
    """Failing groups of a 72-bit word: bit 0 for bits 34:0 with bit 70, bit 1 for 69:35 with 71."""
    return (word >> 70) ^ parity_bits(word)


def decode(word):
    """Instruction in bits 69:0; the parity bits are not part of it."""
    if not 0 <= word < 1 << WORD_BITS:
        raise IsaError(f"word {word:#x} is wider than 72 bits")
    word &= (1 << 70) - 1
    if (word >> 69) & 1:
        mask = (word >> 37) & 0b111
        bases = tuple(((word >> (10 + 9 * k)) & 0x1FF) if mask >> k & 1 else None for k in range(3))
        return Control((word >> 65) & 0xF, (word >> 53) & 0xFFF, (word >> 52) & 1, (word >> 40) & 0xFFF,
                       bases, word & 0x3FF)
    return Operation(Op.decode(word & ((1 << 34) - 1)), Op.decode((word >> 34) & ((1 << 34) - 1)), word >> 68)


def check(word):
    """Raise IsaError unless a decoded word obeys every word rule."""
    if word.reserved:
        raise IsaError("reserved bits set")
    if not word.is_legal():
        raise IsaError("illegal operation or control code")
    if word.control:
        for value in word.bases:
            if value is not None and not 0 <= value < 512:
                raise IsaError("base value out of range")
        return
    ops = word.ops()
    for op in ops:
        uses = USES[op.code]
        if any(value and not used for value, used in zip((op.dst, op.a, op.b), uses)):
            raise IsaError(f"{op.name}: unused operand field not zero")
        for role, value in op.fields():
            if is_rom(value) and role != "b":
                raise IsaError(f"{op.name}: ROM operand outside src_b")
    if sum(op.code in MUL_CLASS or op.code in INV_CLASS for op in ops) > 1:
        raise IsaError("more than one mul or inv class operation")
    if sum(is_rom(value) for op in ops for _, value in op.fields()) > 1:
        raise IsaError("more than one ROM operand")
    if sum(op.uses_flag() for op in ops) > 1:
        raise IsaError("both operations use FLAG")
    for this, other in ((ops[0], ops[1]), (ops[1], ops[0])):
        if this.has_dst() and any(value == this.dst for _, value in other.fields()):
            raise IsaError(f"{other.name} names the destination of {this.name}")
