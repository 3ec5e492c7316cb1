# Second round of place and route: smaller netlist, bit-sliced floorplan

The first place and route (`runs/pnr-first-full.md`) did not route. This round made the netlist
smaller, looked at where router2 found congestion, and changed the floorplan and one router
setting until router2 came close to converging and router1 finished the first complete route. Every run used nextpnr-ecp5 0.11.1 (LFE5U-85F,
CABGA554, grade 7, `--placer static`, `fpga/pins.lpf` and `fpga/timing.lpf`, no allow-fail or
allow-unconstrained option) on the netlist that `fpga/flow/synth.sh` makes from commit b96a6a1,
except runs A to D, which used the working tree shortly before commit cffe495 (the same
multiplier and steering changes, without the narrowed write-back picks and the global enable).

## Netlist

| Resource | First round | b96a6a1 |
|---|---|---|
| TRELLIS_COMB | 58,917 (70 %) | 50,964 (61 %) |
| TRELLIS_FF | 54,148 (65 %) | 43,860 (52 %) |
| DP16KD | 97 | 97 |
| MULT18X18D | 96 | 96 |
| Routed arcs | 265,490 | 233,923 (A) |

The four multiplier lanes share one final resolve and keep their row operands and products in
the MULT18X18D registers (cffe495, 11,157 flip-flops fewer), the store and operand steering went
from 18,102 to 11,973 LUT4 (cffe495), and the inverter's clock enable, which reaches all 7,402
inverter flip-flops, is carried on a global network through a DCCA (b96a6a1).

| Unit | Estimate LUT | LUT4 | FF | EBR | MULT18 |
|---|---|---|---|---|---|
| Multiplier lanes (4) and their shared resolve | 22,000 | 17,177 | 17,383 | 0 | 96 |
| Add/sub lanes (4) | 6,000 | 9,356 | 7,768 | 0 | 0 |
| Stores with operand and write-back steering | 5,500 | 11,973 | 7,066 | 66 | 0 |
| Microprogram store, sequencer, scoreboard | 3,000 | 1,884 | 1,323 | 16 | 0 |
| ROM | 300 | 0 | 0 | 11 | 0 |
| Inverter | 4,500 | 5,204 | 7,402 | 0 | 0 |
| Intake, read-out, register target | part of 2,500 | 1,633 | 1,390 | 0 | 0 |
| Bridge, crossing buffers, tag record, prototype registers, SDRAM stand-in | part of 2,500 | 2,870 | 1,809 | 4 | 0 |
| Whole image (LUT4 with CCU2C as two) | 44,300 | 50,131 | 44,220 | 97 | 96 |

Figures per unit are from `synth_ecp5 -nowidelut -noflatten` (`build/synth/units.txt`).

## Where the router found congestion

Runs with `--router2-heatmap` gave congestion per net and per tile. On the first netlist the
overuse was spread evenly over the die, and the high-fanout selects of the store and the
inverter enable were among the worst nets, which led to the register copies of the selects and
the global enable. On b96a6a1 without a floorplan (run I, iteration 3) the store took 30 % of
the congestion, in its EBR read and write data. The placement showed why: the placer had laid
every unit out as a band across the whole width, roughly in bit order, but had scattered the 66
store EBRs over rows 22 and 46 in no order, so each bit of a write fanned out to six EBRs far
apart and each read select gathered three.

The floorplan (`fpga/flow/floorplan.py`, the FPGA manual, Floorplan) therefore pins the store
columns in bit order along EBR rows 22 and 46, the three contexts side by side, the ROM column
beside bank B, and the multiplier digit products in order along the DSP rows, two lanes
interleaved per row. With lanes 0 and 1 on row 34 (floorplan F3) the remaining congestion sat in
the band between the EBR rows, among the stores, the steering and those two lanes, and the
densest nets were the multiplier products at the full DSP row. Moving lanes 0 and 1 to row 10
(F4) emptied that band. The last overuse was at the EBR write data, where router2 kept trading
the same wires because it searches only within each net's box plus 3 tiles. A margin of 8 tiles
(set through the netlist settings) let it detour.

## Runs

