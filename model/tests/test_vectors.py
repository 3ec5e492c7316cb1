import json
import os
import tempfile
import unittest

from fexp import asm, vectors

P = 0x1A0111EA397FE69A4B1BA7B6434BACD764774B84F38512BF6730D2A0F6B0F6241EABFFFEB153FFFFB9FEFFFFFFFFAAAB


def limb_line(kind, limbs):
    return kind + "".join(f" {limb:096x}" for limb in limbs)


class VectorFile(unittest.TestCase):
    def test_lines(self):
        image = asm.assemble(".image id=0x5A limit=0x1234 name=tiny\nMUL r20, r0, r1\nADD r21, r20, r2\nEND\n")
        with tempfile.TemporaryDirectory() as folder:
            hex_path = os.path.join(folder, "tiny.hex")
            image.write(hex_path)
            cases = os.path.join(folder, "cases.json")
            jobs = [{"tag": 1, "limbs": ["1"] + ["0"] * 11, "note": "one"},
                    {"tag": "00ff", "limbs": [f"{P:x}"] + ["0"] * 11, "note": "limb 0 is p"},
                    {"tag": 2, "limbs": ["0"] * 12, "note": "zero"}]
            with open(cases, "w") as handle:
                json.dump({"image": "tiny", "jobs": jobs}, handle)
            lines = vectors.vector_lines(cases, image_dirs=[folder])
        one = [1] + [0] * 11
        self.assertEqual(lines, [
            f"image {hex_path} 5a 00001234 3",
            "job 0001 5a01 174",
            limb_line("in", one),
            limb_line("out", one),
            "job 00ff 5a10 0",
            limb_line("in", [P] + [0] * 11),
            limb_line("out", [0] * 12),
            "job 0002 5a20 0",
            limb_line("in", [0] * 12),
            limb_line("out", [0] * 12),
        ])


if __name__ == "__main__":
    unittest.main()
