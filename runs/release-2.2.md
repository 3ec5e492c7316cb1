# Release 2.2 run

Release 2.2 is commit ca393b0. `make release` ran on it in a clean clone with an empty build folder
(no tracked file changed), from 03:43 to 05:34 UTC on 2026-12-28, 6,663 s of wall time, with nothing
else running on the machine but a finished place and route (R23). Every target passed but
`make model`, which failed at once because Rumur was not installed on this machine. After
`apt-get install rumur` (2025.02.02-1), `make model` ran in the same clone and build folder on the
same commit and passed, so every release condition is met, that one in a second step. Tools:
nextpnr-ecp5 0.11.1, Yosys 0.69, Verilator 5.046, Icarus Verilog 13.0, SymbiYosys, Rumur 2025.02.02.

## The release run, on ca393b0

| Target | Verdict | Wall time | Figures |
|---|---|---|---|
| `make synth` | pass | 506 s | 56,821 LUT4 (CCU2C as two), 48,230 FF, 116 EBR, 96 MULT18X18D |
| `make -j4 test` (the CI set) | pass | 1,324 s | every top-level scenario, the unit and engine tests, the injection key timing testbench (52 cases with each wrapper set), the 14 planted rows of CI and the eight cases of the mutant script as expected |
| `make pnr` | release condition met | 6,014 s | seeds 1, 2 and 4 meet every clock with hold and every crossing bound; seed 3 ended by the 100-minute limit (run R24 in `runs/pnr-seeds.md`) |
| `make full` | pass | 1,224 s | the full program on the engine in one and three contexts, two full jobs through the bridge pins |
| `make full-trace` | pass | 2,034 s | 33 full-program jobs equal to the model, 475.6 jobs/s, 28.73 MB/s, 0 records dropped, 945,681 records equal to the issue log, headroom ok |
| `make model` | FAIL in the run, then pass | 0 s, then 510 s | "murphi: rumur is not installed"; then every configuration, and each of the 16 planted faults caught |
| `make parser-equiv` | pass | 8 s | proved |
| `make bridge-equiv` | pass | 25 s | builder proved (Yices, depth 4), tag record proved (z3, depth 2) |
| `make seq-equiv` | pass | 61 s | proved; 30,000 cycles in lockstep in Icarus, outputs equal in every cycle |
| `make coverage` | pass | 1,908 s | 95.7 % of 3,367 lines |
| `make xcheck` | pass | 1,518 s | 554,673 samples without an unknown value after the reset release, every phase reached |
| `make gate` | pass | 1,735 s | the netlist's power-up calibration on a board with late lanes, LANE_CAL equal to the RTL's (037f004b 02430000 021f0000 024b0000, MEMORY_STATUS 0), jobs, trace_job (550 records equal to the issue log) and parity_sources |
| `make mutants-all` | pass | 1,180 s | 33 rows caught, 11 equivalent rows not run |
| `make ooc` | aim missed | 414 s | the bridge domain, as before (below) |

Out of context (two seeds each at 67 MHz): store unit 89.0 and 90.5 MHz, inverter 80.4 and 79.6,
multiplier lane 104.0 and 96.2, resolve 116.6 and 111.8, add lane 79.3 and 79.5, sequencer 87.7 and
87.3 (88.5 and 89.9 before the key repair), operand steering 164.7 and 156.6, write-back 947.9 and
929.4, register target 121.1 and 126.2, trace encoder 106.6 and 113.4; the trace store with the
controller and both engines 137.8, 146.0, 133.6 and 147.2 MHz (133). The bridge domain reaches
130.34, 119.55, 121.73 and 127.88 MHz against the 133.33 MHz aimed for (Known issues 3 of the README).

## What did not run or was left

- `make model` needed a second step, above.
- Seed 3 of the image does not finish routing within 100 minutes on this netlist (R23, R24).
- The bridge domain misses its out-of-context aim on all four seeds.
- `make memtest-full` and `make delay-probe` are not part of `make release`; they last ran on ddb3503
  and c5b6ff7 (`runs/memtest-full.md`, `runs/sdram-input-delay.md`). The SDRAM side has not changed
  since f2b7039.
- The gate-level scenarios run without timing.

## Earlier attempts

A first `make release` on b2f55be (02:28 UTC) failed its CI set after 1,447 s: `make model-test`
stopped with `KeyError: 'image'`, because the model's case check reads every JSON file directly in
`tests/cases` as a job case file, and the injection timing testbench had put its key file there.
The stop also kept the later CI targets of that make from starting. The run was stopped by hand;
`make full`, `make full-trace` and `make gate` had passed. Fix 58a1194 moves the key file and the two
images to `tests/cases/inject_timing`.

A second run on 58a1194 was stopped by hand after two minutes, once R23 had shown that seed 3 of this
netlist stalls in the router and that `make pnr` waits for every seed. Fix ca393b0 ends a seed after
100 minutes as failed.
