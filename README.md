# nandina-fexp

Final-exponentiation subsystem of a BLS12-381 signature and proof verifier chip,
written as ASIC-style SystemVerilog, with its prototype image on an ECP5
LFE5U-85F (speed grade 7, CABGA554).

The subsystem raises one Fp12 element per job to the power (p^12-1)/r. It is a
barrel processor with three job contexts over four Montgomery multiplier lanes,
four add/sub lanes, one constant-time inverter and a microprogrammed addition
chain in the curve parameter x. A bit-exact Python model checks every result
by direct exponentiation and gives each job's cycle count, which the RTL must
match exactly. Every temporary and microprogram word carries parity, and
errors are reported over the register bus. The prototype image takes jobs
over a 32-bit synchronous USB FIFO bridge and captures trace to SDR SDRAM.

The manuals are in `doc/`, starting with the index page.

## Building and testing

The test command is

    make test

It checks the manuals, lints both builds, runs the model's unit tests,
generates the microprogram images, runs the unit, engine, subsystem and
top-level testbenches against the model, checks the pin plan, checks that the
out-of-context bridge harness is wired as the top, synthesizes the
whole prototype and packs it for the device, plants faults in copies of the
design and builds each copy to show the checks catch them, and routes small designs to show that
the place and route report step fails on a hold violation, a crossing over its
bound and missing evidence. `.ci/run` installs what it needs and
calls it.

Full-size runs are outside `make test`:

| Target | What it does |
|---|---|
| `make pnr` | place and route of the whole image on four seeds side by side, each seed stopped as failed after 100 minutes |
| `make ooc` | out-of-context timing of the lanes, the inverter, the sequencer, the store unit with its steering, the write-back, the register target, the trace units and the bridge domain, each seed stopped as failed after 40 minutes |
| `make ooc-bridge` | the bridge domain alone at 133 MHz on four seeds |
| `make delay-probe` | one SDRAM DQ pin with its delay cell, placed, routed and packed, and checked in the routed netlist and the bitstream read back |
| `make full` | full-length final exponentiations in Verilator |
| `make full-trace` | 33 full-program jobs through the bridge pins with trace capture on, read back and compared with the issue log |
| `make model` | the Murphi models of the host link and of the result release pipeline (needs the `rumur` package) |
| `make parser-equiv` | proof that the parser with per-port strobes and the parallel header CRC equals its earlier form (SymbiYosys) |
| `make seq-equiv` | proof that the sequencer recoded for Icarus equals its earlier form (SymbiYosys), and the two in lockstep in Icarus |
| `make bridge-equiv` | proof that the frame builder and the tag record, retimed, equal their earlier forms (SymbiYosys) |
| `make coverage` | line coverage of the testbenches, at least 90 % |
| `make xcheck` | four-state run in Icarus after power-up and after a reset of each domain alone, with parity errors driven, the SDRAM calibrations, a memory test and two calibrations cut by SDRAM resets |
| `make gate` | smoke test of the synthesized netlist, its calibration at power-up compared with the RTL's on a board that needs it, one job captured on it with its trace compared, and a keyed parity job |
| `make memtest-full` | the memory test over the whole 64 MB part in Verilator, with one planted stuck cell at a high address to be found (about two hours) |
| `make mutants-all` | every row of the planted-fault table, each copy built and then checked |
| `make release` | every target above but `make ooc-bridge` (part of `make ooc`), `make delay-probe` and `make memtest-full`, plus the CI set and `make mutants-all`, on one commit, with a summary of verdicts, figures and wall times in `build/release/summary.txt`; run it from a clean checkout |

Tools: Verilator 5, Yosys with `read_slang`, nextpnr-ecp5 and ecppack, Icarus
Verilog, Python 3 (standard library and docutils) and Rumur.

## Release 2.2

Release 2.2 is commit ca393b0. It repairs the timing of kind 1 and 2 parity
injection keys. The sequencer now takes the key in the cycle of `ctx_start`,
so a PARITY_INJECT or INJECT_COUNT write in the intake's verdict cycle or
later waits for the next job in that context, and a key write in the issue
cycle of the keyed operation drops the key without a flip (the Interface
manual, Requests that meet; the Engine manual, Injection). A testbench at the
subsystem ports with the real engine places these writes cycle by cycle around
the start and the fire, with both wrapper sets, in `make subsys-test` (the
Verification manual, Injection key timing); 12 of its 52 cases fail on the
sequencer before the repair (`runs/injection-key-timing.md`). The manuals
were also corrected where they were false of the design or left a rule to
guess, and READY's time after an SDRAM reset is measured again (265.5 us).

