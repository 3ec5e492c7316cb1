#!/bin/sh
# usage: run.sh [RTL_FILE]   (RTL_FILE replaces rtl/core/inverter.sv, for planted-bug runs)
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
here="$root/tb/unit/inverter"
rtl=${1:-$root/rtl/core/inverter.sv}
out=${INV_TB_BUILD:-$root/build/addinv/inv_tb}
seed=${INV_TB_SEED:-1}
mkdir -p "$out"

python3 "$here/vectors.py" "$out/vectors.txt" --count "${INV_TB_COUNT:-120}" --seed "$seed"

rm -rf "$out/obj"
verilator --cc --exe --build -j 4 -Wall -Wno-UNUSEDPARAM --top-module inverter \
  -Mdir "$out/obj" -CFLAGS "-O2 -std=c++17" \
  "$root/rtl/core/fexp_pkg.sv" "$rtl" "$root/rtl/core/parity_gen.sv" "$here/inverter_tb.cpp" >"$out/build.log" 2>&1 || {
  cat "$out/build.log"
  echo "inverter: FAIL (build)"
  exit 1
}

# the enable drops only while idle, as the engine drives it, then also in flight
"$out/obj/Vinverter" "$out/vectors.txt" idle "$seed"
"$out/obj/Vinverter" "$out/vectors.txt" gated "$seed"
