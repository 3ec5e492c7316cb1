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
design to show the checks catch them, and routes small designs to show that
the place and route report step fails on a hold violation, a crossing over its
bound and missing evidence. `.ci/run` installs what it needs and
calls it.

Full-size runs are outside `make test`:

| Target | What it does |
|---|---|
| `make pnr` | place and route of the whole image on four seeds side by side |
| `make ooc` | out-of-context timing of the lanes, the inverter, the sequencer, the store unit with its steering, the write-back, the register target, the trace units and the bridge domain, each seed stopped as failed after 40 minutes |
| `make ooc-bridge` | the bridge domain alone at 133 MHz on four seeds |
| `make full` | full-length final exponentiations in Verilator |
| `make full-trace` | 33 full-program jobs through the bridge pins with trace capture on, read back and compared with the issue log |
| `make model` | the Murphi models of the host link and of the result release pipeline (needs the `rumur` package) |
| `make parser-equiv` | proof that the parser with per-port strobes and the parallel header CRC equals its earlier form (SymbiYosys) |
| `make seq-equiv` | proof that the sequencer recoded for Icarus equals its earlier form (SymbiYosys), and the two in lockstep in Icarus |
| `make bridge-equiv` | proof that the frame builder and the tag record, retimed, equal their earlier forms (SymbiYosys) |
| `make coverage` | line coverage of the testbenches, at least 90 % |
| `make xcheck` | four-state run after reset in Icarus |
| `make gate` | smoke test of the synthesized netlist, and one job captured on it with its trace compared |
| `make release` | all of the above on one commit, with a summary of verdicts, figures and wall times in `build/release/summary.txt`; run it from a clean checkout |

Tools: Verilator 5, Yosys with `read_slang`, nextpnr-ecp5 and ecppack, Icarus
Verilog, Python 3 (standard library and docutils) and Rumur.

## Release 1.0

Release 1.0 is commit adfa0c0, the complete prototype image without parity.
`make release` ran on it from a clean clone with an empty build folder and
passed every release condition in 83 minutes (`runs/release-1.0.md`): the
CI set, place and route of four seeds with every clock met on all four (run
R16, seed 1 committed), the full-length runs, the Murphi models, the three
equivalence proofs, line coverage, the four-state run and the gate-level
tests. The tables below give the figures, and each names its commit.

Open in this release: parity on every temporary and microprogram word is the
next release (Known issues 4). Out of context the bridge domain misses the
133 MHz aimed for on three of four seeds, and one of the sequencer's two
seeds stalled in the static placer (Known issues 3). The image meets its
clocks on every seed, so neither limits the release.

## Status

Figures below come from the runs recorded in `runs/`, each of which names the
commit it ran on. `.ci/run` passed on a clean clone of commit 7589c3d in 9
minutes.

### Met