`make release` ran on ca393b0 from a clean clone with an empty build folder
in 111 minutes (`runs/release-2.2.md`). The CI set with the new testbench,
place and route (run R24: seeds 1, 2 and 4 meet every clock with hold, core
clock 51.9 to 54.5 MHz, seed 3 ended by the 100-minute limit), the
full-length runs (315,015 cycles per job, 475.6 jobs per second, 945,681
trace records equal to the issue log), the three equivalence proofs, 95.7 %
line coverage, the four-state run, the gate-level tests and the whole
planted-fault table (33 rows caught, 11 equivalent) passed. `make model`
failed in that run because Rumur was not installed on this machine; once it
was, `make model` ran in the same clone on the same commit and passed.

Open in this release: seed 3 of the image does not finish routing within 100
minutes, and the core clock has 3.8 % to spare on seed 1 (Known issues 1).
Out of context the bridge domain misses the 133 MHz aimed for on all four
seeds (Known issues 3). The release condition, the committed seed and one
other, is met.

Outside `make release`, `make delay-probe` last ran on c5b6ff7 and `make
memtest-full` on ddb3503. The SDRAM side has not changed since f2b7039.

## Release 2.1

Release 2.1 is commit f2b7039. It makes the SDRAM read capture adjustable and
calibrated at run time and adds a memory test for board bring-up (the
Interface manual, SDRAM calibration and memory test; the FPGA manual, SDRAM
read calibration). Every DQ input passes through a DELAYF delay cell in the
I/O logic, one tap per byte lane, and the SDRAM clock lags `clk_sdram` by
5.208 ns (one VCO cycle earlier than release 2.0), so that the default tap 75
keeps the earlier capture point. After every SDRAM initialization a
calibration sweeps the 128 taps and sets each lane by the window rule; the
host can ask for a calibration, set the taps by hand and run a three-phase
memory test, all from registers at 0x820 to 0x854. TRACE_MODE (0x82C) shows
the STOP and SIZE in effect, and a read-out parity error shows in the decoded
trace as a read-out record at the model's cycle.

`make release` ran on f2b7039 from a clean clone with an empty build folder
and passed every release condition in 105 minutes (`runs/release-2.1.md`):
the CI set, place and route of four seeds with every clock met with hold on
all four (run R22, seed 1 committed, SDRAM clock 114.0 to 120.1 MHz), the
full-length runs (315,015 cycles per job, 475.6 jobs per second, 945,681
trace records equal to the issue log), the protocol models, the three
equivalence proofs, 95.7 % line coverage, the four-state run through the
power-up calibration, a memory test and two calibrations cut by SDRAM
resets, the gate-level tests with the netlist's calibration equal to the
RTL's on a board with late lanes, and the whole planted-fault table (33 rows
caught, 11 equivalent). A first run on c5b6ff7 failed two conditions: the
instrumented coverage build stopped on a Verilator internal error in the
board model, and seed 1 missed the SDRAM clock at 97.47 MHz on the trace
side's quiet flag into the operation control (R21); both were fixed before
f2b7039.

Also on this release: the delay cell, its input register and its dynamic
controls in the I/O logic of a routed and packed probe (`make delay-probe`,
`runs/sdram-input-delay.md`, last on c5b6ff7), the whole-part memory test
in Verilator with one stuck cell found and nothing else (`make memtest-full`
on ddb3503, `runs/memtest-full.md`), and the engines' unit tests at 25 and
20 ps a tap (`runs/sdram-engines-tests.md`).

Open in this release: out of context the bridge domain misses the 133 MHz
aimed for on all four seeds (119.6 to 130.3 MHz, Known issues 3). The image
meets its clocks on every seed, so it does not limit the release.

## Release 2.0

Release 2.0 is commit 6bb072f. It adds odd parity to every temporary and
microprogram word, with errors reported over the register bus (the Parity
manual). `make release` ran on it from a clean clone with an empty build
folder and passed every release condition in 79 minutes
(`runs/release-2.0.md`): the CI set with the ten parity scenarios, place and
route of four seeds with every clock met on all four (run R19, seed 1
committed), the full-length runs with no parity event, the Murphi models,
the three equivalence proofs, line coverage, the four-state run over the
parity logic and per-domain resets, and the gate-level tests with a keyed
parity job. On 6bb072f the pooled growth of the units that parity touches is
9.06 % in LUT4, 3.58 % in flip-flops and zero in block RAM against the bar of
a tenth, and the store unit with its steering grows by 9.10 %
(`runs/parity-growth.md`).
A job without an error keeps its schedule exactly: 315,015 cycles per
full-program job, 475.6 jobs per second.

