# Release 2.0 run

`make release` ran on commit 6bb072f in a clean clone with an empty build folder (no tracked file
changed), from 01:37 to 02:56 UTC on 2026-12-27, 4,721 s of wall time. `tools/release.sh` synthesized
once, then placed and routed the four seeds beside two lanes of the other targets. Tools: nextpnr-ecp5
0.11.1, Yosys 0.69, Verilator 5.046, Icarus Verilog 13.0, SymbiYosys, Rumur from Debian.

| Target | Verdict | Wall time | Figures |
|---|---|---|---|
| `make synth` | pass | 408 s | 54,976 LUT4, 47,002 FF, 116 EBR, 96 MULT18X18D |
| `make -j4 test` (the CI set) | pass | 1,132 s | 46 top-level scenarios (ten of them parity), 68 engine cases, the parity leaf test, every planted fault caught (m27 to m35 in the parity logic, m30 and m31 equivalent) |
| `make pnr` | release condition met | 4,312 s | every clock met on seeds 1 to 4, hold analysed, 0 violations, every crossing within its bound (run R19 in `runs/pnr-seeds.md`) |
| `make full` | pass | 793 s | the full program on the engine in one and three contexts with 0 parity events, two full jobs through the bridge pins, 315,015 cycles each |
| `make full-trace` | pass | 1,180 s | 33 full-program jobs, results and cycle counts equal to the model, 475.6 jobs/s, 28.73 MB/s, 0 dropped, 945,681 records equal to the issue log, PARITY_ERRORS 0 and PARITY_STATUS 0 at the end |
| `make model` | pass | 508 s | the four configurations of release 1.0 (largest 9,159,402 states, 104 s) and every planted fault caught |
| `make parser-equiv` | pass | 7 s | proved, with the parser's registered ready |
| `make bridge-equiv` | pass | 24 s | builder proved (Yices, depth 4), tag record proved (z3, depth 2) |
| `make seq-equiv` | pass | 59 s | proved with the parity inputs at rest; 30,000 cycles in lockstep in Icarus, outputs equal in every cycle |
| `make coverage` | pass | 1,172 s | 96.1 % of 2,827 lines |
| `make xcheck` | pass | 988 s | 320,500 samples without an unknown value, every phase reached: per-domain resets in mid-traffic, an operand abort, a read-out error and a refused commit |
| `make gate` | pass | 1,412 s | fp12mul job, the same job with capture on (550 records equal to the issue log), and a keyed parity job with its status, cycle count and parity registers equal to the model |
| `make ooc` | aim missed | 394 s | the bridge domain only, see below |

Place and route, per seed (MHz; clock targets 50, 100, 100 and 25):

| Seed | clk_core | clk_sdram | usb_clk | clk_osc | Worst crossing (of 10 ns) | Router1 |
|---|---|---|---|---|---|---|
| 1 (committed) | 54.12 | 114.77 | 107.42 | 224.97 | 5.25 ns | 47 min |
| 2 | 53.93 | 115.46 | 109.40 | 178.57 | 5.39 ns | 47 min |
| 3 | 55.04 | 109.52 | 115.78 | 188.18 | 5.56 ns | 45 min |
| 4 | 54.82 | 120.64 | 111.30 | 215.70 | 5.75 ns | 49 min |

`fpga/flow/pnr.sh` packed a bitstream for every seed (not committed). `runs/placement.png` is seed 1.
The core clock keeps 7.9 to 10.1 % (R16: 13.9 to 19.5 %, R18: 8.8 to 15.9 %); its worst path on seed
1 runs from the job buffer's read side through the intake into the store's registered external write
(18.48 ns, 3.79 ns of logic). The worst slack at the store's bank write ports is 6.31 and 6.06 ns on
seeds 1 and 2 (`tools/endpoint_slack.py`).

Out of context (two seeds each at 67 MHz): store unit 89.0 and 90.5 MHz, inverter 80.4 and 79.6,
multiplier lane 104.0 and 96.2, resolve 116.6 and 111.8, add lane 79.3 and 79.5, sequencer 88.5 and
89.9, operand steering 164.7 and 156.6, write-back 947.9 and 929.4, register target 121.1 and 126.2,
trace encoder 112.0 and 109.1; trace store with the controller 147.6 to 158.0 MHz (133). Every seed
finished, the longest in 5 minutes. The bridge domain reaches 127.39, 128.63, 129.50 and 132.64 MHz
against the 133.33 MHz aimed for (`runs/bridge-ooc.md`), so `make ooc` exits with an error.

## What did not run or was left

- The bridge domain misses its out-of-context aim on all four seeds (README, Known issues).
- The readback share is measured at the top level in one address layout and inside chunks only.
- The gate-level scenarios run without timing.
- The two-sample agreement of the TRACE_CONTROL crossing is argued, not exercised.
