#!/bin/sh
# usage: tools/report_check.sh OUTDIR
# tools/report_figures.py on small routed designs: it must pass a clean one and fail each fault
set -u
out=${1:-build/report_check}
mkdir -p "$out"
cases=tests/cases
failed=0

nextpnr-ecp5 --version > "$out/version.txt" 2>&1 || { echo "report_check: nextpnr-ecp5 does not run"; exit 1; }

synthesize() {
  yosys -q -l "$out/$1.synth.log" -p "
    read_slang $2 --keep-hierarchy --top report_check rtl/fpga/sync_bit.sv rtl/fpga/gray_sync.sv $cases/report_check.sv
    synth_ecp5 -top report_check -nowidelut -noflatten
    flatten
    opt_clean
    write_json $out/$1.json"
}

route() {
  name=$1
  netlist=$2
  shift 2
  # nextpnr exits non-zero on a hold violation, which the report step must find by itself
  nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json "$out/$netlist.json" --lpf $cases/report_check.lpf \
    --placer static --router router1 --seed 1 "$@" --report "$out/$name.report.json" \
    --detailed-timing-report --log "$out/$name.log" --quiet > /dev/null 2>&1
  test -s "$out/$name.report.json" || { echo "report_check: $name was not routed, see $out/$name.log"; failed=1; }
}

# the report step run on one case, expected to pass or to fail with a given message
expect() {
  verdict=$1
  message=$2
  name=$3
  shift 3
  python3 tools/report_figures.py "$@" > "$out/$name.figures" 2>&1
  status=$?
  if [ "$verdict" = pass ] && [ $status -eq 0 ] && grep -q "^timing: met" "$out/$name.figures"; then
    echo "report_check $name: passes as expected"
  elif [ "$verdict" = fail ] && [ $status -ne 0 ] && grep -q -- "$message" "$out/$name.figures"; then
    echo "report_check $name: fails as expected ($message)"
  else
    echo "report_check $name: WRONG, expected $verdict with '$message', exit $status:"
    tail -5 "$out/$name.figures"
    failed=1
  fi
}

synthesize clean "" || { echo "report_check: synthesis failed, see $out/clean.synth.log"; exit 1; }
synthesize late "-D LATE_CLOCK" || { echo "report_check: synthesis failed, see $out/late.synth.log"; exit 1; }
route clean clean
route late late --pre-place $cases/report_check_late.py
route far clean --pre-place $cases/report_check_far.py
[ $failed -eq 0 ] || exit 1

table=$cases/report_check.toml
version=$out/version.txt
expect pass "" clean "$out/clean.report.json" --log "$out/clean.log" --tool-version "$version" --crossings $table
expect fail "hold violation: 'posedge" hold "$out/late.report.json" --log "$out/late.log" --tool-version "$version"
expect fail "crossing 'count': sync_count.* ns over 4.00 ns" far "$out/far.report.json" --log "$out/far.log" --tool-version "$version" \
  --crossings $table

# faults in the evidence and in the table, on the clean run
sed '/Info: Routing complete./,$d' "$out/clean.log" > "$out/unrouted.log"
expect fail "no 'Routing complete.' line" unrouted "$out/clean.report.json" --log "$out/unrouted.log" \
  --tool-version "$version"
sed '/Critical path report for clock/d' "$out/clean.log" > "$out/no-paths.log"
expect fail "no critical path report after routing" no-paths "$out/clean.report.json" --log "$out/no-paths.log" \
  --tool-version "$version"
echo '"nextpnr-ecp5" -- Next Generation Place and Route (Version nextpnr-0.12)' > "$out/other-version.txt"
expect fail "holds for nextpnr-0.11.1 only" other-version "$out/clean.report.json" --log "$out/clean.log" \
  --tool-version "$out/other-version.txt"
expect fail "needs --log and --tool-version" no-log "$out/clean.report.json"
sed 's/sync_echo\./sync_absent./' $table > "$out/absent.toml"
expect fail "unlisted crossing into sync_echo" absent "$out/clean.report.json" --log "$out/clean.log" \
  --tool-version "$version" --crossings "$out/absent.toml"
printf '%s\n' '[[crossing]]' 'signal = "ghost"' 'from = "fast"' 'to = "slow"' 'method = "none"' \
  'bound = "receiving period"' 'paths = [{ cells = "sync_ghost.", from = "clk_fast", to = "clk_slow" }]' \
  | cat $table - > "$out/ghost.toml"
expect fail "no cell of sync_ghost. in the routed design" ghost "$out/clean.report.json" --log "$out/clean.log" \
  --tool-version "$version" --crossings "$out/ghost.toml"
sed 's/to = "clk_slow" }/to = "clk_fast" }/' $table > "$out/direction.toml"
expect fail "the table says clk_fast" direction "$out/clean.report.json" --log "$out/clean.log" \
  --tool-version "$version" --crossings "$out/direction.toml"
python3 - "$out/clean.report.json" "$out/no-detail.report.json" <<'PY'
import json, sys
report = json.load(open(sys.argv[1]))
del report["detailed_net_timings"]
json.dump(report, open(sys.argv[2], "w"))
PY
expect fail "no detailed_net_timings section" no-detail "$out/no-detail.report.json" --log "$out/clean.log" \
  --tool-version "$version" --crossings $table

[ $failed -eq 0 ] && echo "report_check: every case as expected"
exit $failed
