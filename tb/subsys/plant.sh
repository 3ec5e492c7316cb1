#!/bin/bash
set -u
cd "$(dirname "$0")/../.."
root=$(pwd)
work=$root/build/subsys/plant
rm -rf "$work"; mkdir -p "$work"

plants=(
  "range|fexp_intake.sv|(job_data < p_part)|(job_data <= p_part)"
  "precedence|fexp_intake.sv|if (range_bad_q)                   reject_error = ERR_LIMB_RANGE;|if (range_bad_q \&\& !load_mode)     reject_error = ERR_LIMB_RANGE;"
  "pass|fexp_readout.sv|assign scan_check = state_q == SCAN \&\& word_q != 4'd0;|assign scan_check = state_q == SCAN \&\& word_q != 4'd0 \&\& word_q != 4'd12;"
  "ready|fexp_readout.sv|HEADER: if (accept) begin|HEADER: if (res_valid) begin"
  "loadentry|fexp_regs.sv|all_idle = !intake_busy \&\& !intake_beat;|all_idle = !intake_busy;"
  "release|fexp_subsystem.sv|if (release_valid \&\& release_ctx == 2'(c))|if (release_valid \&\& 2'd0 == 2'(c))"
)

run_plant() {
  local name=$1 file=$2 old=$3 new=$4
  local copy=$work/$name
  mkdir -p "$copy/rtl"
  cp "$root"/rtl/core/*.sv "$copy/rtl/"
  python3 - "$copy/rtl/$file" "$old" "$new" <<'PY' || { echo "$name: plant did not apply"; return 2; }
import sys
path, old, new = sys.argv[1], sys.argv[2].replace('\\&', '&'), sys.argv[3].replace('\\&', '&')
text = open(path).read()
if text.count(old) != 1:
    sys.exit(1)
open(path, 'w').write(text.replace(old, new))
PY
  if RTL=$copy/rtl BUILD=$copy/build SIM_ONLY=1 FLAVOURS=asic BUILD_JOBS=1 STUB_DIVIDER=${STUB_DIVIDER:-0} \
       tb/subsys/run.sh > "$copy/run.log" 2>&1; then
    echo "$name: NOT CAUGHT"; return 1
  fi
  echo "$name: caught ($(grep -m1 '^FAIL' "$copy/build/sim_asic.log" 2>/dev/null || grep -m1 'FAIL' "$copy/run.log"))"
  return 0
}

status=0
pids=()
for entry in "${plants[@]}"; do
  IFS='|' read -r name file old new <<< "$entry"
  run_plant "$name" "$file" "$old" "$new" > "$work/$name.result" &
  pids+=($!)
  if [ ${#pids[@]} -ge 3 ]; then
    wait "${pids[0]}" || status=1
    pids=("${pids[@]:1}")
  fi
done
for pid in "${pids[@]}"; do wait "$pid" || status=1; done
cat "$work"/*.result
exit $status
