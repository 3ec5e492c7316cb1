#!/bin/sh
# usage: pnr.sh OUTDIR SEED [ROUTER] (after synth.sh OUTDIR); FLOORPLAN=0 leaves out the floorplan,
# and PNR_LIMIT minutes (100) end a seed as failed
set -eu
out=$1
seed=$2
router=${3:-router1}
run="$out/seed$seed"
floorplan="--pre-place fpga/flow/floorplan.py"
if [ "${FLOORPLAN:-1}" = 0 ]; then floorplan=""; fi
mkdir -p "$run"

# router2 looks for a path only within each net's box plus a margin, 3 tiles by default; the
# full EBR and DSP rows need wider detours, without which router2 keeps trading the same wires
python3 fpga/flow/settings.py "$out/top.json" "$run/input.json" router2/bbMargin/x=8 router2/bbMargin/y=8

# the report step reads hold from the log of this nextpnr release and the crossings from the
# per-endpoint arrival times of the detailed report
nextpnr-ecp5 --version > "$run/nextpnr-version.txt" 2>&1
# a seed whose router stops converging would otherwise hold the run for hours; the seeds that
# finished took 72 to 76 minutes beside a release run
limit=${PNR_LIMIT:-100}
status=0
timeout -k 60 "${limit}m" nextpnr-ecp5 --85k --package CABGA554 --speed 7 \
  --json "$run/input.json" --lpf fpga/pins.lpf --lpf fpga/timing.lpf \
  --placer static --router "$router" --seed "$seed" $floorplan \
  --textcfg "$run/top.config" --report "$run/report.json" --detailed-timing-report \
  --write "$run/routed.json" --log "$run/pnr.log" || status=$?
if [ "$status" -eq 124 ]; then
  echo "pnr: seed $seed stopped after $limit min"
  echo "timing: not met (seed stopped after $limit min)"
  exit 1
fi

python3 tools/report_figures.py "$run/report.json" --log "$run/pnr.log" \
  --tool-version "$run/nextpnr-version.txt" --crossings fpga/crossings.toml > "$run/figures.txt" 2>&1 || status=1
cat "$run/figures.txt"
python3 tools/placement_png.py "$run/routed.json" "$run/placement.png" || status=1
if [ "$status" -eq 0 ]; then
  ecppack --compress "$run/top.config" "$run/top.bit"
fi
exit "$status"
