#!/bin/sh
# usage: run.sh [STORE_FILE]   (STORE_FILE replaces rtl/core/fexp_store.sv, for planted-bug runs)
# environment: STORE_TB_BUILD (build folder)
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
here="$root/tb/unit/store"
rtl=${1:-$root/rtl/core/fexp_store.sv}
out=${STORE_TB_BUILD:-$root/build/unit/store}
mkdir -p "$out"
status=0

for kind in asic fpga; do
  case $kind in
    asic) wrappers=$root/rtl/asic ;;
    fpga) wrappers=$root/rtl/fpga/wrappers ;;
  esac
  rm -rf "$out/$kind"
  if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module tb_store -Mdir "$out/$kind" \
      -o Vtb_store "$root/rtl/core/fexp_pkg.sv" "$rtl" "$root/rtl/core/parity_gen.sv" "$wrappers/sram_1r1w.sv" \
      "$here/tb_store.sv" \
      >"$out/$kind.build.log" 2>&1; then
    tail -20 "$out/$kind.build.log"
    echo "store $kind: FAIL (build)"
    status=1
    continue
  fi
  timeout 300 "$out/$kind/Vtb_store" >"$out/$kind.log" 2>&1
  verdict=$(grep -E "^(PASS|FAIL)" "$out/$kind.log" | tail -1)
  echo "store $kind: ${verdict:-FAIL (no verdict, see $out/$kind.log)}"
  grep "^FAIL " "$out/$kind.log" | head -5
  case $verdict in PASS*) ;; *) status=1 ;; esac
done

exit $status
