#!/bin/sh
# usage: tools/equiv_rtl.sh MODULE OLD_FILE NEW_FILE [OUT_DIR]
# proves a recoded core module equal to its previous version, cycle by cycle from any state that
# the two share, with the store banks as black boxes
set -u
cd "$(dirname "$0")/.."
module=$1
old=$2
new=$3
out=${4:-build/equiv}
mkdir -p "$out"

# Flip-flops are matched by name, so a recode that turns an unpacked array into a packed one must
# also keep its element order ([0:2] for [3]) in the copy given here, or the bits pair up wrongly.
yosys -q -l "$out/$module.log" -p "
  read_slang --top $module --blackboxed-module sram_1r1w rtl/core/fexp_pkg.sv $old rtl/fpga/wrappers/sram_1r1w.sv
  hierarchy -top $module
  proc
  memory
  opt_clean
  rename $module gold
  design -stash gold
  read_slang --top $module --blackboxed-module sram_1r1w rtl/core/fexp_pkg.sv $new rtl/fpga/wrappers/sram_1r1w.sv
  hierarchy -top $module
  proc
  memory
  opt_clean
  rename $module gate
  design -stash gate
  design -copy-from gold -as gold gold
  design -copy-from gate -as gate gate
  async2sync
  equiv_make gold gate equiv
  hierarchy -top equiv
  equiv_simple -seq 3
  equiv_induct -seq 3
  tee -o $out/$module.status equiv_status -assert
" >/dev/null 2>&1
status=$?
if [ $status -eq 0 ]; then
  echo "$module: equal ($(grep -o '[0-9]* \$equiv cells' "$out/$module.status" | head -1) proven)"
else
  echo "$module: NOT PROVEN, see $out/$module.log"
  grep -m3 "Unproven\|ERROR" "$out/$module.log"
fi
exit $status
