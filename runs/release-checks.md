# Release checks: line coverage, four-state run and gate-level smoke test

Three checks were run for the release conditions on line coverage, unknown values after reset
and the synthesized netlist. While they ran, the frame parser, the frame builder, the top level
and the top-level testbench had uncommitted changes in the working tree that did not yet build
together. The checks were therefore run on the committed state bb08156, exported with
`git archive HEAD` into a scratch tree, with the new scripts copied into it. Those changes were
committed meanwhile (18cda8e, LINK_ACK handshake), and the three checks were then run again on
f69ae2c in the same way. The sections below describe the bb08156 runs, and the last section
gives the f69ae2c figures.

| Check | Command | Result | Wall time |
|---|---|---|---|
| line coverage | `tb/coverage/run.sh` | 96.1 % of 1,679 lines, passes the 90 % minimum | 8 min 42 s |
| four-state run, subsystem RTL | `CORE=rtl tb/xcheck/run.sh` | not run, Icarus cannot read rtl/core | 1 s |
| four-state run, subsystem through Yosys | `CORE=yosys tb/xcheck/run.sh` | passes, 6,000 samples without X or Z | 3 min 14 s |
| synthesis for the gate-level run | `tb/gate/synth.sh build/relcheck/gate` | 48,575 LUT4, 4,214 CCU2C, 54,058 FF, 97 DP16KD, 96 MULT18X18D | 7 min 22 s |
| gate-level smoke test | `NETLIST=build/relcheck/gate/netlist.v tb/gate/run.sh` | passes, one fp12mul job with the model's result | 12 min 31 s |
| every CI scenario on the netlist | `tb_gate +scenario=NAME +vec=...` on the same build | all 9 pass | 8 min 18 s for jobs, 6 min for the other eight |

`tb/xcheck/run.sh` with no setting runs both four-state variants and exits non-zero, because
the first cannot run.

## Line coverage

`tb/coverage/run.sh` builds its own copies of three testbenches with `--coverage-line`, with the
sources and options of their own scripts:

* the top-level testbench with the design as in `tb/top/run.sh` (`-DTOP_PROBES`, g++ at -O0),
  running the CI scenarios except selftest, which does not contain the design,
* the engine testbench as in `tb/engine/run.sh`, with the ASIC models and with the FPGA wrappers,
  on its 34 cases (8 random programs and the imported images),
* the subsystem testbench through its own `COVERAGE=1` switch, with both divider flavours and the
  stand-in engine.

Each run writes its own coverage file, `verilator_coverage -write` merges them, and
`tools/coverage_report.py` counts lines per file from the merged file. A line counts as covered
when every line and branch point on it was reached, which is the blank mark of
`verilator_coverage --annotate`. Lines where only some points were reached (an `if` whose body
sits on the same line, for example) are counted as not covered and listed apart. The tool fails
on a line it cannot parse, when an RTL file is in no instrumented build and has no stated reason,
and when the total is below the minimum.

Every testbench passed in the instrumented builds: all 9 top-level scenarios, 34 of 34 engine
cases with each wrapper set, and both subsystem flavours with 475 results each. The report below
was made again from the same merged file after a fix to the tool. The subsystem testbench names
its sources by absolute path through the build folder, which is a link, and the first version of
the tool dropped those points without a word. The total stayed at 96.1 %, with 4 more lines.

