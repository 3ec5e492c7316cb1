# Parity at the top level

Ten scenarios of `tb/top` drive every parity error path of the Parity manual from the pins, with the bridge
clock drifting, and compare every result and the parity registers with the model's `parity` records. Their
keyed jobs are in `tests/cases/ci_top_*.json`, which `python3 -m fexp.cases` writes. Every other scenario
that runs jobs now ends by reading PARITY_ERRORS and PARITY_STATUS and fails unless both are zero, and so do
`make full` and `make full-trace`.

## Runs on the parity RTL

The RTL is that of main at 8e4d5b8 (engine and subsystem parity merged), on branch commit f450dba. The CI
set of 46 scenarios passed. It was run under `taskset -c 6`, so the four lanes shared one core and took
32 min 49 s with the build. `jobs` ran out of its 600 s limit there with a quarter of a core and passed when
run again beside one other scenario (152 s of CPU). The scenarios' CPU time adds up to 1,548 s, of which the
parity scenarios take 320 s, so with four lanes they add about 80 s to the CI.

| Scenario | Simulated | CPU at -O0 |
|---|---|---|
| parity_positions | 1,025 us | 52.3 s |
| parity_sources | 334 us | 13.8 s |
| parity_readout | 1,052 us | 52.9 s |
| parity_commit | 427 us | 18.7 s |
| parity_phases | 1,025 us | 51.5 s |
| parity_square | 1,063 us | 62.2 s |
| parity_meet | 623 us | 26.0 s |
| parity_core_reset | 562 us | 22.2 s |
| parity_first_jobs | 257 us | 9.8 s |
| parity_first_random | 257 us | 10.7 s |

`parity_meet` met its event in rounds 2, 7 and 0 of the read, the clear of PARITY_STATUS and the clear of
PARITY_CAPTURE:

    209.853 us meet read of PARITY_STATUS, round 2: let go 160 bridge cycles after the job, carried out 0 core cycles from the event
    516.802 us meet clear of PARITY_STATUS, round 7: let go 158 bridge cycles after the job, carried out 0 core cycles from the event
    536.121 us meet clear of PARITY_CAPTURE, round 0: let go 158 bridge cycles after the job, carried out 0 core cycles from the event

`parity_core_reset` measured 120 ns from the request at the sequencer to the reset, and landed both resets in
the first round:

    319.369 us window 0 round 0: core reset 3 core cycles after the reading word issued, answer 0080
    415.406 us window 1 round 0: core reset 16 core cycles after the reading word issued, answer 0080

`parity_phases` saw one event cycle with the bus phase and one without in each context, and `parity_square`
two events in one cycle.

## Full-length runs

`make full-trace` passed in 24 min 45 s (12 min of it the -Os build), with the RTL of 8e4d5b8 given through
`RTL_OVERRIDE` before main had it, the files being the same. Its 33 full-program jobs match the model's
cycle counts as before:

    71534.676 us full_trace: 33 jobs in 69.379 ms, 475.6 jobs/s
    71534.676 us full_trace: 498320 words of trace in 69.379 ms of capture, 28.73 MB/s, 0 records dropped
    71534.676 us full_trace: 945681 engine records logged
    102341.158 us PARITY_ERRORS 0, PARITY_STATUS 00000000 at the end

| Figure | Release 1.0 (`full-trace.md`) | Parity RTL |
|---|---|---|
| jobs per second | 475.7 | 475.6 |
| trace rate | 28.68 MB/s | 28.73 MB/s |
| engine records | 945,681 | 945,681 |
| records dropped | 0 | 0 |
| PARITY_ERRORS, PARITY_STATUS at the end | not read | 0, 0 |

The records are the same in number, and the small changes in time and trace words come from the host's
timing, which the testbench does not fix between runs.

`make full` passed in 25 min 50 s on one to two cores. The engine's full program gave 0 parity events in
one and three contexts with both wrapper sets, and the top level's two full-program jobs passed with the
model's cycle counts and no parity event:

    asic ucode_full_3ctx: 3 jobs, 85965 issues, 0 parity events, pass (model)
    9099.342 us PARITY_ERRORS 0, PARITY_STATUS 00000000 at the end
    SCENARIO jobs PASS results=2

## Checks seen to fail

Every new check was seen to fail once, on a wrong expectation given with `PLANT` or on a copy of a design
file given with `RTL_OVERRIDE`:

| Check | Fault | Failure seen |
|---|---|---|
| closing parity read of every other scenario | `PLANT=30` | `load_busy`: `PARITY_ERRORS 1 and PARITY_STATUS 00000000 after jobs without a key` |
| registers after a keyed job | `PLANT=31`, capture one bit off | `parity_sources`: `register 068 reads 80500000, expected 80500001` |
| both bus phases in every context | `PLANT=32` | `parity_phases`: `context 1: parity events seen on one phase of the divided clock only` |
| read in the event's cycle | `PLANT=33` | `parity_meet`: `PARITY_STATUS read 0 cycles from the event returned 00000004` |
| registers after a core reset | `PLANT=34` | `parity_core_reset`: `register 060 reads 00000000, expected 00000001`, three times |
| context of each result | `PLANT=35` | `parity_sources`: `tag 0cbd ran in context 0, expected 1` |
| events in one cycle | `PLANT=36` | `parity_square`: `2 events in one cycle for a squaring of a damaged word, expected 3` |
| a meet seen within 16 rounds | `PLANT=37` | `parity_meet`: `the read of PARITY_STATUS never met an event in 16 rounds`, and the same for both clears |
| reset landed in its window | the first version of the scenario, which took the latency before the reset fell | `no core reset landed in window 0 in four rounds` |
| random fill given | `parity_first_random` run without `+sram_fill` | `no +sram_fill= given for the random store` |
| vector records | a `parity` line with three fields | `unparsed vector line: parity 1 00000002 84200000` |
| set wins over clear | `fexp_regs.sv` with the clear taking priority in PARITY_STATUS and the capture | `parity_meet`: `register 064 reads 00000000, expected 00000004`, `register 068 reads 00000000, expected 88000000` |
| every event of a cycle counted | `fexp_regs.sv` adding one per cycle | `parity_square`: `register 060 reads 00000001, expected 00000002` |
| events on both phases | `fexp_regs.sv` taking events on the bus phase only | `parity_phases`: count and status wrong in all three contexts (7 errors) |
| read-out of aborted jobs | `fexp_readout.sv` scanning every result | `parity_first_jobs`: `register 060 reads 00000002, expected 00000001` |

The RTL faults were made in copies of the branch RTL before the merge, whose register target differs from
main only in how the capture picks among one cycle's events.

## Not run or not checked

- The scenarios were not run on the RTL before parity, since the probes read the register target's parity
  inputs and the build needs them.
- The meet is placed on the cycle in which the event reaches the register target, not on the event cycle of
  the Parity manual (`T+5`). The subsystem testbench checks the event cycles.
- `tb/coverage/run.sh` keeps its own scenario list, which does not include the parity scenarios.
- The three drifts of `parity_readout` are three settings of the bridge clock within one run, not three
  seeds of the random walk.
