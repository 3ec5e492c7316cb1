# Whole image on four seeds, from the first trace unit to the release run

The place and route runs of the whole image below were made on four seeds side by side with
`make pnr` (nextpnr-ecp5 0.11.1, `--placer static`, router1, the floorplan of
`fpga/flow/floorplan.py`, `fpga/pins.lpf` and `fpga/timing.lpf`, no allow-fail or
allow-unconstrained option). Seed 1 is the committed seed. R12 is the first run in which the
committed seed and another meet every clock, and R13, the release run, meets every clock on all
four seeds; both are described at the end.

| Run | Netlist | What it holds |
|---|---|---|
| R1 | f9cfd6d | the first routed image (T1) with the read-out's pass compare split over two cycles; SDRAM pins idle, trace counted and dropped |
| R2 | 39d26b3 | the trace encoder, trace store with the SDRAM controller, trace reader and the three trace buffers; registered Gray decode in every crossing buffer and the retimed bridge side; the registered inverter enable; the liveness record of register requests |
| R3 | fee50a9 | R2 with the seventh tRFC cycle, seeds 1 and 2 |
| R5 | 6dcd2c7 | registered result words, the trace store's start mark from a register, the readback request buffer's bridge side by the bridge |
| R8 | 6b34fb5 | the parser's per-port strobes, the reader's registered start and availability, the records' retimed counts |
| R9 | 034ad7f | the parallel header CRC, the readback request buffer's memory in the SDRAM region |
| R10 | 8965e5c | the readback buffer's write side in the SDRAM region |
| R11 | 832325a | the microprogram store's block RAMs pinned |
| R12 | f7b5110 | the ring writer's registered view of the trace buffer, its block RAMs over rows 70 and 82 |
| R13 | 8f13f5f | the trace buffer in 17 two-bit block RAMs with no output multiplexer |

## Figures

| Run, seed | clk_core (50) | clk_sdram (100) | usb_clk (100) | clk_osc (25) | Hold | Router1 |
|---|---|---|---|---|---|---|
| R1, 1 | 57.14 | 101.31 | 81.89 missed | 234.91 | 0 | 126 min |
| R1, 2 | 58.23 | 102.79 | 76.82 missed | 235.90 | 0 | 102 min |
| R1, 3 | 58.43 | 103.75 | 73.29 missed | 228.99 | 0 | 106 min |
| R1, 4 | 58.84 | 102.40 | 80.28 missed | 231.86 | 0 | 109 min |
| R2, 1 | 57.22 | 65.17 missed | 98.25 missed | 221.88 | 0 | 34 min |
| R2, 2 | 58.29 | 66.80 missed | 93.29 missed | 220.90 | 0 | 35 min |
| R2, 3 | 57.56 | 69.68 missed | 97.30 missed | 207.30 | 0 | 40 min |
| R2, 4 | 58.13 | 66.94 missed | 95.90 missed | 223.41 | 0 | 34 min |

Frequencies are in MHz. Hold is the count of violations in the post-route analysis, which the
report step found in every log (the FPGA manual, Hold analysis). R1 ran before that step had
its hold check and was checked afterwards with it. R1 routed on a machine loaded with about
twenty other jobs, R2 with about ten, which explains most of the difference in router time.

Every crossing of the FPGA manual's table was within its bound in R2, the worst at 5.25 ns
against 10 ns (TRACE_STATUS flags, seed 2). The check first failed on R2, correctly, because
the retimed crossing buffers synchronize the reader's reset levels in their own registers
(`request_stages`, `ack_stages`) and no longer through the `sync_bit` instances that the table
named. The table was corrected in 5f38b21.

`runs/placement.png` is the placement of R2, seed 1, in the colours of the T1 record: red the
multiplier lanes, pink the resolve, orange the add lanes, purple the inverter, blue the stores,
their steering and the write-back, green the sequencer, yellow the rest of the subsystem and grey
the top level, now with the trace buffer, the trace store and the SDRAM region at the right.

## Worst paths and their cause

Core clock. In R1 and R2 the worst path is an add lane's 384-bit carry chain (17.0 to 17.5 ns of
20 ns, 227 to 269 steps), or the inverter's first step after reset (17.2 ns in R2, seed 2). The
read-out's store compare, the worst path of T1 (18.17 ns), is gone.

SDRAM clock, R1. A synchronized reset fanned out to the far SDRAM pin registers, 9.6 to 9.9 ns
with 9 ns of routing. R2 keeps the reset synchronizer in the SDRAM region.

SDRAM clock, R2. Every seed has the same path, 14.4 to 15.3 ns:

    trace_buffer.memory.0.7.DOB5 -> trace_buffer.memory.0.9.ADB9   15.34 ns (6.69 logic, 8.65 routing)

The trace store decided in its idle state, from the start mark of the word at the buffer's read
port, whether to discard that word, and the discard moved the buffer's read address in the
same cycle. The start mark leaves a block RAM at 5 ns and passes the multiplexer of the 16
block RAMs on its way. The out-of-context run of the trace store (`runs/sdram-unit.md`) did not
have the buffer in it and could not see this loop. Fix (5f38b21): the idle state never reads,
and a frame to discard is taken from its first beat in the discard state. The unit testbench
still gives 314 MB/s for capture alone and 160 plus 160 MB/s with readback.

Bridge clock, R2. The worst paths differ by seed:

| Seed | Path | Delay |
|---|---|---|
| 1 | `request_buffer.wr_ready` to the job buffer's beat count clock enable, through the parser's take decision | 10.18 ns |
| 2 | `readback_buffer.rd_ack` to `reader.busy`, the reader's test of a closing readback buffer | 10.72 ns |
| 3 | `result_buffer.memory` DOA to `builder.tag` | 10.28 ns |
| 4 | `result_buffer.memory` DOA to `builder.tag` | 10.43 ns |

