# Trace capture at the top level

`tb/top/run.sh` (the CI set, 22 scenarios in four lanes) was run on commit e401eab, the first
tree with the encoder, the SDRAM controller, the trace store and the readback path wired into the
top and the SDRAM model of `tb/sdram` on the pins. It took 6 min 39 s of wall time. Two scenarios
passed and 20 failed.

Every decoded capture equalled the issue log. The 13 comparisons in the ten trace scenarios all
ended in `compare    match`, with gaps standing for exactly their records and adding up to
TRACE_DROPPED. The failures have two causes.

## tRFC has no margin

The SDRAM model reported 285 violations over the run, every one of them tRFC:

    205179.7 ns sdram_model ERROR tRFC: AUTO REFRESH 59.998 ns after AUTO REFRESH (edge 20518)
    205599.7 ns sdram_model ERROR tRFC: LOAD MODE REGISTER 59.998 ns after AUTO REFRESH (edge 20560)
    626914.9 ns sdram_model ERROR tRFC: ACTIVE 59.998 ns after AUTO REFRESH (edge 62693)

| Command after AUTO REFRESH | Violations |
|---|---|
| AUTO REFRESH (the eight power-up refreshes) | 175 |
| ACTIVE | 85 |
| LOAD MODE REGISTER | 25 |

The controller waits 6 cycles after AUTO REFRESH (`T_RFC` in `sdram_ctrl.sv`), which is the
assumed 60 ns at exactly 100 MHz. The testbench's oscillator runs 35 ppm fast, so the SDRAM clock
period is 9.99965 ns and 6 cycles are 59.998 ns. Every scenario that runs long enough for the
SDRAM to finish its initialization fails on it. `reset_sdram` passes only because it resets the
SDRAM before the first initialization ends and stops before the second one does. The fix is a
seventh cycle, which costs 10 ns per refresh (0.13 % of the SDRAM's time).

The same CI set was run with `sdram_ctrl.sv` replaced through `RTL_OVERRIDE` by a copy with
`T_RFC = 7`, in 9 min 13 s. The model then reported no violation, and 21 of the 22 scenarios
passed. That copy is not committed, because the controller is not this record's subject.

## A TRACE_READ in READY's first cycle is refused

`trace_first_ready` resets the SDRAM and holds the count word of a TRACE_READ in the bridge chip,
then lets it go so that the parser takes it in the aimed bridge cycle. The first round measures the
delays and the later rounds aim with them:

    414.190 us round 0: READY 20156 bridge cycles after the SDRAM reset, TRACE_READ taken 5 cycles after READY, accepted
    634.573 us round 1: READY 20156 bridge cycles after the SDRAM reset, TRACE_READ taken 0 cycles after READY,  refused
    634.573 us ERROR TRACE_READ refused 0 cycles after READY was seen
    841.176 us round 2: READY 20156 bridge cycles after the SDRAM reset, TRACE_READ taken 1 cycles after READY, accepted

(from the run with `T_RFC = 7`; the run on e401eab shows the same three rounds with 20148 cycles).
The parser takes its trace-available input from the read tracker, which registers READY once more
before it, so a TRACE_READ in the first cycle in which TRACE_STATUS shows READY is answered with
ERROR reason 2. The Interface manual refuses a TRACE_READ only while READY is clear. One of the two
has to change. The scenario stays in CI and fails until then.

## Scenario figures

From the run with `T_RFC = 7`, where every scenario but `trace_first_ready` passed:

| Scenario | Simulated | Wall | Decoded records | Gaps (records) | TRACE_DROPPED |
|---|---|---|---|---|---|
| trace_capture | 1.02 ms | 45 s | 1,650 and 1,650 | 0 | 0 |
| trace_live | 1.17 ms | 69 s | 1,392 while running, then 3,393 | 0 | 0 |
| trace_overflow | 1.79 ms | 64 s | 16,748 | 1 (3,322) | 3,322 |
| trace_wrap | 0.90 ms | 49 s | 678 (wrap, a suffix), 455 (stop, a prefix) | 0 | 0 |
| trace_read_reset | 0.96 ms | 47 s | 1,268 | 1 (14), leading | 14 |
| trace_reset_sdram | 0.78 ms | 42 s | 1,268 | 1 (7), leading | 7 |
| trace_cut | 0.81 ms | 42 s | 780 (15 lost in the buffer), then 21 | 0 | 0 |
| trace_bridge_reset | 1.44 ms | 76 s | 3,393 | 0 | 0 |
| trace_clock_stop | 1.54 ms | 76 s | 3,393 | 0 | 0 |
| trace_first_ready | 0.91 ms | 36 s | | | |

The readback runs at about one chunk every 18 us of simulated time, because the host model keeps
idle words queued and the bridge takes them between the TRACE_DATA frames. The first version of
the scenarios read TRACE_STATUS 5 us after ENABLE was written to 0. In `trace_reset_sdram` that
left 341 records out, because the frames held in the trace buffer during the 200 us
initialization were still going into the ring, and the words past POINTER decoded to the missing
records. The host now waits until POINTER stops moving for 10 us before it reads.

## Planted faults

Each fault was a copy of one design file given through `RTL_OVERRIDE`, on top of the `T_RFC = 7`
copy, and run with one scenario:

| Fault | Scenario | Outcome |
|---|---|---|
| controller drives CKE high in its reset (`cke_q` reset value) | reset_sdram | fails, SDRAM pins not held inactive during the SDRAM reset |
| encoder starts every delta at 2 instead of 1 | trace_capture | fails, the decoder finds a timestamp going back and the compare a missing record |
| encoder counts two records per drop in the gap | trace_overflow | fails, decoded records land where the log has others |
| trace store puts the next chunk's address in TRACE_DATA | trace_capture | fails, TRACE_DATA for word 000100, expected 000000 |

The SDRAM model's own rules were seen to fail by `make sdram-model` and, at the top level, by the
tRFC finding above.

## Not run

The setup and hold checks of the model were on, but in a zero-delay simulation they only hold the
forwarded clock's phase against the registered pins. The readback share of the SDRAM (reads at
most every second burst while capture runs) is not measured at the top level; `trace_live` only
shows that no record is dropped while whole chunks are read during a capture.
