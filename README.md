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
whole prototype and packs it for the device, and plants faults in copies of
the design to show the checks catch them. `.ci/run` installs what it needs and
calls it.

Full-size runs are outside `make test`:

| Target | What it does |
|---|---|
| `make pnr` | place and route of the whole image on four seeds side by side |
| `make ooc` | out-of-context timing of the lanes, the inverter, the sequencer, the operand steering and the bridge domain |
| `make ooc-bridge` | the bridge domain alone at 133 MHz on four seeds |
| `make full` | full-length final exponentiations in Verilator |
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
minutes.

### Met

| Requirement | Figure | Run |
|---|---|---|
| Result equals direct exponentiation by (p^12-1)/r | every case in `tests/cases` in the model; the full program on the engine RTL in one and three contexts, and two full-program jobs through the bridge pins, last run on commit dbb7fe8 | `runs/model-figures.md`, `runs/full-program-engine.md`, `make full` |
| RTL cycle count equals the model's schedule | 315,015 cycles per full-program job in one and three contexts, every trace record at the model's cycle, last run on commit dbb7fe8; every short program in the CI testbenches | `runs/full-program-engine.md`, `make engine-test`, `make sim-top` |
| 200 jobs per second with three contexts | 476 jobs per second at 50 MHz (315,015 cycles per job against the 750,000-cycle limit and the 450,000-cycle design budget); the routed image meets 50 MHz on one seed | `runs/model-figures.md` |
| Program size | 3,291 of 4,096 microprogram words | `runs/model-figures.md` |
| Trace rate under 100 MB/s | 27.5 MB/s with three contexts back to back (model only) | `runs/model-figures.md` |
| Four-state run after reset | 6,018 samples without an unknown value, subsystem through Yosys, on commit a397287 | `make xcheck` (`runs/release-checks.md`) |
| Malformed operands rejected, other contexts unaffected | limb equal to p, limb 2^384-1, zero element | `make sim-top` (`malformed`), `make subsys-test` |
| Bridge clock stop mid-job, resume without reconfiguration | replay with the flag, every job answered once | `make sim-top` (`clock_stop`, `reset_bridge`) |
| Every port has its pin and I/O standard | 103 pins, bridge in banks 6 and 7, SDRAM in banks 2 and 3 | `make pins` |
| Testbenches cover 90 % of the RTL's lines | 96.3 % of 1,709 lines on commit dbb7fe8, the store left out | `make coverage` (the method is in `runs/release-checks.md`) |
| Smoke test on the synthesized netlist | one fp12mul job with the model's result on commit b96a6a1 (and all nine CI scenarios on an earlier netlist) | `runs/release-checks.md`, `make gate` |
| Whole image placed and routed, every clock | bridge clock 101.4 and 105.1 MHz (100 needed), core clock 55.4 and 55.7 MHz (50), SDRAM clock 106.4 and 104.4 MHz (100), seeds 1 and 2, netlist of ec6c4c0; hold not analysed, seeds 3 and 4 not run | `runs/bridge-clock.md`, `make pnr` |
| Bridge domain out of context at 133 MHz | 135.0 to 141.8 MHz on seeds 1 to 4, commit ec6c4c0 (one of seeds 5 to 8 misses, at 132.6 MHz) | `runs/bridge-clock.md`, `make ooc-bridge` |
| Unit timing out of context at 67 MHz | multiplier lane (`mul_array`) 96 to 104 MHz, shared resolve 112 to 117 MHz, add lane 79 to 81 MHz, inverter 76 to 79 MHz, sequencer 86 to 88 MHz, operand steering 173 to 174 MHz | `runs/ooc-mul-lane.md`, `runs/steering.md`, `runs/ooc-sweep.md`, `runs/ooc-add-inv.md` |

### Open

See Known issues. The routed image meets the bridge clock with little margin,
the SDRAM controller and trace capture are not built, and parity is a later
release.

## Known issues