| File | Lines | Covered | Partly | Not reached | Covered % |
|---|---|---|---|---|---|
| rtl/asic/clk_div2.sv | 4 | 4 | 0 | 0 | 100.0 % |
| rtl/asic/clk_gate.sv | 3 | 3 | 0 | 0 | 100.0 % |
| rtl/asic/rom_512x396.sv | 4 | 4 | 0 | 0 | 100.0 % |
| rtl/asic/sram_1r1w.sv | 5 | 4 | 1 | 0 | 80.0 % |
| rtl/core/add_lane.sv | 92 | 89 | 3 | 0 | 96.7 % |
| rtl/core/fexp_engine.sv | | | | | no points (declarations, assignments and instances only) |
| rtl/core/fexp_intake.sv | 54 | 53 | 1 | 0 | 98.1 % |
| rtl/core/fexp_operand.sv | 54 | 54 | 0 | 0 | 100.0 % |
| rtl/core/fexp_pkg.sv | | | | | no points (constants and functions only) |
| rtl/core/fexp_readout.sv | 90 | 86 | 3 | 1 | 95.6 % |
| rtl/core/fexp_regs.sv | 115 | 114 | 1 | 0 | 99.1 % |
| rtl/core/fexp_sequencer.sv | 319 | 308 | 5 | 6 | 96.6 % |
| rtl/core/fexp_store.sv | | | | | not instrumented, see below |
| rtl/core/fexp_subsystem.sv | 27 | 27 | 0 | 0 | 100.0 % |
| rtl/core/fexp_writeback.sv | 45 | 41 | 1 | 3 | 91.1 % |
| rtl/core/inverter.sv | 146 | 146 | 0 | 0 | 100.0 % |
| rtl/core/mul_lane.sv | 94 | 94 | 0 | 0 | 100.0 % |
| rtl/fpga/bridge_clock_monitor.sv | 23 | 23 | 0 | 0 | 100.0 % |
| rtl/fpga/bridge_pins.sv | 46 | 45 | 0 | 1 | 97.8 % |
| rtl/fpga/core_ports.sv | 4 | 4 | 0 | 0 | 100.0 % |
| rtl/fpga/ecp5_cells.sv | | | | | synthesis only |
| rtl/fpga/frame_builder.sv | 101 | 100 | 0 | 1 | 99.0 % |
| rtl/fpga/frame_fifo.sv | 87 | 67 | 20 | 0 | 77.0 % |
| rtl/fpga/frame_parser.sv | 116 | 106 | 0 | 10 | 91.4 % |
| rtl/fpga/gray_sync.sv | 13 | 10 | 3 | 0 | 76.9 % |
| rtl/fpga/header_crc.sv | 7 | 7 | 0 | 0 | 100.0 % |
| rtl/fpga/io_bidir_reg.sv | 10 | 10 | 0 | 0 | 100.0 % |
| rtl/fpga/io_ddr_out.sv | 8 | 8 | 0 | 0 | 100.0 % |
| rtl/fpga/io_in_reg.sv | 3 | 3 | 0 | 0 | 100.0 % |
| rtl/fpga/io_out_reg.sv | 3 | 3 | 0 | 0 | 100.0 % |
| rtl/fpga/nandina_fexp_top.sv | 3 | 3 | 0 | 0 | 100.0 % |
| rtl/fpga/pll_core.sv | | | | | replaced by the testbench PLL model in every simulation |
| rtl/fpga/power_on_reset.sv | 3 | 3 | 0 | 0 | 100.0 % |
| rtl/fpga/proto_regs.sv | 48 | 47 | 0 | 1 | 97.9 % |
| rtl/fpga/reg_master.sv | 21 | 21 | 0 | 0 | 100.0 % |
| rtl/fpga/reset_sequencer.sv | 57 | 56 | 1 | 0 | 98.2 % |
| rtl/fpga/reset_sync.sv | 3 | 3 | 0 | 0 | 100.0 % |
| rtl/fpga/sdram_idle.sv | | | | | no points (instances only) |
| rtl/fpga/sync_bit.sv | 3 | 3 | 0 | 0 | 100.0 % |
| rtl/fpga/tag_record.sv | 48 | 46 | 1 | 1 | 95.8 % |
| rtl/fpga/trace_sink.sv | 7 | 7 | 0 | 0 | 100.0 % |
| rtl/fpga/wrappers/clk_div2.sv | 4 | 4 | 0 | 0 | 100.0 % |
| rtl/fpga/wrappers/clk_gate.sv | | | | | no points (assignments only) |
| rtl/fpga/wrappers/rom_512x396.sv | 4 | 4 | 0 | 0 | 100.0 % |
| rtl/fpga/wrappers/sram_1r1w.sv | 5 | 4 | 1 | 0 | 80.0 % |
| total | 1,679 | 1,614 | 41 | 24 | 96.1 % |

Counting partly reached lines as covered gives 98.6 %. The top-level testbench alone was not
measured apart from the others.

The lines not reached are mostly of three kinds:

