# Bridge clock: registered crossing counts, a retimed bridge domain, buffers beside the bridge

The first complete route (`runs/pnr-floorplan.md`, run T1, netlist of b96a6a1) met every clock but
the bridge clock, which reached 82.90 of 100 MHz. Its worst path ran from the request buffer's
synchronized Gray count through the decode, the room compare, the parser's take decision and back
to the enable of the buffer's Gray register:

    usb_clk    12.06 ns (2.96 logic, 9.11 routing), 27 steps
               from request_buffer.sync_released.binary to request_buffer.wr_gray CE

Twelve LUTs in one cycle, and the buffer sat at x 25 to 29, outside the bridge region, which was
constrained by name and did not take in the buffers. This record covers the fix and the runs that
decided it. All runs used yosys 0.69 and nextpnr-ecp5 0.11.1 (LFE5U-85F, CABGA554, grade 7,
`--placer static`).

## Out of context

`make ooc-bridge` (`fpga/flow/ooc_all.sh OUTDIR bridge`) places and routes the bridge domain alone:
the pins, parser, builder, tag record, prototype registers and the four crossing buffers, wired as
in the top by `fpga/flow/bridge_ooc.sv`, with `usb_clk` at 133.33 MHz, a third over 100 MHz, and
the far sides of the buffers on `clk_core` and `reg_clk` at 66.67 MHz. Each module is mapped alone
and flattened afterwards, as `fpga/flow/synth.sh` does. Without I/O sites the pin registers become
fabric flip-flops. The baseline run used the RTL of 2caa075 with the scripts and I/O wrappers of
52a98e8, which do not change its logic.

At 2caa075 the worst paths were the tag record's search for the next entry to answer, a carry over
the 16 marked bits followed by the encode and the 16-way tag multiplexer into `answer_tag` (seeds
1, 3 and 4), and the parser's take decision into the job buffer's block RAM address (seed 2):

    posedge usb_clk -> posedge usb_clk: 10.30 ns (3.15 logic, 7.16 routing), 27 steps
      from record.any_free_LUT4_Z_D_LUT4_Z_C_TRELLIS_FF_Q_1.Q
    posedge usb_clk -> posedge usb_clk: 10.45 ns (2.77 logic, 7.68 routing), 23 steps
      from job_buffer.wr_ack_TRELLIS_FF_Q.Q
      to   job_buffer.memory.0.0.ADA3

Registering the Gray decode alone (f422461) gave 92.9 to 101.9 MHz. Each later round removed the
path the report named: the ready and room of every buffer and the register target's ready became
registers, the word at the head of the pin buffer a register in front of the header check, the
parser's header type flags and the tag record's hold registers, and the tag record finds and
reads its next answer over two cycles. The buffers write their memory a cycle after the port and
publish the count in that cycle. The builder sends result words from a register behind the block
RAM read port, whose clock-to-output delay is 4.4 ns, and takes an ERROR a cycle after the parser
queues it. Where the parser's late take decision picks a next value, both values are worked out
ahead (2f91e11). Reading the handshake again showed that the registered ready of 2f91e11 stayed
high for one cycle after a far-side reset had closed the buffer, against the rule that each side
shows full while any of the four levels is up. In ec6c4c0 the write side takes the next value of
the levels from the first stage of its own synchronizers, so ready falls with the buffer's full.
The paths left run through the take decision from the parser's state and registered inputs, four
LUTs, and one or two LUTs in its consumer, or through the result buffer's read position into the
block RAM address:

    posedge usb_clk -> posedge usb_clk: 7.41 ns (2.11 logic, 5.30 routing), 17 steps
      from result_buffer.beat_next_LUT4_Z_B_TRELLIS_FF_Q_1.Q
      to   result_buffer.memory.0.0.ADB13
    posedge usb_clk -> posedge usb_clk: 7.14 ns (1.71 logic, 5.43 routing), 15 steps
      from record.any_free_TRELLIS_FF_DI.Q
      to   pins.head_word_TRELLIS_FF_Q_30.CE