Open in this release: out of context the bridge domain misses the 133 MHz
aimed for on all four seeds once it is mapped module by module as the image
is (Known issues 3). The image meets its clocks on every seed, so it does
not limit the release.

## Release 1.0

Release 1.0 is commit adfa0c0, the complete prototype image without parity.
`make release` ran on it from a clean clone with an empty build folder and
passed every release condition in 83 minutes (`runs/release-1.0.md`): the
CI set, place and route of four seeds with every clock met on all four (run
R16, seed 1 committed), the full-length runs, the Murphi models, the three
equivalence proofs, line coverage, the four-state run and the gate-level
tests. The tables below give the figures, and each names its commit.

Open in that release: parity on every temporary and microprogram word, built
in release 2.0. Out of context the bridge domain misses the
133 MHz aimed for on three of four seeds, and one of the sequencer's two
seeds stalled in the static placer (Known issues 3). The image meets its
clocks on every seed, so neither limits the release.

## Status

Figures below come from the runs recorded in `runs/`, each of which names the
commit it ran on. `.ci/run` passed on a clean clone of commit 6bb072f, the
release 2.0 commit, in 17 minutes, of 17be4f4, with the SDRAM calibration
and memory test, in 20 minutes, of f2b7039, the release 2.1 commit, in 30
minutes beside its release run, of f4d5651, which adds m79 to the planted
rows of CI, in 22 minutes on an otherwise idle machine, and of c74f0ac, which
runs the top-level scenarios in eight lanes, in 16 minutes (950 s) on an
otherwise idle machine, and of 6c29a33, with the injection key timing
testbench and the release 2.2 flow, in 17 minutes (1,025 s) on an otherwise
idle machine, within CI's aim of 20 minutes (Known issues 17). Later commits
change only this README and the run records in `runs/`.

### Met