* TRACE_READ handling, which no CI scenario sends: the TRACE state of the frame parser (10 lines,
  `frame_parser.sv` 105, 166 to 169, 213, 231 to 235) and the TRACE_DROPPED read in
  `proto_regs.sv` 88.
* Default arms of state machines and decoders that the encoding cannot reach
  (`fexp_readout.sv` 173, `fexp_sequencer.sv` 468, `bridge_pins.sv` 127, `frame_builder.sv` 108,
  `tag_record.sv` 99).
* Operand forms the test programs do not use: base-relative addresses through bases 0 to 2
  (`fexp_sequencer.sv` 129 to 132) and results of the lowest lane in `fexp_writeback.sv` 38 to 41.

Most partly reached lines are in `frame_fifo.sv`. Its four instances have different parameters, so
each has its own points, and a line counts only when all of them reached it. The write hold, the
replay count and the release branches are reached in some buffers only (`frame_fifo.sv` 118 to
128, 172 to 192), and the clear of `gray_sync.sv` 18 to 20 is never taken. The full list is
written to `build/relcheck/coverage/uncovered.txt`.

### Store left out of the instrumentation

With `--coverage-line`, Verilator 5.046 builds a model in which every result read from the store
comes back as zero. Without coverage the same sources pass. In the first instrumented run 8 of 9
top-level scenarios failed with "limbs differ" and all 68 engine cases failed. Behavioural models
of the three lanes did not change this, while turning coverage off for `rtl/core/fexp_store.sv`
alone made every case pass. Turning coverage off for line ranges of that file instead (the
`behind` function, the port steering, the read register and the output assignments, in five tries)
did not help, so the cause was not narrowed down further. `tb/coverage/coverage.vlt` turns
coverage off for the store, and its 38 lines (all reached in the failing run) are not in the
total.

## Four-state run

Icarus Verilog 13 (`iverilog -g2012`, also tried with `-g2009`, `-g2005-sv`,
`-gno-io-range-error` and `-gstrict-expr-width`) cannot read rtl/core. It stops at these
constructs:

| Construct | Places |
|---|---|
| assignment pattern with member names (`'{valid: ..., ...}`) | `add_lane.sv` 178 and 181, `fexp_operand.sv` 79, `fexp_sequencer.sv` 448, `inverter.sv` 193 |
| `inside` operator | `fexp_regs.sv` 162, 234 and 236 |
| `automatic` variables declared inside a loop of an `always_comb` | `inverter.sv` 108 and 109 |

Because Icarus stops at the first errors, further constructs behind these were not searched for.
The run of the subsystem RTL is therefore reported as not run, and the script fails.

As a second variant, `read_slang` (without `SYNTHESIS`) reads rtl/core with the FPGA wrappers,
and Yosys writes the subsystem back as plain Verilog after `proc` and the mux-mapping passes. Icarus
then simulates the real `nandina_fexp_top` (simulation path of every I/O wrapper) with that
subsystem and the PLL model of the top-level testbench. Note that this subsystem has been through
Yosys, so it tests Yosys's elaboration rather than the RTL text. Its if and case statements have
become multiplexers, which pass an unknown select on as X where the RTL takes the else branch.

`tb/xcheck/tb_xcheck.sv` waits until every reset is released and the PLL is locked (100.8 us),
then sends 200 idle words, a REG_READ of ID and a job before any image is loaded, and samples at
every falling edge of the bridge and core clocks for 40 us. It fails on X or Z on any output pin,
on X on the bidirectional pins, on Z on `usb_data` while `usb_wr_n` is low, on any reset other
than 1, and on X on these controls: `reg_ce`, `bridge_alive`, the quiesce and freeze handshake,
every valid, ready, push, start, commit, next and release strobe between the parser, the buffers,
the tag record, the registers and the builder, the subsystem job, result and register port
handshakes, `trace_valid`, `trace_enable`, the parser state and the builder's frame kind.
`job_last` and `res_last` belong to the data beat, so they count only while their valid is high.
The first version checked them always and failed on `job_last`, which is X while no job beat is
offered, because it is bit 64 of the job buffer's read data. The run also fails unless the device
sends LINK_RESTART, REG_DATA and RESULT.

    100.760 us every reset released
    6000 samples, device frames: 1 LINK_RESTART, 1 REG_DATA, 1 RESULT, 0 other
    PASS: 6000 samples without an unknown value after the reset release

