# Trace encoder

The trace encoder (`rtl/fpga/trace_encoder.sv`) was timed alone with `tools/ooc_timing.sh` at 67 MHz
(Yosys 0.69 `synth_ecp5 -nowidelut`, nextpnr-ecp5 0.11.1, LFE5U-85F, grade 7, CABGA554, out of context,
static placer), seeds side by side, for example

    SEED=3 sh tools/ooc_timing.sh trace_encoder 67 build/ooc/trace_encoder-3 rtl/fpga/trace_encoder.sv rtl/fpga/sync_bit.sv

and checked with its unit testbench (`sh tb/fpga_unit/run.sh encoder`).

## Timing

| Run | Source | LUT4 | TRELLIS_FF | Fmax (MHz) |
|---|---|---|---|---|
| 1 | working copy before the first commit, planner on the stream position | 1,245 | 464 | 67.32 (seed 1) |
| 2 | working copy, planner on the halfwords left in the chunk | 1,225 | 463 | 107.24 / 114.42 (seeds 1, 2) |
| 3 | commit 523bc04 | 1,254 | 464 | 112.04 / 109.12 / 110.74 / 104.46 (seeds 1 to 4) |

LUT4 is the nextpnr `TRELLIS_COMB` count. In run 3 it includes 248 cells of the 62 `TRELLIS_DPR16X4` that
hold the 32-entry queue. No block RAM or multiplier is used.

Run 1 met 67 MHz by 0.3 MHz. Its worst path (14.85 ns) ran from the queue's read pointer through the
distributed RAM into the length of the record's group, then through three additions in a row: the group
length from its parts, the end position in the chunk, and the next position.

    Info:   clk-to-q  0.46  0.46 Source read_pointer_TRELLIS_FF_Q_1.Q
    Info:      logic  0.21  1.63 Source queue.0.60$DPRAM_COMB3.F
    ...
    Info:      logic  0.40  6.68 Source queue.0.30_DO_1_LUT4_C_Z_CCU2C_S1_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_S0_CCU2C_S1$CCU2_COMB1.FCO
    ...
    Info:      logic  0.40 11.57 Source queue.0.8_DO_2_LUT4_B_Z_TRELLIS_FF_Q_DI_LUT4_Z_B_LUT4_D_Z_LUT4_Z_1_D_CCU2C_S1$CCU2_COMB1.FCO

Run 2 keeps the halfwords left in the chunk instead of the position, so the fit test compares four bits, the
two possible group lengths come from small tables, and the next value is one subtraction that does not wait
for the fit test. The worst path of run 3 is the same queue-to-planner path, now 8.9 to 9.6 ns, three
quarters of it routing:

    Info:   clk-to-q  0.46  0.46 Source read_pointer_TRELLIS_FF_Q.Q
    Info:      logic  0.21  1.87 Source queue.0.61$DPRAM_COMB0.F
    ...
    Info:      setup  0.00  8.93 Source queue.0.30_DO_1_LUT4_C_Z_LUT4_Z_2_C_LUT4_Z_D_CCU2C_B0_COUT_CCU2C_CIN_S1_LUT4_D_Z_TRELLIS_FF_DI_Q_TRELLIS_FF_Q.DI
    Info: 2.67 ns logic, 6.26 ns routing

## Unit testbench

On commit 523bc04 the testbench offered 267,708 records in 22 captures. 200,592 were decoded at their cycle,
context and address or tag, 55,177 were dropped and counted in gaps, and the rest were lost in SDRAM-side
and core resets, where no count is kept. The 36 streams held 17,697 frames and crossed 573 chunk
boundaries. Every check held, and the model's trace decoder gave the same 201,095 lines from the captured
words. The run takes about 3 s after an 80 s build.

| Case | Count |
|---|---|
| short issues / long issues / job events | 134,085 / 64,175 / 2,332 |
| timestamps, of them for a delta of 2^16 or more | 3,353, 2 |
| gaps, of them at the head of a restarted stream | 503, 10 |
| pads before a chunk boundary / to the end of a frame | 158 / 62 |
| captures whose TRACE_DROPPED was checked at the end | 22 |
| checks that every record was out 100 cycles after the last | 6 |
| core resets with the enable left high | 3 |

Two faults of the encoder were found by the testbench before the first commit. The record that carried a
gap took the short form when its address followed the last one of its context, although the gap had cleared
the addresses. And under overload a record kept between single drops cost a gap and a timestamp, so the
queue never recovered: the burst of the first capture (3,000 cycles with a record in every cycle and a free
reader) lost 942 of its 5,398 records. After an overflow the encoder now refuses records until its queue is
half empty, and the same burst loses 55.

## Planted faults

Each fault was planted in a copy of `rtl/fpga` given through `RTL_DIR` and run with the testbench of commit
58f5b24 (the encoder source of 523bc04).

| Fault | First failure |
|---|---|
| no pads after 64 idle cycles | 11 records of capture 0 not out 100 cycles after the last |
| no chunk pads (every group fits) | record split across the chunk boundary at halfword 1024 |
| enable synchronizer reset low (no CUT rule) | TRACE_DROPPED changed after a core reset without a new capture start |
| TRACE_DROPPED not cleared at a start | TRACE_DROPPED is 55 after a capture start |
| no start mark | frame without a start mark after a buffer reset |
| gap count one low after the first drop | record 1441 at cycle 1511 decoded at cycle 1512 |
| no restart when the buffer reopens | capture 5: TRACE_DROPPED 2638, gaps 0, 2646 records at the end |
| no refusal after an overflow | capture 0 dropped 942 of 5398 records |

A first version of the gap fault (the count reset to the drop of the same cycle) could not change the
stream, because a record that is pushed is never dropped, and was replaced by the one above.

Seven rows for the encoder were drawn into `tests/mutants.tsv` (m05 to m11). m06, m07, m10 and m11 are
caught. m05, m08 and m09 are listed as equivalent: m05 widens the `EVENT` constant and m09 the slice
`cycle[15:0]` by one bit that the 16-bit destination drops, and m08 turns `gap_tail || stamp_head` into
`gap_tail && stamp_head` in the busy flag, which changes nothing because a group with a gap always has a
timestamp and `stamp_tail` is set whenever `stamp_head` is.

## Not checked

The cycle count never passes about 2^20 in the testbench, so the upper timestamp halfwords are only seen as
zero, and a gap count never wraps. The encoder has not been run on the trace of the full program or in the
top level, which still holds the trace sink. The threshold of the refusal (half the queue) is checked only
through the drop count of the first burst.
