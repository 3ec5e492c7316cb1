#!/bin/sh
# usage: run.sh OUTDIR [SEQUENCER]
# proves the sequencer (or SEQUENCER) equal to the sequencer of d3d045f from reset by k-induction,
# with the read port of the microprogram store as an input shared by both and the parity inputs tied
# to no error and no injection, then runs the same file in Icarus in lockstep with the reference
set -eu
out=$1
sequencer=${2:-rtl/core/fexp_sequencer.sv}
reference=formal/seq_equiv/fexp_sequencer_ref.sv
mkdir -p "$out"
for tool in sby yosys iverilog vvp; do
  command -v $tool > /dev/null || { echo "seq-equiv: $tool is not installed" >&2; exit 1; }
done
grep -q "^module fexp_sequencer_ref$" $reference
cp $reference formal/seq_equiv/seq_miter.sv formal/seq_equiv/seq_lockstep.sv rtl/core/fexp_pkg.sv \
  rtl/core/parity_check.sv rtl/asic/sram_1r1w.sv "$out/"
cp "$sequencer" "$out/fexp_sequencer.sv"

# The proof cuts both stores loose and compares only their read address, so the store instance
# must be the same text in both files.
sed -n '/^  sram_1r1w /,/^  );/p' $reference > "$out/store_ref.txt"
sed -n '/^  sram_1r1w /,/^  );/p' "$sequencer" > "$out/store_new.txt"
if [ ! -s "$out/store_ref.txt" ] || ! cmp -s "$out/store_ref.txt" "$out/store_new.txt"; then
  echo "seq-equiv: the microprogram store instance differs from the reference's" >&2
  exit 1
fi

# Yices is used only while no sum or comparison in the cone reaches 64 bits, which the script asserts
engine="smtbmc yices"
cat > "$out/equiv.sby" <<SBY
[options]
mode prove
depth 2

[engines]
$engine

[script]
read_slang --blackboxed-module sram_1r1w fexp_pkg.sv fexp_sequencer_ref.sv fexp_sequencer.sv parity_check.sv sram_1r1w.sv seq_miter.sv --top seq_miter
prep -top seq_miter
select -assert-count 2 t:sram_1r1w
delete seq_miter/ref_seq.u_uprog seq_miter/new_seq.u_uprog
select -assert-none t:sram_1r1w
cd seq_miter
connect -set ref_seq.uprog_data store_data
connect -set new_seq.uprog_data store_data
cd ..
check -assert
select -assert-none t:\$add t:\$sub t:\$mul t:\$alu t:\$macc %u %u %u %u r:Y_WIDTH>=64 %i
select -assert-none t:\$lt t:\$le t:\$gt t:\$ge %u %u %u r:A_WIDTH>=64 %i

[files]
fexp_pkg.sv
fexp_sequencer_ref.sv
fexp_sequencer.sv
parity_check.sv
sram_1r1w.sv
seq_miter.sv
SBY

start=$(date +%s)
status=0
(cd "$out" && timeout 1200 sby -f equiv.sby > sby.log 2>&1) || status=$?
seconds=$(( $(date +%s) - start ))
if [ "$status" -ne 0 ] || ! grep -q "DONE (PASS" "$out/sby.log" ||
    ! grep -q "successful proof by k-induction" "$out/sby.log"; then
  grep -h "failed assertion\|Assert failed\|DONE\|ERROR" "$out/sby.log" | head -5
  echo "seq-equiv: not proved on $engine (exit $status, $seconds s)" >&2
  exit 1
fi
echo "seq-equiv: proved by k-induction on $engine, $seconds s"

# lockstep in Icarus, the reference written back by Yosys as plain Verilog
start=$(date +%s)
if ! (cd "$out" && yosys -q -l reference.log -p "
    read_slang --top fexp_sequencer_ref --blackboxed-module sram_1r1w fexp_pkg.sv fexp_sequencer_ref.sv sram_1r1w.sv
    hierarchy -top fexp_sequencer_ref
    proc
    bmuxmap
    demuxmap
    bwmuxmap
    opt_clean
    setparam -unset ADDR_BITS fexp_sequencer_ref/u_uprog
    write_verilog -noattr reference.v" > /dev/null 2>&1); then
  echo "seq-equiv: Yosys could not write the reference, see $out/reference.log" >&2
  exit 1
fi
if ! (cd "$out" && iverilog -g2012 -o lockstep.vvp -s seq_lockstep fexp_pkg.sv seq_lockstep.sv reference.v \
    fexp_sequencer.sv parity_check.sv sram_1r1w.sv > iverilog.log 2>&1); then
  grep -E "error|sorry" "$out/iverilog.log" | sort -u | head -10
  echo "seq-equiv: Icarus cannot build the lockstep run" >&2
  exit 1
fi
# a constant select in an always_comb only widens the sensitivity, any other report fails
others=$(grep -E "sorry|error" "$out/iverilog.log" | grep -v "sorry: constant selects in always_\* processes" || true)
if [ -n "$others" ]; then
  echo "$others" | sort -u | head -10
  echo "seq-equiv: Icarus reported limitations" >&2
  exit 1
fi
status=0
(cd "$out" && timeout 900 vvp -n lockstep.vvp +cycles=30000 > lockstep.log 2>&1) || status=$?
seconds=$(( $(date +%s) - start ))
grep -v "\$finish called" "$out/lockstep.log" | head -8
if [ "$status" -ne 0 ] || ! grep -q "^PASS" "$out/lockstep.log"; then
  echo "seq-equiv: Icarus lockstep failed (exit $status, $seconds s)" >&2
  exit 1
fi
echo "seq-equiv: Icarus lockstep passed, $seconds s"
