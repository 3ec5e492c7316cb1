from dataclasses import dataclass

SYNC = 0xA
IDLE = 0x00000000
RESYNC_IDLES = 160

JOB, REG_WRITE, REG_READ, TRACE_READ = 0x1, 0x2, 0x3, 0x4
RESULT, REG_DATA, TRACE_DATA, ERROR, LINK_RESTART = 0x8, 0x9, 0xA, 0xB, 0xC

HOST_TO_DEVICE = {JOB: 144, REG_WRITE: 2, REG_READ: 1, TRACE_READ: 2}
DEVICE_TO_HOST = {RESULT: 146, REG_DATA: 2, TRACE_DATA: 257, ERROR: 1, LINK_RESTART: 1}
PAYLOAD = {**HOST_TO_DEVICE, **DEVICE_TO_HOST}
NAMES = {JOB: "JOB", REG_WRITE: "REG_WRITE", REG_READ: "REG_READ", TRACE_READ: "TRACE_READ",
         RESULT: "RESULT", REG_DATA: "REG_DATA", TRACE_DATA: "TRACE_DATA", ERROR: "ERROR",
         LINK_RESTART: "LINK_RESTART"}

ERROR_BAD_HEADER = 1
RESTART_POWER_ON, RESTART_CLOCK_LOSS, RESTART_BRIDGE_RESET = 1, 2, 3


def crc8(data):
    crc = 0
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = ((crc << 1) ^ 0x07) & 0xFF if crc & 0x80 else (crc << 1) & 0xFF
    return crc


def header(frame_type, tag):
    upper = SYNC << 20 | (frame_type & 0xF) << 16 | (tag & 0xFFFF)
    return upper << 8 | crc8(upper.to_bytes(3, "big"))


def check_header(word, types=PAYLOAD):
    """(type, tag) of a valid header word, or None."""
    upper = word >> 8
    if word >> 28 != SYNC or crc8(upper.to_bytes(3, "big")) != word & 0xFF:
        return None
    frame_type = (word >> 24) & 0xF
    if frame_type not in types:
        return None
    return frame_type, (word >> 8) & 0xFFFF


def limb_words(limbs):
    words = []
    for limb in limbs:
        if not 0 <= limb < 1 << 384:
            raise ValueError("a limb has at most 384 bits")
        words += [(limb >> (32 * k)) & 0xFFFFFFFF for k in range(12)]
    return words


def words_limbs(words):
    return [sum(words[12 * n + k] << (32 * k) for k in range(12)) for n in range(len(words) // 12)]


def job_frame(tag, limbs):
    return [header(JOB, tag)] + limb_words(limbs)


def result_frame(tag, status, cycles, limbs):
    return [header(RESULT, tag), status & 0xFFFF, cycles & 0xFFFFFFFF] + limb_words(limbs)


def reg_write_frame(tag, address, data):
    return [header(REG_WRITE, tag), address, data]


def reg_read_frame(tag, address):
    return [header(REG_READ, tag), address]


def reg_data_frame(tag, address, data, error=False):
    return [header(REG_DATA, tag), int(error) << 31 | (address & 0xFFF), data]


def job_beats(tag, limbs):
    """73 beats of 64 bits for the subsystem job port."""
    beats = [tag & 0xFFFF]
    for limb in limbs:
        beats += [(limb >> (64 * k)) & ((1 << 64) - 1) for k in range(6)]
    return beats


def result_beats(tag, status, cycles, limbs):
    beats = [(tag & 0xFFFF) | (status & 0xFFFF) << 16 | (cycles & 0xFFFFFFFF) << 32]
    for limb in limbs:
        beats += [(limb >> (64 * k)) & ((1 << 64) - 1) for k in range(6)]
    return beats


@dataclass
class Frame:
    type: int
    tag: int
    payload: list
    position: int

    @property
    def name(self):
        return NAMES[self.type]


def parse(words, types=HOST_TO_DEVICE):
    """Frames and framing errors of a word stream, as the two-state parser sees them.
    Returns (items, state) where items holds Frame objects and ("error", position) tuples."""
    items = []
    synchronized = True
    idles = 0
    i = 0
    while i < len(words):
        word = words[i]
        if not synchronized:
            idles = idles + 1 if word == IDLE else 0
            if idles == RESYNC_IDLES:
                synchronized = True
            i += 1
            continue
        if word == IDLE:
            i += 1
            continue
        found = check_header(word, types)
        if found is None:
            items.append(("error", i))
            synchronized, idles = False, 0
            i += 1
            continue
        frame_type, tag = found
        length = PAYLOAD[frame_type]
        if i + 1 + length > len(words):
            items.append(("partial", i))
            break
        items.append(Frame(frame_type, tag, words[i + 1:i + 1 + length], i))
        i += 1 + length
    return items, "synchronized" if synchronized else "resynchronizing"
