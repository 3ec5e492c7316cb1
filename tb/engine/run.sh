#!/bin/sh
# engine testbench: short programs in one and three contexts against the model
set -eu
cd "$(dirname "$0")/../.."
root=$(pwd)
build=${ENGINE_BUILD:-build/engine}
mkdir -p "$build"

# ENGINE_RTL points at a scratch copy of the engine sources when a bug is planted
rtl=${ENGINE_RTL:-rtl/core}
rom=rtl/core/rom_init.hex
test -f "$rom" || { echo "engine: $rom is missing" >&2; exit 1; }
test -d build/ucode || { echo "engine: build/ucode is missing (make images)" >&2; exit 1; }

# real units where they exist, behavioural models otherwise
units=""
for unit in mul_array add_lane inverter; do
  if [ -f "rtl/core/$unit.sv" ] && [ -z "${ENGINE_MODELS:-}" ]; then
    units="$units rtl/core/$unit.sv"
    echo "engine: $unit from rtl/core"
  else
    units="$units tb/engine/models/$unit.sv"
    echo "engine: $unit behavioural model"
  fi
done

rm -rf "$build/cases"
# ENGINE_IMAGES=full runs just the full program, outside continuous integration
if [ -n "${ENGINE_IMAGES:-}" ]; then
  python3 tb/engine/import_ucode.py --ucode build/ucode --out "$build/cases" --only $ENGINE_IMAGES
else
  python3 tb/engine/programs.py --out "$build/cases" --seeds "${ENGINE_SEEDS:-8}"
  python3 tb/engine/import_ucode.py --ucode build/ucode --out "$build/cases"
fi

# every case with the ASIC models and with the FPGA wrappers, unless ENGINE_WRAPPERS names one
pass=0
fail=0
for kind in ${ENGINE_WRAPPERS:-asic fpga}; do
  case $kind in
    asic) wrappers=rtl/asic ;;
    fpga) wrappers=rtl/fpga/wrappers ;;
    *) echo "engine: unknown wrappers $kind" >&2; exit 1 ;;
  esac
  out="$build/$kind"
  mkdir -p "$out"
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 -O3 \
    --top-module tb_engine -DROM_INIT="\"$root/$rom\"" -Mdir "$out/obj" -o Vtb_engine \
    rtl/core/fexp_pkg.sv "$rtl/fexp_engine.sv" "$rtl/fexp_sequencer.sv" "$rtl/fexp_store.sv" \
    "$rtl/fexp_operand.sv" "$rtl/fexp_writeback.sv" "$rtl/mul_resolve.sv" rtl/core/parity_gen.sv \
    rtl/core/parity_check.sv "$wrappers/sram_1r1w.sv" \
    "$wrappers/rom_512x396.sv" "$wrappers/clk_gate.sv" "$wrappers/mul17x17_reg.sv" $units tb/engine/tb_engine.sv > "$out/verilate.log" 2>&1 \
    || { tail -30 "$out/verilate.log"; echo "engine: $kind build failed" >&2; exit 1; }

  for case in "$build"/cases/*/; do
    name=$(basename "$case")
    reset=""
    test -f "$case/prereset.txt" && reset="+prereset=$(cat "$case/prereset.txt")"
    printf '%s ' "$kind"
    if "$out/obj/Vtb_engine" +image="$case/image.hex" +jobs="$case/jobs.txt" +out="$out/$name.log" \
         +limit="$(cat "$case/limit.txt")" $reset > "$out/$name.sim" 2>&1 &&
       PYTHONPATH=model python3 tb/engine/compare.py --case "$case" --log "$out/$name.log" --rom "$rom"; then
      pass=$((pass + 1))
    else
      tail -3 "$out/$name.sim"
      fail=$((fail + 1))
    fi
  done
done

echo "engine: $pass passed, $fail failed"
test "$pass" -gt 0 && test "$fail" -eq 0