| Requirement | Figure | Run |
|---|---|---|
| Result equals direct exponentiation by (p^12-1)/r | every case in `tests/cases` in the model; 33 full-program jobs through the bridge pins with trace capture on, on commit fee50a9 and again on the RTL of 034ad7f, 8f13f5f, adfa0c0, 6bb072f (parity), f2b7039 (calibration) and ca393b0 (release 2.2); the full program on the engine RTL in one and three contexts, and two full jobs through the bridge pins, on fee50a9, adfa0c0 and ca393b0 | `runs/model-figures.md`, `runs/full-trace.md`, `runs/full-program-engine.md`, `make full-trace`, `make full` |
| RTL cycle count equals the model's schedule | 315,015 cycles per full-program job for all 33 jobs of the full-length trace run (fee50a9, the RTL of 034ad7f, adfa0c0, 6bb072f with parity, f2b7039 with the calibration and ca393b0), every short program in the CI testbenches | `runs/full-trace.md`, `make engine-test`, `make sim-top` |
| 200 jobs per second with three contexts | 475.6 jobs per second of simulated time for 33 jobs sent back to back through the bridge pins on ca393b0, f2b7039, 6bb072f and adfa0c0 (and the RTL of 034ad7f and 8f13f5f; 475.7 on fee50a9), 315,015 cycles per job against the 750,000-cycle limit | `runs/full-trace.md` |
| Parity on every temporary and microprogram word, errors over the register bus | generators at the three write positions, the intake and the inverter, checkers at the four operand registers, the read-out, the commit and every issued word; ten top-level parity scenarios against the model (each write position, an intake limb, an INV result, the read-out on three drift settings, a refused and a let-through commit, both bus phases in every context, a damaged squaring operand, status and clear meeting an event, a core reset during an abort, first jobs ended early with zero and random stores), the subsystem testbench and the parity leaf test, on 6bb072f; injection key writes placed cycle by cycle around the start and the fire of kind 1 and 2 keys at the subsystem ports with the real engine, 52 cases with each wrapper set, on ca393b0 | `make sim-top`, `make subsys-test`, `make unit`, `runs/parity-top.md`, `runs/parity-subsystem.md`, `runs/injection-key-timing.md` |
| A job without an error keeps its schedule | 0 parity events and the model's cycle count on every engine case and full-length job, PARITY_ERRORS and PARITY_STATUS zero at the end of every top-level scenario without a key (6bb072f) | `make engine-test`, `make full`, `make full-trace` |
| Parity growth under a tenth of the affected units | 9.06 % in LUT4, 3.58 % in flip-flops, no block RAM; store unit with its steering 9.10 % (6bb072f, release 2.0, against adfa0c0, same synthesis; 8.99 % on 19992a0) | `runs/parity-growth.md` |
| SDRAM read calibration and memory test | every calibration case of the window rule (middle, from one edge either side, every tap passing, too narrow, no pass) at 25 and 20 ps a tap with the chosen tap checked against the placed window edges, the three planted board faults found with their first failing address, bits and phase, a good board without error (unit); ten top-level scenarios of the operations, their registers, every row of the requests-that-meet table, aborts on SDRAM resets and first accesses; the whole 64 MB part with one stuck cell found by phase 3 and nothing else (ddb3503); the netlist's calibration equal to the RTL's (f2b7039) | `make fpga-unit`, `make sim-top`, `make memtest-full`, `make gate`, `runs/sdram-engines-tests.md`, `runs/memory-top.md`, `runs/memtest-full.md` |
| Program size | 3,291 of 4,096 microprogram words | `runs/model-figures.md` |
| Decoded trace reproduces the simulation's issue log | 945,681 records of the full-length run equal to the issue log with none dropped (ca393b0, f2b7039, adfa0c0, and fee50a9, 034ad7f, 8f13f5f); 14 captures in CI, including a forced overflow, both ring modes, each reset during capture or readback; one job's 550 records on the synthesized netlists of d8ddb31 and adfa0c0 | `runs/full-trace.md`, `runs/trace-top.md`, `make sim-top` |
| Trace rate under 100 MB/s on average | 28.73 MB/s from the RTL over the full-length run (ca393b0, f2b7039 and 6bb072f; 28.72 on adfa0c0 and 034ad7f, 28.68 on fee50a9); 32.00 MB/s in the model with three contexts back to back | `runs/full-trace.md`, `runs/model-figures.md` |
| Every clock met in the routed image, on the committed seed and another | run R24, the release 2.2 run (ca393b0): seeds 1, 2 and 4 meet the core clock at 51.9 to 54.5 MHz, the SDRAM clock at 112.3 to 120.1 MHz and the bridge clock at 109.6 to 116.2 MHz, hold analysed with no violation, seed 1 committed, seed 3 ended by the 100-minute limit (R23 on f3d32e9 gave the same figures); run R22, the release 2.1 run (f2b7039): all four seeds meet the core clock at 53.8 to 56.8 MHz, the SDRAM clock at 114.0 to 120.1 MHz and the bridge clock at 107.4 to 114.2 MHz, hold analysed with no violation, seed 1 committed (R21 on c5b6ff7 met on three seeds, not on seed 1); run R19, the release 2.0 run (6bb072f): all four seeds meet the core clock at 53.9 to 55.0 MHz, the SDRAM clock at 109.5 to 120.6 MHz and the bridge clock at 107.4 to 115.8 MHz, hold analysed with no violation, seed 1 committed; R18 (19992a0, parity) met on all four seeds too; run R16, the release 1.0 run (adfa0c0): all four seeds meet the core clock at 56.9 to 59.8 MHz, the SDRAM clock at 105.5 to 125.3 MHz and the bridge clock at 103.0 to 110.1 MHz, hold analysed with no violation; seed 1 is committed (R13 on 8f13f5f met on all four seeds, R15 on a21a5ec on three) | `runs/pnr-seeds.md`, `runs/release-1.0.md`, `make pnr` |
| Core clock 50 MHz in the routed image | 53.2 to 59.8 MHz on every seed of runs R1 to R16, 51.2 and 52.6 MHz on the two seeds of R17, 54.4 to 57.9 in R18, 53.9 to 55.0 in R19, 54.0 to 56.4 in R20, 53.8 to 56.8 in R21 and R22, 51.9 to 54.5 on three seeds of R23 and R24 | `runs/pnr-seeds.md` |
| Every clock crossing listed, synchronized and bounded in the routed delays | 32 rows of the crossing table checked by the report step, all within their bounds on every routed seed of R2 to R24, the worst 8.33 ns of 10 ns in R24 (8.08 in R22) (the calibration and memory test result buses; 5.75 ns in R19) | `runs/pnr-seeds.md`, `runs/timing-checks.md`, `make report-check` |
| Four-state run after reset | 554,673 samples without an unknown value at the pins, the subsystem ports and the top-level controls on ca393b0 and f2b7039, through the power-up calibration, a memory test and two calibrations cut by SDRAM resets, with the SDRAM-side and bridge-side control groups of the memory operations; on 6bb072f 320,500 samples without an unknown value at the pins, the subsystem ports, 45 top-level controls and the parity logic over 668 us (6bb072f): SDRAM initialization, refreshes, an image load, jobs with capture on and their trace read back and decoded, a reset of each domain alone in mid-traffic (core, SDRAM, bridge through a clock stop), an operand abort, a read-out error and a refused commit; every RTL file as written | `make xcheck` (`runs/xcheck-long.md`, `runs/release-1.0.md`) |
| Parser retimed without a change of behaviour | the parser with per-port strobes and the parallel header CRC, and since 60970b3 with its registered core ready and state tests, proved equal to that of 6dcd2c7 by k-induction | `make parser-equiv` (the Protocol model manual) |
| Sequencer recoded for Icarus without a change of behaviour | proved equal to the sequencer of d3d045f by k-induction, and equal in every output over 30,000 cycles of random programs with the recoded file read by Icarus as written | `make seq-equiv` (the Protocol model manual, `runs/sequencer-icarus.md`) |
| Bridge units retimed without a change of behaviour | the frame builder proved equal to that of d3d045f and the tag record to that of ff65922 with its closure change, by k-induction (adfa0c0) | `make bridge-equiv` (the Protocol model manual) |
| Protocol models | host link with trace readback and the result release pipeline cycle by cycle, four configurations of 4.0 to 12.4 million states, each under two minutes, 16 planted faults caught (adfa0c0) | `make model` (the Protocol model manual, `runs/release-model.md`) |
| Malformed operands rejected, other contexts unaffected | limb equal to p, limb 2^384-1, zero element | `make sim-top` (`malformed`), `make subsys-test` |
| Bridge clock stop mid-job, resume without reconfiguration | replay with the flag, every job answered once, a trace read cut and read again | `make sim-top` (`clock_stop`, `reset_bridge`, `trace_clock_stop`) |
| Each reset alone in mid-traffic, first access after it | core, SDRAM, bridge and oscillator resets, with the first transfer checked in the cycle the Interface manual gives at every port the pins reach | `make sim-top` (`first_core`, `first_bridge`, `trace_first_ready` and the reset scenarios) |
| Every port has its pin and I/O standard | 103 pins, bridge in banks 6 and 7, SDRAM in banks 2 and 3 | `make pins` |
| Testbenches cover 90 % of the RTL's lines | 95.7 % of 3,367 lines on ca393b0 and f2b7039, 96.1 % of 2,827 lines on 6bb072f, 96.8 % of 2,524 lines on adfa0c0 (96.7 % of 2,460 on 93a40f2), trace unit and store included | `make coverage` (the method is in the Verification manual) |
| Unit timing out of context | on ca393b0 (release 2.2) the figures of f2b7039 except the sequencer at 87.7 and 87.3 MHz and the add lane at 79.3 and 79.5 MHz (`runs/release-2.2.md`); on f2b7039 (release 2.1) the core units' figures of 6bb072f below except the add lane at 79.3 and 78.2 MHz and the 106.6 and 113.4 MHz, trace store with the controller and both engines 133.6 to 147.2 MHz (133), bridge domain with the memory operation registers 119.6 to 130.3 MHz, below its aim on all four seeds (`runs/release-2.1.md`); on 6bb072f (release 2.0): store unit with its steering 89.0 and 90.5 MHz, inverter 80.4 and 79.6, multiplier lane 104.0 and 96.2, resolve 116.6 and 111.8, add lane 79.3 and 79.5, sequencer 88.5 and 89.9, operand steering 164.7 and 156.6, write-back 947.9 and 929.4, register target 121.1 and 126.2, trace encoder 112.0 and 109.1 (67 MHz aimed for); SDRAM controller with trace store 147.6 to 158.0 MHz (133); bridge domain 127.4 to 132.6 MHz, below the 133.33 MHz aimed for on all four seeds (see Known issues); every seed finished; on adfa0c0 the figures of `runs/release-1.0.md` and `runs/ooc-units.md` | `runs/release-2.0.md`, `runs/ooc-units.md`, `runs/bridge-ooc.md`, `runs/release-1.0.md` |
| Trace capture bandwidth (unit) | 286 MB/s of capture alone (200 MB/s peak needed), 154 plus 154 MB/s with readback in the worst bank case (280 MB/s needed), readback held to half, commit cf33c42, and the same on the RTL of f2b7039 | `runs/pnr-seeds.md`, the FPGA manual (Bandwidth), `make fpga-unit` |
| Readback share at the top level | at the SDRAM pins, with frames waiting and six chunks read, 168 read and 168 write bursts in turns of four, 1,512 against 1,827 SDRAM cycles (commit d8ddb31) | `make sim-top` (`trace_share`), `runs/gate-trace.md` |
| Smoke test on the synthesized netlist | one fp12mul job with the model's result through the bridge pins, netlists of 8403e58, f7b5110, 8f13f5f, d8ddb31, adfa0c0, 6bb072f, f2b7039 and ca393b0; on f2b7039 and ca393b0 the netlist's power-up calibration with its 32 DELAYF on a board with late lanes, LANE_CAL equal to the RTL's, then the job, the captured job and the keyed parity job; on 6bb072f also a keyed parity job, its status, cycle count and parity registers equal to the model; on d8ddb31 and adfa0c0 also the same job with capture on, its decoded records equal to the model's issue sequence at the RTL's start cycle, timestamps included | `make gate`, `runs/gate-trace.md`, `runs/release-1.0.md` |
| Bitstream packs | `make pack` packs the synthesized image in CI; `fpga/flow/pnr.sh` writes a bitstream only for a run that meets timing, which R16, R19 and R22 did for all four seeds and R23 and R24 for seeds 1, 2 and 4 | `make pack` |

