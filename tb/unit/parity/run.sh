#!/bin/sh
# usage: run.sh [RTL_DIR]   (parity_gen.sv and parity_check.sv from RTL_DIR instead of rtl/core, for planted-bug runs)
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
here="$root/tb/unit/parity"
rtl_dir=${1:-$root/rtl/core}
out=${PARITY_TB_BUILD:-$root/build/unit/parity}
mkdir -p "$out"

rm -rf "$out/obj"
if ! verilator --binary -j 2 -Wall -Wno-DECLFILENAME --timescale 1ns/1ps --top-module tb_parity \
    -Mdir "$out/obj" -o Vtb_parity "$rtl_dir/parity_gen.sv" "$rtl_dir/parity_check.sv" "$here/tb_parity.sv" >"$out/build.log" 2>&1; then
  tail -30 "$out/build.log"
  echo "parity: FAIL (build)"
  exit 1
fi

timeout 300 "$out/obj/Vtb_parity" +verilator+seed+"${PARITY_TB_SEED:-1}" >"$out/run.log" 2>&1
grep -E "^(FAIL|store|read-out|microprogram)" "$out/run.log" | head -14
verdict=$(grep -E "^(PASS|FAIL)" "$out/run.log" | tail -1)
echo "parity: ${verdict:-FAIL (no verdict, see $out/run.log)}"
case $verdict in PASS*) ;; *) exit 1 ;; esac
