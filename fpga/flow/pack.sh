#!/bin/sh
# usage: pack.sh OUTDIR (after synth.sh OUTDIR)
set -eu
out=$1
nextpnr-ecp5 --85k --package CABGA554 --speed 7 \
  --json "$out/top.json" --lpf fpga/pins.lpf --lpf fpga/timing.lpf \
  --pack-only --log "$out/pack.log" --report "$out/pack-report.json"
python3 tools/report_figures.py "$out/pack-report.json" --pack