### Open

Out of context the bridge domain misses the 133 MHz aimed for on all four
seeds once it is mapped module by module as the image is. Seed 3 of the image
does not finish routing within 100 minutes, and the core clock has 3.8 % to
spare on the committed seed. See Known issues.

## Known issues

1. **Timing margins in the routed image.** Run R24, the release 2.2 run
   (ca393b0, `runs/pnr-seeds.md`), meets every clock with hold on seeds 1, 2
   and 4, with 3.8 to 8.9 % to spare on the core clock, 12.3 to 20.1 % on the
   SDRAM clock and 9.6 to 16.2 % on the bridge clock. Seed 3 does not finish
   routing: on this netlist router1 was still trading overused wires after
   101 minutes in R23 (f3d32e9), so `fpga/flow/pnr.sh` now ends a seed after
   100 minutes as failed, which ended seed 3 of R24. The core's worst path on
   seed 1 is 19.27 ns (3.8 ns of logic, the rest routing across the die): the
   job buffer's read side through the intake's beat, the register target's
   execute decision and `inject_write` into the intake's limb flip and the
   store's registered external write. R22 (f2b7039) met every clock on all
   four seeds with 7.7 to 13.6 % to spare on the core clock on the same path
   family (17.61 ns). The SDRAM clock's worst paths run from the trace
   buffer's block RAMs into the DQ output registers; the bridge clock's from
   the builder's freeze flag into the data pins. With the SDRAM calibration
   the trace side's count compares reached the operation control and the
   arbiter: R20 (1e2c779) missed the SDRAM clock on seed 2 at 92.64 MHz and
   R21 (c5b6ff7) on seed 1 at 97.47 MHz, each on one of those paths; both are
   now taken from registers. The worst crossing is the calibration and memory
   test result buses, 7.05 to 8.33 ns of their 10 ns bound.
