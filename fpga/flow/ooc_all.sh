#!/bin/sh
# usage: ooc_all.sh OUTDIR
# every datapath unit and the trace encoder alone at 67 MHz on two seeds, all runs side by side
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
wait

status=0
for unit in $units; do
  for seed in 1 2; do
    result=$(grep "Fmax" "$out/$unit-$seed.txt" || echo "no result")
    echo "$unit seed $seed: $result"
    echo "$result" | grep -q "(met)" || status=1
  done
done
exit $status