Seeds 3 and 4 start a result frame from the block RAM's output directly. The retimed builder of
the bridge clock record had a register there, which was lost when its branch was merged with the
trace readback builder. Fix (c3a7336): the result words are registered as the readback words
are, and a result starts only from that copy. The other two paths were not changed. The
reader's busy flag follows the readback buffer's closing in the same cycle, and the parser's
take decision reaches every buffer it writes. Each is about 0.2 to 0.7 ns over.

## Utilization, R2 (39d26b3)

From `synth_ecp5 -nowidelut -noflatten` (`build/synth/units.txt`); LUT4 counts a CCU2C as two.

| Unit | Estimate LUT | LUT4 | FF | EBR | MULT18 |
|---|---|---|---|---|---|
| Whole image | 44,300 | 53,146 | 46,278 | 115 | 96 |
| Subsystem | | 47,324 | 42,428 | 93 | 96 |
| SDRAM controller and trace capture: encoder 1,092, trace store with controller 708, trace buffer 351, readback request buffer 107, readback buffer 103, trace reader 196 | 4,500 | 2,557 | 1,449 | 18 | 0 |
| Bridge: pins, parser, builder, tag record, request record, prototype registers, reset sequencer, clock monitor, register master and the four host buffers | part of 2,500 | 3,233 | 2,420 | 4 | 0 |

The trace unit uses 18 EBR against 16, because the estimate counts the trace buffer alone and
the readback buffer adds 2. Placed, R2 uses 115 of 208 DP16KD and 96 of 156 MULT18X18D.

## R3: the netlist of fee50a9 on seeds 1 and 2

R3 was started from the working tree of 1fac880, whose RTL is that of fee50a9: R2 with the
seventh tRFC cycle and a TRACE_READ accepted from READY's first cycle, but without the fixes
above. It was placed and routed on seeds 1 and 2 in `build/synth-r3`.

| Run, seed | clk_core (50) | clk_sdram (100) | usb_clk (100) | Hold | Crossings | Router1 |
|---|---|---|---|---|---|---|
| R3, 1 | 57.20 | 69.57 missed | 83.12 missed | 0 | within bounds | 35 min |
| R3, 2 | 58.68 | 67.48 missed | 86.01 missed | 0 | within bounds | 41 min |

The SDRAM clock has the same loop as R2. The bridge clock is worse:

    readback_request_buffer.wr_ack -> request_buffer.room_next      12.03 ns (2.33 logic, 9.70 routing)
    readback_request_buffer.wr_request -> request_buffer.wr_beat CE  11.63 ns (2.33 logic, 9.29 routing)

The floorplan put the readback request buffer's SDRAM side in the SDRAM region and left its
bridge side to the placer, which put it away from the bridge, while the parser's take decision
reads that buffer's ready. Fix (f6e943b): the buffer's bridge side goes in the bridge region.

## A further fix and what is not done

The discard fix of 5f38b21 left a second path from the start mark: the mark still steered the
write request and the controller's command choice in the same cycle. In the image with the
stand-in subsystem (`tb/fpga_unit/synth.sh`, seed 1, no floorplan) the SDRAM clock reached only
70.64 MHz on commit 8403e58, from `trace_buffer.memory.0.7.DOB5` through the store's write
request into the controller's `precharge_all` register (14.16 ns). Commit cf33c42 takes every
decision on the start mark from a register, loaded in the idle state's first cycle, which costs
a cycle per frame: capture alone falls from 314 to 286 MB/s and the worst shared case from 319
to 307 MB/s, still above the 200 and 280 MB/s required (FPGA manual, Bandwidth). With it the
same stand-in flow reaches 102.63 MHz on the SDRAM clock. The bridge clock there is 92.46 MHz,
without a floorplan.

None of c3a7336, cf33c42 and f6e943b has been placed and routed in the whole image. A fourth
run (R4, netlist of 8403e58, four seeds) was started and stopped during placement, because
cf33c42 and f6e943b made its netlist and floorplan out of date. The bridge paths through the parser's
take decision and the reader's busy flag have no fix yet. Hold is checked only as nextpnr 0.11.1
models it, with the maximum routing delay standing for the minimum (the FPGA manual).

## R5: main at 6dcd2c7, four seeds

R5 placed and routed main at 6dcd2c7, which holds the fixes c3a7336, cf33c42 and f6e943b, on
seeds 1 to 4 side by side (`make pnr`, router1 32 to 34 min per seed on a lightly loaded machine).

| Run, seed | clk_core (50) | clk_sdram (100) | usb_clk (100) | clk_osc (25) | Hold | Crossings |
|---|---|---|---|---|---|---|
| R5, 1 | 56.20 | 73.36 missed | 97.72 missed | 221.04 | 0 | within bounds |
| R5, 2 | 57.47 | 70.24 missed | 99.53 missed | 233.05 | 0 | within bounds |
| R5, 3 | 55.74 | 76.05 missed | 101.43 | 212.13 | 0 | within bounds |
| R5, 4 | 57.55 | 81.10 missed | 100.34 | 234.69 | 0 | within bounds |

The trace buffer's start-mark loop is gone from the SDRAM clock. Every seed's worst SDRAM path is
now the readback request buffer's read side, 12.3 to 14.2 ns with about 11 ns of routing:

    readback_request_buffer.rd_ack -> rd_closed -> rd_valid -> store.chunk_start -> rd_next
      -> send_next -> memory (DPRAM read address) -> rd_data                         14.24 ns (seed 2)

The floorplan of f6e943b put the buffer's distributed memory with its bridge side at the left
edge, so the trace store's choice of the next chunk request crossed the die to the memory's
read address. Fix (034ad7f): the memory goes with the SDRAM side, and only the bridge-side
registers stay by the bridge; the floorplan now fails on a cell that two regions claim. With the
memory given to both sides in a scratch copy, the pre-place script stopped on the netlist of R11:

    RuntimeError: floorplan: readback_request_buffer.memory.0.3$DPRAM_COMB2 falls in regions bridge and sdram