| Run | Commit | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| baseline | 2caa075 | 97.06 MHz | 95.74 MHz | 93.51 MHz | 93.13 MHz |
| decode registered | f422461 | 101.88 MHz | 95.61 MHz | 92.95 MHz | 92.91 MHz |
| retimed | 2f91e11 | 134.90 MHz | 138.95 MHz | 133.69 MHz | 133.60 MHz |
| ready falls on closing | ec6c4c0 | 134.97 MHz | 137.34 MHz | 141.84 MHz | 140.04 MHz |

On ec6c4c0 the far sides reach 173 to 195 MHz (`clk_core`) and 216 to 251 MHz (`reg_clk`) against
66.67 MHz. Seeds 5 to 8, outside the target, gave 138.85, 134.48, 132.63 and 138.10 MHz, so seed 7
misses by 0.5 %, on the take decision into the pin buffer's head word:

    posedge usb_clk -> posedge usb_clk: 7.54 ns (1.71 logic, 5.83 routing), 15 steps
      from record.any_free_TRELLIS_FF_DI.Q
      to   pins.head_word_TRELLIS_FF_Q_2.CE

The logic out of context grew from 2,334 LUT4 and 1,410 flip-flops to 2,399 and 1,916, mostly the
write registers in front of the buffer memories. The 32-bit Gray decode of the trace drop count
takes 146 LUT4 in its prefix form, against about 16 as a chain that no longer fits a cycle once
it ends in a register.

## Image with the stand-in subsystem

`tb/fpga_unit/synth.sh` places and routes the whole image with the subsystem stand-in and no
floorplan, seed 1; seeds 2 and 3 were placed and routed from its netlist by hand.

| Commit | Seed 1 | Seed 2 | Seed 3 | Fabric flip-flops | TRELLIS_COMB |
|---|---|---|---|---|---|
| 2caa075 | 104.8 MHz | 93.5 MHz | 95.2 MHz | 1,622 | 4,093 |
| 2f91e11 | 120.1 MHz | 133.3 MHz | 136.2 MHz | 2,128 | 3,924 |
| ec6c4c0 | 139.5 MHz | 130.7 MHz | 121.4 MHz | 2,128 | 3,931 |

The figures the FPGA manual gave for this flow before (96.2, 101.0 and 100.9 MHz) came from an
earlier commit; the same tools on 2caa075 give the first row.

## Floorplan

`fpga/flow/floorplan.py` now keeps the bridge side of every crossing buffer in the bridge region,
found by clock (flip-flops on `usb_clk`, the logic that feeds them or only feeds the bridge, carry
chains and the distributed memory), and pins the job and result buffers' block RAMs on X4 to X10
of EBR row 70. On the image netlist of 52a98e8 the script reports:

    floorplan: 177 memories and multipliers pinned
    floorplan: 156 cells of job_buffer in region bridge
    floorplan: 116 cells of result_buffer in region bridge
    floorplan: 262 cells of request_buffer in region bridge
    floorplan: 248 cells of answer_buffer in region bridge
    floorplan: 4277 cells in region bridge

A placement of the stand-in image with the datapath pins left out put every bridge-clock flip-flop
of the four buffers inside the region and the four block RAMs on X4/Y70 to X10/Y70.

## Whole image

`make pnr SEEDS="1 2"` on the netlist of ec6c4c0 (`fpga/flow/synth.sh`, floorplan and router1 as
in the flow), both seeds side by side. Routing took 33 and 34 minutes, against 69 for T1, and both
seeds met every clock and packed a bitstream:

| Clock | T1 (b96a6a1, seed 1) | ec6c4c0, seed 1 | ec6c4c0, seed 2 | Target |
|---|---|---|---|---|
| usb_clk | 82.90 MHz | 101.39 MHz | 105.11 MHz | 100 MHz |
| clk_core | 55.02 MHz | 55.38 MHz | 55.70 MHz | 50 MHz |
| clk_sdram | 102.05 MHz | 106.44 MHz | 104.35 MHz | 100 MHz |
| clk_osc | 246.18 MHz | 229.04 MHz | 217.96 MHz | 25 MHz |
| largest crossing | 7.49 ns | 4.91 ns (core to bridge) | 4.91 ns (core to bridge) | |