| Run | Netlist | Floorplan | Router | Seed | Placer wirelength | Outcome |
|---|---|---|---|---|---|---|
| A | before cffe495 | none | router1 | 1 | 638,000 | 60,000 of 234,000 arcs left after 98 min, stopped |
| B | before cffe495 | regions, first floorplan widened | router1 | 1 | 648,000 | 175,000 left after 27 min, stopped |
| C | before cffe495 | none | router2 | 2 | 653,000 | 37,000 overused at iteration 7, rising to 39,800 at 10, stopped |
| D | before cffe495 | regions | router2 | 2 | 634,000 | 58,900 overused at iteration 5, stopped |
| E | b96a6a1 | none | router2 | 1 | 579,000 | 31,400 to 32,100 overused from iteration 7 to 9, stopped |
| F | b96a6a1 | none | router1 | 1 | 579,000 | 91,000 arcs left after 50 min, stopped |
| G | b96a6a1 | regions | router2 | 2 | 615,000 | 55,100 overused at iteration 4, stopped |
| H, I | b96a6a1 | none | router2 | 3 | 611,000 | 32,000 to 33,000 overused at iterations 6 to 8, stopped |
| J, K | b96a6a1 | F3 | router1, router2 | 1 | 483,000 | router2 7,674 at iteration 13, then 8,100 to 8,300, stopped |
| L | b96a6a1 | F3 | router1 | 2 | 481,000 | 165,000 arcs left after 13 min, stopped |
| M | b96a6a1 | F3 | router2 | 2 | 482,000 | 7,300 to 7,700 from iteration 13 to 16, stopped |
| Q | b96a6a1 | F3, margin 8 | router2 | 1 | 483,000 | 5,870 at iteration 15, then rising to 7,000, stopped |
| O | b96a6a1 | F4 | router2 | 1 | 459,000 | 1,910 at iteration 15, then rising to 2,960, stopped |
| P | b96a6a1 | F4 | router2 | 2 | 460,000 | 2,395 at iteration 19, then rising to 5,490, stopped |
| R | b96a6a1 | F4, margin 8 | router2 | 1 | 459,000 | 343 overused at iteration 39, then rising to 2,279 at 65, stopped |
| S2, S3, S4 | b96a6a1 | F4, margin 8 | router2 | 2, 3, 4 | 461,000, 460,000, 461,000 | lowest 783 (iteration 30), 581 (32) and 373 (37), then rising to 2,100 to 4,700, stopped |
| F5 | b96a6a1 | F4 with the ROM on EBR row 70, margin 8 | router2 | 1 | 471,000 | lowest 572 at iteration 37, then rising to 1,556, stopped; seed 2 was still spreading after 25 min (40 % of the EBRs overlapping) and was stopped |
| T1, T5 | b96a6a1 | F4 | router1 | 1, 5 | 460,000, 462,000 | T1 routed in 68.7 min (Outcome); T5 had 3,410 arcs left after 74 min |

Runs were stopped by hand once their overuse had stopped falling for several iterations, to
free cores for the next change. The placer's timing estimate moved little: the core clock 43.0
to 45.1 MHz, the bridge clock 43 to 91 MHz and the SDRAM clock 64 to 101 MHz over these runs
(run R: 44.5, 78.9 and 65.9 MHz), against 50, 100 and 100 MHz.

## Placement

The picture of run T1 was replaced by that of run R2, seed 1 (`runs/placement.png`, described in
the record of the four-seed runs). In T1, red are the multiplier lanes along DSP rows 10 and 58, pink the shared resolve, orange the
add lanes, purple the inverter, mid and light blue the stores and the operand steering between EBR
rows 22 and 46, dark blue the write-back, green the sequencer, yellow the rest of the subsystem and
grey the bridge and the rest of the top level. Memories and multipliers are drawn darker. The
band between the EBR rows is the densest part of the die, and the bottom right is the emptiest.

## Outcome

Run T1 (floorplan F4, router1, seed 1) finished routing after 68.7 minutes of routing (624,626
router iterations), the first complete route of the whole image. Its figures, from
`tools/report_figures.py` on the nextpnr report:

| Clock | Achieved | Target | Verdict |
|---|---|---|---|
| clk_core | 55.02 MHz | 50 MHz | met |
| clk_sdram | 102.05 MHz | 100 MHz | met |
| clk_osc | 246.18 MHz | 25 MHz | met |
| usb_clk | 82.90 MHz | 100 MHz | missed |

Worst path of each clock:

    clk_core   18.17 ns (6.52 logic, 11.66 routing), 19 steps
               from u_store.g_context[0].u_bank_a.memory.0.10.DOA8 to u_readout.answer_pass CE
    usb_clk    12.06 ns (2.96 logic, 9.11 routing), 27 steps
               from request_buffer.sync_released.binary to request_buffer.wr_gray CE
    clk_sdram   9.80 ns (0.77 logic, 9.03 routing), 5 steps
               from sync_sdram.sync_rst_n to the sdram_cs_n I/O register LSR

The bridge clock misses because the request buffer's write side decodes the synchronized Gray
count and compares it in the same cycle that enables its Gray register, and the buffer sits far
from the bridge region, so 9 ns of the 12 ns are routing. The core path is the external read of
the store into the read-out unit; it meets 50 MHz with 1.8 ns to spare but not the third of
margin that the units keep out of context. The SDRAM path is the synchronized reset reaching the
far I/O registers. The largest routed crossing delay is 5.02 ns (core to
bridge). The 7.49 ns first given here was the placer's estimate, which the
report script of the time took from the log (`runs/timing-checks.md`).

nextpnr 0.11.1 printed no hold line for this run. The report script then counted a missing hold
line as zero. The post-route timing report in the log shows that hold was analysed with no
violation (`runs/timing-checks.md`). Run T5 (seed 5) had 3,410
arcs left when this record was written. `fpga/flow/pnr.sh` now uses router1 by default, since
router2 turned back on every seed.

## Next

1. Close the bridge clock: register the decoded Gray count before the compare in the crossing
   buffers and keep the buffers' bridge side in the bridge region. Route further seeds (`make pnr`,
   over an hour each) for the release condition of one seed besides the committed one.
2. Lower the density of the band between EBR rows 22 and 46: the store keeps its own copies of
   the values written at its read edge (768 flip-flops) that the write-back also holds, and the
   microprogram store could leave row 22.
3. Look into router2 turning back near the end (it does so on every seed), for example with
   its congestion weights, before using it for the release runs.
