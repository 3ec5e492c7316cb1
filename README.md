# nandina-fexp

Final-exponentiation subsystem of a BLS12-381 signature and proof verifier chip,
written as ASIC-style SystemVerilog, with its prototype image on an ECP5
LFE5U-85F (speed grade 7, CABGA554).

The subsystem raises one Fp12 element per job to the power (p^12-1)/r. It is a
barrel processor with three job contexts over four Montgomery multiplier lanes,
four add/sub lanes, one constant-time inverter and a microprogrammed addition
chain in the curve parameter x. A bit-exact Python model checks every result
by direct exponentiation and gives each job's cycle count, which the RTL must
match exactly. The prototype image takes jobs over a 32-bit synchronous USB
FIFO bridge.

The manuals are in `doc/`, starting with the index page.

## Building and testing

The test command is

    make test

It checks the manuals, lints both builds, runs the model's unit tests,
generates the microprogram images, runs the unit, engine, subsystem and
top-level testbenches against the model, checks the pin plan, synthesizes the
whole prototype and packs it for the device, plants faults in copies of the
design to show the checks catch them, and routes small designs to show that
the place and route report step fails on a hold violation, a crossing over its
bound and missing evidence. `.ci/run` installs what it needs and
calls it.

Full-size runs are outside `make test`:

| Target | What it does |
|---|---|
| `make pnr` | place and route of the whole image on four seeds side by side |
| `make ooc` | out-of-context timing of the lanes, the inverter, the sequencer, the operand steering and the bridge domain |
| `make ooc-bridge` | the bridge domain alone at 133 MHz on four seeds |
| `make full` | full-length final exponentiations in Verilator |
| `make full-trace` | 33 full-program jobs through the bridge pins with trace capture on, read back and compared with the issue log |
| `make model` | the Murphi model of the host link (needs the `rumur` package) |
| `make coverage` | line coverage of the testbenches, at least 90 % |
| `make xcheck` | four-state run after reset in Icarus |
| `make gate` | smoke test of the synthesized netlist |
| `make release` | all of the above from a clean checkout |

Tools: Verilator 5, Yosys with `read_slang`, nextpnr-ecp5 and ecppack, Icarus
Verilog, Python 3 (standard library and docutils) and Rumur.

## Status

Figures below come from the runs recorded in `runs/`, each of which names the
commit it ran on. `.ci/run` passed on a clean clone of commit 6530ced in 9
minutes. `make test` passed on commit 0f87098 in 19 minutes, run without `-j`
on a shared machine.

### Met