The worst bridge path is now the parser's take decision into the job buffer's beat counter, with
most of its delay in routing inside the bridge region:

    seed 1  9.86 ns (2.54 logic, 7.32 routing), 23 steps
            from builder.error_push_TRELLIS_FF_DI_Q_LUT4_A_Z_TRELLIS_FF_DI.Q
            to   job_buffer.wr_beat_TRELLIS_FF_Q_6.CE
    seed 2  9.51 ns (2.54 logic, 6.97 routing), 23 steps
            from request_buffer.wr_ready_TRELLIS_FF_Q.Q
            to   job_buffer.wr_beat_TRELLIS_FF_Q_3.CE

The bridge clock keeps 1 to 5 % of margin in the image against the third it has out of context.
The path has ten LUTs, six in the parser and four in the job buffer, with 0.63 to 0.67 ns of
routing on each of its eleven nets. The image has 51,166
TRELLIS_COMB and 44,372 TRELLIS_FF after packing, against 50,964 and 43,860 at b96a6a1; the bridge
modules, buffers and tag record take 3,013 LUT4 and 2,321 flip-flops before packing, against 2,870
and 1,809.

## Testbench

Before this change `tb_frame_fifo` passed only on its default seed: with seeds 1 to 6 it failed in
the job buffer configuration on 2caa075 as well. Three faults were in the testbench. A frame that
was being read when the far side was reset ended the allowed gap, so the frames lost in the reset
were reported as missing. The holds were driven with nonblocking assignments in an initial block,
which Verilator runs as blocking, so the buffer could see a hold at the edge at which the writer
committed. Time ran in picoseconds, so the drifting half periods of 4.6 to 5.4 and 9.1 to 10.3 were
rounded to 5, 9 and 10 and the clocks hardly drifted. After the fixes both configurations pass on
seeds 1 to 20, on 2caa075 and on ec6c4c0.

The new checks were each seen to fail on a copy of the RTL or the floorplan with a planted fault
(the floorplan ones on the netlist of the stand-in image):

| Check | Fault | Result |
|---|---|---|
| writer never sees more room, reader never more frames | decode one ahead (`binary <= decoded + 1`) | FAIL: writer sees 7 of 4 slots used, 0 are |
| the same | decode register not cleared with the synchronizer | FAIL: writer sees 6 of 4 slots used, 0 are |
| count reaches the far side by the third edge | an extra decode stage | FAIL: 1966 counts seen late (replay configuration) |
| record hold equals its state test (`tb_top_smoke`) | hold not dropped on leaving ACK | FAIL: record hold differs from its state |
| register target not ready while busy (`tb_top_smoke`) | ready without the pending term | FAIL: register target ready while busy |
| `rx_ready` only with `rx_valid` (`tb_frame_parser`) | `rx_ready` without the `rx_valid` term | FAIL: rx_ready without rx_valid |
| no ready or frame while any reset level is up | the buffer of 2f91e11 | FAIL: wr_ready while the buffer is closed |
| floorplan: one block RAM per site | result buffer at row 70 from site 1 | RuntimeError: result_buffer.memory.0.0 and job_buffer.memory.0.1 both on X6/Y70/EBR1 |
| floorplan: a buffer's side has flip-flops on the region's clock | answer buffer listed for the sdram region | RuntimeError: answer_buffer has no flip-flop on clk_sdram |

`make fpga-unit` and `make sim-top` (all twelve CI scenarios) pass on ec6c4c0.

## Not checked

Seeds 3 and 4 of the whole image were not routed. nextpnr printed no hold analysis, so hold is
unchecked here as in the other runs, and the report script's "hold violations: 0" only means that
no hold line was found. The out-of-context wrapper repeats the top's wiring of the bridge domain
by hand, so a change of the top must be repeated there. Out of context the pin registers sit in
the fabric instead of the I/O logic. The gate-level smoke test and the four-state run of the whole
image were not repeated.
