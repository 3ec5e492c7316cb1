#!/bin/sh
# usage: run.sh OUTDIR [PARSER]
# proves the parser's strobes rewritten per port equal to those of the shared take decision
# (the parser of 6dcd2c7), from reset, by k-induction; PARSER selects another file to compare
set -eu
out=$1
parser=${2:-rtl/fpga/frame_parser.sv}
mkdir -p "$out"
command -v sby > /dev/null || { echo "parser-equiv: sby is not installed" >&2; exit 1; }
git show 6dcd2c7:rtl/fpga/frame_parser.sv | sed 's/^module frame_parser /module frame_parser_old /' \
  > "$out/frame_parser_old.sv"
grep -q "^module frame_parser_old " "$out/frame_parser_old.sv"
cp "$parser" "$out/frame_parser.sv"
cp rtl/fpga/header_crc.sv formal/parser_equiv/parser_miter.sv "$out/"

cat > "$out/equiv.sby" <<SBY
[options]
mode prove
depth 4

[engines]
smtbmc yices

[script]
read_slang frame_parser_old.sv frame_parser.sv header_crc.sv parser_miter.sv --top parser_miter
prep -top parser_miter

[files]
frame_parser_old.sv
frame_parser.sv
header_crc.sv
parser_miter.sv
SBY

status=0
(cd "$out" && timeout 600 sby -f equiv.sby > sby.log 2>&1) || status=$?
if [ "$status" -eq 0 ] && grep -q "DONE (PASS" "$out/sby.log"; then
  echo "parser-equiv: proved"
  exit 0
fi
grep -h "failed assertion\|DONE" "$out/sby.log" | head -3
echo "parser-equiv: not proved (exit $status)" >&2
exit 1