2. **Utilization is over the estimates.** 56,821 LUT4 (CCU2C as two) and
   48,230 flip-flops on ca393b0 (56,451 and 48,230 on f2b7039, 54,976 and
   47,002 on 6bb072f) (53,038 and 46,363 on adfa0c0 before parity)
   against 44,300 LUTs estimated. The stores with their steering take 13,054
   LUT4 against 5,500, the add lanes 2,339 each against 1,500 and the inverter
   5,338 against 4,500. The trace unit takes 19 EBR against 16, because the
   readback buffer adds two and the two-bit trace buffer one
   (`runs/pnr-seeds.md`, `runs/parity-growth.md`).
3. **Out-of-context aim missed on the bridge domain.** Mapped module by
   module, as the image is, the bridge domain reaches 127.4, 128.6, 129.5 and
   132.6 MHz on seeds 1 to 4 of the release 2.0 run against the 133.33 MHz
   aimed for. Three rounds of fixes, each from the worst paths then reported,
   went before it: the Gray decode and the builder's result words registered
   (up to 2b96f6c), the builder's selects and the tag record's early compare
   (adfa0c0), and the parser's registered ready and state tests (60970b3,
   which lifted the worst seeds by 6 to 12 MHz). The worst paths are now the
   builder's result choice and freeze flag against the result buffer's counts
   (7.5 to 7.9 ns, eight logic steps); registering the result buffer's
   `rd_valid` from the next values of its counts is the next fix. The routed
   image meets the bridge clock's 100 MHz on every seed since R8
   (`runs/bridge-ooc.md`, `runs/release-2.0.md`). With the memory operation
   registers (6170b11) the domain grew by 9 % and reaches 118.1 to 130.3 MHz on
   six seeds against 127.4 to 132.6 before; no worst path runs through the new
   logic (`runs/bridge-memory-ooc.md`). The release 2.1 run gives 130.3,
   119.6, 121.7 and 127.9 MHz (`runs/release-2.1.md`). Every out-of-context seed
   now finishes: block RAMs are pinned as in the image, and each seed has a
   40-minute limit.
