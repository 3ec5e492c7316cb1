# Four-state run on the RTL, the store in line coverage, and the store forward test

Until commit 2caa075 the four-state run passed only with the whole subsystem rewritten by Yosys,
the store was left out of line coverage, and the store's forward of an external write to an
external read in the next cycle had no test. The runs below were made on the commits named in
each section, in this worktree's own build folder.

## Icarus and the subsystem RTL

Icarus 13 stopped on seven files of `rtl/core` and on both ROM wrappers. The first errors of each
kind from `iverilog -g2012` on commit 2caa075 were:

    rtl/core/add_lane.sv:178: syntax error
    rtl/core/fexp_regs.sv:162: sorry: "inside" expressions not supported yet.
    rtl/core/inverter.sv:108: sorry: Overriding the default variable lifetime is not yet supported.
    rtl/core/add_lane.sv:95: assert: ../elab_expr.cc:2677: failed assertion base_index.size()+1 == net->packed_dimensions()
    rtl/core/add_lane.sv:76: error: This assignment requires an explicit cast.
    rtl/core/fexp_engine.sv:145: error: Unable to bind variable `ROM_INIT' in `tb_xcheck.dut.subsystem.u_engine'
    rtl/core/fexp_store.sv:169: error: A reference to a net or variable (`r') is not allowed in a constant expression.
    rtl/core/fexp_sequencer.sv:141: error: A reference to a net or variable (`age') is not allowed in a constant expression.

The last two are one limitation. Icarus takes a variable index only as the last select of a
packed variable, never before a member select or a further index, and it crashes on a member
select of an unpacked array of structs. The string parameter error appears when a `string`
parameter of a child is set from a parameter of its parent.

Commit b4908b0 recodes these constructs in `add_lane.sv`, `fexp_operand.sv`, `fexp_readout.sv`,
`fexp_regs.sv`, `fexp_store.sv`, `inverter.sv` and the two `rom_512x396.sv` wrappers: named patterns
become field assignments, `inside` becomes `case`, the automatic variables of the inverter become
block variables, the control rings of the add lane and the inverter become packed arrays, loops
that index a struct member or a leading dimension become generate loops (or, for the two add-class
starts, two statements), and two enum conditionals become `if` statements. The ROM file name is an untyped parameter. The sequencer uses
variable indices before member selects on about 50 lines of its scoreboard, and recoding them
would mean flattening its context record, so it is left as it is and converted by Yosys for the
four-state run only (`tb/xcheck/run.sh`, commit 6420057).

### The recode keeps behaviour

`tools/equiv_rtl.sh` proved each recoded module equal to its version at 2caa075 (Yosys
`equiv_simple -seq 3` and `equiv_induct -seq 3`, store banks as black boxes, asynchronous resets
through `async2sync`). For the add lane and the inverter the new file was given with its control
arrays declared `[0:2]`, so that their flip-flops pair up with the old unpacked `[3]` arrays bit by
bit. The order of elements in those packed vectors is not used anywhere else.

| Module | `$equiv` cells proven |
|---|---|
| `fexp_readout` | 634 |
| `fexp_regs` | 483 |
| `fexp_operand` | 10,420 |
| `fexp_store` | 10,621 |
| `add_lane` | 4,268 |
| `inverter` | 19,979 |

Each took under a minute except the inverter, which took 9 minutes.

A first version of the script also passed `-inames` to `equiv_make`, which pairs internal nets as
well. It proved the inverter with 44,565 cells in 52 minutes, but in the register target and the
operand unit it paired nets that are not meant to be equal and could not prove them, so the
committed script leaves it out. A copy of the read-out in which both transitions to FETCH go to
ZEROS instead fails with two unproven cells of `state_q`.

With the recoded files, `make lint unit engine-test subsys-test fpga-unit sim-top synth` passed on
the working tree of b4908b0. The engine testbench passed all 68 cases, so every job's cycle count
still equals the model's. Synthesis (`fpga/flow/synth.sh`) before and after:

| Unit | LUT4 at 2caa075 | LUT4 at b4908b0 | FF |
|---|---|---|---|
| `fexp_regs` | 500 | 506 | 446 |
| `fexp_store` | 6,461 | 6,463 | 1,812 |
| `fexp_operand` | 4,743 | 4,745 | 3,678 |
| `inverter` | 5,204 | 5,205 | 7,402 |
| `fexp_sequencer` (not changed) | 1,884 | 1,883 | 1,323 |
| Whole image | 50,131 | 50,141 | 44,220 |

Every other unit and the EBR and MULT18 counts are unchanged.

### Four-state run

| Run | Subsystem simulated | Result | Wall time |
|---|---|---|---|
| f69ae2c (`runs/release-checks.md`) | every file through Yosys, ECP5 cell models | 6,018 samples, pass | 3 min 43 s |
| 6420057 | every file as written, sequencer through Yosys | 6,018 samples, pass | 25 s |

    xcheck: built, 210 constant selects with widened sensitivity
    xcheck: PASS: 6018 samples without an unknown value after the reset release, 25 s
      100.760 us every reset released
    6018 samples, device frames: 1 LINK_RESTART, 1 REG_DATA, 1 RESULT, 0 other

Three faults were planted through `RTL_OVERRIDE` on 6420057. Without the reset of `phase_q` in
the sequencer the run fails with an unknown control bit at every sample. Without the reset of
`response_q` in the register target it fails because no REG_DATA comes back. Without the reset of
`state_q` in the read-out it passes, because the unknown state takes the `default` arm of the
`case` at the first edge after the reset and becomes IDLE. A four-state simulation cannot show
that fault.

## The store and line coverage

The exclusion in `tb/coverage/coverage.vlt` dated from the store of commit 91ed633, which chose
its read data with `bank_rdata_a[behind(phase, 1)]` in continuous assignments. That store was
rebuilt with registered selects in cffe495, and the exclusion stayed. A testbench of that old
store alone (four writes through the external port, then reads through read group 0 in each
phase) showed the fault and located it. Every variant was built with `--coverage-line` unless the
row says otherwise:

| Variant of the 91ed633 store | Reads wrong |
|---|---|
| no coverage | 0 of 6 |
| as it was | 6 of 6 |
| `-O0`, or `-O3` | 6 of 6 |
| with `--coverage-toggle` as well | 6 of 6 |
| `--coverage-user` instead of line coverage | 0 of 6 |
| `coverage_off` around the port steering `always_comb` | 6 of 6 |
| `from_store` removed from the read assignments | 6 of 6 |
| `behind` written without its loop | 6 of 6 |
| `coverage_off` around the `behind` function | 0 of 6 |
| the index computed into a net (`assign back1 = behind(phase, 1)`) first | 0 of 6 |

In the generated C++ the wide select reads its index from a temporary that is assigned inside
the lambda of the index's bounds check, and that lambda runs after the select, so the select
returns the element that the previous evaluation chose. The coverage counters give the index
expression side effects, which is presumably why it is kept in a lambda at all. The same form
with 8-bit elements did not show the fault. This module shows it with Verilator 5.046:

    module mini;
      logic clk = 1'b0;
      logic [1:0] phase = 2'd0;
      logic [2:0][99:0] bank;
      logic [99:0] data;

      function automatic logic [1:0] behind(input logic [1:0] value);
        return value == 2'd0 ? 2'd2 : value - 2'd1;
      endfunction

      assign bank = {100'd3, 100'd2, 100'd1};
      assign data = bank[behind(phase)];

      always #5 clk = !clk;
      always @(posedge clk) phase <= phase == 2'd2 ? 2'd0 : phase + 2'd1;
    endmodule

Without `--coverage-line` `data` is always `behind(phase) + 1`. With it `data` is the value of the
previous phase. Writing the conditional in the index directly, without a function, does not show
the fault.

The present store calls `behind` only in procedural code and has no function call in an index.
With the 91ed633 store the engine testbench fails its random0 case in the instrumented build only
(INV_ZERO and wrong words). Its forward_1ctx case fails in both builds, because that store predates
the collision forward that the present operand unit relies on. With the present store both cases
pass instrumented.
Commit 532db71 removes the exclusion. Every testbench passed in the instrumented builds (9 top-level
scenarios, 34 engine cases with each wrapper set, both subsystem flavours with 475 results each).

| Run | Lines | Covered | Store |
|---|---|---|---|
| dbb7fe8 (README before) | 1,709 | 96.3 % | left out |
| 532db71, 10 min 31 s | 1,819 | 96.5 % | 92 of 92 lines |

    rtl/core/fexp_store.sv                       92     92     0     0  100.0%
    total                                      1819   1755    41    23   96.5%
    lines reached at least in part: 98.7%, points of other kinds ignored: 0
    coverage PASS: 96.5% of lines fully covered, minimum 90%

The recode also added lines (the add lane 92 to 99, the operand unit 54 to 69), so the totals of
the two runs are not of the same files line for line.

## Store forward test

`tb/unit/store/run.sh` (commit ca267d2) runs 105 external reads against the store with each
wrapper set, 27 of them in the cycle after a write of the same word:

    store asic: PASS: 105 reads checked, 27 of them of a word written in the cycle before
    store fpga: PASS: 105 reads checked, 27 of them of a word written in the cycle before

A copy of the store with `assign ext_read_code = ext_rctx;`, which drops the forward, fails
exactly those reads. The collision read of the wrapper is undefined, and Verilator gives zero:

    store asic: FAIL: 27 of 105 reads wrong
    FAIL read in the cycle after the write: limb 0 0000000000000000, expected 0101001900c30f69
    store fpga: FAIL: 27 of 105 reads wrong

## Last runs

`make test` passed on 0007247 in 5 min 49 s, with every target whose inputs had not changed since
the runs above taken from its cache, the store test run anew and the four planted faults of
`tests/mutants.tsv` caught. `make xcheck` passed again on the same commit (6,018 samples, 28 s).

## Not run

The gate-level smoke test, place and route, the out-of-context timing and the full-length runs
were not repeated on the recoded RTL. The routed and out-of-context figures in the README are for
netlists before the recode, which moved the whole image by 10 LUT4. The sequencer is checked in
the four-state run only as Yosys elaborates it. The bisect testbenches of the old store and the
module above were run from a scratch folder and are not committed.
