from .ir import Block, Rom, based, reg
from .ref import K_ABS, X_ABS
from .sched import schedule, word_text
from .tower import ONE, ZERO, Tower

SAVED = tuple(k for k in range(64) if X_ABS >> k & 1)
CSQ_BODIES = (8, 2, 1)
GS_FUSED = 4
AREAS = ["F", "M", "U", "FA", "FC"] + ["D%d" % k for k in SAVED] + \
        ["A", "SQ"] + ["T%d" % j for j in range(3, 16, 2)]
AREA = {name: 12 * i for i, name in enumerate(AREAS)}
TEMPS = list(range(12 * len(AREAS), 512))

# karabina coordinates g2, g3, g4, g5 as limb pairs
G_LIMBS = {2: 6, 3: 4, 4: 2, 5: 10}


def limbs_of(area):
    return [reg(AREA[area] + i) for i in range(12)]


def read12(block, locs):
    v = [block.read(loc) for loc in locs]
    return ((tuple(v[0:2]), tuple(v[2:4]), tuple(v[4:6])), (tuple(v[6:8]), tuple(v[8:10]), tuple(v[10:12])))


def flat12(x):
    return [s for fp6 in x for fp2 in fp6 for s in fp2]


def write12(block, locs, x):
    for loc, val in zip(locs, flat12(x)):
        block.write(loc, val)


def read_compressed(block, area):
    base = AREA[area]
    return tuple((block.read(reg(base + G_LIMBS[k])), block.read(reg(base + G_LIMBS[k] + 1))) for k in (2, 3, 4, 5))


def write_compressed(block, area, g):
    base = AREA[area]
    for k, value in zip((2, 3, 4, 5), g):
        block.write(reg(base + G_LIMBS[k]), value[0])
        block.write(reg(base + G_LIMBS[k] + 1), value[1])


def sliding_windows(exponent, width=4):
    bits = bin(exponent)[2:]
    steps = []
    i = 0
    while i < len(bits):
        if bits[i] == "0":
            steps.append(("sqr", 1, None))
            i += 1
            continue
        window = bits[i:i + width].rstrip("0")
        steps.append(("sqr", len(window), int(window, 2)) if steps else ("init", 0, int(window, 2)))
        i += len(window)
    merged = []
    for step in steps:
        if merged and merged[-1][0] == "sqr" and merged[-1][2] is None and step[0] == "sqr":
            merged[-1] = ("sqr", merged[-1][1] + step[1], step[2])
        else:
            merged.append(step)
    return merged


class Program:
    def __init__(self, name, image_id, limit=0xFFFFFFFF):
        self.name = name
        self.lines = [".image id=0x%02X limit=0x%08X name=%s" % (image_id, limit, name)]
        self.pc = 0
        self.blocks = []
        self.sel_tags = {}

    def label(self, name):
        self.lines.append("%s:" % name)

    def comment(self, text):
        self.lines.append("; " + text)

    def control(self, text):
        self.lines.append("       " + text)
        self.pc += 1

    def block(self, block, tags=None):
        done = schedule(block, TEMPS)
        self.blocks.append((self.pc, done))
        if tags:
            for op, tag in tags.items():
                if op.word is not None:
                    self.sel_tags[self.pc + op.word] = tag
        for word in done.words:
            self.lines.append("       " + word_text(word))
            self.pc += 1
        return done

    def text(self):
        return "\n".join(self.lines) + "\n"


def call(program, label, **bases):
    settings = " ".join("%s=r%d" % (k, v) for k, v in sorted(bases.items()))
    program.control(("CALL %s %s" % (label, settings)).strip())


def mul12_body(program):
    block = Block("mul12")
    t = Tower(block)
    x = read12(block, [based(0, i) for i in range(12)])
    y = read12(block, [based(1, i) for i in range(12)])
    write12(block, [based(2, i) for i in range(12)], t.mul12(x, y))
    program.label("mul12")
    program.block(block)
    program.control("RET")


