# usage: python3 model/tests/planted.py [scratch folder, default build/verif/plant]
import os
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
MODEL = os.path.join(HERE, "..", "fexp")

# (test class, model file, text, replacement)
PLANTS = [
    ("test_field.Constants", "field.py", "x = -0xD201000000010000", "x = -0xD201000000010001"),
    ("test_field.Tower", "field.py", "return Fp2(self.c0 - self.c1, self.c0 + self.c1)",
     "return Fp2(self.c0 + self.c1, self.c0 + self.c1)"),
    ("test_field.Frobenius", "field.py", "            if k % 2:\n                c = c.conjugate()\n", ""),
    ("test_field.Montgomery", "field.py", "pow(2, 762, p) % p", "pow(2, 761, p) % p"),
    ("test_field.Reference", "field.py", "FINAL_EXPONENT = (p**12 - 1) // r", "FINAL_EXPONENT = (p**12 - 1) // r + 1"),
    ("test_rom.RomMap", "rom.py", "pow(2, 411, p)", "pow(2, 410, p)"),
    ("test_rom.StoreLayout", "rom.py", "<< (33 * group)", "<< (33 * group + (group == 11))"),
    ("test_rom.RomHexFile", "rom.py", "values[ADDRESS[\"ONE_RAW\"]] = 1", "values[ADDRESS[\"ONE_RAW\"]] = 2"),
    ("test_isa.Encoding", "isa.py", "(self.counter << 52)", "(self.counter << 51)"),
    ("test_isa.WordRules", "isa.py", "    if sum(op.uses_flag() for op in ops) > 1:\n        raise IsaError(\"both operations use FLAG\")\n", ""),
    ("test_asm.Syntax", "asm.py", "return isa.base_operand(int(m.group(1)), parse_int(m.group(2) or \"0\"))",
     "return isa.base_operand(int(m.group(1)), parse_int(m.group(2) or \"0\") & 0x3F)"),
    ("test_asm.Errors", "asm.py", "raise AsmError(f\"{filename}:{number}: {error}\") from None\n        words.append",
     "raise AsmError(f\"{filename}:{number + 1}: {error}\") from None\n        words.append"),
    ("test_interp.AddClass", "interp.py", "return (value_a - value_b) % p, None, None",
     "return (value_b - value_a) % p, None, None"),
    ("test_interp.MulClass", "interp.py", "return field.mont_mul(inv, value_b), None, None",
     "return field.mont_mul(value_a, value_b), None, None"),
    ("test_interp.Control", "interp.py", "STACK_DEPTH = 4", "STACK_DEPTH = 5"),
    ("test_interp.RunJob", "interp.py", "    if not image_valid:\n        return NO_IMAGE\n    if not any(limbs):\n        return ZERO_ELEMENT\n",
     "    if not any(limbs):\n        return ZERO_ELEMENT\n    if not image_valid:\n        return NO_IMAGE\n"),
    ("test_issue.Hazards", "issue.py", "MUL_OCCUPANCY, MUL_WRITE = 52, 53", "MUL_OCCUPANCY, MUL_WRITE = 52, 54"),
    ("test_issue.Lanes", "issue.py", "MUL_OCCUPANCY, MUL_WRITE = 52, 53", "MUL_OCCUPANCY, MUL_WRITE = 51, 53"),
    ("test_issue.Control", "issue.py", "at = max(slot, last_write + 1, inv_free)", "at = max(slot, last_write, inv_free)"),
    ("test_issue.CycleLimit", "issue.py", "abort_slot = image.cycle_limit // 3", "abort_slot = (image.cycle_limit + 2) // 3"),
    ("test_issue.ThreeContexts", "issue.py", "end = job.start + 3 * (job.schedule.last_slot + 1)",
     "end = job.start + 3 * (job.schedule.last_slot + 2)"),
    ("test_trace.Encoder", "trace.py", "        if cycle - self.last_offered > IDLE_CYCLES:",
     "        if cycle - self.last_offered >= IDLE_CYCLES:"),
    ("test_trace.Decoder", "trace.py", "time += head & 0x1FFF", "time += head & 0xFFF"),
    ("test_trace.Ring", "trace.py", "first = (pointer // CHUNK_WORDS + 1) * CHUNK_WORDS",
     "first = (pointer // CHUNK_WORDS) * CHUNK_WORDS"),
    ("test_trace.Compare", "trace.py", "            position = min(len(records), position + entry.value)",
     "            position = min(len(records), position + entry.value - (entry.value > 1))"),
    ("test_trace.Commands", "cli.py", "memory[(address + offset) & 0xFFFFFF] = value",
     "memory[(address + offset + 1) & 0xFFFFFF] = value"),
    ("test_frames.Crc", "frames.py", "((crc << 1) ^ 0x07)", "((crc << 1) ^ 0x05)"),
    ("test_frames.Lengths", "frames.py", "DEVICE_TO_HOST = {RESULT: 146,", "DEVICE_TO_HOST = {RESULT: 145,"),
    ("test_frames.Parser", "frames.py", "RESYNC_IDLES = 160", "RESYNC_IDLES = 159"),
    ("test_vectors.VectorFile", "vectors.py", "{image.cycle_limit:08x}", "{image.cycle_limit:x}"),
    ("test_parity.Forwarding", "parity.py", "if entry.land == slot and entry.position >= group:",
     "if entry.land == slot and entry.position > group:"),
    ("test_parity.Abort", "parity.py", "ABORT_DELAY = 2", "ABORT_DELAY = 3"),
    ("test_parity.Events", "parity.py", "order = 2 * group + (port == \"b\")", "order = 2 * group + (port == \"a\")"),
    ("test_parity.Readout", "parity.py", "    if finished.error == OK:\n", "    if True:\n"),
    ("test_parity.DamagedWord", "parity.py", "0 if failing & 1 else 1", "1 if failing & 1 else 0"),
    ("test_parity.Injection", "parity.py", "(pc, i, issues[pc]) == (key.address, key.operation, key.occurrence)",
     "(pc, i, issues[pc]) == (key.address, key.operation, max(key.occurrence, 1))"),
]


def main():
    build = sys.argv[1] if len(sys.argv) > 1 else os.path.join("build", "verif", "plant")
    failures = 0
    for test, name, text, replacement in PLANTS:
        scratch = os.path.join(build, "fexp")
        shutil.rmtree(scratch, ignore_errors=True)
        shutil.copytree(MODEL, scratch, ignore=shutil.ignore_patterns("__pycache__"))
        path = os.path.join(scratch, name)
        with open(path) as handle:
            source = handle.read()
        if source.count(text) != 1:
            print(f"NOT PLANTED {test}: text not found once in {name}")
            failures += 1
            continue
        with open(path, "w") as handle:
            handle.write(source.replace(text, replacement))
        env = dict(os.environ, PYTHONPATH=os.pathsep.join([os.path.abspath(build), HERE]))
        run = subprocess.run([sys.executable, "-m", "unittest", test], cwd=HERE, env=env,
                             capture_output=True, text=True, timeout=600)
        caught = run.returncode != 0 and ("FAILED" in run.stderr)
        print(f"{'caught' if caught else 'MISSED'} {test}: {name}")
        failures += not caught
    print(f"{len(PLANTS) - failures} of {len(PLANTS)} planted bugs caught")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
