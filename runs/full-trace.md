# Full-length trace run

`make full-trace` was run on commit c16b31d. It builds the top-level testbench at `-Os`, writes
the vector file from `tests/cases/full_random.json` and `full_special.json` (33 full-program
jobs), loads the full image over the bridge pins, turns capture on with a ring of 2^20 words, and
sends the jobs as JOB frames with up to five in flight, so that the three contexts never wait for
a job. Once the last result is in, it ends the capture, reads the ring back with one TRACE_READ,
decodes it with `fexp.cli trace-decode --frames` and compares it with the issue log that the
testbench wrote from the subsystem's trace port. The build took 3 min and the simulation 12 min
(718 s for 97.2 ms of simulated time, 138 us per second).

    71482.518 us full_trace: 33 jobs in 69.373 ms, 475.7 jobs/s
    71482.518 us full_trace: 497392 words of trace in 69.373 ms of capture, 28.68 MB/s, 0 records dropped
    71482.518 us full_trace: SDRAM 6938632 cycles, 497392 write beats (7.17 %), 0 read beats during the capture
    71482.518 us full_trace: 945681 engine records logged
    97180.219 us trace full: 1943 frames, TRACE_STATUS 080796f0, decoding with --pointer 497392 --size-log2 20
    matched    945681
    compare    match
    97230.219 us ERROR 1429 SDRAM rule violations
    SCENARIO full_trace FAIL errors=1

| Figure | Value | Target |
|---|---|---|
| Jobs per second of simulated time, first job sent to last result | 475.7 | 200 |
| Results and cycle counts equal to the model's | 33 of 33 (status, 315,015 cycles, 144 limb words each) | all |
| Trace rate from the RTL, words written over the capture | 28.68 MB/s | 100 MB/s at most on average |
| Records dropped (TRACE_DROPPED and decoded gaps) | 0 and 0 | |
| SDRAM cycles carrying write data during the capture | 7.17 % (497,392 of 6,938,632) | |
| Decoded records equal to the issue log | 945,681 of 945,681, no gap | all |

The rate from the RTL is below the model's 32.00 MB/s for three contexts back to back
(`runs/model-figures.md`), because here the capture also holds the time in which each job's
operands come in and its result goes out, when its context issues nothing. The SDRAM model counted
62,174 WRITE bursts of 8 words and 12,447 refreshes over the whole run. The readback of 1,943
chunks took 25.7 ms of simulated time, about 13 us a chunk.

## Failures

The run fails, on 1,429 SDRAM model violations, all of them tRFC: the controller's 6 cycles after
AUTO REFRESH are 59.998 ns with the 35 ppm fast oscillator (`runs/trace-top.md`). Nothing else
failed. The figures above do not depend on it, but the run will pass only once the controller
has a seventh cycle there.

## Rerun with the seventh tRFC cycle

`make full-trace` was run again on commit fee50a9, which has the controller's seventh cycle after
AUTO REFRESH, the registered Gray decode of the crossing buffers and the registered inverter
enable. It passed with the same figures: 33 results equal to the model's, 475.7 jobs per second,
28.68 MB/s of trace with 0 records dropped, write data on 7.17 % of the SDRAM cycles (497,392 of
6,938,652), 945,681 decoded records equal to the issue log, and no SDRAM rule broken.

    71482.878 us full_trace: 33 jobs in 69.373 ms, 475.7 jobs/s
    sdram_model: read_beats 497408 write_beats 497392 unwritten_reads 16 state_losses 0 violations 0
    SCENARIO full_trace PASS results=33

## Rerun after the bridge and trace store timing fixes

`make full-trace` was run on commit 93a40f2, whose RTL is that of 034ad7f: the registered result
words of the builder, the trace store's start mark from a register, the parser's per-port strobes
and parallel CRC, and the trace reader's and the request and tag records' retimed counters. It
passed in 9 min 28 s of simulation: 33 results equal to the model's, 475.6 jobs per second,
28.72 MB/s of trace with 0 records dropped, write data on 7.18 % of the SDRAM cycles (498,128 of
6,939,236), 1,946 chunks read back and 945,681 decoded records equal to the issue log, and no SDRAM
rule broken. The capture holds 736 words more than on fee50a9 for the same records, because the
jobs arrive a few cycles later and the encoder writes more timestamps.

    71488.718 us full_trace: 33 jobs in 69.379 ms, 475.6 jobs/s
    sdram_model: read_beats 498176 write_beats 498128 unwritten_reads 48 state_losses 0 violations 0
    SCENARIO full_trace PASS results=33

