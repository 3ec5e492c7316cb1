# Sequencer read by Icarus as written

The four-state run passed the sequencer through Yosys because Icarus 13 could not read it. On
d3d045f, `iverilog -g2012` with the package and the wrappers stops at the named pattern of the
add-class write. With that pattern written as a concatenation (in a scratch copy) it stops at the
first loop over the in-flight writes:

    rtl/core/fexp_sequencer.sv:446: syntax error
    rtl/core/fexp_sequencer.sv:447: error: Malformed statement

    old_nopattern.sv:142: error: A reference to a net or variable (`age') is not allowed in a constant expression.
    old_nopattern.sv:142: assert: ../elab_expr.cc:2610: failed assertion rc

## What Icarus 13 accepts

Each construct was tried in a small module of its own (scratch files, not committed):

| Construct | Icarus 13 |
|---|---|
| `x.field[i]` with a variable `i`, read or write | error, the index must be constant |
| `v[i][j]` on a plain two-dimensional packed variable | error, the index must be constant |
| `a[i].field` on an unpacked array of packed records | crash in `elab_expr.cc` |
| unpacked record | not supported |
| named or positional assignment pattern for a packed record | syntax error, or taken as a packed array pattern |
| `x.field[1] = ...` where the field is an array of records | wrong bits written, the fields above are cleared |
| `x.field[2:1] = ...` where the field is an array of records | no effect |
| `x.field[2] = ...` where the field is an array of vectors | correct |
| `x.field[1][0].lane = ...`, or the whole field | correct |
| `v[i]` and `v[2:1]` on a plain packed variable, read or write | correct |

The two silent faults matter most, because a file that builds can still simulate wrongly.

## The recode

Every array field of the context record is copied to a plain variable before it is indexed by a
variable or written in part, and the whole field is written back. The in-flight add-class writes
are scanned through a one-dimensional copy (entry 2 × age + k), the two add-class entries of a word
are inserted by two statements with concatenations, and the read-group swap of the issue packet is
a choice between the two orders. The record types, the ring, the check register and every port keep
their names. Icarus now reads the file with 186 constant-select notices and nothing else:

    iverilog -g2012 -s fexp_sequencer rtl/core/fexp_pkg.sv rtl/core/fexp_sequencer.sv rtl/fpga/wrappers/*.sv

## Equivalence

`make seq-equiv` reads the reference (the sequencer of d3d045f, copied to
`formal/seq_equiv/fexp_sequencer_ref.sv`) and the recoded file with read_slang into one miter, removes
both microprogram stores and drives their read data from one miter input. After a reset in the first
cycle, all outputs, the store read address and all 11 registers are asserted equal. SymbiYosys
proves it by k-induction at depth 2 on smtbmc with Yices. The script asserts that no adder,
subtractor, multiplier or comparison in the design reaches 64 bits (the widest is the 34-bit cycle
count), so Yices is not used on a 64-bit sum.

    engine_0.basecase: ##   0:00:00  Status: passed
    engine_0.induction: ##   0:00:16  Temporal induction successful.
    summary: successful proof by k-induction.
    DONE (PASS, rc=0)

The same target then runs the recoded file as written and the reference as Yosys writes it back in
Icarus, in lockstep, for 30,000 cycles with random programs:

    30000 cycles, 6429 words issued, 203 jobs started, ends: 58 ok, 34 cycle limit, 29 illegal, 69 stack, 7 inversion of zero
    PASS: outputs equal in every cycle

`make seq-equiv` took 56 s (proof 17 to 23 s, lockstep 26 to 39 s over several runs). A longer
lockstep run of 200,000 cycles (1,618 jobs) also passed, in 2 min 38 s.

## Planted faults

Each change was made to a copy of the recoded file and given to `formal/seq_equiv/run.sh` as its
second argument. None is committed.

| Change | Result |
|---|---|
| hazard loop bound `2 * (ADD_WRITE - 1)` made `2 * (ADD_WRITE - 2)` | induction fails at the outputs, `fetch_addr` and `check_q`, exit 1 |
| multiplier destination `check_q.mul_op ? addr_dst[1] : addr_dst[0]` swapped | induction fails at `ring`, exit 1 |
| aging loop run from age 1 upwards | induction fails at `ring`, exit 1 |
| `updated.add_write = add_write` written as `updated.add_write[ADD_WRITE-1:0] = add_write` | proof passes, lockstep differs in 26,703 of 30,000 cycles, exit 1 |
| store `.read_enable (1'b1)` made `.read_enable (uprog_we)` | store instance check fails, exit 1 |
| script's 64-bit guard lowered to 34 bits | `select -assert-none` fails before the engine starts, exit 1 |

The fourth change means the same thing in SystemVerilog and shows the write fault in the table above.
The basecase passes for the first three because the difference needs more than two cycles from reset,
and the induction step finds it.

## Other checks on the recoded file

| Check | Result | Wall time |
|---|---|---|
| `make lint` | clean | 15 s |
| `make unit` | all pass | 90 s |
| `make engine-test` | 68 passed, 0 failed | 100 s |
| `make subsys-test` | both flavours, 475 results each, 0 errors | 140 s |
| `SCENARIO="jobs reset_core" make sim-top` | both pass (11 and 12 results) | 200 s |
| `make synth` | passes | 360 s |
| `make xcheck`, sequencer still through Yosys | 6,018 samples, pass | 21 s |
| four-state run with the sequencer as written (scratch copy of the script without the conversion) | 6,018 samples, pass, 425 constant-select notices | 19 s |

The engine testbench checks each job's cycle count against the model, so the schedule is unchanged.

Synthesis of the whole image (`fpga/flow/synth.sh`, d3d045f from an exported copy of the commit):

| Unit | LUT4 at d3d045f | LUT4 recoded | FF at d3d045f | FF recoded |
|---|---|---|---|---|
| `fexp_sequencer` | 1,876 | 1,857 | 1,323 | 1,323 |
| Whole image | 46,062 | 46,055 | 46,341 | 46,341 |

The block RAM and multiplier counts are unchanged. Units whose source did not change moved by up to 14
LUT4 between the two runs (the inverter 5,204 to 5,214, the tag record 702 to 716), so the sequencer's
19 fewer LUT4 are within the spread of the flow.

## Not checked

The proof does not compare the write port of the store, since the store is removed; the script
compares the instance text instead. The lockstep run loads both stores behind the port and starts
comparing at the first reset release, so it does not compare how the two spread an unknown value.
`tb/xcheck/run.sh` still converts the sequencer and was not changed. Place and route, the gate-level
test and the full-length runs were not repeated.
