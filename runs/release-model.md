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

A variant of the release model in which the core event's synchronizer may resolve one edge late reached a
deadlock in 101,024 states: the record, held in IDLE by `freeze`, moved to WAIT after the result buffer's closure
had ended. The variant lets the core reset end at once. In the design that needs a bridge clock lost while frozen
for longer than the core reset, and it is listed as a known issue without a fix or a scenario.

Not run: the other three seeds of the bridge domain, the routed image, and the coverage and gate-level runs.
