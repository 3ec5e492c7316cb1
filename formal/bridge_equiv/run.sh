#!/bin/sh
# usage: run.sh OUTDIR [BUILDER [RECORD]]
# proves the builder, with its word selects found for both outcomes of tx_taken, equal to the
# builder of d3d045f, and the tag record, with its removal compared a cycle early, equal to the
# record of ff65922 with the kept closure of record_closure.diff, from reset, by k-induction;
# BUILDER and RECORD select other files to compare
set -eu
out=$1
builder=${2:-rtl/fpga/frame_builder.sv}
record=${3:-rtl/fpga/tag_record.sv}
mkdir -p "$out"
command -v sby > /dev/null || { echo "bridge-equiv: sby is not installed" >&2; exit 1; }
git show d3d045f:rtl/fpga/frame_builder.sv | sed 's/^module frame_builder /module frame_builder_old /' \
  > "$out/frame_builder_old.sv"
command -v patch > /dev/null || { echo "bridge-equiv: patch is not installed" >&2; exit 1; }
git show ff65922:rtl/fpga/tag_record.sv | sed 's/^module tag_record /module tag_record_old /' \
  > "$out/tag_record_old.sv"
patch -s "$out/tag_record_old.sv" formal/bridge_equiv/record_closure.diff
grep -q "closure_seen <=" "$out/tag_record_old.sv"
grep -q "^module frame_builder_old " "$out/frame_builder_old.sv"
grep -q "^module tag_record_old " "$out/tag_record_old.sv"
cp "$builder" "$out/frame_builder.sv"
cp "$record" "$out/tag_record.sv"
cp rtl/fpga/header_crc.sv rtl/fpga/sync_bit.sv formal/bridge_equiv/builder_miter.sv \
  formal/bridge_equiv/record_miter.sv "$out/"

proof() {
  name=$1 top=$2 depth=$3 engine=$4
  shift 4
  cat > "$out/$name.sby" <<SBY
[options]
mode prove
depth $depth

[engines]
$engine

[script]
read_slang $* --top $top
prep -top $top

[files]
$(printf '%s\n' "$@")
SBY
  status=0
  (cd "$out" && rm -rf "$name" && timeout 600 sby -f "$name.sby" > "$name.log" 2>&1) || status=$?
  if [ "$status" -eq 0 ] && grep -q "DONE (PASS" "$out/$name.log"; then
    echo "bridge-equiv: $name proved ($engine, depth $depth)"
    return 0
  fi
  grep -h "failed assertion\|DONE\|ERROR" "$out/$name.log" | head -3
  echo "bridge-equiv: $name not proved (exit $status)" >&2
  return 1
}

failed=0
proof builder builder_miter 4 "smtbmc yices" header_crc.sv frame_builder_old.sv frame_builder.sv builder_miter.sv ||
  failed=1
# the record's tag compares are slow for Yices and for abc pdr (neither decided in five minutes),
# while z3 proves them in seconds
proof record record_miter 2 "smtbmc z3" sync_bit.sv tag_record_old.sv tag_record.sv record_miter.sv || failed=1
exit $failed
