import unittest

from fexp import frames

import schoolbook

LIMBS = [0x0123456789ABCDEF << (64 * k % 320) | k for k in range(12)]


class Crc(unittest.TestCase):
    def test_check_value(self):
        self.assertEqual(frames.crc8(b"123456789"), 0xF4)
        self.assertEqual(schoolbook.crc8(b"123456789"), 0xF4)

    def test_headers(self):
        self.assertEqual(frames.header(frames.JOB, 0x0000), 0xA1000023)
        self.assertEqual(frames.header(frames.REG_WRITE, 0x1234), 0xA212346F)
        self.assertEqual(frames.header(frames.REG_READ, 0xFFFF), 0xA3FFFFD1)
        self.assertEqual(frames.header(frames.RESULT, 0xBEEF), 0xA8BEEF03)
        self.assertEqual(frames.header(frames.LINK_RESTART, 0x0001), 0xAC0001B5)
        self.assertEqual(frames.header(frames.LINK_ACK, 0x0002), 0xA5000286)
        self.assertEqual(frames.header(frames.LINK_ACK, 0x007F), 0xA5007FF2)
        for tag in (0, 1, 0x7FFF, 0x8000, 0xFFFF):
            for kind in frames.PAYLOAD:
                upper = 0xA << 20 | kind << 16 | tag
                self.assertEqual(frames.header(kind, tag), upper << 8 | schoolbook.crc8(upper.to_bytes(3, "big")))

    def test_header_check(self):
        self.assertEqual(frames.check_header(0xA8BEEF03, frames.DEVICE_TO_HOST), (frames.RESULT, 0xBEEF))
        self.assertIsNone(frames.check_header(0xA8BEEF03, frames.HOST_TO_DEVICE))
        self.assertIsNone(frames.check_header(0xA1000022))
        self.assertIsNone(frames.check_header(0x51000023))
        self.assertEqual(frames.check_header(0xA5000286), (frames.LINK_ACK, 2))
        self.assertIsNone(frames.check_header(0xA5000286, frames.DEVICE_TO_HOST))
        upper = 0xA60042
        self.assertIsNone(frames.check_header(upper << 8 | schoolbook.crc8(upper.to_bytes(3, "big"))))
        self.assertIsNone(frames.check_header(0))


class Lengths(unittest.TestCase):
    def test_payloads(self):
        self.assertEqual(frames.HOST_TO_DEVICE, {0x1: 144, 0x2: 2, 0x3: 1, 0x4: 2, 0x5: 0})
        self.assertEqual(frames.DEVICE_TO_HOST, {0x8: 146, 0x9: 2, 0xA: 257, 0xB: 1, 0xC: 1})

    def test_job_and_result(self):
        job = frames.job_frame(0x0042, LIMBS)
        self.assertEqual(len(job), 145)
        self.assertEqual(job[0], frames.header(frames.JOB, 0x0042))
        self.assertEqual(job[1], 0x89ABCDEF)
        self.assertEqual(job[2], 0x01234567)
        self.assertEqual(job[3:13], [0] * 10)
        self.assertEqual(job[13], 1)
        self.assertEqual(job[133:145], [(LIMBS[11] >> (32 * k)) & 0xFFFFFFFF for k in range(12)])
        self.assertEqual(frames.words_limbs(job[1:]), LIMBS)
        result = frames.result_frame(0x0042, 0x1101, 174, LIMBS)
        self.assertEqual(len(result), 147)
        self.assertEqual(result[:3], [frames.header(frames.RESULT, 0x0042), 0x1101, 174])
        self.assertEqual(result[3:], job[1:])
        with self.assertRaises(ValueError):
            frames.limb_words([1 << 384])

    def test_register_frames(self):
        self.assertEqual(frames.reg_write_frame(7, 0x818, 1), [frames.header(frames.REG_WRITE, 7), 0x818, 1])
        self.assertEqual(frames.reg_read_frame(7, 0x004), [frames.header(frames.REG_READ, 7), 0x004])
        self.assertEqual(frames.reg_data_frame(7, 0x004, 5, error=True), [frames.header(frames.REG_DATA, 7),
                                                                          0x80000004, 5])

    def test_restart_word(self):
        self.assertEqual(frames.restart_word(frames.RESTART_POWER_ON, 1), 0x00000101)
        self.assertEqual(frames.restart_word(frames.RESTART_CLOCK_LOSS, 3, 0x0201), 0x02018302)
        self.assertEqual(frames.restart_word(frames.ERROR_STRAY_ACK, 129, 0xBEEF), 0xBEEF8103)
        self.assertEqual(frames.restart_word(frames.ERROR_BAD_HEADER, 127, 0x0000), 0x0000FF01)
        self.assertEqual(frames.split_restart_word(0x02018302), (2, 3, 0x0201))
        self.assertEqual(frames.split_restart_word(0x00000101), (1, 1, None))
        self.assertEqual(frames.split_restart_word(0x0000FF01), (1, 127, 0))
        self.assertEqual(frames.error_frame(frames.ERROR_NO_TRACE, 5, 7, tag=9),
                         [frames.header(frames.ERROR, 9), 0x00078502])
        self.assertEqual(frames.link_restart_frame(frames.RESTART_BRIDGE_RESET, 4),
                         [frames.header(frames.LINK_RESTART, 0), 0x00000403])
        self.assertEqual(frames.link_ack_frame(130), [0xA5000286])
        for kind in (frames.ERROR, frames.LINK_RESTART):
            self.assertEqual(frames.DEVICE_TO_HOST[kind], len(frames.link_restart_frame(1, 1)) - 1)
        self.assertEqual(frames.HOST_TO_DEVICE[frames.LINK_ACK], len(frames.link_ack_frame(1)) - 1)

    def test_beats(self):
        beats = frames.job_beats(0xBEEF, LIMBS)
        self.assertEqual(len(beats), 73)
        self.assertEqual(beats[0], 0xBEEF)
        self.assertEqual(beats[1], 0x0123456789ABCDEF)
        self.assertEqual(beats[7], 1)
        beats = frames.result_beats(0xBEEF, 0x1101, 174, LIMBS)
        self.assertEqual(beats[0], 0x000000AE1101BEEF)
        self.assertEqual(len(beats), 73)