4. **Parity's reach.** One parity bit per 32-bit group misses every even
   number of flipped bits in a group (the Parity manual). Forwarded values
   are not checked, by design, and a damaged word in the slot of an operand
   abort is not checked because it would not have issued. A read-out PARITY
   leaves the engine's trace end record at OK, since the engine ended the job
   without error, and a read-out record follows it. The model times that
   record for a result port that takes a beat in every cycle and leaves jobs
   rejected at the intake out of the read-out queue, so back-pressure or a
   rejected result just ahead delays the record past the model's cycle
   (`runs/readout-trace.md`). The engine testbench injects nothing, so a
   dropped check in the engine is caught at the top level, and for a MUL
   write and an INV result by the injection key timing testbench, only. The register
   target grew by 57 % and the store alone by 11.8 %, within the pooled bar
   (`runs/parity-growth.md`).
   TRACE_CONTROL reads back the value last written; TRACE_MODE shows the STOP
   and SIZE in effect. The two-sample agreement of the STOP and SIZE crossing
   is argued in the FPGA manual and not exercised (`runs/trace-control.md`).
5. **Interface budgets are hand calculations on assumed figures.** The bridge
   inputs are captured behind the input delay in its preset zero-hold mode
   (1.04 ns of setup and 0.5 ns of hold margin), and the SDRAM budget gives
   2.608 ns setup and 2.892 ns hold at the SDRAM with the SDRAM clock
   5.208 ns behind `clk_sdram`, and for read data at the FPGA at the default
   tap 0.892 and 0.508 ns at 20 ps a tap or 0.517 and 0.883 ns at 25 ps, against
   the 0.725 and 0.675 ns of the fixed capture of release 2.0, which no single
   tap keeps at both ends of the step's range (the FPGA manual, Interface
   timing budgets and SDRAM read calibration). nextpnr does not time
   the pins. The FPGA figures are the slowest grade's from a summary of the
   data sheet table, and that a larger PLL phase setting delays the output is
   itself assumed (`runs/bridge-input-hold.md`, `runs/sdram-unit.md`).
6. **First transfers the pins cannot reach.** The result port is not reached in
   its first cycle after a core reset, because no result can exist so soon,
   nor are the subsystem ports after the oscillator reset, because the link
   needs 100 us to come up. The figures assume synchronizers that resolve at
   the first edge.
7. **Protocol model scope.** The host link model leaves out framing errors,
   holds one register request and one clock loss, and checks trace readback
   with one job only. The release model takes each synchronizer at its nominal
   edge, except that one configuration lets the core event arrive at any point
   of the core reset (the Protocol model manual).
8. **Bridge corner cases.** A bridge clock slower than about 16 MHz is seen as
   lost. The bridge reads nothing while it sends a frame, so a RESET_REQUEST
   that the host sends after it has stopped reading in the middle of a frame
   waits until the host reads again. The quiesce time-out has been seen to cut
   a REG_DATA frame, and to meet the last word of a RESULT (`release_cut`),
   but not to cut a RESULT inside. Frames carry no end marker, so a host
   that loses the end of a cut frame finds the next frame at the next
   LINK_RESTART header with a good CRC (the Interface manual, Host protocol);
   a payload word of the cut frame can pass for that header, one random word
   in 65,536, and the top-level testbench's host uses the same rule.
9. **Trace capture limits.** At the engine's peak of one record per cycle the
   encoder's serializer falls behind on timestamps, job events and chunk pads,
   and a 3,000-cycle burst at that rate drops 55 of 5,398 records with a reader
   that never stalls (`runs/trace-encoder.md`). The full-length run dropped
   none, and its densest window leaves 22 of the encoder's 32 queue entries
   free. That margin is derived for the interleaving of the jobs in that run
   only (the FPGA manual, Margin on the full program). Records lost in the
   trace buffer at a core or SDRAM reset are not counted, as the Interface
   manual states. The SDRAM model treats CKE low as a reset of the part. The
   readback share is measured at the top level in one address layout and
   inside chunks only.
10. **Arguments without proofs.** The inverter's bound of 761 steps before the
    doubling phase is argued in the Microarchitecture manual, and the longest
    simulated operand needed 760. The multiplier lane's digit bounds are argued
    and simulated. The register-bus relation between the divided and the core
    clock is synchronous by construction and was not timed.
11. **Four-state run and coverage reach.** Every RTL file runs as written in
    Icarus, the sequencer through copies of its record's array fields because
    Icarus 13 writes part selects of such fields wrongly without an error
    (`make seq-equiv` checks the two forms against each other). The run
    shortens the SDRAM power-up wait to 10 us and cannot see an unknown state
    that a `case` default clears at the first edge (an unreset read-out state
    showed only through the one-result-per-job check after a mid-traffic core
    reset). The microprogram word checker's output is unknown before the first
    image load, because the memory model returns unknown data on a same-cycle
    read and write, so it is sampled only once an image is loaded. Its SDRAM
    model returns data only, so the part's timing rules are checked by the
    top-level testbench alone. The store's external forward is exercised only
    by the store's unit test.
