# Release pipeline model and trace readback in the host link model

`make model` ran with Rumur v2025.02.02, each verifier compiled by `cc -O2 -mcx16` and run on three threads.
The release model (`formal/murphi/release.m`) was written against the RTL of commit d3d045f, and the host link
model gained trace readback in a second configuration (the Protocol model manual).

## Tag left on the record

The first run of the release model stopped at its invariant that every record entry belongs to an
outstanding job:

    invariant "every record entry belongs to an outstanding job" failed
    49190 states, 287765 rules fired in 0s.

The trace ends with the quiesce time-out (`cut`) arriving in the cycle in which the pins report the last word
of a RESULT taken. The result buffer counts the release in that cycle. `freeze` rises in the next, and the tag
record, which applied the removal a cycle after the builder asked for it, skipped it under `freeze`. The tag
stayed on the record after its job was answered, so a later core reset answers the job a second time with
CORE_RESET, and the entry is taken until the tag comes round again.

The `release_cut` scenario reproduces it through the pins on d3d045f. The testbench holds the last word of the
RESULT, raises the bridge reset request at the sequencer's input and lets the word go two edges before the
edge that samples the time-out:

    352.408 us ERROR the record of unanswered tags holds 0000000000000001 with every job answered
    358.614 us ERROR tag 0cb4 answered twice without the replay flag
    SCENARIO release_cut FAIL errors=2

The record now takes the builder's request only in a cycle with `freeze` low, the condition under which the
result buffer counts the release, and completes the removal in the next cycle whether `freeze` has risen or
not (commit ff65922). Marking and adding still stop under `freeze`.

## RESULT answered again after a clock stop

With the fix in the model, the next run stopped at a second answer. The chip took the last word of a RESULT at
the last edge before the bridge clock stopped, the bridge kept the result, and a core reset during the stop
cleared it, so the job was answered again with CORE_RESET after the restart. The bridge cannot know that the
word left, so no RTL change avoids it. The Interface manual now says so, and the host ignores a CORE_RESET for
a tag whose answer it holds. `release_unseen` stops the clock at that edge. With the host's former rule it
failed:

    289.322 us ERROR tag 0cb4 answered twice without the replay flag
    SCENARIO release_unseen FAIL errors=2

and with the rule of the Interface manual it passes with one CORE_RESET ignored.

## Figures

| Configuration | Before | After (21246f2) |
|---|---|---|
| `host_link` | 3,983,071 states, 7 s on 15 threads (f2a9a48), no trace read | 3,983,071 states, 20 s on 3 threads |
| `host_link_trace` | not modelled | 12,432,782 states, 56 s |
| `release` | fails at 49,190 states on the record of d3d045f | 5,772,564 states, 53 s |
| `make model` | 58 s, six faults (f2a9a48) | 5 min 27 s, fifteen faults, every one caught |

| Scenario | d3d045f | ff65922 and later |
|---|---|---|
| `release_cut` | fails (record entry, second answer) | passes, 20 s of simulation wall time |
| `release_unseen` | fails with the host's former rule | passes, 11 s |

The trace configuration with three jobs had explored 97 million states after ten minutes without finishing,
and with two jobs and one context 50 million after four minutes, so it runs with one job. The release model
first used Rumur's `liveness` property for deadlock. Its proof phase took 287 s for under a million states, so
the model uses the `stuttering` deadlock check with finite sources instead, and the planted fault that leaves
the record waiting for the closure shows that it reports a deadlock.

The bridge domain out of context (`tools/ooc_timing.sh bridge_ooc` with the clocks of `fpga/flow/ooc_all.sh`,
seed 1 only) gave `usb_clk` 130.84 MHz with the record of d3d045f and 135.46 MHz with the fix, against the
133.33 MHz aimed for. The top-level testbench passed every CI scenario, `release_cut` and `release_unseen`
included, on the fixed RTL, and so did the unit tests `top`, `top_subsystem` and `xcheck` of
`tb/fpga_unit/run.sh`.

## Closure ended before the core event

A variant of the release model in which the core event's synchronizer may resolve one edge late reached a
deadlock in 101,024 states: the record, held in IDLE by `freeze`, moved to WAIT after the result buffer's closure
had ended, and the parser then held job headers until power-on. The sequencer raises `core_event` an
oscillator cycle after it asserts the core reset, so in the design the event reaches the record about three
bridge cycles after the read side acknowledges the closure even with every synchronizer on time. A bridge
clock stopped in those cycles for longer than the core reset is enough, with or without `freeze`.

The `release_late_event` configuration raises the event in a rule of its own, at any point before the core
side leaves its reset. With the record of 8be1967 (planted fault `closure-not-kept`):

    release_late_event with fault closure-not-kept
    	218338 states, 711059 rules fired in 2s. (2 s wall)
    	deadlock

The new `late_core_event` scenario requests a core reset at the sequencer's input with three jobs running and
stops the bridge clock for 6 us at the edge at which `result_buffer.rd_ack` rises. On the record of 8be1967:

    116.401 us bridge clock stopped as the result buffer closed, core event not yet seen by the record
    3224.627 us ERROR 3 jobs unanswered after 3000 us
    3224.627 us ERROR the record holds 0000000000000111, hold 1, after every job was answered

The record now keeps a closure seen in IDLE while the synchronized event is high (`closure_seen`, one flop
whose inputs are kept state, so it is updated under `freeze` as well) and leaves WAIT on it. The three jobs
are then answered with CORE_RESET and a later job passes.

| Check | 8be1967 | With the kept closure |
|---|---|---|
| `release_late_event` | deadlock at 218,338 states | 9,159,402 states, 91 s |
| `release` | 5,772,564 states | 5,777,043 states, 52 s |
| `late_core_event` | 3 jobs unanswered, record holding job headers | passes, 3 CORE_RESET and 1 result |
| `make model` | 5 min 27 s, fifteen faults | 7 min 13 s, sixteen faults, every one caught |
| `make sim-top`, 33 scenarios on 3 cores | not run | all pass, 6 min 49 s |

`make bridge-equiv` compares the record with that of ff65922, which now differs on purpose. It failed in the
induction step at the outputs and the state, and passes in about 15 s with the kept closure applied to the
reference from `formal/bridge_equiv/record_closure.diff`. With `closure_seen` not updated under `freeze` in the
record under test it fails again. The unit test `top` of `tb/fpga_unit/run.sh`, `make lint` and `make docs`
pass.

The bridge domain out of context (`tools/ooc_timing.sh bridge_ooc` with the clocks and file list of
`fpga/flow/ooc_all.sh`, `usb_clk` aimed at 133.33 MHz) met on every seed with the record of 8be1967 and on one
of four with the kept closure:

| Seed | 8be1967 | With the kept closure |
|---|---|---|
| 1 | 134.05 MHz | 131.10 MHz |
| 2 | 134.14 MHz | 132.43 MHz |
| 3 | 137.17 MHz | 136.24 MHz |
| 4 | 133.67 MHz | 129.90 MHz |

The worst `usb_clk` path on the three missed seeds runs through the parser, the trace reader and the pins'
receive handshake (seeds 1 and 2) or the parser and the job buffer (seed 4), with 5.9 ns of the 7.6 ns in
routing on seed 1, not through the record, whose new flop has registered inputs and adds one term to
`mark_all`. The loss is left as found.

Not run for either change: the routed image, and the coverage and gate-level runs. For ff65922 the bridge
domain was run on seed 1 only.
