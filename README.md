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

The manuals are in `doc/`, starting with `doc/index.rst`.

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
| `make ooc` | out-of-context timing of the lanes and the inverter |
| `make full` | full-length final exponentiations in Verilator |
| `make model` | the Murphi model of the host link (needs the `rumur` package) |
| `make release` | all of the above from a clean checkout |

Tools: Verilator 5, Yosys with `read_slang`, nextpnr-ecp5 and ecppack, Icarus
Verilog, Python 3 (standard library and docutils) and Rumur.

## Status

Figures below come from the runs recorded in `runs/`, on the commits those
records name. The tree of this README is the last commit of the session that
wrote it.

### Met

| Requirement | Figure | Run |
|---|---|---|
| Result equals direct exponentiation by (p^12-1)/r | every case in `tests/cases` in the model; the full program on the engine RTL in one and three contexts, and two full-program jobs through the bridge pins | `runs/model-figures.md`, `runs/full-program-engine.md`, `make full` |
| RTL cycle count equals the model's schedule | 315,015 cycles per full-program job in one and three contexts, every trace record at the model's cycle; every short program in the CI testbenches | `runs/full-program-engine.md`, `make engine-test`, `make sim-top` |
| 200 jobs per second with three contexts | 476 jobs per second at 50 MHz (315,015 cycles per job against the 750,000-cycle limit and the 450,000-cycle design budget) | `runs/model-figures.md` |
| Program size | 3,291 of 4,096 microprogram words | `runs/model-figures.md` |
| Trace rate under 100 MB/s | 27.5 MB/s with three contexts back to back (model only) | `runs/model-figures.md` |
| Malformed operands rejected, other contexts unaffected | limb equal to p, limb 2^384-1, zero element | `make sim-top` (`malformed`), `make subsys-test` |
| Bridge clock stop mid-job, resume without reconfiguration | replay with the flag, every job answered once | `make sim-top` (`clock_stop`, `reset_bridge`) |
| Every port has its pin and I/O standard | 103 pins, bridge in banks 6 and 7, SDRAM in banks 2 and 3 | `make pins` |
| Unit timing out of context at 67 MHz | multiplier lane 111 to 118 MHz, add lane 79 to 81 MHz, inverter 76 to 79 MHz | `runs/ooc-mul-lane.md`, `runs/ooc-add-inv.md` |

### Open

See Known issues. The whole image has not met timing yet, the SDRAM controller
and trace capture are not built, and parity is a later release.

## Known issues

KNOWN-ISSUES-PLACEHOLDER
