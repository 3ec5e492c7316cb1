MUL_CLASS = ("MUL", "MULI")
LATENCY = {"mul": 53, "add": 3, "inv": 763}
OCCUPANCY = {"mul": 52, "add": 2, "inv": 762}


def op_class(code):
    if code in MUL_CLASS:
        return "mul"
    if code == "INV":
        return "inv"
    return "add"


class Loc:
    __slots__ = ("kind", "index", "base")

    def __init__(self, kind, index=0, base=None):
        self.kind = kind
        self.index = index
        self.base = base

    def key(self):
        return (self.kind, self.base, self.index)

    def __eq__(self, other):
        return isinstance(other, Loc) and self.key() == other.key()

    def __hash__(self):
        return hash(self.key())

    def text(self):
        if self.kind == "abs":
            return "r%d" % self.index
        if self.kind == "base":
            return "b%d+%d" % (self.base, self.index)
        return self.kind.upper()

    def __repr__(self):
        return self.text()


def reg(n):
    return Loc("abs", n)


def based(k, offset):
    return Loc("base", offset, k)


FLAG = Loc("flag")
INV = Loc("inv")


# bases may point anywhere outside the temporaries, so two based words with
# the same offset are assumed to be the same word
def aliases(a, b):
    if a.kind != b.kind:
        return False
    if a.kind == "base":
        return a.index == b.index
    return a.index == b.index


class Rom:
    __slots__ = ("name",)

    def __init__(self, name):
        self.name = name

    def text(self):
        return "#" + self.name


class Val:
    __slots__ = ("id", "op", "loc", "readers", "note")

    def __init__(self, ident, op=None, loc=None):
        self.id = ident
        self.op = op
        self.loc = loc
        self.readers = []
        self.note = None

    def __repr__(self):
        return "v%d" % self.id


class Op:
    __slots__ = ("code", "dst", "srcs", "flag", "preds", "succs", "height", "issue", "index", "word")

    def __init__(self, code, dst, srcs, flag=None):
        self.code = code
        self.dst = dst
        self.srcs = srcs
        self.flag = flag
        self.preds = []
        self.succs = []
        self.height = 0
        self.issue = None
        self.index = 0
        self.word = None

    @property
    def cls(self):
        return op_class(self.code)

    def values_read(self):
        vals = [s for s in self.srcs if isinstance(s, Val)]
        if self.flag is not None:
            vals.append(self.flag)
        return vals

    def uses_flag(self):
        return self.code in ("SEL", "TZ", "TZA")

    def rom(self):
        return [s for s in self.srcs if isinstance(s, Rom)]


class Block:
    def __init__(self, name):
        self.name = name
        self.ops = []
        self.inputs = {}
        self.outputs = []
        self.count = 0

    def _val(self, op=None, loc=None):
        self.count += 1
        return Val(self.count, op, loc)

    def read(self, loc):
        if loc not in self.inputs:
            self.inputs[loc] = self._val(loc=loc)
        return self.inputs[loc]

    def write(self, loc, val):
        self.outputs.append((loc, val))

    def emit(self, code, srcs, flag=None, dst_loc=None):
        if code in ("MUL", "ADD") and isinstance(srcs[0], Rom):
            srcs = [srcs[1], srcs[0]]
        for position, s in enumerate(srcs):
            assert isinstance(s, (Val, Rom)), (code, s)
            assert not isinstance(s, Rom) or position == 1 or code == "MULI", (code, s.name)
        op = Op(code, None, list(srcs), flag)
        op.dst = self._val(op, dst_loc)
        self.ops.append(op)
        return op.dst

    def mul(self, a, b):
        return self.emit("MUL", [a, b])

    def add(self, a, b):
        return self.emit("ADD", [a, b])

    def sub(self, a, b):
        return self.emit("SUB", [a, b])

    def neg(self, a):
        return self.emit("NEG", [a])

    def dbl(self, a):
        return self.emit("DBL", [a])

    def mov(self, a):
        return self.emit("MOV", [a])

    def inv(self, a):
        return self.emit("INV", [a], dst_loc=INV)

    def muli(self, inv, rom):
        return self.emit("MULI", [inv, rom])

    def tz(self, a):
        return self.emit("TZ", [a], dst_loc=FLAG)

    def tza(self, flag, a):
        return self.emit("TZA", [a], flag=flag, dst_loc=FLAG)

    def sel(self, flag, a, b):
        return self.emit("SEL", [a, b], flag=flag)
