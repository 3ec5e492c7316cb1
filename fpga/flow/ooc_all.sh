#!/bin/sh
# usage: ooc_all.sh OUTDIR [GROUP]   (GROUP datapath, sdram or bridge, all by default)
# the datapath units and the trace encoder alone at 67 MHz on two seeds, the SDRAM controller with
# the trace store at 133 MHz on four, and the bridge domain at 133 MHz on four seeds with the far
# sides of its buffers a third over their own clocks, all runs side by side
set -eu
out=$1
group=${2:-all}
mkdir -p "$out"
rm -f "$out"/*.rc
runs=""

wrappers="rtl/fpga/wrappers/sram_1r1w.sv rtl/fpga/wrappers/rom_512x396.sv rtl/fpga/wrappers/clk_gate.sv
  rtl/fpga/wrappers/mul17x17_reg.sv"

if [ "$group" = all ] || [ "$group" = datapath ]; then
  for unit in mul_array mul_resolve add_lane inverter fexp_sequencer fexp_operand trace_encoder; do
    case $unit in
      trace_encoder) sources="rtl/fpga/trace_encoder.sv rtl/fpga/sync_bit.sv" ;;
      *) sources="rtl/core/fexp_pkg.sv rtl/core/$unit.sv rtl/core/parity_gen.sv rtl/core/parity_check.sv $wrappers" ;;
    esac
    for seed in 1 2; do
      (status=0
       SEED=$seed sh tools/ooc_timing.sh $unit 67 "$out/$unit-$seed" $sources > "$out/$unit-$seed.txt" 2>&1 ||
         status=$?
       echo $status > "$out/$unit-$seed.rc") &
      runs="$runs $unit-$seed"
    done
  done
fi

store="rtl/fpga/trace_store.sv rtl/fpga/sdram_ctrl.sv rtl/fpga/sync_bit.sv rtl/fpga/io_out_reg.sv
  rtl/fpga/io_bidir_reg.sv rtl/fpga/io_ddr_out.sv"

if [ "$group" = all ] || [ "$group" = sdram ]; then
  for seed in 1 2 3 4; do
    (status=0
     SEED=$seed sh tools/ooc_timing.sh trace_store 133 "$out/trace_store-$seed" $store \
       > "$out/trace_store-$seed.txt" 2>&1 || status=$?
     echo $status > "$out/trace_store-$seed.rc") &
    runs="$runs trace_store-$seed"
  done
fi

# the bridge side as wired in the top; the oscillator, core, register and sdram clocks are the far sides
bridge="rtl/fpga/sync_bit.sv rtl/fpga/reset_sync.sv rtl/fpga/gray_sync.sv rtl/fpga/header_crc.sv
  rtl/fpga/io_in_reg.sv rtl/fpga/io_out_reg.sv rtl/fpga/io_bidir_reg.sv rtl/fpga/bridge_clock_monitor.sv
  rtl/fpga/bridge_pins.sv rtl/fpga/frame_parser.sv rtl/fpga/frame_builder.sv rtl/fpga/frame_fifo.sv
  rtl/fpga/tag_record.sv rtl/fpga/proto_regs.sv rtl/fpga/request_record.sv rtl/fpga/trace_reader.sv
  fpga/flow/bridge_ooc.sv"

if [ "$group" = all ] || [ "$group" = bridge ]; then
  for seed in 1 2 3 4; do
    (status=0
     CLOCKS="usb_clk=133.33 clk_osc=33.33 clk_core=66.67 reg_clk=66.67 clk_sdram=133.33" \
       HIERARCHY=keep SEED=$seed sh tools/ooc_timing.sh bridge_ooc 133.33 "$out/bridge-$seed" $bridge \
       > "$out/bridge-$seed.txt" 2>&1 || status=$?
     echo $status > "$out/bridge-$seed.rc") &
    runs="$runs bridge-$seed"
  done
fi

if [ -z "$runs" ]; then
  echo "ooc_all: unknown group $group" >&2
  exit 2
fi
wait

status=0
for run in $runs; do
  result=$(grep "Fmax" "$out/$run.txt" | tr -s " " || true)
  [ -n "$result" ] || result="no result"
  echo "$run: $result" | tr "\n" " "
  echo
  [ "$(cat "$out/$run.rc" 2>/dev/null)" = 0 ] || status=1
done
exit $status
