#!/bin/bash
# environment: SEQUENCER (a sequencer file in place of rtl/core/fexp_sequencer.sv), FLAVOURS (asic fpga),
# BUILD_JOBS (Verilator build jobs per flavour, default 2), BUILD (folder, default build/subsys/inject_timing)
set -u
cd "$(dirname "$0")/../.."
root=$(pwd)
build=${BUILD:-$root/build/subsys/inject_timing}
mkdir -p "$build"

for tool in verilator python3; do
  command -v $tool >/dev/null || { echo "inject timing: missing tool $tool"; exit 2; }
done

sequencer=${SEQUENCER:-rtl/core/fexp_sequencer.sv}
[ -f "$sequencer" ] || { echo "inject timing: $sequencer missing"; exit 2; }
core="rtl/core/fexp_pkg.sv $(ls rtl/core/*.sv | grep -v -e fexp_pkg.sv -e fexp_sequencer.sv | tr '\n' ' ') $sequencer"

# expectations from the model
rm -rf "$build/vectors"
if ! PYTHONPATH=model python3 tb/subsys/inject_timing.py --cases tests/cases/inject_timing/keys.json \
     --out "$build/vectors" > "$build/vectors.log" 2>&1; then
  echo "inject timing: vector generation FAIL"; cat "$build/vectors.log"; exit 1
fi

# one build and run per wrapper set, side by side
run_flavour() {
  local flavour=$1 wrappers
  case $flavour in
    asic) wrappers=rtl/asic ;;
    fpga) wrappers=rtl/fpga/wrappers ;;
    *) echo "unknown wrappers $flavour"; return 1 ;;
  esac
  rm -rf "$build/obj_$flavour" "$build/sim_$flavour.log"
  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -O2 \
        -CFLAGS -O1 --build-jobs "${BUILD_JOBS:-2}" --top-module tb_inject_timing \
        --Mdir "$build/obj_$flavour" -o tb_inject_timing \
        $core $wrappers/*.sv tb/subsys/tb_inject_timing.sv > "$build/build_$flavour.log" 2>&1; then
    echo "build FAIL, see $build/build_$flavour.log"; return 1
  fi
  # the ROM wrapper reads rtl/core/rom_init.hex from the checkout's root
  "$build/obj_$flavour/tb_inject_timing" +vectors="$build/vectors" > "$build/sim_$flavour.log" 2>&1
}

flavours=${FLAVOURS:-asic fpga}
for flavour in $flavours; do
  run_flavour $flavour > "$build/run_$flavour.log" 2>&1 &
  eval "pid_$flavour=$!"
done

status=0
for flavour in $flavours; do
  eval "wait \$pid_$flavour"
  rc=$?
  log=$build/sim_$flavour.log
  if [ $rc -eq 0 ] && grep -q '^TEST PASSED' "$log" 2>/dev/null && ! grep -q 'FAIL' "$log"; then
    echo "inject timing $flavour: PASS, $(grep -E '^[0-9]+ cases' "$log")"
  else
    echo "inject timing $flavour: FAIL (exit $rc)"
    cat "$build/run_$flavour.log"
    [ -f "$log" ] && { grep -E 'FAIL|cases' "$log" | head -40; }
    status=1
  fi
done
exit $status
