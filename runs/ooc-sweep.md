# Out-of-context sweep of the datapath units

`make ooc` (`fpga/flow/ooc_all.sh`) on commit 91ed633 placed and routed each unit alone with
`tools/ooc_timing.sh` at 67 MHz (LFE5U-85F, CABGA554, grade 7, `--placer static`), seeds 1 and 2
side by side, ten runs in 5 min 9 s of wall time. Every run met 67 MHz.

| Unit | LUT4 | FF | Fmax seed 1 (MHz) | Fmax seed 2 (MHz) |
|---|---|---|---|---|
| mul_lane | 4,707 | 7,135 | 114.47 | 111.33 |
| add_lane | 2,353 | 1,942 | 80.96 | 78.62 |
| inverter | 5,235 | 7,402 | 79.27 | 75.55 |
| fexp_sequencer | 2,011 | 1,324 | 88.43 | 85.65 |
| fexp_operand | 7,033 | 3,598 | 119.13 | 130.77 |

The store (`fexp_store`) is left out: alone it has no register-to-register path in the fabric, and
the timing script counts a run without a clock as failed. The write-back steering is not in the sweep. Alone it reached 945 MHz in the run of the first place
and route record, because its paths are short once its inputs are ports. The margin above
67 MHz says nothing about the whole image, whose first place and route stalled on distance and
congestion (`runs/pnr-first-full.md`).