A parser that waits after LINK_RESTART for 160 idle words and a LINK_ACK carrying the restart
number, as in f69ae2c, needs `TB_ARGS=+link_ack=1`, with which the testbench sends that LINK_ACK
after its idle run. Without the option such a device answers neither the read nor the job, and
the run fails.

Icarus warns 30 times that constant selects inside `always_*` make the process sensitive to the
whole vector (`header_crc.sv`, `gray_sync.sv`, `frame_parser.sv`, `frame_builder.sv`). This only
adds wake-ups.

## Gate-level smoke test

`tb/gate/synth.sh` copies the file list of `fpga/flow/synth.sh` and runs the same Yosys script
(`read_slang -D SYNTHESIS --keep-hierarchy`, `synth_ecp5 -nowidelut -noflatten`, `flatten`,
`opt_clean`) and then `write_verilog -noattr`. The netlist is 54 MB.

The installed simulation library gives LUT4, CCU2C, TRELLIS_FF and TRELLIS_DPR16X4 their
behaviour (`common_sim.vh` and `ccu2c_sim.vh` in `/usr/local/share/yosys/ecp5`, used in place). It
leaves DP16KD, MULT18X18D, ODDRX1F and EHXPLLL as black boxes. `tb/gate/ecp5_models.v` models
them for the modes synth_ecp5 uses here:

| Cell | Model |
|---|---|
| DP16KD | 36-bit pseudo dual port (port A writes with byte enables on ADA3 to ADA0, port B reads) and 9 or 18-bit true dual port, no output register, INITVAL in the entry order of Yosys's mapping |
| MULT18X18D | combinational product, no registers |
| ODDRX1F | D0 in the high half of SCLK, D1 in the low half |
| EHXPLLL | the `pll_core` model of the top-level testbench |
| TRELLIS_IO | replaces the library's own, which compares T with z and which Verilator rejects as a tristate top-level port |

The models are not checked against Lattice's own. The ROM words found in the netlist's INITVAL
agree with the model's order: the first ROM block holds the low 18 bits of word 1 (3FE5C) and of
word 3, R2 (0C6E6), in the entries where the model reads them. The smoke test reads the ROM, the
stores and the buffers through these models.

The netlist is simulated by Verilator under `tb/top/tb_top.sv` without `TOP_PROBES` (the
flattened netlist has no hierarchy for the probes). The smoke test is the `jobs` scenario with a
vector file of one job, the first of `tests/cases/ci_fp12mul.json`, reduced by the script in
`build/relcheck/gate/cases`. Verilator needed 587 s (4.4 GB) to build the model, which then ran
at about 4.6 us of simulated time per second.

    532.241 us loaded image build/relcheck/gate/ucode/fp12mul.hex (id 02, 548 words)
    748.756 us results: code0=1, replays 0, ERROR frames 0, LINK_RESTART frames 1
    SCENARIO jobs PASS results=1

The power-on LINK_RESTART, the ID read, the image load with read-back, the job, its result,
cycle count (7,386) and counters all match, so the power-on reset works in the netlist as well
(TRELLIS_FF starts at its reset value, as the ECP5 does after configuration).

The same gate-level build was then run, outside `tb/gate/run.sh`, on the other CI scenarios with
the CI vector file of the coverage run (all five case files), two at a time. Every one passed with
the same tallies as the RTL runs of the verification manual.

| Scenario | Simulated | Wall time | Results |
|---|---|---|---|
| jobs | 2.02 ms | 498 s | 11 (8 OK, CYCLE_LIMIT, ILLEGAL_WORD, INV_ZERO) |
| malformed | 389 us | 67 s | 9 (5 OK, 3 LIMB_RANGE, 1 ZERO_ELEMENT), 6 ERROR frames |
| load_busy | 296 us | 53 s | 2 OK |
| no_image | 279 us | 46 s | 6 (4 NO_IMAGE, 1 LIMB_RANGE, 1 OK) |
| cycle_limit | 233 us | 41 s | 1 CYCLE_LIMIT |
| reset_core | 362 us | 62 s | 12 (2 OK, 5 NO_IMAGE, 5 CORE_RESET) |
| reset_sdram | 300 us | 60 s | 5 (4 OK, 1 INV_ZERO) |
| reset_bridge | 299 us | 66 s | 5 (4 OK, 1 INV_ZERO), LINK_RESTART reason 3 |
| clock_stop | 809 us | 178 s | 9 (8 OK, 1 INV_ZERO), 5 LINK_RESTART frames, 1 replay |

