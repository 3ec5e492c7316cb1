#!/bin/sh
# usage: tb/xcheck/run.sh
# environment: XCHECK_DIR (default build/relcheck/xcheck), RTL_OVERRIDE (folder of design files that
# replace those of the same name), TB_ARGS (plusargs, for example +link_ack=1 for a parser that waits
# for LINK_ACK after LINK_RESTART)
set -u
cd "$(dirname "$0")/../.."
out=${XCHECK_DIR:-build/relcheck/xcheck}
mkdir -p "$out"
start=$(date +%s)

pick() {
  for file in "$@"; do
    if [ -n "${RTL_OVERRIDE:-}" ] && [ -f "$RTL_OVERRIDE/$(basename "$file")" ]; then
      echo "using $RTL_OVERRIDE/$(basename "$file")" >&2
      file=$RTL_OVERRIDE/$(basename "$file")
    fi
    printf '%s ' "$file"
  done
}

package=$(pick rtl/core/fexp_pkg.sv)
sequencer=$(pick rtl/core/fexp_sequencer.sv)
wrappers=$(pick rtl/fpga/wrappers/*.sv)
core=$(pick $(ls rtl/core/*.sv | grep -v -e fexp_pkg.sv -e fexp_sequencer.sv))
top=$(pick $(ls rtl/fpga/*.sv | grep -v pll_core.sv))

# Icarus 13 takes a variable index only as the last select of a packed variable, never before a
# member or a further index. The sequencer's context record is a packed struct of packed arrays
# indexed by loop variables on almost every line, so it is elaborated by read_slang and written
# back as plain Verilog. Every other file is simulated as written. The microprogram store stays
# a black box, so it is the wrapper's own RTL.
if ! yosys -q -l "$out/sequencer.log" -p "
    read_slang --top fexp_sequencer --blackboxed-module sram_1r1w $package $sequencer $wrappers
    hierarchy -top fexp_sequencer
    proc
    bmuxmap
    demuxmap
    bwmuxmap
    opt_clean
    setparam -unset ADDR_BITS fexp_sequencer/u_uprog
    write_verilog -noattr $out/sequencer_yosys.v" >/dev/null 2>&1; then
  echo "xcheck: FAIL, conversion of the sequencer failed, see $out/sequencer.log"
  exit 1
fi

if ! iverilog -g2012 -o "$out/xcheck.vvp" -s tb_xcheck tb/xcheck/tb_xcheck.sv tb/top/pll_core.sv \
    $package "$out/sequencer_yosys.v" $core $wrappers $top >"$out/build.log" 2>&1; then
  echo "xcheck: FAIL, Icarus cannot build the design:"
  grep -E "error|sorry" "$out/build.log" | sort -u | head -20
  exit 1
fi

# A constant select in an always_comb only widens the sensitivity to the whole variable, which
# costs time and cannot hide an unknown value. Any other limitation Icarus reports fails the check.
widened=$(grep -c "sorry: constant selects in always_\* processes" "$out/build.log")
others=$(grep -E "sorry|error" "$out/build.log" | grep -v "sorry: constant selects in always_\* processes")
if [ -n "$others" ]; then
  echo "xcheck: FAIL, Icarus reported limitations:"
  echo "$others" | sort -u | head -20
  exit 1
fi
echo "xcheck: built, $widened constant selects with widened sensitivity"

timeout 3600 vvp -n "$out/xcheck.vvp" ${TB_ARGS:-} >"$out/xcheck.log" 2>&1
verdict=$(grep -E "^(PASS|FAIL)" "$out/xcheck.log" | tail -1)
echo "xcheck: ${verdict:-FAIL (no verdict, see $out/xcheck.log)}, $(( $(date +%s) - start )) s"
grep -E "FAIL unknown|device frames|released" "$out/xcheck.log" | head -12
case $verdict in PASS*) ;; *) exit 1 ;; esac
