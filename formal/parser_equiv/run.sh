#!/bin/sh
# usage: run.sh OUTDIR [PARSER [CRC]]
# proves the parser, with its strobes formed per port and the header crc as parities, equal to
# the parser and bit-serial crc of 6dcd2c7, from reset, by k-induction; PARSER and CRC select
# other files to compare
set -eu
out=$1
parser=${2:-rtl/fpga/frame_parser.sv}
crc=${3:-rtl/fpga/header_crc.sv}
mkdir -p "$out"
command -v sby > /dev/null || { echo "parser-equiv: sby is not installed" >&2; exit 1; }
git show 6dcd2c7:rtl/fpga/frame_parser.sv |
  sed -e 's/^module frame_parser /module frame_parser_old /' -e 's/^  header_crc check/  header_crc_old check/' \
  > "$out/frame_parser_old.sv"
git show 6dcd2c7:rtl/fpga/header_crc.sv | sed 's/^module header_crc /module header_crc_old /' \
  > "$out/header_crc_old.sv"
grep -q "^module frame_parser_old " "$out/frame_parser_old.sv"
grep -q "^  header_crc_old check" "$out/frame_parser_old.sv"
grep -q "^module header_crc_old " "$out/header_crc_old.sv"
cp "$parser" "$out/frame_parser.sv"
cp "$crc" "$out/header_crc.sv"
cp formal/parser_equiv/parser_miter.sv "$out/"

cat > "$out/equiv.sby" <<SBY
[options]
mode prove
depth 4

[engines]
smtbmc yices

[script]
read_slang frame_parser_old.sv header_crc_old.sv frame_parser.sv header_crc.sv parser_miter.sv --top parser_miter
prep -top parser_miter

[files]
frame_parser_old.sv
header_crc_old.sv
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
