import random
import unittest

from fexp import asm, issue, trace

# context 1, job start record at cycle 1, issues of pc 0, 1, 2, end record at 178
JOB_RECORDS = [(1, 0x50001234), (4, 0x10000000), (163, 0x10010000), (175, 0x10020000), (178, 0x90001234)]


def issue_record(context, pc):
    return context << 28 | pc << 16


class Encoder(unittest.TestCase):
    def test_job(self):
        self.assertEqual(trace.encode(JOB_RECORDS), [
            0xC000, 1, 0, 0, 0xD400, 0x1234,
            0x9000, 3,
            0x209F,
            0x200C,
            0xC000, 178, 0, 0, 0xD500, 0x1234,
        ])

    def test_delta_overflow(self):
        records = [(4, issue_record(0, 7)), (70004, issue_record(0, 8)), (79004, issue_record(0, 9)),
                   (79010, issue_record(0, 20))]
        self.assertEqual(trace.encode(records), [
            0x8007, 4,
            0xC000, 0x1174, 0x0001, 0x0000, 0x0000,
            0x8009, 9000,
            0x8014, 6,
        ])

    def test_long_timestamp(self):
        cycle = 0x123456789AB
        self.assertEqual(trace.encode([(cycle, issue_record(2, 1))]),
                         [0xC000, 0x89AB, 0x4567, 0x0123, 0xA001, 0])

    def test_drop(self):
        records = [(10, issue_record(0, 0)), (13, issue_record(0, 1)), (16, issue_record(0, 2)),
                   (17, issue_record(1, 5)), (19, issue_record(0, 3)), (20, issue_record(1, 6))]
        self.assertEqual(trace.encode(records, dropped={1}), [
            0x8000, 10,
            0xE000, 1, 0,
            0xC000, 16, 0, 0,
            0x8002, 0,
            0x9005, 1,
            0x0002,
            0x2001,
        ])

    def test_long_form_after_drop_per_context(self):
        records = [(10, issue_record(0, 0)), (11, issue_record(1, 0)), (13, issue_record(0, 1)),
                   (14, issue_record(1, 1)), (16, issue_record(0, 2)), (17, issue_record(1, 2))]
        self.assertEqual(trace.encode(records, dropped={2, 3}), [
            0x8000, 10,
            0x9000, 1,
            0xE000, 2, 0,
            0xC000, 16, 0, 0,
            0x8002, 0,
            0x9002, 1,
        ])

    def test_short_delta_limit(self):
        records = [(4, issue_record(0, 7)), (8195, issue_record(0, 8)), (16387, issue_record(0, 9))]
        self.assertEqual(trace.encode(records), [0x8007, 4, 0x1FFF, 0x8009, 8192])

    def test_long_form_in_other_context_after_a_drop(self):
        records = [(10, issue_record(0, 0)), (11, issue_record(1, 0)), (13, issue_record(1, 1)),
                   (14, issue_record(0, 1)), (16, issue_record(1, 2))]
        self.assertEqual(trace.encode(records, dropped={2}), [
            0x8000, 10,
            0x9000, 1,
            0xE000, 1, 0,
            0xC000, 14, 0, 0,
            0x8001, 0,
            0x9002, 2,
        ])

    def test_words(self):
        self.assertEqual(trace.to_words([0x1111, 0x2222, 0x3333]), [0x22221111, 0xF0003333])
        self.assertEqual(trace.from_words([0x22221111]), [0x1111, 0x2222])


class Decoder(unittest.TestCase):
    def test_job(self):
        decoded = trace.decode(trace.encode(JOB_RECORDS))
        self.assertEqual(decoded.issues, [(4, 1, 0), (163, 1, 1), (175, 1, 2)])
        self.assertEqual(decoded.events, [(1, 1, "start", 0x1234), (178, 1, "end", 0x1234)])
        self.assertEqual(decoded.gaps, [])

    def test_wide_short_delta(self):
        records = [(4, issue_record(0, 7)), (8195, issue_record(0, 8)), (16387, issue_record(0, 9))]
        decoded = trace.decode([0x8007, 4, 0x1FFF, 0x8009, 8192])
        self.assertEqual(decoded.issues, [(4, 0, 7), (8195, 0, 8), (16387, 0, 9)])
        self.assertEqual(trace.decode(trace.encode(records)).issues, decoded.issues)

    def test_words_round_trip(self):
        halfwords = trace.encode(JOB_RECORDS)
        decoded = trace.decode(trace.from_words(trace.to_words(halfwords)))
        self.assertEqual(decoded.issues, [(4, 1, 0), (163, 1, 1), (175, 1, 2)])

    def test_short_record_without_address(self):
        with self.assertRaises(trace.DecodeError):
            trace.decode([0x0003])
        with self.assertRaises(trace.DecodeError):
            trace.decode([0xC000, 1])

    def test_three_contexts_with_drops(self):
        image = asm.assemble("""
            .image id=1 limit=0xFFFFFFFF name=t
                LOOP 0, 40
            top: MUL r20, r0, r1 | ADD r21, r22, r2
                ADD r22, r21, r3
                DJNZ 0, top
                END
        """)
        sched = issue.schedule(image)
        log, records = issue.records(issue.back_to_back(sched, 2))
        decoded = trace.decode(trace.encode(records))
        self.assertEqual(decoded.issues, log)
        self.assertEqual(trace.compare(decoded, log), [])

        rng = random.Random(5)
        dropped = set(rng.sample(range(len(records)), 40))
        decoded = trace.decode(trace.encode(records, dropped=dropped))
        kept = [(cycle, record >> 28 & 3, record >> 16 & 0xFFF) for index, (cycle, record) in enumerate(records)
                if index not in dropped and record >> 30 == 0]
        self.assertEqual(decoded.issues, kept)
        self.assertEqual(decoded.dropped, 40)
        self.assertEqual(trace.compare(decoded, log), [])
        decoded.issues[3] = (decoded.issues[3][0] + 3,) + decoded.issues[3][1:]
        self.assertNotEqual(trace.compare(decoded, log), [])


if __name__ == "__main__":
    unittest.main()