| Requirement | Figure | Run |
|---|---|---|
| Result equals direct exponentiation by (p^12-1)/r | every case in `tests/cases` in the model; the full program on the engine RTL in one and three contexts, and two full-program jobs through the bridge pins, last run on commit dbb7fe8 | `runs/model-figures.md`, `runs/full-program-engine.md`, `make full` |
| RTL cycle count equals the model's schedule | 315,015 cycles per full-program job in one and three contexts, every trace record at the model's cycle, last run on commit dbb7fe8; every short program in the CI testbenches | `runs/full-program-engine.md`, `make engine-test`, `make sim-top` |
| 200 jobs per second with three contexts | 476 jobs per second at 50 MHz (315,015 cycles per job against the 750,000-cycle limit and the 450,000-cycle design budget), and 475.7 per second of simulated time for 33 jobs through the bridge pins on commit c16b31d; the routed image meets 50 MHz on one seed | `runs/model-figures.md`, `runs/full-trace.md` |
| Program size | 3,291 of 4,096 microprogram words | `runs/model-figures.md` |
| Trace rate under 100 MB/s | 27.5 MB/s with three contexts back to back (model only) | `runs/model-figures.md` |
| Four-state run after reset | 6,018 samples without an unknown value, every file as written except the sequencer (through Yosys), on commit 6420057 | `make xcheck` (`runs/rtl-xcheck-and-store.md`) |
| Malformed operands rejected, other contexts unaffected | limb equal to p, limb 2^384-1, zero element | `make sim-top` (`malformed`), `make subsys-test` |
| Bridge clock stop mid-job, resume without reconfiguration | replay with the flag, every job answered once | `make sim-top` (`clock_stop`, `reset_bridge`) |
| Every port has its pin and I/O standard | 103 pins, bridge in banks 6 and 7, SDRAM in banks 2 and 3 | `make pins` |
| Testbenches cover 90 % of the RTL's lines | 96.5 % of 1,819 lines on commit 532db71, the store included | `make coverage` (the method is in the Verification manual) |
| Smoke test on the synthesized netlist | one fp12mul job with the model's result on commit b96a6a1 (and all nine CI scenarios on an earlier netlist) | `runs/release-checks.md`, `make gate` |
| Whole image placed and routed, every clock | bridge clock 101.4 and 105.1 MHz (100 needed), core clock 55.4 and 55.7 MHz (50), SDRAM clock 106.4 and 104.4 MHz (100), seeds 1 and 2, netlist of ec6c4c0; hold not analysed, seeds 3 and 4 not run | `runs/bridge-clock.md`, `make pnr` |
| Bridge domain out of context at 133 MHz | 135.0 to 141.8 MHz on seeds 1 to 4, commit ec6c4c0 (one of seeds 5 to 8 misses, at 132.6 MHz) | `runs/bridge-clock.md`, `make ooc-bridge` |
| Unit timing out of context at 67 MHz | multiplier lane (`mul_array`) 96 to 104 MHz, shared resolve 112 to 117 MHz, add lane 79 to 81 MHz, inverter 76 to 79 MHz, sequencer 86 to 88 MHz, operand steering 173 to 174 MHz | `runs/ooc-mul-lane.md`, `runs/steering.md`, `runs/ooc-sweep.md`, `runs/ooc-add-inv.md` |
| SDRAM controller and trace store out of context at 133 MHz | 143.9 to 152.3 MHz on four seeds, commit 109f603 | `runs/sdram-unit.md`, `make ooc` |
| Trace capture bandwidth (unit) | 315 MB/s of capture alone (200 MB/s peak needed), 320 MB/s of capture and readback together with every turn changing the row (280 MB/s), commit 109f603 | `runs/sdram-unit.md`, `make fpga-unit` |

### Open

See Known issues. The routed image misses the bridge clock (82.9 of 100 MHz),
the SDRAM controller's refresh recovery has no margin, a TRACE_READ in the
first cycle of READY is refused, the image with trace capture has not been
placed and routed, and parity is a later release.

## Known issues

1. **The bridge clock misses in the routed image, and the SDRAM clock in its
   last run.** The first complete place and route (`runs/pnr-floorplan.md`,
   run T1: netlist of commit b96a6a1, the floorplan and router1 of the flow
   since dbb7fe8, seed 1) meets the core clock at 55.0 MHz (50 MHz), the SDRAM
   clock at 102.1 MHz and the oscillator clock, but the bridge clock reaches
   82.9 MHz of 100 MHz. The bridge clock's worst path decodes a crossing
   buffer's synchronized Gray count and compares it in one cycle, with 9 of
   its 12 ns in routing. Run E1 (netlist and flow of 6ff787b, seed 1,
   `runs/timing-checks.md`) gives 55.9 MHz for the core clock, 82.0 MHz for the
   bridge clock and 97.0 MHz for the SDRAM clock, which misses by 0.3 ns
   because the SDRAM reset synchronizer was placed at the left edge, 102
   columns from the SDRAM pins, outside the floorplan's SDRAM region. The core
   clock keeps 1.8 and 2.1 ns of slack, not the third of margin its units have
   out of context. One seed has been routed for each netlist (over an hour
   each) and router2 does not converge on this design. nextpnr's hold analysis
   ran with no violation in both runs, though it takes the maximum routing
   delay for the minimum, and every crossing is within its bound, the largest
   about 5 ns of 10 ns (`runs/timing-checks.md`).
2. **Utilization is over the estimates.** 50,964 logic cells (61 %) against
   44,300 estimated on commit b96a6a1. The stores with their steering take
   11,973 LUT4 against 5,500, the add lanes 2,339 each against 1,500 and the
   inverter 5,204 against 4,500 (`runs/pnr-floorplan.md`).