def gs_body(program, squarings=1, multiply=False):
    name = "gs_sqr" if squarings == 1 and not multiply else "gs_sqr%d_mul" % squarings
    block = Block(name)
    t = Tower(block)
    x = read12(block, [based(0, i) for i in range(12)])
    for _ in range(squarings):
        x = t.gs_sqr(x)
    if multiply:
        x = t.mul12(x, read12(block, [based(1, i) for i in range(12)]))
    write12(block, [based(0, i) for i in range(12)], x)
    program.label(name)
    program.block(block)
    program.control("RET")


def csq_body(program, count=1):
    name = "csq" if count == 1 else "csq%d" % count
    block = Block(name)
    t = Tower(block)
    g = read_compressed(block, "D63")
    for _ in range(count):
        g = t.karabina_sqr(g)
    write_compressed(block, "D63", g)
    program.label(name)
    program.block(block)
    program.control("RET")


def save_block(program, area):
    block = Block("save_%s" % area)
    g = read_compressed(block, "D63")
    write_compressed(block, area, g)
    program.block(block)


def batch_invert(block, values):
    if len(values) == 1:
        return [block.muli(block.inv(values[0]), Rom("INV_CORR"))]
    pairs = [values[i:i + 2] for i in range(0, len(values), 2)]
    products = [block.mul(p[0], p[1]) if len(p) == 2 else p[0] for p in pairs]
    inverses = batch_invert(block, products)
    out = []
    for p, inverse in zip(pairs, inverses):
        if len(p) == 2:
            out += [block.mul(inverse, p[1]), block.mul(inverse, p[0])]
        else:
            out.append(inverse)
    return out


def decompress_block(program, areas):
    block = Block("decompress")
    t = Tower(block)
    tags = {}
    entries = []
    for area in areas:
        g2, g3, g4, g5 = read_compressed(block, area)
        numerator_2g2 = t.add2(t.xi2(t.sqr2(g5)), t.add2(t.dbl2(t.sub2(t.sqr2(g4), g3)), t.sqr2(g4)))
        denominator_2g2 = t.dbl2(t.dbl2(g2))
        numerator_g3 = t.dbl2(t.mul2(g4, g5))

        flag = block.tza(block.tz(g2[0]), g2[1])
        numerator = tuple(block.sel(flag, a, b) for a, b in zip(numerator_2g2, numerator_g3))
        denominator = tuple(block.sel(flag, a, b) for a, b in zip(denominator_2g2, g3))
        for v in numerator + denominator:
            tags[v.op] = (area, "g2=0")

        flag = block.tza(block.tza(block.tza(block.tz(g2[0]), g2[1]), g3[0]), g3[1])
        numerator = tuple(block.sel(flag, v, ZERO) for v in numerator)
        denominator = (block.sel(flag, denominator[0], ONE), block.sel(flag, denominator[1], ZERO))
        for v in numerator + denominator:
            tags[v.op] = (area, "g2=g3=0")
        entries.append((area, (g2, g3, g4, g5), numerator, denominator))

    norm_inverses = batch_invert(block, [t.norm2(e[3]) for e in entries])
    for (area, (g2, g3, g4, g5), numerator, denominator), norm_inverse in zip(entries, norm_inverses):
        inverse = (block.mul(denominator[0], norm_inverse), block.mul(block.neg(denominator[1]), norm_inverse))
        g1 = t.mul2(numerator, inverse)
        p34 = t.mul2(g3, g4)
        inner = t.sub2(t.add2(t.dbl2(t.sqr2(g1)), t.mul2(g2, g5)), t.add2(t.dbl2(p34), p34))
        g0 = t.xi2(inner)
        g0 = (block.add(g0[0], ONE), g0[1])
        base = AREA[area]
        for offset, value in ((0, g0[0]), (1, g0[1]), (8, g1[0]), (9, g1[1])):
            block.write(reg(base + offset), value)
    program.block(block, tags)


def expx_body(program):
    program.label("expx")
    runs = [k - j for j, k in zip((0,) + SAVED, SAVED)]
    for index, (count, area) in enumerate(zip(runs, ["D%d" % k for k in SAVED])):
        for size in CSQ_BODIES:
            repeats, count = divmod(count, size)
            name = "csq" if size == 1 else "csq%d" % size
            if repeats > 1:
                program.control("LOOP 0, %d" % repeats)
                program.label("expx_%d_%d" % (index, size))
                call(program, name)
                program.control("DJNZ 0, expx_%d_%d" % (index, size))
            elif repeats:
                call(program, name)
        if area != "D63":
            save_block(program, area)
    decompress_block(program, ["D%d" % k for k in SAVED])
    for k in SAVED[1:-1]:
        call(program, "mul12", b0=AREA["D16"], b1=AREA["D%d" % k], b2=AREA["D16"])
    call(program, "mul12", b0=AREA["D16"], b1=AREA["D63"], b2=AREA["D63"])
    program.control("RET")


