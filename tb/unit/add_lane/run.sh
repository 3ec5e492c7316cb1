#!/bin/sh
# usage: run.sh [RTL_FILE]   (RTL_FILE replaces rtl/core/add_lane.sv, for planted-bug runs)
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
here="$root/tb/unit/add_lane"
rtl=${1:-$root/rtl/core/add_lane.sv}
out=${ADD_TB_BUILD:-$root/build/addinv/add_tb}
mkdir -p "$out"

python3 "$here/vectors.py" "$out/vectors.txt" --count "${ADD_TB_COUNT:-4000}" --seed "${ADD_TB_SEED:-1}"

rm -rf "$out/obj"
verilator --cc --exe --build -j 4 -Wall -Wno-UNUSEDPARAM --top-module add_lane \
  -Mdir "$out/obj" -CFLAGS "-O2 -std=c++17" \
  "$root/rtl/core/fexp_pkg.sv" "$rtl" "$here/add_lane_tb.cpp" >"$out/build.log" 2>&1 || {
  cat "$out/build.log"
  echo "add_lane: FAIL (build)"
  exit 1
}

"$out/obj/Vadd_lane" "$out/vectors.txt" "${ADD_TB_SEED:-1}"