12. **Testbench reach.** The top-level testbench reads a few signals inside the
    top, so renaming them breaks its build. The engine does not check the
    assembler's word rules at run time. The injection key timing testbench
    places PARITY_INJECT writes with the job's start record three cycles
    after `ctx_start` and INJECT_COUNT writes with it one cycle after, not at
    the other positions the phase allows, and places no kind 3 key write
    cycle by cycle. No planted row aims at the two key terms repaired in
    f3d32e9.
13. **Store corner and flattened synthesis.** Flattened, Yosys reports the
    store's write ports as non-transparent and adds 3,526 flip-flops of
    read-first emulation (`tb/engine/synth_check.sh` and the out-of-context
    script); the image flow synthesizes the store as a module of its own and is
    not affected (`runs/steering.md`).
14. **Clock skew and hold margins are not modelled.** nextpnr gives the global
    networks no delay, so skew within a clock is not analysed, and its hold
    check uses the maximum routing delays (`runs/timing-checks.md`). The PLL
    lock has no timing arc. It needs no delay bound, only a level that lasts
    longer than an oscillator period, but TRACE_DROPPED is not defined across
    a loss of lock (the FPGA manual, Bounds on the routed delays).
15. **Planted faults.** Every planted fault of the table is caught, m44 and
    m54 since `parity_positions` gained a key on a word first read as operand B
    of the first operation and the store test checks the write to precharge
    spacing exactly (`runs/planted-calibration.md`). The 32 rows cost about
    5,400 s of CPU, about 19 minutes with four workers by the rows' times in a
    run with one worker, so CI runs 14 of them and `make mutants-all` the whole
    table, which took 1,056 s with four workers in the release 2.1 run (33
    rows caught, 11 equivalent). m75's line left the design with the operation
    control's pause, and m79 and m80 were drawn in its place (Known issues 17). The planted faults in `parity_check` and
    `parity_gen` all fail the lint, so those leaves have no planted row (the
    Verification manual, Planted design faults; `runs/planted-builds.md`).
16. **SDRAM calibration's reach.** The delay cell's tap step (20 to 25 ps), its
    delay at tap 0 and the behaviour of its controls are assumed; only
    Lattice's simulation model was read, and the image only loads the cells to
    tap 0 and climbs, which is exact under that model's reading and the
    testbench's. One board's window (5.1 ns) and the minimum width of 20 taps
    rest on the budget's assumed figures. The reset count that tells the
    bridge of an SDRAM reset has four values, so four SDRAM resets while the
    bridge clock is stopped would go unseen and the operation would run again.
    The result buses cross without a synchronizer, bounded in the routed
    delays (7.34 to 8.08 ns of 10 in R22) and held by the SDRAM side's
    stability rules, which the engines testbench checks in every cycle. The
    engines and their registers take about 1,700 LUT4 and 1,150 flip-flops
    against the 1,000 and 700 estimated (`runs/sdram-engines.md`,
    `runs/bridge-memory-ooc.md`). The board model's read of a capture inside
    the register's setup and hold is always wrong, a worst case; the trace
    store and operations testbenches still use the older board without setup
    and hold. TEST_ERRORS' saturation at 0xFFFFFFFF is not exercised; a test
    of the whole part has at most about 2^25 failing words. An operation begins at
    least two SDRAM cycles after its request is seen, one more than before the
    pause of f2b7039; the whole-part memory test ran before that change.
17. **CI is near its 20-minute aim.** `.ci/run` took 27 minutes on
    5b4de4e and 20 minutes on 17be4f4 on a shared machine, 30 minutes on
    f2b7039 beside a release run and 22 minutes (1,305 s) on f4d5651 with the
    machine otherwise idle. With the top-level scenarios in eight lanes
    (c74f0ac) it took 16 minutes (950 s) on an idle machine, and with the
    injection key timing testbench (6c29a33) 17 minutes (1,025 s); on a
    shared machine it can still go over. The top-level scenarios run about a quarter slower per
    simulated microsecond since the 32 delay-cell models and the board model
    joined the testbench, and the calibration adds 66 us to every scenario's
    start (`runs/memory-top.md`). The whole planted-fault table now runs in
    `make mutants-all` (part of `make release`), and CI plants 14 of its rows
    (the Verification manual, Planted design faults).