| Requirement | Figure | Run |
|---|---|---|
| Result equals direct exponentiation by (p^12-1)/r | every case in `tests/cases` in the model; 33 full-program jobs through the bridge pins with trace capture on, on commit fee50a9 and again on the RTL of 034ad7f, 8f13f5f and adfa0c0; the full program on the engine RTL in one and three contexts, and two full jobs through the bridge pins, on fee50a9 and adfa0c0 | `runs/model-figures.md`, `runs/full-trace.md`, `runs/full-program-engine.md`, `make full-trace`, `make full` |
| RTL cycle count equals the model's schedule | 315,015 cycles per full-program job for all 33 jobs of the full-length trace run (fee50a9, the RTL of 034ad7f, and adfa0c0), every short program in the CI testbenches | `runs/full-trace.md`, `make engine-test`, `make sim-top` |
| 200 jobs per second with three contexts | 475.6 jobs per second of simulated time for 33 jobs sent back to back through the bridge pins on adfa0c0 (and the RTL of 034ad7f and 8f13f5f; 475.7 on fee50a9), 315,015 cycles per job against the 750,000-cycle limit | `runs/full-trace.md` |
| Program size | 3,291 of 4,096 microprogram words | `runs/model-figures.md` |
| Decoded trace reproduces the simulation's issue log | 945,681 records of the full-length run equal to the issue log with none dropped (adfa0c0, and fee50a9, 034ad7f, 8f13f5f); 14 captures in CI, including a forced overflow, both ring modes, each reset during capture or readback; one job's 550 records on the synthesized netlists of d8ddb31 and adfa0c0 | `runs/full-trace.md`, `runs/trace-top.md`, `make sim-top` |
| Trace rate under 100 MB/s on average | 28.72 MB/s from the RTL over the full-length run (adfa0c0 and 034ad7f, 28.68 on fee50a9); 32.00 MB/s in the model with three contexts back to back | `runs/full-trace.md`, `runs/model-figures.md` |
| Every clock met in the routed image, on the committed seed and another | run R16, the release run (adfa0c0): all four seeds meet the core clock at 56.9 to 59.8 MHz, the SDRAM clock at 105.5 to 125.3 MHz and the bridge clock at 103.0 to 110.1 MHz, hold analysed with no violation; seed 1 is committed (R13 on 8f13f5f met on all four seeds, R15 on a21a5ec on three) | `runs/pnr-seeds.md`, `runs/release-1.0.md`, `make pnr` |
| Core clock 50 MHz in the routed image | 53.2 to 59.8 MHz on every seed of runs R1 to R16, 51.2 and 52.6 MHz on the two seeds of R17 | `runs/pnr-seeds.md` |
| Every clock crossing listed, synchronized and bounded in the routed delays | 28 rows of the crossing table checked by the report step, all within their bounds on every routed seed of R2 to R16, the worst 5.69 ns of 10 ns in R16 | `runs/pnr-seeds.md`, `runs/timing-checks.md`, `make report-check` |
| Four-state run after reset | 72,696 samples without an unknown value at the pins, the subsystem ports and 45 top-level controls over 217 us: SDRAM initialization, refreshes, an image load, one job with capture on and its trace read back and decoded; every RTL file as written (adfa0c0) | `make xcheck` (`runs/xcheck-long.md`, `runs/release-1.0.md`) |
| Parser retimed without a change of behaviour | the parser with per-port strobes and the parallel header CRC, and since 60970b3 with its registered core ready and state tests, proved equal to that of 6dcd2c7 by k-induction | `make parser-equiv` (the Protocol model manual) |
| Sequencer recoded for Icarus without a change of behaviour | proved equal to the sequencer of d3d045f by k-induction, and equal in every output over 30,000 cycles of random programs with the recoded file read by Icarus as written | `make seq-equiv` (the Protocol model manual, `runs/sequencer-icarus.md`) |
| Bridge units retimed without a change of behaviour | the frame builder proved equal to that of d3d045f and the tag record to that of ff65922 with its closure change, by k-induction (adfa0c0) | `make bridge-equiv` (the Protocol model manual) |
| Protocol models | host link with trace readback and the result release pipeline cycle by cycle, four configurations of 4.0 to 12.4 million states, each under two minutes, 16 planted faults caught (adfa0c0) | `make model` (the Protocol model manual, `runs/release-model.md`) |
| Malformed operands rejected, other contexts unaffected | limb equal to p, limb 2^384-1, zero element | `make sim-top` (`malformed`), `make subsys-test` |
| Bridge clock stop mid-job, resume without reconfiguration | replay with the flag, every job answered once, a trace read cut and read again | `make sim-top` (`clock_stop`, `reset_bridge`, `trace_clock_stop`) |
| Each reset alone in mid-traffic, first access after it | core, SDRAM, bridge and oscillator resets, with the first transfer checked in the cycle the Interface manual gives at every port the pins reach | `make sim-top` (`first_core`, `first_bridge`, `trace_first_ready` and the reset scenarios) |
| Every port has its pin and I/O standard | 103 pins, bridge in banks 6 and 7, SDRAM in banks 2 and 3 | `make pins` |
| Testbenches cover 90 % of the RTL's lines | 96.8 % of 2,524 lines on adfa0c0 (96.7 % of 2,460 on 93a40f2), trace unit and store included | `make coverage` (the method is in the Verification manual) |
| Unit timing out of context | on adfa0c0: multiplier lane 96.2 to 104.0 MHz, resolve 111.8 to 116.6, add lane 79.3 to 79.5, inverter 81.9 to 86.2, sequencer 85.5 (one seed, the other stalled), operand steering 156.6 to 157.8, trace encoder 109.1 to 112.0 (67 MHz aimed for); SDRAM controller with trace store 147.5 to 160.1 MHz (133); bridge domain 129.9 to 136.2 MHz, one of four seeds at the 133 MHz aimed for (see Known issues); on 061c2cc with the RTL of adfa0c0, also the sequencer 90.6 and 89.6 MHz, the store unit with its steering 105.9 and 104.6, the write-back 760 and 947, the register target 160.5 and 141.5 | `runs/release-1.0.md`, `runs/ooc-units.md`, `runs/ooc-mul-lane.md`, `runs/bridge-ooc.md`, `runs/sdram-unit.md` |
| Trace capture bandwidth (unit) | 286 MB/s of capture alone (200 MB/s peak needed), 154 plus 154 MB/s with readback in the worst bank case (280 MB/s needed), readback held to half, commit cf33c42 | `runs/pnr-seeds.md`, the FPGA manual (Bandwidth), `make fpga-unit` |
| Readback share at the top level | at the SDRAM pins, with frames waiting and six chunks read, 168 read and 168 write bursts in turns of four, 1,512 against 1,827 SDRAM cycles (commit d8ddb31) | `make sim-top` (`trace_share`), `runs/gate-trace.md` |
| Smoke test on the synthesized netlist | one fp12mul job with the model's result through the bridge pins, netlists of 8403e58, f7b5110, 8f13f5f, d8ddb31 and adfa0c0; on d8ddb31 and adfa0c0 also the same job with capture on, its decoded records equal to the model's issue sequence at the RTL's start cycle, timestamps included | `make gate`, `runs/gate-trace.md`, `runs/release-1.0.md` |
| Bitstream packs | `make pack` packs the synthesized image in CI; `fpga/flow/pnr.sh` writes a bitstream only for a run that meets timing, which R16 did for all four seeds | `make pack` |