The bridge clock meets 100 MHz on seeds 3 and 4 and misses by 0.05 to 0.23 ns on seeds 1 and 2.
The worst bridge paths are the parser's take decision (the readback buffer's reset levels through
the reader's availability and the take decision into the job buffer's write counters, 9.86 to
10.23 ns, 11 levels) and the header CRC (the pins' head word through the bit-serial CRC into the
parser's header flags, 9.97 and 10.05 ns, 11 levels). Fixes: f799c7c forms each parser strobe
from its own port's ready; 6b34fb5 takes the readback buffers' open state a cycle late in the
reader's availability; 034ad7f maps the CRC as one parity per bit (4 levels instead of 11).

The core clock's worst paths are the inverter's first step after reset and an add lane's carry
chain, 17.4 to 17.9 ns of 20 ns.

R6 (f799c7c) and R7 (c934f1e) were started on four seeds and stopped during placement, because
the out-of-context bridge runs of the updated harness (`runs/bridge-ooc.md`) found further
bridge paths whose fixes (c531473, 6b34fb5) made their netlists out of date.

## R8 and R9: the bridge fixes, then the readback request buffer's memory

R8 placed and routed 6b34fb5 (the parser's per-port strobes, the reader's registered start, busy
and availability, the request and tag records' retimed counts). R9 placed and routed 034ad7f, which
adds the parallel header CRC and the readback request buffer's memory in the SDRAM region. R8's
seed 3 was stopped late in routing with 78 wires still overused after 58 minutes, because R9 had
replaced its netlist. R9's seed 3 never left the static placer's spreading (below).

| Run, seed | clk_core (50) | clk_sdram (100) | usb_clk (100) | clk_osc (25) | Hold | Crossings | Router1 |
|---|---|---|---|---|---|---|---|
| R8, 1 | 54.02 | 83.78 missed | 107.07 | 225.38 | 0 | within bounds | 36 min |
| R8, 2 | 55.89 | 83.45 missed | 106.19 | 202.10 | 0 | within bounds | 32 min |
| R8, 4 | 54.98 | 75.28 missed | 104.77 | 213.27 | 0 | within bounds | 38 min |
| R9, 1 | 56.22 | 90.10 missed | 104.06 | 225.17 | 0 | within bounds | 35 min |
| R9, 2 | 55.74 | 96.42 missed | 111.37 | 219.35 | 0 | within bounds | 43 min |
| R9, 4 | 58.42 | 96.09 missed | 109.64 | 218.96 | 0 | within bounds | 31 min |

The bridge clock meets 100 MHz on every routed seed of R8 and R9, with 4 to 11 % to spare. Its worst
paths are now the result buffer's reset levels through the builder's frame choice (8.98 to 9.61 ns)
and, on R8, the CRC into the header flags (9.34 ns), which R9 no longer shows.

R8's SDRAM clock still had the readback request buffer's memory path of R5 (11.9 to 13.3 ns), and
on seed 2 the trace store's chunk choice reached the readback buffer's write counters by its block
RAMs at the bridge (11.98 ns, 10 ns of routing). R9 had moved the memory, and its SDRAM clock rose to
90.1 to 96.4 MHz, limited by two paths:

    seed 1: trace_buffer.rd_send -> rd_valid -> store.frame_here -> write_push
              -> ring writer enables (wrapped)                          11.10 ns, 11 levels
    seed 2: trace_buffer.memory.0.7.DOB4 (5.05) -> output multiplexer (2 LUT4)
              -> store.controller.g_dq[31] output register (TXDATA0)    10.37 ns
    seed 4: trace_buffer.memory.0.7.DOB0 -> ... -> g_dq[27] (TXDATA0)   10.41 ns

Fixes: 8965e5c puts the readback buffer's write side in the SDRAM region and leaves the registers
of its block RAMs' write port to the placer. f7b5110 takes the ring writer's push and discard from a
registered view of the trace buffer's valid flag, loaded in the idle state, where the read position
does not move, so the push still comes in the idle state's second cycle; and it spreads the 16
depth-cascaded trace buffer block RAMs over the right-hand eight sites of rows 70 and 82.

## Stalled placements and R10

R10 placed 8965e5c (the RTL of R9 with the readback buffer's write side in the SDRAM region). Its
seed 1, like R9's seed 3, stayed in the static placer's spreading with the block RAM group at 50 %
overlap: 2,744 and 6,015 spreading iterations when they were stopped, where every other seed of R1
to R10 had spread within 550 to 590. The only block RAMs the floorplan left to the placer were the
microprogram store's 16. Fix (832325a): they take the 16 sites of row 82 from x 31, where R8's
seed 1 had put them. R11 placed the same netlist with that floorplan, and on every seed the block
RAM group shows no overlap from the first iteration.

R10's seeds 2 to 4 routed: core clock 54.7 to 55.1 MHz, SDRAM clock 95.9 to 98.2 MHz, bridge clock
106.5 to 120.1 MHz, hold without violation and every crossing within its bound. The readback
buffer's write counters no longer appear; each seed's worst SDRAM path is the trace buffer's
block RAM `memory.0.7` through the output multiplexer into a data pin (10.19 to 10.43 ns).

R11's seeds 2 to 4 reached 95.3 to 97.8 MHz on the SDRAM clock, on the two paths of R9 that f7b5110
fixes, and 104.9 to 115.7 MHz on the bridge clock; its seed 1 gave 97.9 and 114.8 MHz.

## R12: every clock met on seeds 1, 2 and 3

R12 placed and routed f7b5110 on seeds 1 to 4 side by side (router1 40 to 45 min per seed on a
machine running two other four-seed runs).

| Run, seed | clk_core (50) | clk_sdram (100) | usb_clk (100) | clk_osc (25) | Hold | Crossings | Verdict |
|---|---|---|---|---|---|---|---|
| R12, 1 | 53.73 | 100.97 | 110.53 | 180.57 | 0 | within bounds, worst 5.55 of 10 ns | met |
| R12, 2 | 54.96 | 100.48 | 111.57 | 199.40 | 0 | within bounds, worst 5.67 of 10 ns | met |
| R12, 3 | 53.24 | 100.09 | 105.34 | 166.14 | 0 | within bounds, worst 5.59 of 10 ns | met |
| R12, 4 | 57.37 | 96.76 missed | 110.71 | 198.53 | 0 | within bounds, worst 5.27 of 10 ns | not met |

The committed seed and two others meet every clock with hold analysed and no violation, and every
crossing of the FPGA manual's table within its bound, so this run meets the release condition.
`fpga/flow/pnr.sh` wrote a bitstream for seeds 1 to 3.

The SDRAM clock's margin is small. On seeds 1 to 3 its worst path is still the farthest trace
buffer block RAM through the output multiplexer into a data pin's output register, 9.90 to 9.99 ns:

    trace_buffer.memory.0.7.DOB0 (5.05) -> rd_data mux (2 LUT4) -> g_dq[27] TXDATA0   9.90 ns (seed 1)

On seed 4 it is the readback request buffer's reset levels through the trace store's chunk choice
into the write address of the readback buffer's block RAMs (10.33 ns, 8.7 ns of routing), whose
registers the floorplan of 8965e5c leaves to the placer and which it put by the block RAMs at the
bridge. The bridge clock's worst paths are the builder's word into the data pins' output registers
(8.96 and 9.05 ns) and the result buffer's reset levels into the builder's tag (9.49 ns). The core
clock's is the inverter's reset into its first step, 18.2 to 18.8 ns of 20.

## Utilization, R12 (f7b5110)

| Unit | Estimate LUT | LUT4 | FF | EBR | MULT18 |
|---|---|---|---|---|---|
| Whole image | 44,300 | 53,138 | 46,363 | 115 | 96 |
| Subsystem | | 47,329 | 42,428 | 93 | 96 |
| SDRAM controller and trace capture: encoder 1,090, trace store with controller 706, trace buffer 351, readback request buffer 107, readback buffer 103, trace reader 211 | 4,500 | 2,568 | 1,453 | 18 | 0 |
| Bridge: pins 240, parser 303, builder 535, tag record 708, request record 109, prototype registers 560, reset sequencer 107, clock monitor 53, register master 38 and the four host buffers 554 | part of 2,500 | 3,207 | 2,452 | 4 | 0 |

The figures are those of `synth_ecp5 -nowidelut -noflatten` with a CCU2C counted as two LUT4.
Placed, R12 uses 54,298 TRELLIS_COMB of 83,640 and 115 of 208 DP16KD.

## R13: every clock met on all four seeds

The trace buffer's block RAMs, cascaded in depth, still reached the data pins through a 16-way
multiplexer after their 5.05 ns clock to output, which left the SDRAM clock in R12 with 0.01 to
0.1 ns. Commit 8f13f5f keeps the buffer in memories of two bits (`frame_fifo`'s SLICE parameter),
so each of 17 block RAMs, in its 8K x 2 mode, drives two data pins' output registers with no logic
between, and the floorplan puts them in bit order on row 70 and then row 82 from the right edge.
R13 placed and routed 8f13f5f on seeds 1 to 4 (router1 39 to 46 min per seed, two other runs
sharing the machine).

| Run, seed | clk_core (50) | clk_sdram (100) | usb_clk (100) | clk_osc (25) | Hold | Crossings | Verdict |
|---|---|---|---|---|---|---|---|
| R13, 1 | 53.49 | 107.61 | 116.93 | 175.84 | 0 | within bounds, worst 5.69 of 10 ns | met |
| R13, 2 | 55.80 | 111.57 | 103.01 | 229.57 | 0 | within bounds, worst 5.51 of 10 ns | met |
| R13, 3 | 57.12 | 101.21 | 108.27 | 196.62 | 0 | within bounds, worst 5.53 of 10 ns | met |
| R13, 4 | 55.28 | 103.50 | 109.59 | 177.59 | 0 | within bounds, worst 5.83 of 10 ns | met |

Every seed meets every clock with hold analysed and no violation and every crossing within its
bound, and `fpga/flow/pnr.sh` wrote a bitstream for each. `runs/placement.png` is now the placement
of R13, seed 1. The SDRAM clock's worst paths are now the trace buffer's reset levels and last-beat
flag into the data mask pins' output registers (8.96 to 9.66 ns) and, on seed 3, the controller's
command register into a block RAM's read address (9.88 ns). The bridge clock's are the builder's
word into the data pins' output registers (8.55 to 9.71 ns), and the core clock's the inverter's
reset into its first step (17.5 to 18.7 ns of 20).

R14 (b57dc5a, which kept the registers of a memory's write port on their side against the seed 4
path of R12) was stopped during placement and routing once R13 had met on every seed, and its change was not
kept. The path it addressed did not appear in R13.

## Utilization, R13 (8f13f5f)

| Unit | Estimate LUT | LUT4 | FF | EBR | MULT18 |
|---|---|---|---|---|---|
| Whole image | 44,300 | 53,032 | 46,361 | 116 | 96 |
| Subsystem | | 47,329 | 42,428 | 93 | 96 |
| SDRAM controller and trace capture: encoder 1,090, trace store with controller 706, trace buffer 250, readback request buffer 107, readback buffer 103, trace reader 211 | 4,500 | 2,467 | 1,451 | 19 | 0 |
| Bridge, as in R12 | part of 2,500 | 3,207 | 2,452 | 4 | 0 |

The two-bit trace buffer uses 17 block RAMs instead of 16 and 101 LUT4 fewer, so the trace unit
holds 19 EBR against the 16 estimated. Placed, R13 uses 54,176 TRELLIS_COMB of 83,640 and 116 of
208 DP16KD.

## R15: the SDRAM and bridge path fixes, four seeds

R15 placed and routed a21a5ec, which registers the SDRAM controller's write flag a cycle ahead, masks
beats from the trace buffer's closed flag, and takes the builder's frame end and the tag record's
removal off their long paths (review row 44), from a clean clone on seeds 1 to 4 (`make pnr`, router1
30 to 42 min per seed, with the release run and other simulation runs sharing the machine for part
of the time).

| Run, seed | clk_core (50) | clk_sdram (100) | usb_clk (100) | clk_osc (25) | Hold | Crossings | Verdict |
|---|---|---|---|---|---|---|---|
| R15, 1 | 59.22 | 110.44 | 109.91 | 201.13 | 0 | within bounds, worst 5.55 of 10 ns | met |
| R15, 2 | 57.69 | 96.58 | 115.90 | 205.47 | 0 | within bounds, worst 5.54 of 10 ns | missed |
| R15, 3 | 57.12 | 108.53 | 102.35 | 218.39 | 0 | within bounds, worst 5.57 of 10 ns | met |
| R15, 4 | 57.60 | 109.16 | 109.75 | 195.31 | 0 | within bounds, worst 5.66 of 10 ns | met |

The paths that the fixes addressed no longer appear. On the three seeds that meet, the SDRAM clock
keeps 8.5 to 10.4 % against 1.2 to 11.6 % in R13. Seed 2 misses it by 0.35 ns on a path that R13 did
not show at the top: the readback request buffer's reset levels through its valid flag, the ring
store's chunk start and the buffer's next read position into its distributed memory and read
register (10.35 ns, nine LUT4 with 6.9 ns of routing). On seeds 3 and 4 the next SDRAM path is the
trace buffer's read count through its compare into the controller's request slot (9.16 to 9.21 ns),
and on seed 1 the same readback request path (9.06 ns). The bridge clock's worst paths are the
builder's word into the data pins (8.63 to 9.77 ns) and the core clock's the inverter's reset into
its first step (17.3 to 17.5 ns of 20).

The readback request buffer is popped once per chunk, and the store then reads the chunk for many
cycles before it can pop again, so the buffer could read its memory from the registered read
position instead of the next one, which takes the pop decision off that path. That change was not
made for release 1.0, because the release run had started on adfa0c0.

## R16: the release run, every clock met on all four seeds

R16 is the place and route of `make release` on adfa0c0, from a clean clone with an empty build folder
(`runs/release-1.0.md`). Beside R15's changes it holds the tag record's removal under freeze and its kept
closure, LINK_STATUS as write-one-to-clear and the sequencer recoded for Icarus. Router1 took 34 to 50 min
per seed, with the release run's simulations and R15 sharing the machine.

| Run, seed | clk_core (50) | clk_sdram (100) | usb_clk (100) | clk_osc (25) | Hold | Crossings | Verdict |
|---|---|---|---|---|---|---|---|
| R16, 1 | 56.94 | 114.60 | 110.11 | 172.53 | 0 | within bounds, worst 5.62 of 10 ns | met |
| R16, 2 | 57.86 | 125.27 | 107.27 | 184.13 | 0 | within bounds, worst 5.49 of 10 ns | met |
| R16, 3 | 59.77 | 110.55 | 103.04 | 209.03 | 0 | within bounds, worst 5.69 of 10 ns | met |
| R16, 4 | 56.93 | 105.45 | 107.47 | 164.07 | 0 | within bounds, worst 5.66 of 10 ns | met |

Every seed meets every clock with hold analysed and no violation and every crossing within its bound,
and `fpga/flow/pnr.sh` wrote a bitstream for each. Seed 1 is the committed seed, and
`runs/placement.png` is its placement. The SDRAM clock keeps 5.5 to 25.3 % (R13: 1.2 to 11.6 %). Its
worst paths are the trace buffer's read count and reset levels through the count compare into the
controller's request slot and the store's write decision (7.98 to 9.48 ns). The readback request
buffer's path that made R15's seed 2 miss did not lead on any seed. The bridge clock's worst paths are
still the builder's word into the data pins' output registers (9.08 to 9.70 ns, 3.0 to 10.1 % to
spare) and the core clock's the inverter's reset into its first step (16.7 to 17.6 ns of 20).

## Utilization, R16 (adfa0c0)

| Unit | Estimate LUT | LUT4 | FF | EBR | MULT18 |
|---|---|---|---|---|---|
| Whole image | 44,300 | 53,038 | 46,363 | 116 | 96 |
| Subsystem | | 47,315 | 42,428 | 93 | 96 |
| Trace encoder, trace store with controller, trace buffer, readback buffers, trace reader | 4,500 | 2,457 | 1,452 | 19 | 0 |
| Tag record | part of 2,500 | 741 | 358 | 0 | 0 |

Placed, R16 uses 54,162 TRELLIS_COMB of 83,640 and 116 of 208 DP16KD.

## R17: the readback request buffer's read position and the readback buffer's write port

Two of the SDRAM paths named above are changed. Commit f440092 reads the readback request buffer's
memory from the registered send position (`frame_fifo`'s SPACED parameter), so the trace store's take
no longer reaches the distributed memory's read address, the path of R15's seed 2. The buffer then
shows no frame in the cycle after a take, which the store, whose next take comes three cycles later
at the earliest, does not see. Commit 523c217 keeps the readback buffer's write-port registers (10
address, 32 data and the write strobe) in the SDRAM region with its write side. In R16 the placer had
put nine of the ten address registers beside the block RAMs at the left edge on every seed, behind
the store's chunk start (6.10 to 8.68 ns into their reset input), while the registers it put by the
store reached the block RAMs 5.93 to 6.15 ns after the clock. R12's seed 4 missed on such a path.
Pinning them next to the block RAMs instead would put the chunk start and the store's read data mux
behind the crossing of the die on every seed (not run), so they follow the write side.

`sh fpga/flow/ooc_all.sh build/ooc sdram` ran on 61b3f2d and again on f440092. Both runs gave
149.77, 147.47, 160.08 and 149.99 MHz on seeds 1 to 4 (133 aimed for), the figures of the release run,
because that group maps `trace_store` with the controller alone and holds neither buffer. It cannot
show either change.

The floorplan was loaded on the netlist of f440092 in nextpnr with a second pre-place script that
lists the regions: the 43 write-port registers fall in the SDRAM region, the readback buffer's SDRAM
side grows from 75 to 119 cells and the region from 1,548 to 1,592, and the bridge region keeps its
5,465. With the write-port names misspelt in a scratch copy the script stops with `floorplan:
readback_buffer has no write-port register on clk_sdram`, and with the readback request buffer's
memory given to both regions with `falls in regions bridge and sdram`, as before.

R17 placed and routed 60970b3, which also holds the parser's registered ready and state tests, on
seeds 1 and 2 side by side (`fpga/flow/pnr.sh`, router1 33 and 54 min, with other runs sharing the
machine). Seeds 3 and 4 were not run.

| Run, seed | clk_core (50) | clk_sdram (100) | usb_clk (100) | clk_osc (25) | Hold | Crossings | Verdict |
|---|---|---|---|---|---|---|---|
| R17, 1 | 51.24 | 121.88 | 109.25 | 186.57 | 0 | within bounds, worst 5.71 of 10 ns | met |
| R17, 2 | 52.55 | 119.33 | 108.17 | 201.57 | 0 | within bounds, worst 5.42 of 10 ns | met |

Every write-port register sits in the SDRAM region on both seeds. They are reached 6.16 to 6.59 ns
after the clock and reach the block RAMs 5.99 ns after it at most. The readback request buffer's data
register is reached at 2.62 ns (R16: 7.27 to 8.01 ns). The take still steps the buffer's release
count, and its Gray register is now each seed's worst SDRAM path (8.20 and 8.38 ns):

    setup  0.00  8.38 Source readback_request_buffer.rd_gray_TRELLIS_FF_Q.DI      (R17, seed 2)

The bridge clock's worst paths are still the builder's word into the data pins (9.15 and 9.24 ns).
The core clock keeps 2.5 and 5.1 % against 13.9 to 19.5 % in R16: its worst path is the inverter's
reset into its first step, as before, now with 16.9 to 17.4 ns of routing (19.03 and 19.51 ns). The
subsystem was not changed, so the loss is the placer's.

## R18: the parity RTL

R18 placed and routed 19992a0, the first commit with parity in the engine and the subsystem (before
the parser and readback buffer changes of R17 were merged), on four seeds side by side with `make
pnr` in a clean clone (router1, no allow-fail or allow-unconstrained option). Routing took 40 to 50
minutes per seed with other runs sharing the machine.

| Run, seed | clk_core (50) | clk_sdram (100) | usb_clk (100) | clk_osc (25) | Hold | Crossings | Verdict |
|---|---|---|---|---|---|---|---|
| R18, 1 | 57.93 | 117.12 | 109.93 | 207.13 | 0 | within bounds, worst 5.65 of 10 ns | met |
| R18, 2 | 55.95 | 118.22 | 106.58 | 192.98 | 0 | within bounds, worst 5.42 of 10 ns | met |
| R18, 3 | 55.80 | 106.43 | 105.92 | 227.84 | 0 | within bounds, worst 5.53 of 10 ns | met |
| R18, 4 | 54.38 | 122.74 | 111.71 | 229.10 | 0 | within bounds, worst 5.54 of 10 ns | met |

Every clock is met on every seed. Parity costs the core clock nothing that the placer's spread does
not hide (R16: 56.9 to 59.8 MHz). The core's worst path moved from the inverter's reset to the job
buffer's read side through the intake into the store's registered external write (17.26 to 18.39 ns,
3.6 to 3.8 ns of logic). The SDRAM clock's worst paths are the trace buffer's send count into the
controller's request slot, as in R16, and on seed 3 the readback request buffer's acknowledge into
the readback buffer's write address reset, which the pinning of R17 takes away. The bridge clock's
are the builder's freeze flag into the data pins.

The slack at the store's bank write ports (`tools/endpoint_slack.py` over the 2,376 block RAM data
inputs, 20 ns) fell from 9.10 and 9.02 ns in R16 to 6.29 and 6.98 ns on seeds 1 and 2, the worst
endpoint now a parity bit (bit 65, group 1). The operand registers at the end of the forward route
keep 7.38 and 7.48 ns (R16: 6.98 to 7.67 ns on the four seeds), so the forward route gained nothing,
as the Parity manual's plan intended. Seeds 3 and 4 were not read this way.

Utilization: 56,018 logic cells (LUT4 and CCU2C as placed) and 46,741 flip-flops of 83,640, 116 of
208 block RAMs, 96 of 156 multipliers, 103 pins.

## R19: the release 2.0 run

R19 is the place and route of `make release` on 6bb072f (parity, the parser's registered ready, the
readback request buffer's read position and the write-port pinning of R17, and the TRACE_CONTROL
crossing), four seeds side by side in a clean clone (`runs/release-2.0.md`).

| Run, seed | clk_core (50) | clk_sdram (100) | usb_clk (100) | clk_osc (25) | Hold | Crossings | Verdict |
|---|---|---|---|---|---|---|---|
| R19, 1 | 54.12 | 114.77 | 107.42 | 224.97 | 0 | within bounds, worst 5.25 of 10 ns | met |
| R19, 2 | 53.93 | 115.46 | 109.40 | 178.57 | 0 | within bounds, worst 5.39 of 10 ns | met |
| R19, 3 | 55.04 | 109.52 | 115.78 | 188.18 | 0 | within bounds, worst 5.56 of 10 ns | met |
| R19, 4 | 54.82 | 120.64 | 111.30 | 215.70 | 0 | within bounds, worst 5.75 of 10 ns | met |

The core clock's worst path on seed 1 is the job buffer's read side through the intake into the
store's registered external write (18.48 ns, 3.79 ns of logic), as in R18. Utilization: 56,094 logic
cells and 46,750 flip-flops of 83,640, 116 block RAMs, 96 multipliers, 103 pins.

## R20: the SDRAM calibration and memory test

R20 is `make pnr` on 1e2c779 (the DQ delay cells with the moved SDRAM clock, the calibration and memory
test engines, their bridge registers and TRACE_MODE), four seeds side by side in a clean clone on a
shared machine. The taps' load value changed from 75 to 0 after this netlist (aaecc75 and later), which
changes two constants and the tap control's few flip-flops; R20 was not repeated for it.

| Run, seed | clk_core (50) | clk_sdram (100) | usb_clk (100) | clk_osc (25) | Hold | Crossings | Verdict |
|---|---|---|---|---|---|---|---|
| R20, 1 | 55.47 | 107.71 | 104.87 | 212.04 | 0 | within bounds, worst 7.07 of 10 ns | met |
| R20, 2 | 56.03 | 92.64 | 103.23 | 184.43 | 0 | within bounds, worst 7.26 of 10 ns | SDRAM missed |
| R20, 3 | 54.00 | 110.56 | 117.12 | 169.46 | 0 | within bounds, worst 7.12 of 10 ns | met |
| R20, 4 | 56.39 | 103.94 | 116.82 | 144.26 | 0 | within bounds, worst 7.25 of 10 ns | met |

The committed seed and two others meet every clock with hold, so the release condition holds on this
netlist, but the SDRAM clock lost most of its margin (R19: 109.5 to 120.6 MHz). Seed 2's worst SDRAM
path (10.80 ns, 2.75 ns of logic, 8.05 ns of routing, 11 LUT4 levels) runs from the trace buffer's
synchronized write count through its valid flag and the ring writer's `frame_at_port` into the clock
enable of a register that the slot's `request_ready` and the trace side's quiet flag decide, which the
operation control added to a path that R19 already had at 7 to 9 ns. Seed 1's worst SDRAM path starts at
the same count. The worst crossing is now the calibration and memory test result buses (221 endpoints,
7.07 to 7.26 ns of 10 ns). The core clock's margin grew (54.0 to 56.4 MHz against 53.9 to 55.0 in R19).

Utilization: 58,824 logic cells and 47,911 flip-flops of 83,640 (R19: 56,094 and 46,750), 116 block
RAMs, 96 multipliers, 103 pins, 100 I/O logic sites (the 32 DQ pins now hold their delay cells there).

Next fix, not yet made: take the trace side's quiet flag and the arbiter's write decision from a
registered view of the trace buffer's valid flag (as `frame_seen` already is for the ring writer), so
that the count compare leaves this path, and route again.

## R21: the arbiter's write turn from a register (first release 2.1 run)

R21 is the place and route of `make release` on c5b6ff7, in which the trace store's arbiter claims and
keeps the write turn from the registered view of the trace buffer's valid flag, the fix written after
R20. Four seeds side by side in a clean clone, beside the release run's other targets.

| Run, seed | clk_core (50) | clk_sdram (100) | usb_clk (100) | clk_osc (25) | Hold | Crossings | Verdict |
|---|---|---|---|---|---|---|---|
| R21, 1 | 54.07 | 97.47 | 114.18 | 166.81 | 0 | within bounds, worst 7.78 of 10 ns | SDRAM missed |
| R21, 2 | 53.76 | 109.45 | 108.78 | 170.77 | 0 | within bounds, worst 7.30 of 10 ns | met |
| R21, 3 | 54.75 | 107.17 | 111.30 | 153.14 | 0 | within bounds, worst 7.80 of 10 ns | met |
| R21, 4 | 56.77 | 110.12 | 109.94 | 155.23 | 0 | within bounds, worst 7.68 of 10 ns | met |

Three seeds meet every clock, but the committed seed 1 misses the SDRAM clock, so the release
condition is not met on this commit. The arbiter's access register left the worst paths. On every seed
the worst SDRAM path now ends at the clock enable of the operation control's registers (`owns` and the
copies of the bridge's parameters), which the start condition `request_seen && !operation_done &&
trace_quiet` decides. Seed 1 (10.26 ns, 2.33 ns of logic, 7.93 ns of routing):

    readback_request_buffer.rd_request (FF) -> rd_clear -> rd_closed -> rd_hold -> rd_valid
      -> store.chunk_start (chunk_begin) -> trace_quiet -> operations start enable -> owns.CE

Seeds 2 and 3 start at the same buffer's `sync_wr_ack` and `rd_ack`, and seed 4 at the trace buffer's
`rd_ack` through its closed flag and four LUT4 of the ring writer into the same quiet flag. The
worst crossing is the calibration and memory test result buses (221 endpoints, 7.30 to 7.80 ns of
10 ns). Routing took 53 to 58 minutes a seed. Utilization: 58,071 logic cells and 47,975 flip-flops.

Fix (f2b7039): a request first raises a registered `pause`, from which the ring writer pushes no
frame and the readback reader takes no chunk, and the operation begins from the quiet flag seen
through a register. Nothing of the trace side can start while `pause` is set, so the late flag still
shows a quiet cycle; an operation begins one cycle later than before (the FPGA manual, Operation
control). The trace store with its controller out of context at 133 MHz: 137.82 and 145.99 MHz on two
seeds (R20's netlist: 143.25 and 137.68).

## R22: the operation's start from a registered quiet flag (release 2.1)

R22 is the place and route of `make release` on f2b7039, the release 2.1 commit: a request raises a
registered pause and the operation begins from the trace side's quiet flag seen through a register.
Four seeds side by side in a clean clone, beside the release run's other targets.

| Run, seed | clk_core (50) | clk_sdram (100) | usb_clk (100) | clk_osc (25) | Hold | Crossings | Verdict |
|---|---|---|---|---|---|---|---|
| R22, 1 | 56.79 | 117.90 | 114.22 | 180.60 | 0 | within bounds, worst 7.80 of 10 ns | met |
| R22, 2 | 54.64 | 117.98 | 110.88 | 174.70 | 0 | within bounds, worst 7.34 of 10 ns | met |
| R22, 3 | 56.44 | 120.05 | 108.83 | 172.50 | 0 | within bounds, worst 7.85 of 10 ns | met |
| R22, 4 | 53.83 | 114.01 | 107.40 | 180.08 | 0 | within bounds, worst 8.08 of 10 ns | met |

Every seed meets every clock with hold, and the SDRAM clock has 14.0 to 20.1 % to spare, more than
before the calibration (R19: 9.5 to 20.6 %, R21's seeds that met: 7.2 to 10.1 %). No worst SDRAM path
ends in the operation control. Seed 1's runs from the trace buffer's block RAM output through the write
data select into the DQ output register in the I/O logic (8.48 ns, 5.35 ns of logic), and seed 4's from
the readback request buffer's `rd_ack` through its valid flag and the readback reader's chunk start
into the same buffer's release count. The core clock's worst path on seed 1 is the job buffer's read
side through the intake into the store's registered external write (17.61 ns, 3.79 ns of logic, as in
R19), and the bridge clock's the
builder's freeze flag into the data pins. The worst crossing is the calibration and memory test result
buses (221 endpoints, 7.34 to 8.08 ns of 10 ns). Routing took 39 to 50 minutes a seed. Utilization:
57,689 logic cells and 47,978 flip-flops of 83,640, 116 block RAMs, 96 multipliers, 103 pins, 100 I/O
logic sites. `fpga/flow/pnr.sh` packed a bitstream for every seed (not committed); `runs/placement.png`
is seed 1.

## R23: the injection key taken at ctx_start, and a seed that stalled in the router

R23 is `make pnr` on f3d32e9, in a clean clone, started as soon as the sequencer's injection key repair
was written, to see its timing before the release run. The repair changes two terms of the key logic
in the sequencer.

| Run, seed | clk_core (50) | clk_sdram (100) | usb_clk (100) | clk_osc (25) | Hold | Crossings | Verdict |
|---|---|---|---|---|---|---|---|
| R23, 1 | 51.90 | 120.06 | 113.65 | 183.82 | 0 | within bounds, worst 8.33 of 10 ns | met |
| R23, 2 | 54.05 | 112.33 | 109.59 | 166.67 | 0 | within bounds, worst 7.27 of 10 ns | met |
| R23, 3 | - | - | - | - | - | - | still routing after 101 minutes, stopped by hand |
| R23, 4 | 54.47 | 117.11 | 116.18 | 142.69 | 0 | within bounds, worst 7.05 of 10 ns | met |

Seeds 1, 2 and 4 finished in 72 to 76 minutes (router1 50 to 54 minutes) beside a release run. Seed 3
was still routing after 101 minutes: from about 725,000 iterations the overused wires stayed between
137 and 744 while each thousand iterations took up to 455 s. `make pnr` waits for every seed, so
such a seed holds the run, and with it `make release`, for as long as it runs. Fix ca393b0:
`fpga/flow/pnr.sh` ends a seed after `PNR_LIMIT` minutes (100 by default) as failed, printing
"timing: not met (seed stopped after 100 min)"; with `PNR_LIMIT=1` on R23's netlist the seed stopped
and the script exited 1.

The core clock's worst path on seed 1 is 19.27 ns (3.79 ns of logic): the job buffer's read side
through the intake's beat, the register target's execute decision and `inject_write` into the
intake's limb flip and the store's registered external write, the path of R22 with the register
target on the way, now with 3.8 % to spare. Neither repaired term is on it. The SDRAM clock's worst
path runs from the trace buffer's block RAM into the DQ write data, the bridge clock's from the
builder's freeze flag, as in R22. Utilization: 58,059 logic cells and 47,978 flip-flops, 116 block
RAMs, 96 multipliers.

## R24: the release 2.2 run

R24 is the place and route of `make release` on ca393b0, the release 2.2 commit, whose RTL is that
of f3d32e9 (R23). Synthesis gave the same netlist, and seeds 1, 2 and 4 repeat R23's figures to the
last digit and the same placement (`runs/placement.png` is seed 1). Seed 3 was ended by the
100-minute limit, still routing, as in R23.

| Run, seed | clk_core (50) | clk_sdram (100) | usb_clk (100) | clk_osc (25) | Hold | Crossings | Verdict |
|---|---|---|---|---|---|---|---|
| R24, 1 | 51.90 | 120.06 | 113.65 | 183.82 | 0 | within bounds, worst 8.33 of 10 ns | met |
| R24, 2 | 54.05 | 112.33 | 109.59 | 166.67 | 0 | within bounds, worst 7.27 of 10 ns | met |
| R24, 3 | - | - | - | - | - | - | stopped after 100 minutes, not met |
| R24, 4 | 54.47 | 117.11 | 116.18 | 142.69 | 0 | within bounds, worst 7.05 of 10 ns | met |

The committed seed and two others meet every clock with hold, which is the release condition. Seeds
1, 2 and 4 finished 80 to 84 minutes after the start (router1 50 to 53 minutes). The worst crossing
is the calibration and memory test result buses, as before.
