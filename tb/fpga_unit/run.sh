#!/bin/sh
# unit tests of the prototype's bridge logic; RTL_DIR selects a scratch copy of rtl/fpga
set -u
cd "$(dirname "$0")/../.."
rtl=${RTL_DIR:-rtl/fpga}
out=${OUT_DIR:-build/fpga/unit}
mkdir -p $out
status=0

run() {
  name=$1; shift
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O1 --Mdir $out/$name \
       --top-module "$@" > $out/$name.build.log 2>&1; then
    echo "$name: BUILD FAILED (see $out/$name.build.log)"; status=1; return
  fi
  if timeout 600 $out/$name/V$1 > $out/$name.log 2>&1 && grep -q "^PASS" $out/$name.log; then
    echo "$name: $(grep -h '^PASS' $out/$name.log | head -1)"
  else
    echo "$name: FAIL"; grep -h "FAIL\|Error\|error" $out/$name.log | head -5; status=1
  fi
}

# the crc testbench reads its vectors from build/fpga/unit
mkdir -p build/fpga/unit
python3 tb/fpga_unit/crc_vectors.py build/fpga/unit/crc_vectors.txt || status=1
run crc tb_crc tb/fpga_unit/tb_crc.sv $rtl/header_crc.sv
# nanosecond units with picosecond precision, so the clocks drift in steps of 0.1 ns
run fifo tb_frame_fifo --timescale 1ns/1ps tb/fpga_unit/tb_frame_fifo.sv $rtl/frame_fifo.sv $rtl/sync_bit.sv \
    $rtl/gray_sync.sv
run fifo_replay tb_frame_fifo --timescale 1ns/1ps -DREPLAY_MODE tb/fpga_unit/tb_frame_fifo.sv \
    $rtl/frame_fifo.sv $rtl/sync_bit.sv $rtl/gray_sync.sv
run parser tb_frame_parser tb/fpga_unit/tb_frame_parser.sv $rtl/frame_parser.sv $rtl/header_crc.sv
top_rtl=$(ls $rtl/*.sv | grep -v pll_core.sv)
run top tb_top_smoke tb/fpga_unit/tb_top_smoke.sv tb/fpga_unit/pll_core_model.sv \
    tb/fpga_unit/fexp_subsystem_stub.sv $top_rtl

# the same top level with the subsystem itself, where it builds
core="rtl/core/fexp_pkg.sv $(ls rtl/core/*.sv | grep -v fexp_pkg.sv)"
run top_subsystem tb_top_smoke -DREAL_SUBSYSTEM tb/fpga_unit/tb_top_smoke.sv \
    tb/fpga_unit/pll_core_model.sv $core rtl/fpga/wrappers/*.sv $top_rtl

# four-state run with Icarus: no unknown output pin after reset
if iverilog -g2012 -o $out/xcheck.vvp -s tb_top_xcheck tb/fpga_unit/tb_top_xcheck.sv \
     tb/fpga_unit/pll_core_model.sv tb/fpga_unit/fexp_subsystem_stub.sv $top_rtl \
     > $out/xcheck.build.log 2>&1 &&
   timeout 600 vvp -n $out/xcheck.vvp > $out/xcheck.log 2>&1 && grep -q "^PASS" $out/xcheck.log; then
  echo "xcheck: $(grep '^PASS' $out/xcheck.log)"
else
  echo "xcheck: FAIL"; grep -h "FAIL\|error" $out/xcheck.build.log $out/xcheck.log | head -5; status=1
fi

exit $status
