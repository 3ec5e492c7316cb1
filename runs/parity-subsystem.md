# Parity in the intake, read-out and register target

Each unit was synthesized alone with `read_slang --keep-hierarchy` and
`synth_ecp5 -nowidelut -noflatten`, counted by `tools/unit_utilization.py`
(a CCU2C as two LUT4, the parity leaves included), on 5e1b571 before parity
and on the parity RTL of this branch. The image baseline in
`runs/parity-growth.md` comes from the whole image with the hierarchy kept,
so it differs from the units alone by a few LUT4.

| Unit | LUT4 image baseline | LUT4 alone before | LUT4 alone parity | Growth | Aimed | FF before | FF parity |
|---|---|---|---|---|---|---|---|
| fexp_intake | 212 | 216 | 267 | +51 | about +50 with the read-out | 420 | 433 |
| fexp_readout | 922 | 927 | 1,097 | +170 | (as above) | 537 | 549 |
| fexp_regs | 506 | 485 | 788 | +303 | about +150 | 446 | 561 |
| total | 1,640 | 1,628 | 2,152 | +524 | about +200 | 1,403 | 1,543 |

The first version of the register target took 824 LUT4. Its capture choice
scanned every context, source and event in turn. Taking the lowest context
among the cycle's events first and then the fixed source order brought it to
788. Two trials on copies put the rest in context: leaving PARITY_STATUS out
of the read multiplexer saved 28 LUT4 and 17 flip-flops, and a count without
its 32-bit adder saved 29. The growth is spread over the five new registers
in the read multiplexer, the count, the status and capture updates, the
injection key and the commit checker (25 LUT4), and no single part of it can
be cut. The estimate of about 150 is missed by half.

The read-out checks a whole 384-bit word in each scan cycle, so its six beat
checkers take 150 LUT4 of the 170, against at least 132 for 12 groups of 33
bits. A cheaper read-out check would have to lengthen the scan. The estimate
of about 50 for the intake and read-out together could only hold for the
intake, which grew by 51.

The pooled bar is the mission's, over every affected unit. These three units
together grow by 524 LUT4 and 140 flip-flops against the plan's 200 or so, so
the engine side's margin under the bar of 2,068 LUT4 shrinks by about 320.

## Timing

`SEED=1 sh tools/ooc_timing.sh fexp_regs 67 build/ooc-regs rtl/core/fexp_pkg.sv
rtl/core/fexp_regs.sv rtl/core/parity_check.sv` on the final register target:

    fexp_regs seed 1 at 67 MHz
      LUT4           824 / 83640
      TRELLIS_FF     561 / 83640
      Fmax clk: 137.23 MHz of 67 (met)
      Fmax reg_clk: 236.57 MHz of 67 (met)
    Max delay posedge clk     -> posedge reg_clk: 3.33 ns
    Max delay posedge reg_clk -> posedge clk    : 7.44 ns

The first version, with the slower capture choice, reached 112.76 MHz on
`clk`. Out of context `reg_clk` is a clock of its own, so the paths between
it and `clk` are reported as cross-domain maxima and not timed against a
period. In the image `reg_clk` is the core clock. Only seed 1 was run, and the
intake and read-out were not run out of context.

## Not checked here

The subsystem was simulated only with the testbench's stand-in engine. The
real engine with the new ports was not yet on this branch, so `make lint`
fails on the engine instance (pin not found), and the whole subsystem was
linted and read by Yosys against a copy of the release 1.0 engine with the
new ports tied off. That run was clean.
