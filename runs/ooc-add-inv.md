# Out-of-context timing of the add lane and the inverter

Both units were placed and routed alone with `tools/ooc_timing.sh TOP 67 OUTDIR rtl/core/fexp_pkg.sv
rtl/core/TOP.sv`, which runs `synth_ecp5 -nowidelut` and `nextpnr-ecp5 --85k --package CABGA554
--speed 7 --out-of-context --placer static --freq 67`, with `SEED=1` and `SEED=2`. Utilization is
nextpnr's own count (TRELLIS_COMB, so every CCU2C counts as two LUT4). Both units meet 67 MHz on
both seeds.

| Unit | Version | LUT4 | FF | EBR | Fmax seed 1 | Fmax seed 2 |
|---|---|---|---|---|---|---|
| add_lane | first | 3,017 | 1,942 | 0 | 79.29 MHz | not run |
| add_lane | operand selects rewritten | 2,353 | 1,942 | 0 | 80.96 MHz | 78.62 MHz |
| inverter | first | 5,262 | 7,402 | 0 | 71.89 MHz | 76.21 MHz |
| inverter | choice logic split from the sign | 5,235 | 7,402 | 0 | 79.27 MHz | 75.55 MHz |

## Add lane

The first netlist had 2,591 plain LUT4 besides the 195 CCU2C. Tracing each LUT4 to the register
or carry chain it feeds showed two LUT4 per bit where one was expected: Yosys had turned the
operand case statements into and-or trees over decoded selects, so each bit of the B operand was
a function of a, b and three select lines. The operand muxes were rewritten as muxes on one shared
two-bit code, and the first-stage hold of the low slice now takes the ring register directly
instead of the already muxed operand. This removed 664 LUT4 with no change in timing.

The worst path of seed 2 after the change runs from the control register of stage 1 through the
stage 2 operand mux, the 128-bit carry chain and the choice between the two sums, which then
fans out to 256 result bits:

    clk-to-q  0.46   0.46 Source control_TRELLIS_FF_Q_2.Q
    logic     0.21   1.54 Source ..._CCU2C_CIN_A0_LUT4_Z.F
    routing   1.39   8.91 Net ..._CCU2C_S1_COUT_CCU2C_CIN_S0 (chain end)
    routing   1.42  10.55 Net ..._LUT4_A_Z[1] (86,52) -> (72,47)
    routing   1.63  12.39 Net ..._LUT4_D_Z[2] (72,47) -> (82,...)
    setup     0.00  12.72 Source x[2]_TRELLIS_FF_Q_279.DI

The lane stays about 57 % above its budget of 1,500 LUT4. Per bit it needs the first-pass
operand muxes for a and b (two LUT4, three in the low slice), the second-pass operand mux, the
adder, the hold mux of the slice that a stage does not own and the final choice, about 5.7 LUT4 a
bit or 2,180 for 384 bits. Sharing the adder between the two passes costs more in muxes than it
saves.

## Inverter

The first worst path (seed 1, 13.91 ns) ran from the slice choice through the stage 2 operand mux
and carry chain into the choice of the next step, which sat four LUT4 deep behind the sign of
u - v and 2.27 ns of routing from the chain end:

    logic     0.35   8.57 Source e_new_CCU2C_S1_130$CCU2_COMB1.F
    routing   2.27  10.84 Net decided_..._LUT4_Z_B[2] (114,59) -> (89,48)
    logic     0.21  11.05 Source decided_LUT4_Z_2_D_LUT4_Z_D_LUT4_Z_1.F
    logic     0.21  11.91 Source decided_LUT4_Z_2_D_LUT4_Z_D_LUT4_D.F
    logic     0.21  12.48 Source decided_LUT4_Z_15_D_LUT4_Z.F
    logic     0.21  13.79 Source decided_LUT4_Z_15.F

The switch to the doubling phase had been worked out from the chosen case, so it waited for the
sign. For u, v < 4 the sign of u - v follows from their low bits, so the switch is now derived
from those alone and the sign enters only the last LUT4 of each choice bit. The same path after
the change (seed 1, 12.61 ns) has two LUT4 behind the chain:

    logic     0.35   8.87 Source e_new_CCU2C_S0$CCU2_COMB1.F
    routing   2.56  11.42 Net decided_LUT4_Z_2_C[2] (105,35) -> (78,49)
    logic     0.21  11.63 Source decided_LUT4_Z_2.F
    logic     0.21  12.49 Source decided_LUT4_Z_5.F
    setup     0.00  12.61 Source decided_TRELLIS_FF_DI_2.DI

Seed 2 moved from 76.21 to 75.55 MHz with the same path shape (2.76 ns from the chain end to the
choice logic), so the worst seed went from 71.89 to 75.55 MHz. The remaining cost is the route from
the end of the chain to the choice logic, which is placed away from it.

The inverter is 16 % above its budget of 4,500 LUT4 and uses no EBR. Each bit needs the four
slice choices (two LUT4 for u and r, three for w and s, which have four data inputs each) and two
adders, about 12 LUT4 a bit. Its 7,402 flip-flops exceed its LUT4, because every context keeps
u, w, r, s and both sums e and t (six 384-bit fields in each of the three ring registers).

## Not run or not met

- The LUT4 budgets of both units are not met (2,353 against 1,500 and 5,235 against 4,500).
- Only seeds 1 and 2 were run, and only out of context. The paths inside the engine, where the
  operand buses and the result write-back attach, were not timed here.
- The first add lane version was placed with seed 1 only.