All clocks of the netlist are ideal, so these runs say nothing about the timing of the clock
domain crossings.

## Second run on f69ae2c

The same scripts on f69ae2c, with `TB_ARGS=+link_ack=1` for the four-state run, because its
parser waits for LINK_ACK after LINK_RESTART as the Interface manual, section Host protocol,
describes:

| Check | Result | Wall time |
|---|---|---|
| line coverage | 96.0 % of 1,704 lines (98.4 % reached at least in part), every testbench passes | 9 min 48 s |
| four-state run, subsystem RTL | not run, same Icarus errors | 1 s |
| four-state run, subsystem through Yosys | passes, 6,018 samples without X or Z | 3 min 43 s |
| synthesis | 48,652 LUT4, 4,218 CCU2C, 54,102 FF, 97 DP16KD, 96 MULT18X18D | 7 min 0 s |
| gate-level smoke test | passes, one fp12mul job with the model's result (749 us simulated) | 13 min 36 s |

The only per-file change in coverage is `frame_parser.sv`, now 141 lines with 128 covered
(90.8 %). Its 13 lines not reached are again the TRACE state and one default arm. The
clock_stop scenario now gives 10 results.

## Planted faults

| Check | Fault | Outcome |
|---|---|---|
| coverage report | minimum raised to 97 % | fails, "96.1 % of lines fully covered, minimum 97 %" |
| coverage report | a malformed line added to a copy of the merged file | fails, "cannot parse" with the line number |
| coverage report | a coverage file that does not exist | fails |
| coverage run | the instrumented store (before the Verilator workaround) | fails, 8 scenarios and 68 engine cases |
| four-state run | `d` of the `sdram_cs_n` output register left open in a copy of `sdram_idle.sv` | fails, "unknown output pin" at every sample |
| four-state run | `initial` of the power-on counter removed in a copy of `power_on_reset.sv` | fails, X on pins and controls and no frame from the device |
| gate-level smoke | bit 0 of ROM word 1 (ONE) flipped in the INITVAL of a copy of the netlist | passes, not caught |
| gate-level smoke | bit 0 of ROM word 3 (R2) flipped in the same way | fails, "limbs differ" on the one job |

The fp12mul image reads R2 and ONE_RAW from the ROM but never ONE, so the first netlist fault
could not show in the smoke test. The second one does. The four-state faults were given through
`RTL_OVERRIDE`. With the power-on counter at X the
resets were still released at 4.1 us, because the RTL's `if (!rst_n)` takes the else branch on
X, so the check catches this fault through the controls and pins, not through the reset release.

## Not run and known weaknesses

* The four-state run of the subsystem RTL as written was not run (Icarus), and the variant run
  checks the subsystem as Yosys elaborated it.
* The checks ran on bb08156 and f69ae2c only. The other CI scenarios on the netlist and the
  planted faults were run on bb08156 only.
* The gate-level netlist is the synthesized one, before placement and routing, and has no timing.
  The cell models for DP16KD, MULT18X18D, ODDRX1F and EHXPLLL were written here and are
  tested only through this design.
* The store is not in the coverage figure. The Verilator fault behind this was not reduced to a
  small case or reported.
* The coverage figure counts lines, not toggles or expressions. Instances with the same
  parameters share their points, so a line of such a module counts as covered when any one
  instance reached it.
* A file with no coverage point counts as "declarations only" when it is in a build's file list,
  which also holds for a file whose instrumentation was turned off. The store is named explicitly
  for this reason.
* The four-state run lasts 40 us after the reset release, with one register read and one
  rejected job. It does not load an image, run a job to completion, or reset a domain.
