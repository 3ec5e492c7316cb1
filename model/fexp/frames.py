from dataclasses import dataclass

SYNC = 0xA
IDLE = 0x00000000
RESYNC_IDLES = 160

JOB, REG_WRITE, REG_READ, TRACE_READ, LINK_ACK = 0x1, 0x2, 0x3, 0x4, 0x5
RESULT, REG_DATA, TRACE_DATA, ERROR, LINK_RESTART = 0x8, 0x9, 0xA, 0xB, 0xC

HOST_TO_DEVICE = {JOB: 144, REG_WRITE: 2, REG_READ: 1, TRACE_READ: 2, LINK_ACK: 0}
DEVICE_TO_HOST = {RESULT: 146, REG_DATA: 2, TRACE_DATA: 257, ERROR: 1, LINK_RESTART: 1}
PAYLOAD = {**HOST_TO_DEVICE, **DEVICE_TO_HOST}
NAMES = {JOB: "JOB", REG_WRITE: "REG_WRITE", REG_READ: "REG_READ", TRACE_READ: "TRACE_READ",
         LINK_ACK: "LINK_ACK", RESULT: "RESULT", REG_DATA: "REG_DATA", TRACE_DATA: "TRACE_DATA", ERROR: "ERROR",
         LINK_RESTART: "LINK_RESTART"}

ERROR_BAD_HEADER, ERROR_NO_TRACE, ERROR_STRAY_ACK = 1, 2, 3
RESTART_POWER_ON, RESTART_CLOCK_LOSS, RESTART_BRIDGE_RESET = 1, 2, 3
RESTART_NUMBERS = 128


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


def restart_word(reason, number, committed_tag=None):
    """Payload of ERROR and LINK_RESTART. committed_tag is None until a job frame is committed."""
    word = (reason & 0xFF) | (number % RESTART_NUMBERS) << 8
    if committed_tag is not None:
        word |= 1 << 15 | (committed_tag & 0xFFFF) << 16
    return word


def split_restart_word(word):
    """(reason, number, committed tag or None) of a restart word."""
    return word & 0xFF, (word >> 8) & 0x7F, (word >> 16) & 0xFFFF if word >> 15 & 1 else None


def error_frame(reason, number, committed_tag=None, tag=0):
    return [header(ERROR, tag), restart_word(reason, number, committed_tag)]


def link_restart_frame(reason, number, committed_tag=None):
    return [header(LINK_RESTART, 0), restart_word(reason, number, committed_tag)]


def link_ack_frame(number):
    return [header(LINK_ACK, number % RESTART_NUMBERS)]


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


def parse(words, types=HOST_TO_DEVICE, number=1, synchronized=True):
    """Frames and framing errors of a word stream, as the two-state parser sees them.

    number is the restart number in force (1 after power-on). Every framing error steps it, and
    the resynchronizing state ends only at a LINK_ACK carrying it after RESYNC_IDLES idle words.
    Returns (items, state) where items holds Frame objects and ("error", position, reason) tuples.
    An accepted LINK_ACK is not an item."""
    items = []
    idles = 0
    i = 0
    while i < len(words):
        word = words[i]
        found = check_header(word, types)
        if not synchronized:
            if word == IDLE:
                idles = min(idles + 1, RESYNC_IDLES)
            else:
                if idles == RESYNC_IDLES and found == (LINK_ACK, number % RESTART_NUMBERS):
                    synchronized = True
                idles = 0
            i += 1
            continue
        if word == IDLE:
            i += 1
            continue
        if found is None or found[0] == LINK_ACK:
            items.append(("error", i, ERROR_BAD_HEADER if found is None else ERROR_STRAY_ACK))
            synchronized, idles = False, 0
            number += 1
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