class Parser(unittest.TestCase):
    def test_idles_and_frames(self):
        stream = [0, 0] + frames.reg_read_frame(1, 0x008) + [0] + frames.job_frame(2, LIMBS)
        items, state = frames.parse(stream)
        self.assertEqual(state, "synchronized")
        self.assertEqual([(f.type, f.tag, f.position) for f in items], [(frames.REG_READ, 1, 2), (frames.JOB, 2, 5)])

    def test_resynchronization(self):
        good = frames.reg_read_frame(3, 0x000)
        stream = (good + [0x12345678] + [0] * 159 + frames.link_ack_frame(2) + good
                  + [0] * 160 + frames.link_ack_frame(2) + good)
        items, state = frames.parse(stream)
        self.assertEqual(state, "synchronized")
        self.assertEqual(len(items), 3)
        self.assertEqual(items[0].position, 0)
        self.assertEqual(items[1], ("error", 2, frames.ERROR_BAD_HEADER))
        self.assertEqual(items[2].position, 2 + 1 + 159 + 1 + 2 + 160 + 1)
        items, state = frames.parse(good + [0xA6004200] + [0] * 100)
        self.assertEqual(state, "resynchronizing")

    def test_wrong_ways_out(self):
        good = frames.reg_read_frame(3, 0x000)
        run = [0] * 160
        for tail in ([frames.link_ack_frame(1)[0]],
                     [frames.link_ack_frame(2)[0] ^ 1],
                     good + frames.link_ack_frame(2),
                     [1] + [0] * 159 + frames.link_ack_frame(2),
                     frames.job_frame(4, LIMBS)[:1] + frames.link_ack_frame(2)):
            items, state = frames.parse([0xA6004200] + run + tail + good, number=1)
            self.assertEqual(state, "resynchronizing", tail[:2])
            self.assertEqual(items, [("error", 0, frames.ERROR_BAD_HEADER)])
        items, state = frames.parse([0xA6004200] + [0] * 300 + frames.link_ack_frame(2) + good)
        self.assertEqual(state, "synchronized")
        self.assertEqual(items[-1].position, 1 + 300 + 1)

    def test_stray_ack_and_wrap(self):
        good = frames.reg_read_frame(3, 0x000)
        items, state = frames.parse(good + frames.link_ack_frame(1) + [0] * 160 + frames.link_ack_frame(2) + good)
        self.assertEqual(items[1], ("error", 2, frames.ERROR_STRAY_ACK))
        self.assertEqual((len(items), state), (3, "synchronized"))
        items, state = frames.parse([1] + [0] * 160 + frames.link_ack_frame(128) + good, number=127)
        self.assertEqual((len(items), state), (2, "synchronized"))
        items, state = frames.parse([0] * 160 + frames.link_ack_frame(5) + good, number=5, synchronized=False)
        self.assertEqual((len(items), state), (1, "synchronized"))

    def test_short_job_eats_next_header(self):
        job = frames.job_frame(4, LIMBS)
        stream = job[:-1] + frames.job_frame(5, LIMBS) + [0] * 160
        items, _ = frames.parse(stream)
        self.assertEqual(items[0].tag, 4)
        self.assertEqual(items[0].payload[-1], frames.header(frames.JOB, 5))
        self.assertEqual(items[1], ("error", 145, frames.ERROR_BAD_HEADER))
        self.assertEqual(len(items), 2)


if __name__ == "__main__":
    unittest.main()