1. **The bridge clock has little margin in the routed image.** The first
   complete route (`runs/pnr-floorplan.md`, run T1, netlist of b96a6a1)
   reached 82.9 MHz of 100 MHz on the bridge clock. With the crossing counts
   registered, the bridge domain retimed and the buffers' bridge side kept in
   the bridge region (`runs/bridge-clock.md`, netlist of ec6c4c0), seeds 1 and
   2 meet every clock: the bridge clock at 101.4 and 105.1 MHz, the core
   clock at 55.4 and 55.7 MHz and the SDRAM clock at 106.4 and 104.4 MHz. The
   bridge margin is 1 to 5 %, against the third the domain keeps out of
   context, on the parser's take decision into the job buffer with 7 of its
   9.9 ns in routing, and the core clock keeps about 1.9 ns of slack. Seeds 3
   and 4 have not been routed (over half an hour each), router2 does not
   converge on this design, and nextpnr printed no hold analysis, so hold is
   unchecked (the report script counts the missing hold line as zero). The
   largest crossing delay is 4.91 ns, core to bridge.
2. **Utilization is over the estimates.** 51,166 logic cells (61 %) against
   44,300 estimated on commit ec6c4c0 (50,964 on b96a6a1). The stores with
   their steering take 11,973 LUT4 against 5,500, the add lanes 2,339 each
   against 1,500 and the inverter 5,204 against 4,500
   (`runs/pnr-floorplan.md`).
3. **The SDRAM controller and trace capture are not built.** The SDRAM pins are
   held inactive, the engine's trace records are counted and dropped, and
   TRACE_READ is answered with ERROR reason 2. Review rows 5, 12 and 18 are
   covered only by the model's trace codec, and the trace rate is the model's
   figure.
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
6. **A reset's first-cycle access is not reached from the pins.** After a core
   reset the bridge first answers the lost jobs, so the first register access
   comes about 2,000 core cycles after release. The subsystem testbench and the
   crossing buffer unit tests make the first-cycle access at their own ports.
7. **Protocol model scope.** The host link model leaves out framing errors,
   register frames and trace readback, and the cycle-level model of the result
   release pipeline was not written (the Protocol model manual).
8. **Bridge corner cases.** Register requests lost in a core reset get no
   REG_DATA. A requested bridge reset waits for the frame in progress and
   waits for ever if the host never drains it. A bridge clock slower than
   about 16 MHz is seen as lost. The restart of an image load after a lost
   UPROG_DATA2 answer has no test.
9. **Arguments without proofs.** The inverter's bound of 761 steps before the
   doubling phase is argued in the Microarchitecture manual, and the longest
   simulated operand needed 760. The multiplier lane's digit bounds are argued
   and simulated. The register-bus relation between the divided and the core
   clock is synchronous by construction and was not timed.
10. **Four-state run and coverage gaps.** Icarus cannot read the subsystem RTL
    (assignment patterns with member names, `inside`, automatic variables in
    `always_comb`), so the four-state run after reset passes only with the
    subsystem rewritten by Yosys, and `make xcheck` fails for the RTL variant.
    With line coverage on, Verilator 5.046 builds a model whose store reads
    return zero, so `fexp_store.sv` is left out of the coverage figure.
11. **Testbench reach.** The top-level testbench reads a few signals inside the
    top, so renaming them breaks its build. The crossing buffer and smoke
    testbenches in `tb/fpga_unit` read registers inside their designs in the
    same way. The engine does not check the assembler's word rules at run
    time.
12. **Store corner and flattened synthesis.** The store forwards an external
    write to an external read of the same word in the next cycle, but no
    committed test makes that access, which the ports never make in normal
    use. Flattened, Yosys reports the store's write ports as non-transparent
    and adds 3,526 flip-flops of read-first emulation (`tb/engine/synth_check.sh`
    and the out-of-context script); the image flow synthesizes the store as a
    module of its own and is not affected (`runs/steering.md`).
13. **Global enable timing.** The inverter's clock enable runs on a global
    network through a DCCA. A nextpnr pull request thread read for the bridge
    budget says that its ECP5 timing model gives global clock nets no delay.
    If that holds for this net too, the path from the sequencer through the
    DCCA to the inverter flip-flops is timed optimistically. This was not
    checked.
14. **Bridge domain out of context.** `fpga/flow/bridge_ooc.sv` repeats the
    top's wiring of the bridge domain by hand, so a change of the top must be
    repeated there, and out of context the pin registers sit in the fabric.
    The retimed domain meets 133 MHz on the four seeds of `make ooc-bridge`
    but misses on one of four further seeds (132.6 MHz), on the parser's take
    decision (`runs/bridge-clock.md`). Registering the
    decoded Gray count of the 32-bit trace drop counter made its decode a
    prefix network of 146 LUT4.
