# SDRAM controller and trace store as a unit

Every figure below comes from commit 109f603 unless it names another. The unit is `trace_store`
with `sdram_ctrl` inside it. It is not wired into the top level yet, so nothing here
comes from a routed image.

## Unit testbench

`sh tb/fpga_unit/run.sh store` built `tb_trace_store` with the SDRAM model of `tb/sdram` (taken
unchanged from the verification branch) and ran it at the nominal board delays and at both
corners. That took 14 s of wall time with the build already made, and 77 s with a fresh build on
commit 133f9e5, which gave the same figures.

```
trace_store: PASS trace_store: 8409 frames stored, 110 chunks read, 27996 words compared, 283 refreshes, longest interval 7950 ns, capture 315 MB/s alone, 160 MB/s with 160 MB/s readback
power-up: READY 201.6 us after the reset ends
capture alone: capture 315.2 MB/s, readback 0.0 MB/s, together 315.2 MB/s
capture with readback: capture 160.0 MB/s, readback 160.0 MB/s, together 320.0 MB/s
core reset: CUT, 328 frames kept and read back
sdram_model: read_beats 28543 write_beats 67281 unwritten_reads 256 state_losses 2 violations 0
```

The two corner runs gave the same figures, because the testbench's random choices do not depend
on the board delays. The 256 unwritten reads are the chunk asked for in the first cycle after an
SDRAM reset, which lies above every word written since. The longest refresh interval of this run
is 7,950 ns. The bound that the FPGA manual derives is 7,980 ns, and an earlier run of the same
testbench (commit e3a5787) reached it exactly.

| Run | Capture alone | Capture and readback, worst case | Verdict |
|---|---|---|---|
| commit 052f964, before the arbiter kept writing after four frames | 307.2 MB/s | 160.0 + 160.0 MB/s | pass |
| commit 109f603 | 315.2 MB/s | 160.0 + 160.0 MB/s | pass |
| 109f603 with `-GACCESS_BURSTS=1`, turns of single bursts | 315.2 MB/s | 128.8 + 125.2 = 254.0 MB/s | fails, below 280 MB/s |
| 109f603 with `+out_delay=0 +back_delay=0`, no board | | | fails, all 27,996 compared words wrong |

The single-burst run is the failing case of Design review row 24. The run without a board reads
the model's inverted filler, because with no pin delay the data of a beat ends 0.6 ns before the
capture edge.

## Failures on the way

The first runs read back the inverse of every word. Verilator drops edges of an intra-assignment
delay longer than the pulse (`clk_forward <= #6.875 clk_sdram`), so the testbench's forwarded
clock came 5 ns early. Every delay of the testbench, the board and the two PLL models is now a
forked task, which acts as a transport delay.

An SDRAM reset in mid-burst then stopped the run with `setup: command or address 1.175 ns before
the edge`: the pin registers took the asynchronous reset at an arbitrary time. They now have no
reset and follow fabric registers that take it, so the pins change at a clock edge.

With single-burst turns, an early arbiter gave readback 192 MB/s against 96 MB/s of capture,
because it did not count a frame still being written as waiting and started a second read. The
arbiter counts it now.

## Out-of-context timing

The trace store lines of `fpga/flow/ooc_all.sh` ran `tools/ooc_timing.sh trace_store 133` on four
seeds side by side, 37 s of wall time. `OUT_OF_CONTEXT` turns the pin registers into fabric
flip-flops, since a run without I/O sites cannot place I/O logic.

| Seed | LUT4 | FF | Fmax |
|---|---|---|---|
| 1 | 669 | 466 | 152.28 MHz |
| 2 | 669 | 466 | 151.88 MHz |
| 3 | 669 | 466 | 151.70 MHz |
| 4 | 669 | 466 | 143.95 MHz |

```
Info: Max frequency for clock 'clk': 143.95 MHz (PASS at 133.00 MHz)
```

On every seed the worst path runs from the SIZE synchronizer through the clamp and the shift into
the registered ring mask, with 2.9 to 3.0 ns of logic. On commit 133f9e5, before the slot took
the reset, the seeds gave 147.71, 153.26, 139.22 and 152.72 MHz. The steps that led to this
design were run on the working tree between commits 6d579e5 and f72f72f and were not committed
one by one:

| Design | Fmax, seeds 1 to 4 | Worst path |
|---|---|---|
| commands decided with the row compare and the timer updates behind them | 105.83 MHz (seed 1 only) | bank row LUT RAM, compare, command, timer enable |
| effects of a command taken from the command register | 118.08 MHz (seed 1 only) | slot row, compare, command, address register |
| open and hit flags of the slot's bank | 146.22, 147.49, 142.35, 138.06 MHz | SIZE clamp into the frame mask |
| ring mask registered | 140.08, 132.77, 138.83, 139.43 MHz | frame count increment into FULL (seed 2) |
| ring end found by a compare | 141.82, 140.08, 144.22, 134.88 MHz | command into the address register |
| address from the phase and the slot flags (f72f72f) | 148.70, 145.41, 142.59, 154.99 MHz | slot state into the command register |

## Utilization

`synth_ecp5 -nowidelut` on each module alone, flattened, LUT4 counting a CCU2C as two:

| Part | LUT4 | FF | EBR |
|---|---|---|---|
| `trace_store` with `sdram_ctrl` | 605 | 500 | 0 |
| `sdram_ctrl` | 303 | 347 | 0 |
| trace buffer, `frame_fifo` of 1,024 frames of 8 x 33 bits | 280 | 106 | 16 |
| readback request buffer | 73 | 60 | 0 |
| readback buffer, 2 frames of 257 x 32 bits | 83 | 44 | 2 |
| total without the encoder | 1,041 | 710 | 18 |
| estimate for the SDRAM controller and trace capture | 4,500 | | 16 |

120 of the 500 flip-flops of `trace_store` are pin registers that nextpnr packs into the I/O
logic. The EBR count is 2 over the estimate, which counts the trace buffer alone.

## Planted faults

The rows were drawn as m05 to m15 and took the ids m16 to m26 when they joined the
trace encoder's and trace reader's rows in one table.
`python3 tools/mutants.py run tests/mutants.tsv m16 m17 m18 m19 m23 m24 m25 m26`, each row
checked by `sh tb/fpga_unit/run.sh store`, caught all eight faults, each by a failing
`tb_trace_store`: a refresh interval over the bound (m16), words read
back wrong (m17, m26), an SDRAM rule broken in the model (m18), the worst shared case below
310 MB/s (m19, m24), readback above half (m25) and a time-out with writes starved (m23). The
first draw also had m20 and m21, which only widen a register or an input whose values already
fit and are listed as equivalent, and m22, which narrowed an enum to one bit, did not build and
left the table. m19 survived its first run, when the testbench checked only the requirements'
200 and 280 MB/s; it fails since the testbench checks the derived 300 and 310 MB/s.

## Not checked

The SDRAM timing budget is a hand calculation with assumed FPGA, part and board figures, and
nextpnr does not time the SDRAM pins. No routed image with the unit exists yet, so neither the
packing of every SDRAM pin into I/O logic nor the CLKOS2 phase in the bitstream was looked at.
The out-of-context runs do not time the paths between the I/O logic and the fabric. The
testbench runs one random seed.
