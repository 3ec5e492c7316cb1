#!/bin/sh
# engine alone in the FPGA build: EBR per memory, no gated clock, resource figures
set -eu
cd "$(dirname "$0")/../.."
build=${ENGINE_BUILD:-build/engine}/synth
mkdir -p "$build"

cat > "$build/blackboxes.sv" <<'SV'
(* blackbox *) module mul_array (input logic clk, rst_n, start, input logic [383:0] a, b, output logic finish,
                                 output logic [381:0] final_sum, output logic [22:0][1:0] final_carry);
endmodule
(* blackbox *) module add_lane (input logic clk, rst_n, start, input logic [3:0] op, input logic [383:0] a, b,
                                input logic flag_in, output logic done, output logic [383:0] result,
                                output logic flag_out);
endmodule
(* blackbox *) module inverter (input logic clk, input logic [3:0] ce, input logic rst_n, start,
                                input logic [383:0] a, output logic done,
                                output logic [383:0] result, output logic [11:0] result_parity,
                                output logic zero);
endmodule
SV

sources="rtl/core/fexp_pkg.sv rtl/core/fexp_engine.sv rtl/core/fexp_sequencer.sv rtl/core/fexp_store.sv"
sources="$sources rtl/core/fexp_operand.sv rtl/core/fexp_writeback.sv rtl/core/mul_resolve.sv"
sources="$sources rtl/core/parity_gen.sv rtl/core/parity_check.sv"
sources="$sources rtl/fpga/wrappers/sram_1r1w.sv"
sources="$sources rtl/fpga/wrappers/rom_512x396.sv rtl/fpga/wrappers/clk_gate.sv $build/blackboxes.sv"

# the inverter's clock pin must sit on the core clock net
yosys -q -l "$build/engine.log" -p "
  read_slang --top fexp_engine -G ROM_INIT=\"$(pwd)/rtl/core/rom_init.hex\" $sources
  synth_ecp5 -nowidelut -top fexp_engine
  tee -q -o $build/engine.stat stat
  tee -q -o $build/ebr.txt select -list t:DP16KD
  select -assert-count 1 t:inverter %x:+[clk] w:clk %i
  select -assert-count 1 t:inverter %x:+[clk] w:* %i
"

python3 - "$build" <<'PY'
import re
import sys

build = sys.argv[1]
counts = {}
for line in open(f"{build}/ebr.txt"):
    line = line.strip()
    if not line:
        continue
    match = re.search(r"(u_bank_[ab]|u_uprog|u_rom)", line)
    context = re.search(r"g_context\[(\d)\]", line)
    key = (context.group(1) if context else "-") + " " + (match.group(1) if match else line)
    counts[key] = counts.get(key, 0) + 1
want = {f"{c} u_bank_{b}": 11 for c in "012" for b in "ab"}
want.update({"- u_uprog": 16, "- u_rom": 11})
bad = 0
for key in sorted(set(want) | set(counts)):
    ok = counts.get(key) == want.get(key)
    bad += not ok
    print(f"{key:14} {counts.get(key, 0):3} DP16KD {'ok' if ok else 'WRONG, want %s' % want.get(key)}")
cells = {}
for line in open(f"{build}/engine.stat"):
    fields = line.split()
    if len(fields) == 2 and fields[0].isdigit():
        cells[fields[1]] = int(fields[0])
for name in ("LUT4", "TRELLIS_FF", "CCU2C", "DP16KD", "MULT18X18D"):
    print(f"{name:14} {cells.get(name, 0)}")
if "LUT4" not in cells:
    print("synth_check: no LUT4 figure in the statistics")
    bad += 1
sys.exit(1 if bad else 0)
PY
echo "synth_check: passed"