### Open

Parity is a later release. Out of context the bridge domain misses the
133 MHz aimed for on three of four seeds. See Known issues.

## Known issues

1. **Timing margins in the routed image.** Run R16, the release run (adfa0c0,
   `runs/pnr-seeds.md`), meets every clock on all four seeds, with 5.5 to
   25.3 % to spare on the SDRAM clock, 3.0 to 10.1 % on the bridge clock and
   13.9 to 19.5 % on the core clock. The SDRAM clock's worst paths run from
   the trace buffer's read count and reset levels through its count compare
   into the controller's request slot, the bridge clock's from the builder
   into the data pins, and the core clock's from the inverter's reset into its
   first step. R15 (a21a5ec), with the same SDRAM fixes, missed the SDRAM
   clock by 0.35 ns on seed 2 on the readback request buffer's pop into its
   distributed memory's read register. Since f440092 that buffer reads its
   memory from the registered send position, and since 523c217 the floorplan
   keeps the readback buffer's write-port registers in the SDRAM region, where
   R12's seed 4 had lost on them. R17 (60970b3, seeds 1 and 2 only) meets
   every clock with both, the SDRAM clock at 121.9 and 119.3 MHz, but the core
   clock keeps only 2.5 and 5.1 % on the inverter's reset path.
2. **Utilization is over the estimates.** 53,038 LUT4 (CCU2C as two) and
   46,363 flip-flops on adfa0c0 against 44,300 LUTs estimated. The stores
   with their steering take 11,973 LUT4 against 5,500 (8f13f5f), the add lanes
   2,339 each against 1,500 and the inverter 5,204 against 4,500. The trace
   unit takes 2,457 LUT4 against 4,500 but 19 EBR against 16, because the
   readback buffer adds two and the two-bit trace buffer one
   (`runs/pnr-seeds.md`).
3. **Out-of-context aim missed on the bridge domain.** With
   `fpga/flow/bridge_ooc.sv` wired as the top (held there by `make harness`),
   the bridge domain reached 131.1, 132.4, 136.2 and 129.9 MHz on seeds 1 to 4
   of the release run against the 133.33 MHz aimed for. Three rounds of fixes
   took it from 126.7 to 131.2 MHz on 15d06fd to 129.0 to 136.6 on 034ad7f and
   130.3 to 136.1 on 2b96f6c, each from the worst paths then reported. In the
   release run the seeds that missed failed on the parser's take decision, a
   header or frame word register through the take terms into the pin
   buffer's head word or the job buffer's write counters (7.5 to 7.7 ns, six
   to eight LUT4); a registered ready for the register path is the next fix.
   The routed image meets the bridge clock's 100 MHz on every seed since R8
   (`runs/bridge-ooc.md`, `runs/release-1.0.md`). Those runs had the harness
   inlined by `read_slang`. Mapped module by module, as the image is, the
   same RTL reaches 127.0, 114.1, 114.1 and 134.8 MHz, and seeds 2 and 3 fail
   on the result buffer's send count into the builder's freeze enable
   (8.8 ns, eight logic steps, `runs/ooc-units.md`). In the release run the
   sequencer's second seed stalled in the static placer with half of its 16
   block RAMs stacked. Out-of-context runs now pin those block RAMs, and the
   store's, as the image does, and the sequencer reaches 90.6 and 89.6 MHz.
4. **Parity's reach.** One parity bit per 32-bit group misses every even
   number of flipped bits in a group (the Parity manual). Forwarded values
   are not checked, by design, and a damaged word in the slot of an operand
   abort is not checked because it would not have issued. A read-out PARITY
   leaves the engine's trace end record at OK, since the engine ended the job
   without error. The engine testbench injects nothing, so a dropped check in
   the engine is caught at the top level only. The register target grew by 55 %
   and the store alone by 11.8 %, within the pooled bar (`runs/parity-growth.md`).
   TRACE_CONTROL reads back the value last written, not the STOP and SIZE in
   effect, and the crossing's two-sample agreement is argued in the FPGA
   manual and not exercised (`runs/trace-control.md`).
5. **Interface budgets are hand calculations on assumed figures.** The bridge
   inputs are captured behind the input delay in its preset zero-hold mode
   (1.04 ns of setup and 0.5 ns of hold margin), and the SDRAM budget gives
   4.275 ns setup and 1.225 ns hold at the SDRAM and 0.725 ns setup and
   0.675 ns hold for read data at the FPGA, with the SDRAM clock 6.875 ns behind
   `clk_sdram` (the FPGA manual, Interface timing budgets). nextpnr does not time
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
   but not to cut a RESULT inside.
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
    shortens the SDRAM power-up wait to 10 us, runs one short job, resets
    no domain alone, and cannot see an unknown state that a `case` default
    clears at the first edge. Its SDRAM model returns data only, so the part's
    timing rules are checked by the top-level testbench alone. The store's
    external forward is exercised only by the store's unit test.
12. **Testbench reach.** The top-level testbench reads a few signals inside the
    top, so renaming them breaks its build. The engine does not check the
    assembler's word rules at run time.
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
