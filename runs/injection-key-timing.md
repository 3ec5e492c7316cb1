# Injection key timing

The Interface manual (Requests that meet) says that a PARITY_INJECT or INJECT_COUNT write in the cycle of a
job's start does not key that job, the start of a kind 1 or 2 job being the cycle of `ctx_start`, and that a
write while a job holds the key drops it without a flip in the write's cycle. The sequencer of 0de98d1 broke
both rules, and no testbench placed a key write in a chosen core cycle, so neither break was seen.

## The faults

- The key was taken in the cycle of the job's start record (`start_now`), which comes one to three cycles
  after `ctx_start`. A key written in the verdict cycle V, or up to the start record's cycle, was armed when
  the record came, so the job that had already started took it. Only a write in the start record's own cycle
  was kept out.
- `key_counted` had no `inject_write` term, so a key write in the issue cycle of the keyed operation cleared
  `key_active` at that edge but still marked the write for the flip.

Fix f3d32e9: the key is taken in the cycle in which `ctx_start` rises for `inject_ctx`, and a key write stops
the count and the fire in its cycle. The Engine manual's Injection section names the cycle.

## The test

`tb/subsys/inject_timing.sh` runs the subsystem with the real engine and both wrapper sets, and places the
writes in V-5 to V+5 and F-1 to F+2 (F the issue cycle of the keyed word) for a kind 1 key on a MUL and a
kind 2 key on an INV, 26 cases a kind (the Verification manual, Injection key timing). The expectations come
from the Interface and Parity manuals and the model's results of each job with and without the key.

| Sequencer | ASIC wrappers | FPGA wrappers |
|---|---|---|
| 0de98d1, before the fix | 52 cases, 12 failed, 348 errors | 52 cases, 12 failed, 348 errors |
| f3d32e9 | 52 cases, 0 failed | 52 cases, 0 failed |

The twelve failing cases on 0de98d1 are, for each kind, the PARITY_INJECT write in V, V+1 and V+2 with the
start record in V+3, the INJECT_COUNT write in V and in V+4 (the fire cycle) with the start record in V+1,
and the INJECT_COUNT write in F. Each ends the first job with PARITY where OK is expected, leaves the armed
bit clear and ends the next job OK where PARITY is expected:

    FAIL 75730000: kind 1 mode 1 V+0 (V 7297, S 7300, F 7303, E 7297), job: status 5190 (error 9), expected 5100 (error 0)
    FAIL 75730000: kind 1 mode 1 V+0 (V 7297, S 7300, F 7303, E 7297), job: cycle count 192, expected 207
    FAIL 75800000: kind 1 mode 1 V+0 (V 7297, S 7300, F 7303, E 7297), after the job, PARITY_INJECT: 06c read 00000301, expected 80000301

The whole script takes about a minute (two builds of about 50 s side by side, nine seconds a simulation).

## Not covered

Mode 1 is run only with the start record in V+3 and mode 2 only in V+1, not at the other two positions the
phase allows. Kind 3 keys, taken by the intake at beat 0, are not placed cycle by cycle here. No planted row of
the fault table aims at the two repaired lines.
