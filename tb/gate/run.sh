#!/bin/sh
# usage: tb/gate/run.sh
# environment: GATE_DIR (default build/relcheck/gate), NETLIST (reuse a netlist written by tb/gate/synth.sh),
# CASE (case file whose first job is sent, default tests/cases/ci_fp12mul.json), TB_ARGS (plusargs),
# CXX_OPT (default -O0), PLANT (testbench fault, as in tb/top/run.sh), REUSE_BUILD (1: keep the last
# simulation build when there is one)
set -u
cd "$(dirname "$0")/../.."
out=${GATE_DIR:-build/relcheck/gate}
cells=/usr/local/share/yosys/ecp5
mkdir -p "$out"

for file in "$cells/common_sim.vh" "$cells/ccu2c_sim.vh"; do
  test -f "$file" || { echo "gate: $file is missing"; exit 1; }
done

# netlist
netlist=${NETLIST:-}
if [ -z "$netlist" ]; then
  tb/gate/synth.sh "$out" || { echo "gate: synthesis failed, see $out/synth.log"; exit 1; }
  netlist=$out/netlist.v
fi
test -s "$netlist" || { echo "gate: no netlist at $netlist"; exit 1; }

# one job of one image: the first job of the case file
case_file=${CASE:-tests/cases/ci_fp12mul.json}
mkdir -p "$out/cases"
python3 - "$case_file" "$out/cases/gate_smoke.json" <<'PY' || { echo "gate: cannot reduce $case_file"; exit 1; }
import json, sys
case = json.load(open(sys.argv[1]))
case["jobs"] = case["jobs"][:1]
json.dump(case, open(sys.argv[2], "w"), indent=1)
PY
if ! PYTHONPATH=model python3 -m fexp.ucode --out "$out/ucode" >"$out/vectors.log" 2>&1 ||
    ! PYTHONPATH=model python3 -m fexp.cli vectors --cases "$out/cases/gate_smoke.json" --out "$out/smoke.vec" \
    --image-dir "$out/ucode" >>"$out/vectors.log" 2>&1; then
  echo "gate: vector generation failed, see $out/vectors.log"
  exit 1
fi

# the testbench without its probes, because the flattened netlist keeps no hierarchy
start=$(date +%s)
cxx_opt=${CXX_OPT:--O0}
if [ "${REUSE_BUILD:-0}" = 1 ] && [ -x "$out/sim/tb_gate" ]; then
  echo "gate: reusing $out/sim/tb_gate"
elif ! verilator --binary --timing --timescale 1ns/1fs -O2 -j 3 -MAKEFLAGS "OPT_FAST=$cxx_opt OPT_SLOW=-O0" \
    -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-MULTIDRIVEN -Wno-SPECIFYIGN -Wno-MODDUP \
    --top-module tb_top -Mdir "$out/sim" -o tb_gate -I"$cells" \
    tb/gate/ecp5_models.v "$cells/common_sim.vh" "$cells/ccu2c_sim.vh" tb/top/pll_core.sv \
    "$netlist" tb/sdram/sdram_model.sv tb/top/tb_top.sv >"$out/build.log" 2>&1; then
  echo "gate: build failed after $(( $(date +%s) - start )) s, see $out/build.log"
  grep -m 10 "%Error" "$out/build.log"
  exit 1
else
  echo "gate: build $(( $(date +%s) - start )) s"
fi

start=$(date +%s)
timeout 7200 "$out/sim/tb_gate" +scenario=jobs +vec="$out/smoke.vec" +plant="${PLANT:-0}" ${TB_ARGS:-} >"$out/smoke.log" 2>&1
verdict=$(grep "^SCENARIO" "$out/smoke.log" || echo "SCENARIO jobs FAIL (no verdict, see $out/smoke.log)")
echo "gate: $verdict, $(( $(date +%s) - start )) s"
grep -E "ERROR|FATAL" "$out/smoke.log" | head -10
case $verdict in "SCENARIO jobs PASS"*) exit 0 ;; *) exit 1 ;; esac
