# STOP and SIZE held across the crossing

Review row 45 left TRACE_CONTROL's STOP and SIZE to a rule for the host. They crossed to the SDRAM clock bit by
bit, and the ring writer sampled whatever the bridge last wrote when the first frame of a capture reached it,
which can be microseconds after the start. A write in that window was taken by the running capture, and one
landing in the sampling cycle could give a ring size that was never written.

## Fix

The prototype registers now keep the value read back apart from the STOP and SIZE sent to the trace store, which
change only in the write that moves ENABLE from 0 to 1. The trace store keeps a new value only when two
synchronized samples agree, and the ring writer takes it at the start mark. The FPGA manual (Clock domain
crossings) derives the margin: the mark comes at least 240 ns after the start write and the value settles within
60 ns. The Interface manual no longer has a rule for the host.

The RTL is commit bf777ad and the scenarios joined the CI set in 825d218. `trace_control_live` writes STOP and
SIZE while the start mark waits behind HOLD and again while jobs run. `trace_control_start` starts three
captures whose starting writes carry their own STOP and SIZE, one of them changing all six held bits. Probes
check that the held bits change only in a start write and that every start mark takes the held value.

## Runs

Both scenarios, on the design before the fix and on 825d218, with the testbench of 825d218:

| Scenario | Before the fix | 825d218 |
|---|---|---|
| `trace_control_live` | fails, 4 errors: held bits changed three times outside a start, the first with the mark in flight, and the capture filled a 256-word ring in stop mode (TRACE_STATUS 0a000000) instead of wrapping 512 words | passes, 678 records in the wrapped 512-word ring, then 471 in the full 256-word ring |
| `trace_control_start` | fails, 1 error: held bits changed by the ENABLE = 0 write of SIZE 12 | passes, 1,650 records with SIZE 23, 467 in the full 256-word ring, 678 in the wrapped 512-word ring |

    439.327 us ERROR held STOP 0 SIZE 9 changed to STOP 1 SIZE 8 outside a capture start, with the start mark in flight
    628.638 us ERROR capture kept: TRACE_STATUS 0a000000, expected CUT, FULL, WRAPPED 001 for SIZE 9

Two faults planted in copies of 825d218 (the Verification manual lists them) were caught by both scenarios. One
takes the held value from the write before the starting one, and the other keeps the previous capture's values
while the ring writer still counts a capture as running. The second shows only at the assertion on the marks and
in the flags:

    694.302 us ERROR start mark took STOP 0 and ring mask 0fffff, held STOP 1 SIZE 8 (or STOP 0 SIZE 23 within 60 ns of a change)

The whole CI set of 36 scenarios passed on 825d218 in 11 min 57 s with the build, held to three cores. The least
time from a start write to its mark was 304 ns, in every scenario that starts a capture without HOLD. `make lint`,
`make fpga-unit` (the trace store's unit test with 8,403 frames at three board corners among them), `make synth`
and `make report-check` passed. Synthesized alone, the trace store grew from 522 to 527 LUT4 and 504 to 511
flip-flops, and the prototype registers from 314 to 315 LUT4 and 571 to 577 flip-flops. The image is 53,042
LUT4 and 46,376 flip-flops.

## Not checked

The simulated synchronizers never give a mixed sample, so the agreement of two samples is argued and not
exercised, and no scenario lands the mark of a superseded capture within 60 ns of a start write. Place and route
was not run, so the routed delay of the three synchronizers against the 10 ns bound was not measured on this
commit. Their cells and names are those that the report step checked in R16.
