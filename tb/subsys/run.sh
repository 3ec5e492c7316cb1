#!/bin/bash
set -u
cd "$(dirname "$0")/../.."
root=$(pwd)
build=${BUILD:-$root/build/subsys}
seed=${SEED:-1}
rtl=${RTL:-$root/rtl/core}
mkdir -p "$build"

status=0
for tool in verilator yosys; do
  command -v $tool >/dev/null || { echo "missing tool: $tool"; exit 2; }
done

sources="$rtl/fexp_pkg.sv $rtl/parity_gen.sv $rtl/parity_check.sv $rtl/fexp_intake.sv $rtl/fexp_readout.sv $rtl/fexp_regs.sv"
flavours=${FLAVOURS:-asic fpga}
if [ "${SIM_ONLY:-0}" != 1 ]; then

# lint, the package's constants for other units aside
for module in fexp_intake fexp_readout fexp_regs; do
  verilator --lint-only -Wall $sources --top-module $module > "$build/lint_$module.log" 2>&1
  rc=$?
  package=$(grep -c '^%Warning-UNUSEDPARAM: [^:]*fexp_pkg.sv:' "$build/lint_$module.log")
  remaining=$(grep '^%' "$build/lint_$module.log" | grep -v '^%Error: Exiting due to' \
              | grep -v '^%Warning-UNUSEDPARAM: [^:]*fexp_pkg.sv:' || true)
  if [ -n "$remaining" ] || { [ $rc -ne 0 ] && [ "$package" -eq 0 ]; }; then
    echo "lint $module: FAIL"; echo "$remaining"; tail -5 "$build/lint_$module.log"; status=1
  else
    echo "lint $module: clean"
  fi
done

# yosys read of each unit
for module in fexp_intake fexp_readout fexp_regs; do
  if yosys -q -p "read_slang $sources --top $module; hierarchy -check -top $module; proc; check -assert; select -assert-none t:\$dlatch t:\$adlatch t:\$dlatchsr" \
       > "$build/yosys_$module.log" 2>&1; then
    echo "yosys read_slang $module: ok, no latch"
  else
    echo "yosys read_slang $module: FAIL"; tail -20 "$build/yosys_$module.log"; status=1
  fi
done

fi

# simulation, one build per divider flavour
for flavour in $flavours; do
  divider=$root/tb/subsys/stub_clk_div2_$flavour.sv
  case $flavour in
    asic) real=$root/rtl/asic/clk_div2.sv ;;
    fpga) real=$root/rtl/fpga/wrappers/clk_div2.sv ;;
  esac
  if [ "${STUB_DIVIDER:-0}" != 1 ] && [ -f "$real" ]; then divider=$real; fi
  out=$build/sim_$flavour
  rm -rf "$out"
  coverage=
  [ "${COVERAGE:-0}" = 1 ] && coverage=--coverage-line
  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -O2 $coverage --top-module tb_subsys \
        -CFLAGS -O1 --build-jobs ${BUILD_JOBS:-3} --Mdir "$out" -o tb_subsys \
        $sources $rtl/fexp_subsystem.sv "$divider" tb/subsys/stub_engine.sv tb/subsys/tb_subsys.sv \
        > "$build/build_$flavour.log" 2>&1; then
    echo "sim $flavour: build FAIL"; tail -30 "$build/build_$flavour.log"; status=1; continue
  fi
  (cd "$out" && ./tb_subsys +seed=$seed) > "$build/sim_$flavour.log" 2>&1
  rc=$?
  if [ -n "$coverage" ]; then
    rm -rf "$out/annotated"
    verilator_coverage --annotate-all --annotate "$out/annotated" --annotate-min 1 "$out/coverage.dat" > /dev/null 2>&1 \
      || { echo "coverage $flavour: annotation FAIL"; status=1; }
    for unit in fexp_intake fexp_readout fexp_regs fexp_subsystem; do
      file=$out/annotated/$unit.sv
      [ -f "$file" ] || { echo "coverage $flavour $unit: no annotation"; status=1; continue; }
      echo "coverage $flavour $unit: $(grep -cE '^[ %~][0-9]{6}' "$file") lines, $(grep -cE '^%[0-9]{6}' "$file") not reached"
    done
  fi
  if [ $rc -eq 0 ] && grep -q '^TEST PASSED' "$build/sim_$flavour.log" && ! grep -q '^FAIL' "$build/sim_$flavour.log"; then
    echo "sim $flavour ($(basename $divider), seed $seed): PASS, $(grep 'results checked' "$build/sim_$flavour.log")"
  else
    echo "sim $flavour ($(basename $divider), seed $seed): FAIL (exit $rc)"
    grep -m 20 'FAIL\|Error\|error' "$build/sim_$flavour.log"
    status=1
  fi
done

exit $status
