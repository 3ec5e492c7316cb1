# Release 1.0 run

`make release` ran on commit adfa0c0 in a clean clone with an empty build folder (no tracked file
changed), from 19:22 to 20:44 UTC, 4,966 s of wall time. `tools/release.sh` synthesized once, then
placed and routed the four seeds beside two lanes of the other targets. Tools: nextpnr-ecp5 0.11.1,
Yosys 0.69, Verilator 5.046, Icarus Verilog 13.0, SymbiYosys 0.68, Rumur from Debian.

| Target | Verdict | Wall time | Figures |
|---|---|---|---|
| `make synth` | pass | 369 s | 53,038 LUT4, 46,363 FF, 116 EBR, 96 MULT18X18D |
| `make -j4 test` (the CI set) | pass | 721 s | 34 top-level scenarios, 68 engine cases, every planted fault caught |
| `make pnr` | release condition met | 4,218 s | every clock met on seeds 1 to 4, hold analysed, 0 violations, every crossing within its bound (run R16 in `runs/pnr-seeds.md`) |
| `make full` | pass | 530 s | the full program on the engine in one and three contexts, two full jobs through the bridge pins, 315,015 cycles each |
| `make full-trace` | pass | 831 s | 33 full-program jobs, results and cycle counts equal to the model, 475.6 jobs/s, 28.72 MB/s, 0 dropped, 945,681 records equal to the issue log, encoder margin 22 of 32 entries |
| `make model` | pass | 425 s | host_link 3,983,071 states (23 s), host_link_trace 12,432,782 (54 s), release 5,777,043 (55 s), release_late_event 9,159,402 (90 s); 16 planted faults, each caught |
| `make parser-equiv` | pass | 5 s | proved, k-induction, Yices |
| `make bridge-equiv` | pass | 20 s | builder proved (Yices, depth 4), tag record proved (z3, depth 2) |
| `make seq-equiv` | pass | 46 s | proved (Yices, depth 2); 30,000 cycles in lockstep in Icarus, outputs equal in every cycle |
| `make coverage` | pass | 940 s | 96.8 % of 2,524 lines |
| `make xcheck` | pass | 177 s | 72,696 samples without an unknown value, every phase reached, every RTL file as written |
| `make gate` | pass | 1,200 s | fp12mul job on the netlist; the same job with capture on, 550 records equal to the model's issue log |
| `make ooc` | aim missed | 2,624 s | see below |

Place and route, per seed (MHz; clock targets 50, 100, 100 and 25):

| Seed | clk_core | clk_sdram | usb_clk | clk_osc | Worst crossing (of 10 ns) | Router1 |
|---|---|---|---|---|---|---|
| 1 (committed) | 56.94 | 114.60 | 110.11 | 172.53 | 5.62 ns | 40 min |
| 2 | 57.86 | 125.27 | 107.27 | 184.13 | 5.49 ns | 50 min |
| 3 | 59.77 | 110.55 | 103.04 | 209.03 | 5.69 ns | 40 min |
| 4 | 56.93 | 105.45 | 107.47 | 164.07 | 5.66 ns | 34 min |

`fpga/flow/pnr.sh` packed a bitstream for every seed (not committed). `runs/placement.png` is seed 1.

Out of context every unit meets its aim except the bridge domain and one sequencer seed. The
multiplier lane reaches 96.2 and 104.0 MHz, the resolve 111.8 and 116.6, the add lane 79.3 and 79.5,
the inverter 81.9 and 86.2, the operand steering 156.6 and 157.8, the trace encoder 109.1 and 112.0
(67 MHz aimed for) and the trace store with the controller 147.5 to 160.1 MHz (133). The bridge domain
reaches 131.10, 132.43, 136.24 and 129.90 MHz against 133.33, so three seeds miss by 0.05 to 0.20 ns on
the parser's take decision. The sequencer met 85.5 MHz on seed 1. On seed 2 the static placer kept half
of its 16 block RAMs stacked for 43 min (RAM overlap 50 % at iteration 60,510), the same stall that the
image's floorplan avoids by pinning them, and the run was stopped, so `make ooc` exited with an error.
The out-of-context runs have no floorplan.

## What did not run or was left

- The parity release is not built (README, Known issues).
- The readback share is measured at the top level in one address layout and inside chunks only.
- The gate-level scenarios run without timing, one job in one context each.
- The four-state run resets no domain alone.
- The sequencer's second out-of-context seed did not finish, as described above.
