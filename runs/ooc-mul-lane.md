# Multiplier lane out of context

The Montgomery multiplier lane (`mul_lane`) was synthesized and placed and routed on its own with
`tools/ooc_timing.sh`: Yosys 0.69 `synth_ecp5 -nowidelut`, then nextpnr-ecp5 0.11.1 for the LFE5U-85F, speed
grade 7, CABGA554, out of context, static placer, target 67 MHz. Every run of the lane used seeds 1, 2 and 3 side
by side, for example

    SEED=2 tools/ooc_timing.sh mul_lane 67 build/mul/ooc_r4_s2 rtl/core/mul_lane.sv

The target is met on every seed of every run. The final lane (run 4) uses 4,707 LUT4 against a budget of 5,500,
7,135 flip-flops, exactly 24 MULT18X18D and no block RAM. LUT4 is the nextpnr `TRELLIS_COMB` count, which
includes both halves of every CCU2C.

## Runs

| Run | Change | LUT4 | TRELLIS_FF | MULT18X18D | Fmax seeds 1 / 2 / 3 (MHz) | Worst path |
|---|---|---|---|---|---|---|
| 1 | first complete lane | 5,053 | 6,579 | 24 | 91.89 / 89.98 / 94.89 | final resolve, carry-save add then subtraction of p in one cycle, 10.9 to 11.1 ns |
| 2 | final resolve in four stages, one carry chain each | 4,662 | 6,747 | 24 | 100.13 / 101.70 / 104.69 | final resolve, high half of value - p (191-bit chain), 9.6 to 10.0 ns |
| 3 | control ring as plain vectors, accumulate as a generate loop (for Icarus), no logic change | 4,662 | 6,747 | 24 | 99.50 / 99.20 / 99.10 | as run 2, 10.1 ns |
| 4 | final resolve in five stages and three chunks of at most 128 bits | 4,707 | 7,135 | 24 | 117.66 / 111.33 / 111.64 | seed 1: multiplier register to row DSP to product register, 8.5 ns; seeds 2 and 3: final resolve chunk chains, 9.0 ns |

Run 1 computed the low half of the value and of value - p from the carry-save digits in the same cycle. Yosys
shared the addition between the two, so the subtraction of p rippled behind a 193-bit addition:

    Info:   clk-to-q  0.46  0.46 Source carry[0]_TRELLIS_FF_Q_3.Q
    Info:    routing  0.94  1.40 Net carry[0][96] (44,60) -> (45,60)
    Info:      logic  0.21  1.61 Source low_value_next_CCU2C_S1_28$CCU2_COMB0.F
    ...
    Info:      setup  0.00 11.11 Source low_borrow_TRELLIS_FF_Q.M
    Info: 7.61 ns logic, 3.50 ns routing

Run 2 gave the resolve four stages (value low half, value high half with value - p low half, value - p high
half, select), which the four idle slots after the last digit step leave room for. The subtraction no longer
shares the adder, so the lane also lost 391 LUT4. The worst path became a single 191-bit chain:

    Info:   clk-to-q  0.46  0.46 Source low_borrow_TRELLIS_FF_Q.Q
    Info:    routing  1.72  2.18 Net low_borrow (59,66) -> (61,50)
    ...
    Info:      setup  0.00  9.99 Source negative_TRELLIS_FF_Q.DI
    Info: 7.40 ns logic, 2.58 ns routing

Run 4 starts the resolve one cycle earlier, on the accumulator register itself, and splits it into three
chunks, so no cycle holds more than 128 bits of carry chain. This cost 388 flip-flops and 45 LUT4. The worst
paths are now the row product path of the recurrence and the resolve chunks, within 0.5 ns of each other:

    Info:   clk-to-q  0.46  0.46 Source multiplier_TRELLIS_FF_Q_7.Q
    Info:    routing  2.88  3.34 Net multiplier[7] (67,57) -> (82,34)
    Info:      logic  3.50  6.83 Source product_TRELLIS_FF_Q_55_DI_MULT18X18D_P9.P19
    Info:    routing  1.66  8.50 Net product_TRELLIS_FF_Q_55_DI[19] (82,34) -> (82,48)
    Info: 3.96 ns logic, 4.54 ns routing

## Recurrence paths

To see the recurrence without the resolve in front of it, a scratch copy of the run 2 lane with the resolve
replaced by a plain register was run on seeds 1 and 2. It reached 125.33 and 123.69 MHz. The worst paths were
the multiplier register through a row DSP to a product register (7.98 ns, 4.02 ns of it routing) and digit 0 of
the accumulator through the quotient DSP to the multiplier register (8.08 ns). Both are DSP paths with half of
their delay in routing, because the 17-bit multiplier fans out to 23 DSPs along half a DSP row. They will be the
paths to watch in the full image. The carry-save accumulate was not among the worst paths.

Four copies of the multiplier register, each driving six DSPs, were tried in a scratch copy to shorten that
fan-out. Synthesis merged the copies back into one in both attempts (a keep attribute on the register, and the
register in a submodule marked keep_hierarchy), so no run was made and the lane keeps a single register.

## Start fan-out

`start` loads the operand rings and clears the accumulator, about 1,200 loads. Out of context the input ports are
not timed, so a scratch wrapper registering `start`, `a` and `b` in front of the lane was run on seeds 1 and 2. It
reached 120.35 and 116.97 MHz with the resolve still worst, so the fan-out is not a problem when `start` comes
from a register.

## Not checked

nextpnr reported setup paths only. Hold was not analyzed, and paths from and to the ports are unconstrained out
of context. The DSP input and output registers are not used, because Yosys maps the `*` products onto
MULT18X18D without absorbing fabric registers. The lane was not placed inside the full device or against the
floorplan of the architecture.
