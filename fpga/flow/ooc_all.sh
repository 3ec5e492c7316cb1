#!/bin/sh
# usage: ooc_all.sh OUTDIR
# every datapath unit and the trace encoder alone at 67 MHz on two seeds, and the SDRAM controller
# with the trace store at 133 MHz on four, all runs side by side
set -eu
out=$1
mkdir -p "$out"
wrappers="rtl/fpga/wrappers/sram_1r1w.sv rtl/fpga/wrappers/rom_512x396.sv rtl/fpga/wrappers/clk_gate.sv
  rtl/fpga/wrappers/mul17x17_reg.sv"

units="mul_array mul_resolve add_lane inverter fexp_sequencer fexp_operand trace_encoder"

for unit in $units; do
  case $unit in
    trace_encoder) sources="rtl/fpga/trace_encoder.sv rtl/fpga/sync_bit.sv" ;;
    *) sources="rtl/core/fexp_pkg.sv rtl/core/$unit.sv $wrappers" ;;
  esac
  for seed in 1 2; do
    SEED=$seed sh tools/ooc_timing.sh $unit 67 "$out/$unit-$seed" $sources > "$out/$unit-$seed.txt" 2>&1 &
  done
done
store="rtl/fpga/trace_store.sv rtl/fpga/sdram_ctrl.sv rtl/fpga/sync_bit.sv rtl/fpga/io_out_reg.sv
  rtl/fpga/io_bidir_reg.sv rtl/fpga/io_ddr_out.sv"
for seed in 1 2 3 4; do
  SEED=$seed sh tools/ooc_timing.sh trace_store 133 "$out/trace_store-$seed" $store \
    > "$out/trace_store-$seed.txt" 2>&1 &
done
wait

status=0
for unit in $units; do
  for seed in 1 2; do
    result=$(grep "Fmax" "$out/$unit-$seed.txt" || echo "no result")
    echo "$unit seed $seed: $result"
    echo "$result" | grep -q "(met)" || status=1
  done
done
for seed in 1 2 3 4; do
  result=$(grep "Fmax" "$out/trace_store-$seed.txt" || echo "no result")
  echo "trace_store seed $seed: $result"
  echo "$result" | grep -q "(met)" || status=1
done
exit $status
