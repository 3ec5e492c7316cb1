#!/bin/sh
# usage: tools/ooc_timing.sh TOP FREQ_MHZ OUTDIR FILE...   (SEED=N picks the nextpnr seed, default 1;
#        CLOCKS="NAME=MHZ ..." gives those clock ports their own targets; HIERARCHY=keep maps each
#        module alone and flattens afterwards, as the image flow does; FLOORPLAN=SCRIPT is run
#        before placement)
set -eu

if [ $# -lt 4 ]; then
  echo "usage: $0 TOP FREQ_MHZ OUTDIR FILE..." >&2
  exit 2
fi
top=$1
freq=$2
out=$3
shift 3
seed=${SEED:-1}

root=$(cd "$(dirname "$0")/.." && pwd)
package="$root/rtl/core/fexp_pkg.sv"
# the cell interfaces, for wrappers that instantiate ECP5 primitives
cells="$root/rtl/fpga/ecp5_cells.sv"
sources=""
for file in "$@"; do
  [ -f "$file" ] || { echo "ooc_timing: missing source $file" >&2; exit 1; }
  case $(basename "$file") in
    fexp_pkg.sv|ecp5_cells.sv) ;;
    *) sources="$sources $file" ;;
  esac
done

mkdir -p "$out"
rm -f "$out/$top.json" "$out/report.json" "$out/nextpnr.log" "$out/clocks.py"

# SYNTHESIS as in the image flow, so that the FPGA wrappers take their primitives; OUT_OF_CONTEXT turns
# the pin registers into fabric flip-flops, since a run without I/O sites cannot place I/O logic, and a
# pad's tristate becomes logic. read_slang inlines every module unless told to keep them.
read="read_slang -D SYNTHESIS -D OUT_OF_CONTEXT"
map="synth_ecp5 -top $top -nowidelut -json $out/$top.json"
if [ "${HIERARCHY:-}" = keep ]; then
  read="$read --keep-hierarchy --top $top"
  map="synth_ecp5 -top $top -nowidelut -noflatten; flatten; opt_clean; write_json $out/$top.json"
fi
yosys -q -l "$out/yosys.log" -p "$read $package $cells $sources
  hierarchy -top $top; proc; tribuf -formal
  $map" || {
  echo "ooc_timing: synthesis failed, see $out/yosys.log" >&2
  exit 1
}

clocks=""
if [ -n "${CLOCKS:-}" ]; then
  for clock in $CLOCKS; do
    echo "ctx.addClock(\"${clock%%=*}\", ${clock#*=})" >> "$out/clocks.py"
  done
  clocks="--pre-pack $out/clocks.py"
fi

floorplan=""
if [ -n "${FLOORPLAN:-}" ]; then
  [ -f "$FLOORPLAN" ] || { echo "ooc_timing: missing floorplan $FLOORPLAN" >&2; exit 1; }
  floorplan="--pre-place $FLOORPLAN"
fi

pnr=0
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --freq "$freq" --placer static \
  --json "$out/$top.json" --report "$out/report.json" --seed "$seed" $clocks $floorplan \
  --log "$out/nextpnr.log" --quiet || pnr=$?

python3 - "$out" "$top" "$freq" "$seed" "$pnr" "${CLOCKS:-}" <<'EOF'
import json
import os
import re
import sys

out, top, freq, seed, pnr = sys.argv[1], sys.argv[2], float(sys.argv[3]), sys.argv[4], int(sys.argv[5])
named = [item.split("=")[0] for item in sys.argv[6].split()]
failed = pnr != 0

log = open(os.path.join(out, "nextpnr.log")).read() if os.path.exists(os.path.join(out, "nextpnr.log")) else ""
logged = re.findall(r"Max frequency for clock +'([^']+)': ([0-9.]+) MHz", log)

path = os.path.join(out, "report.json")
if os.path.exists(path):
    report = json.load(open(path))
    used = report["utilization"]
    print(f"{top} seed {seed} at {freq:g} MHz")
    for cell, name in (("TRELLIS_COMB", "LUT4"), ("TRELLIS_FF", "TRELLIS_FF"),
                       ("MULT18X18D", "MULT18X18D"), ("DP16KD", "DP16KD")):
        entry = used.get(cell, {"used": 0, "available": 0})
        print(f"  {name:<11} {entry['used']:>6} / {entry['available']}")
    clocks = report.get("fmax", {})
    if not clocks:
        print("ooc_timing: no clock in the report", file=sys.stderr)
        failed = True
    for clock, figures in clocks.items():
        achieved, target = figures["achieved"], figures["constraint"]
        verdict = "met" if achieved >= target else "MISSED"
        print(f"  Fmax {clock}: {achieved:.2f} MHz of {target:g} ({verdict})")
        failed |= achieved < target
    timed = set()
    for entry in report.get("critical_paths", []):
        if entry["from"] != entry["to"]:
            continue
        timed.add(entry["to"].split()[-1])
        steps = entry["path"]
        total = sum(step["delay"] for step in steps)
        routing = sum(step["delay"] for step in steps if step["type"] == "routing")
        levels = sum(step["type"] == "logic" for step in steps)
        start, end = steps[0]["from"], steps[-1]["to"]
        net = next((step["net"] for step in reversed(steps) if "net" in step), "")
        print(f"  worst path {entry['to'].split()[-1]}: {total:.2f} ns, {routing:.2f} ns routing, "
              f"{levels} logic steps, {start['cell']}.{start['port']} to {end['cell']}.{end['port']} ({net})")
    for clock in clocks:
        if clock not in timed:
            print(f"ooc_timing: no critical path of clock {clock} in the report", file=sys.stderr)
            failed = True
    for clock in named:
        if clock not in clocks:
            print(f"ooc_timing: clock {clock} is not in the report", file=sys.stderr)
            failed = True
else:
    print(f"ooc_timing: no report from nextpnr (exit {pnr}), see {out}/nextpnr.log", file=sys.stderr)
    for clock, achieved in logged[-1:]:
        print(f"  last logged Fmax {clock}: {achieved} MHz")
    failed = True

sys.exit(1 if failed else 0)
EOF
