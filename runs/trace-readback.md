# Trace readback on the bridge

The readback path (TRACE_READ in the parser, the trace reader, TRACE_DATA in the builder, TRACE_CONTROL and
TRACE_STATUS in the prototype registers) and the wiring of the trace encoder and trace store into the top were
timed in two ways, with Yosys 0.69 and nextpnr-ecp5 0.11.1 for the LFE5U-85F, grade 7, CABGA554:

- The bridge domain alone, out of context with the static placer at 133.33 MHz, the far sides of its buffers at
  66.67 MHz, seeds 1 to 4 side by side (`tools/ooc_timing.sh` with clock targets per port). The top of this run
  wires the bridge domain as in `nandina_fexp_top`, with the core, register clock and SDRAM sides of its buffers
  as ports. It is a working file in the build folder and not in the repository. Out of context the I/O
  registers stay in the fabric.
- The whole image with the stand-in subsystem placed and routed by `tb/fpga_unit/synth.sh` (seed 1, and seeds 2
  and 3 by the same nextpnr command on its netlist). This flow has no floorplan.

## Bridge domain out of context

| Run | Source | `usb_clk` Fmax, seeds 1 / 2 / 3 / 4 (MHz) |
|---|---|---|
| A | commit 3d6ca34, before this work | 97.06 / 95.74 / 93.51 / 93.13 |
| B | commit 3d6ca34 with the Gray decode of commit dcf1737 | 101.84 / 101.46 / 106.34 / 105.98 |
| C | working copy with the readback path, before the fixes below | 79.54 / 80.95 / 83.87 / 87.72 |
| D | commit 1bcd0e7 | 105.14 / 105.11 / 100.99 / 103.28 |

No run meets 133 MHz. The far-side clocks meet 66.67 MHz in every run (167 MHz or more).

In run C the worst path on seeds 1, 3 and 4 ran from the synchronizer of the 32-bit trace drop count through its
Gray decode into the compare of the new agreement filter in the prototype registers, 11.4 to 12.6 ns. Yosys maps
the running xor of the decode as a chain of fourteen LUT levels:

    Info:   clk-to-q  0.46  0.46 Source registers.dropped_now_LUT4_Z_6_C_TRELLIS_FF_Q.Q
    ...
    Info:      logic  0.21 10.72 Source registers.dropped_now_LUT4_Z_9_C_LUT4_C_Z_LUT4_D.F
    Info:      setup  0.00 11.40 Source trace_enable_LUT4_A_Z_LUT4_Z_1_A_LUT4_D_Z_CCU2C_S1_12_B0_LUT4_B_Z_LUT4_Z_C_TRELLIS_FF_Q.CE

Commit dcf1737 decodes each bit as the reduction of the bits above it, which maps in three levels (run B shows
the gain on the old design alone), and commit 1eeaa9f registers the decoded count before the compare. Two
further paths of run C went through the new parser logic: the reader's busy flag into the take decision, and the
take decision into the reason and tag of a queued ERROR. Commit 98d361e derives the reason and tag from the
parser state, and commit c39c7cf hands an accepted read to the reader from a register, so the reader's
counters no longer load from the take decision.

In run D the worst paths are those of run B: from the record of unanswered tags and the builder's ERROR slot
through the parser's take decision into the job buffer's write enables and the builder's ERROR registers,
9.5 to 9.9 ns with ten LUT levels, for example (seed 3)

    Info:   clk-to-q  0.46  0.46 Source builder.error_reason_LUT4_Z_1_C_LUT4_D_1_Z_LUT4_C_Z_LUT4_C_Z_TRELLIS_FF_CE.Q
    ...
    Info:      logic  0.21  7.60 Source parser.add_next_LUT4_D.F
    ...
    Info:      setup  0.00  9.90 Source job_buffer.write_beat_LUT4_Z_5_A_TRELLIS_FF_Q.CE
    Info: 2.33 ns logic, ... routing

No path of the four seeds starts at a buffer's read data or ends in the builder's word for the pins.

## Image with the stand-in subsystem

| Source | Seed | `usb_clk` | `clk_core` | `clk_sdram` | `clk_osc` |
|---|---|---|---|---|---|
| commit 3d6ca34 | 1 | 104.78 MHz | 131.46 MHz | 120.99 MHz | 216.45 MHz |
| commit 1bcd0e7 | 1 | 76.03 MHz | 111.76 MHz | 79.53 MHz | 164.99 MHz |
| commit 1bcd0e7 | 2 | 78.91 MHz | 115.45 MHz | 74.50 MHz | 155.50 MHz |
| commit 1bcd0e7 | 3 | 73.04 MHz | 125.38 MHz | 78.86 MHz | 157.04 MHz |

On commit 1bcd0e7 the image uses 22 DP16KD (16 of them the trace buffer, 2 the readback buffer), 4,378 LUT4
and 3,044 flip-flops in the Yosys statistics, against 4, 2,727 and 1,821 on commit 3d6ca34. The largest routed
crossing delay is 3.70 ns.

Both the bridge and the SDRAM clock now miss 100 MHz in this flow. The bridge path is the parser's take path
again, with 2.27 ns of logic and 10.4 to 11.4 ns of routing: the placer puts the take logic near x = 80, away
from the parser's input register and the pins at x = 3 to 10, and the path crosses the die twice (seed 1):

    Info:   clk-to-q  0.46  0.46 Source parser.word_TRELLIS_FF_Q_8.Q
    Info:    routing  3.74  4.20 Net parser.word[24] (5,38) -> (75,38)
    ...
    Info:    routing  3.76 11.37 Net local_reg_push_LUT4_Z_C[3] (77,40) -> (4,38)
    ...
    Info: 2.27 ns logic, 10.88 ns routing

On commit 3d6ca34 the same logic sat near x = 85 as well, with 7.1 ns of routing. The SDRAM path starts at the
trace buffer's block RAM output, 5.05 ns clock to output, and runs through the trace store's control logic:

    Info:   clk-to-q  5.05  5.05 Source trace_buffer.memory.0.3.DOB5
    ...
    Info:      setup  0.00 12.57 Source store.full_TRELLIS_FF_Q_CE_TRELLIS_FF_Q.M
    Info: 7.02 ns logic, 5.55 ns routing

## Readback rate

In the smoke test on commit 1bcd0e7, where the host refuses one word in six, the ten TRACE_DATA frames took
1,728 to 1,832 bridge cycles from their start to their last word (one frame held up by the host took 5,248).
That is about 57 Mbyte/s at 100 MHz, and the pause of 32 cycles after each frame costs about 2 %.

## Not run

The whole image with the subsystem and the floorplan, which confines the bridge logic and the trace reader to
the left edge, was synthesized and packed (`make synth pack` on commit 1bcd0e7: 52,986 LUT4 and 45,483 flip-flops
in the packer's count before packing, 115 DP16KD, 96 MULT18X18D) but not placed and routed. Hold was not analysed in any run.