3. **SDRAM refresh recovery has no margin.** The controller waits 6 cycles
   after AUTO REFRESH, exactly the assumed tRFC of 60 ns at 100 MHz. With the
   testbench's oscillator 35 ppm fast that is 59.998 ns, and the SDRAM model
   reports a tRFC violation each time, so 20 of the 22 top-level scenarios fail
   on commit e401eab. With a seventh cycle in a scratch copy of the controller
   every scenario but `trace_first_ready` passes, and every decoded trace
   equals the issue log (`runs/trace-top.md`).
   The whole image with the trace buffers has not been placed and routed.
4. **Parity is not built.** Review row 17 stays open: parity on four operand
   buses and three write-back buses needs about 924 LUT4, more than a tenth of
   the affected units.
5. **Bridge input hold.** The bridge inputs are captured behind the input
   delay in its preset zero-hold mode, which meets the read direction by
   1.04 ns of setup and 0.5 ns of hold with the assumed bridge-chip figures
   (the FPGA manual, Interface timing budgets). This is a hand budget, since
   nextpnr does not time the pins. Its FPGA figures are the slowest grade's
   from a summary of the data sheet table, not the grade 7 column, and that
   the 59 taps nextpnr writes for the mode are the setting the data sheet
   describes is not stated in any Lattice document read
   (`runs/bridge-input-hold.md`).
6. **A reset's first transfer is checked only where the pins can reach it.**
   The top-level testbench makes the first transfer after a core, bridge and
   oscillator reset at the bridge pins, and after a core and bridge reset at
   the subsystem's job and register ports, in the cycles that the Interface
   manual gives (`first_core`, `first_bridge`). The result port is not reached
   in its first cycle, because no result can exist so soon, nor are the
   subsystem ports after the oscillator reset, because the link needs 100 us
   to come up. The figures assume synchronizers that resolve at the first edge.
   The SDRAM reset has nothing to access until the controller is built.
7. **Protocol model scope.** The host link model leaves out framing errors and
   trace readback, holds one register request and one clock loss, and the
   cycle-level model of the result release pipeline was not written (the
   Protocol model manual).
8. **Bridge corner cases.** A bridge clock slower than about 16 MHz is seen as
   lost. The bridge reads nothing while it sends a frame, so a RESET_REQUEST
   that the host sends after it has stopped reading in the middle of a frame
   waits until the host reads again. The quiesce time-out has been seen to cut
   a REG_DATA frame only, not a RESULT.
9. **Arguments without proofs.** The inverter's bound of 761 steps before the
   doubling phase is argued in the Microarchitecture manual, and the longest
   simulated operand needed 760. The multiplier lane's digit bounds are argued
   and simulated. The register-bus relation between the divided and the core
   clock is synchronous by construction and was not timed.
10. **Four-state run and coverage reach.** Icarus 13 takes a variable index
    only as the last select of a packed variable, and the sequencer's context
    record is indexed that way throughout, so the four-state run simulates the
    sequencer as Yosys elaborates it. Every other file runs as written. The
    run lasts 40 us after the reset release with one register read and one
    rejected job, and it cannot see an unknown state that a `case` default
    clears at the first edge. Line coverage counts the store, but the store's
    external forward is exercised only by the store's unit test, which is not
    an instrumented build, although its line counts as covered.
11. **Testbench reach.** The top-level testbench reads a few signals inside the
    top, so renaming them breaks its build. The engine does not check the
    assembler's word rules at run time.
12. **Store corner and flattened synthesis.** The store's forward of an
    external write to an external read of the same word in the next cycle is
    tested only at the store's ports (`tb/unit/store`), because the subsystem
    never makes that access. Flattened, Yosys reports the store's write ports as non-transparent
    and adds 3,526 flip-flops of read-first emulation (`tb/engine/synth_check.sh`
    and the out-of-context script); the image flow synthesizes the store as a
    module of its own and is not affected (`runs/steering.md`).
13. **Clock skew and hold margins are not modelled.** nextpnr gives the
    global networks no delay, so skew within a clock is not analysed, and its
    hold check uses the maximum routing delays. The inverter enable, which
    this model had timed as ending at its DCCA, now runs on four registered
    copies over timed routing (`runs/timing-checks.md`). The PLL lock crossing
    has no timing arc and no bound.