The same run on the RTL of 8f13f5f, with the ring writer's registered view of the trace buffer and
the buffer kept in two-bit block RAMs, passed with the same figures in 12 min 10 s of simulation
(498,128 words, 945,681 records equal, no SDRAM rule broken).

## Not run

The run was made once, and the capture was read back only at the end, not while it was
written. The image was not run on the placed and routed netlist.

## Staging margin of the encoder

`make full-trace` was run again on commit d3d045f, whose RTL is that of 8f13f5f, to keep the issue
log that the testbench writes (`build/full-trace/full_trace/issue.0.log`, cycle 0 at the core
reset's release) and the TRACE_DATA frames of the ring (`full.frames`). It passed with the figures
above in 11 min 57 s (2 min 42 s of build, 548 s of simulation): 33 results equal to the model's,
475.6 jobs per second, 498,128 words of trace with 0 records dropped and 945,681 decoded records
equal to the issue log.

`tools/trace_headroom.py` replays the encoder's planner on that log and prices every entry in drain
cycles (the FPGA manual, Staging depth). Its stream equals the ring in every word, so the forms,
timestamps and pads it prices are those the RTL wrote. It took 17 s.

    ring          498128 words equal to the replayed stream
    records       945681 in cycles 104895 to 3573281, 0.273 per cycle
    forms         frame pads 3376, job event 66, long issue 13813, short issue 931802
    stream        996256 halfwords, 498128 words
    densest       33 records in 33 cycles from cycle 105519, 1.000 per cycle
    records       98 records and 0 other groups in 98 cycles from cycle 147330, 100 halfwords, 104.25 drain cycles, 6.25 owed at cycle 147428
    window        0 records and 1 other groups in 0 cycles from cycle 1683280, 15 halfwords, 8.94 drain cycles, 8.94 owed at cycle 1683280
    backlog       at most 10 entries in a queue of 32
    margin        22 entries
    headroom: ok

The testbench then got a probe of the encoder's queue, reported by the scenario, and `make
full-trace` was run once more, on the working copy that became commit 68b43a3, with the check as
its last two steps: the planted burst below must fail, and the run's own log must pass with its
ring and its queue peak. The target passed in 13 min 48 s (3 min 35 s of build, 588 s of
simulation, 17 s of check). Only the usage text of the tool changed before the commit, and both
steps were run again on the same outputs with the same result. The issue log and the frames
were equal byte for byte to those of the run before, and the queue held at most 4 entries against
the bound of 10.

    71488.718 us full_trace: 945681 engine records logged
    71488.718 us full_trace: trace encoder queue held at most 4 entries
    SCENARIO full_trace PASS results=33
    ...
    backlog       at most 10 entries in a queue of 32
    margin        22 entries
    seen          4 entries at most in the run
    headroom: ok

Each of the 33 jobs issues the model's schedule of the full program (`fexp.cli issue --image
build/ucode/full.hex --log`, 28,655 issues in 105,005 slots) at three cycles per slot from its
first issue, so the log differs from the model only in where each job starts. Those start times
come from the host and the bridge, which the model does not give, so the log of the run is used.

| Figure | Before | After |
|---|---|---|
| Records dropped on the full program | 0, observed | 0, with the queue bound at 10 of 32 entries |
| Most entries in the queue | not measured | 4 |
| Densest 33 records | not measured | 33 cycles |
| Densest window of records | not measured | 98 records in 98 cycles, 6.25 drain cycles owed |
| Margin | not stated | 22 entries |

## Failures seen

The check was run on bad inputs, and each failed with a non-zero exit:

| Input | Result |
|---|---|
| the log of the run with 400 long issues in consecutive cycles planted over cycles 2,000,000 to 2,000,399 | window of 399 records in 399 cycles, 54.38 cycles owed, bound 56 entries, margin -24, `headroom: FAIL, the queue can fill` |
| `tests/cases/trace_burst.log`, the same burst between job events | bound 54 entries, margin -22, FAIL |
| the log cut inside its line 733,719 | `not an issue log line: '2794861 issu'` |
| a log path that does not exist | `no issue log at ...` |
| the ring with one bit of one word flipped | `replayed stream differs from the ring at word 99224` |
| the true ring with `--peak 11`, one above the bound | `headroom: FAIL, the run held more entries than the bound` |

## Not checked

The margin holds for the interleaving of this run. A different offset between the jobs of the
three contexts lines up other parts of the schedule, and no bound over all offsets was derived. A
capture during which a readback runs was not analysed, because the trace buffer can then hold the
encoder back.