def expk_body(program):
    program.label("expk")
    block = Block("expk_table")
    t = Tower(block)
    write12(block, limbs_of("SQ"), t.gs_sqr(read12(block, limbs_of("D63"))))
    program.block(block)
    table = {1: "D63"}
    for j in range(3, 16, 2):
        table[j] = "T%d" % j
        call(program, "mul12", b0=AREA[table[j - 2]], b1=AREA["SQ"], b2=AREA[table[j]])
    loops = 0
    for kind, squarings, window in sliding_windows(K_ABS):
        if kind == "init":
            block = Block("expk_init")
            for loc, src in zip(limbs_of("A"), limbs_of(table[window])):
                block.write(loc, block.read(src))
            program.block(block)
            continue
        fused = GS_FUSED if window is not None and squarings >= GS_FUSED else 0
        singles = squarings - fused
        if singles > 1:
            program.control("LOOP 0, %d" % singles)
            program.label("expk_%d" % loops)
            call(program, "gs_sqr", b0=AREA["A"])
            program.control("DJNZ 0, expk_%d" % loops)
            loops += 1
        elif singles:
            call(program, "gs_sqr", b0=AREA["A"])
        if fused:
            call(program, "gs_sqr%d_mul" % fused, b0=AREA["A"], b1=AREA[table[window]])
        elif window is not None:
            call(program, "mul12", b0=AREA["A"], b1=AREA[table[window]], b2=AREA["A"])
    program.control("RET")


def full_program():
    program = Program("full", 0x01)

    # enter montgomery form
    block = Block("enter")
    for loc in limbs_of("F"):
        block.write(loc, block.mul(block.read(loc), Rom("R2")))
    program.block(block)

    # easy part
    block = Block("easy_inverse")
    t = Tower(block)
    f = read12(block, limbs_of("F"))
    write12(block, limbs_of("U"), t.mul12(t.conj12(f), t.inv12(f)))
    program.block(block)

    block = Block("easy_frobenius")
    t = Tower(block)
    u = read12(block, limbs_of("U"))
    m = t.mul12(t.frob12(u, 2), u)
    write12(block, limbs_of("M"), m)
    write12(block, limbs_of("D63"), m)
    program.block(block)

    # hard part
    call(program, "expx")
    call(program, "mul12", b0=AREA["D63"], b1=AREA["M"], b2=AREA["D63"])
    call(program, "expk")

    block = Block("hard_frobenius_a")
    t = Tower(block)
    a = read12(block, limbs_of("A"))
    write12(block, limbs_of("D63"), a)
    write12(block, limbs_of("FA"), t.frob12(a, 1))
    program.block(block)
    call(program, "expx")

    block = Block("hard_c")
    t = Tower(block)
    c = t.mul12(t.conj12(read12(block, limbs_of("D63"))), read12(block, limbs_of("FA")))
    write12(block, limbs_of("D63"), c)
    write12(block, limbs_of("FC"), t.mul12(t.frob12(c, 2), t.conj12(c)))
    program.block(block)
    call(program, "expx")
    call(program, "expx")

    block = Block("hard_result")
    t = Tower(block)
    d = t.mul12(read12(block, limbs_of("D63")), read12(block, limbs_of("FC")))
    result = t.mul12(d, read12(block, limbs_of("M")))
    for loc, value in zip(limbs_of("F"), flat12(result)):
        block.write(loc, block.mul(value, Rom("ONE_RAW")))
    program.block(block)
    program.control("END")

    expx_body(program)
    expk_body(program)
    for size in CSQ_BODIES:
        csq_body(program, size)
    gs_body(program)
    gs_body(program, GS_FUSED, True)
    mul12_body(program)
    return program
