# Full-program figures from the model

The full microprogram (image `full`, ID 0x01) was generated with
`PYTHONPATH=model python3 -m fexp.ucode --out build/ucode`, which assembles every image with
`fexp.asm` and writes the issue figures of `fexp.issue` to `build/ucode/figures.json`. The schedule
has no data-dependent branch, so every job of the image takes the same cycle count.

| Figure | Value | Budget | Command |
|---|---|---|---|
| Fp multiplications (MUL and MULI) | 7,498 | | `python3 -m fexp.cli issue --image build/ucode/full.hex` (`mul_ops`) |
| Add-class operations | 35,020 | | same (`add_ops`) |
| Inversions | 5 | | same (`inv_ops`) |
| Issued words per job | 28,655 | | same (`issued`) |
| Program words | 3,291 | 4,096 | `python3 -m fexp.ucode --out build/ucode` (`words`) |
| Cycles per job | 315,015 | 450,000 (750,000 hard) | `python3 -m fexp.cli issue` (`cycles`) |
| Multiplier lane use | 92.8 % | | same (`mul_use`) |
| Add lane use | 16.7 % | | same (`add_use`) |
| Trace rate, three contexts back to back | 32.00 MB/s | 100 MB/s | `python3 -m fexp.cli trace --image build/ucode/full.hex` on commit 2512dfe (two jobs per context, 201,632 halfwords in 630,042 cycles) |

Every figure meets its budget. At 315,015 cycles a context finishes 158.7 jobs per second at
50 MHz, so three contexts give 476 jobs per second against the 200 required. The lane-bound floor
is 7,498 x 52 / 4 = 97,474 slots (292,422 cycles), and the schedule is 7.7 % above it.

The short test programs, from the same command:

| Image | Words | Cycles | Multiplications | Add-class | Inversions |
|---|---|---|---|---|---|
| `fp12mul` (0x02) | 548 | 7,386 | 186 | 685 | 0 |
| `inv` (0x03) | 5 | 2,772 | 3 | 0 | 1 |
| `csq` (0x04) | 758 | 20,370 | 361 | 1,343 | 2 |
| `loop` (0x05) | 2 | 3,003 (aborted, limit 3,000) | | | |
| `bad` (0x06) | 3 | 6 (aborted at word 1) | | | |

The `loop` and `bad` counts come from `python3 -m fexp.cli vectors` over `tests/cases/ci_*.json`.

## Trace rate under the chunk rules

The trace rate was 27.53 MB/s (173,460 halfwords) with the first encoder, which wrote records back
to back with no chunk structure. Commit 2512dfe brought the encoder to the storage rules of the
Interface manual: a timestamp and the long form of every context at the start of each 256-word
chunk, no record across a chunk boundary, and a frame padded after 64 idle cycles and at the end.
The same two jobs per context then give 201,632 halfwords, 16 % more, and 32.00 MB/s.

| Record | Halfwords on 2512dfe |
|---|---|
| short issue | 169,310 |
| long issue | 5,240 |
| timestamp | 1,620 |
| job event | 24 |
| pad | 25,438 |
| total | 201,632 |

All but about 700 of the pads fill frames at the 3,552 runs of more than 64 cycles without a
record. The others end chunks before a record that did not fit. The 394 chunks of the stream each decode alone with `fexp.trace.decode`, and the decoded log of
the whole stream equals the issue log record for record.

## Where the slots go

Slots per routine over one job, from the `fexp.issue` log mapped to the generator's block addresses.

| Routine | Words | Calls per job | Slots per job | Multiplications per call |
|---|---|---|---|---|
| `csq8` (eight compressed squarings) | 421 | 28 | 35,728 | 96 |
| `mul12` | 166 | 29 | 21,837 | 54 |
| `gs_sqr4_mul` (four cyclotomic squarings and a product) | 493 | 12 | 20,208 | 126 |
| decompression with the batched inversion | 440 | 4 | 10,440 | 160 |
| `gs_sqr` | 83 | 14 | 3,976 | 18 |
| easy part, inversion and product | 424 | 1 | 2,918 | 152 |
| `csq2` and `csq` | 152 | 8 and 12 | 4,792 | 24 and 12 |
| other straight-line blocks in the main program | | | 4,843 | |
| control words | | | 263 | |

A compressed squaring takes 159.7 slots inside `csq8` against 156 for its three rounds of four
multiplications. The decompression block waits on its single inversion (763 slots) with little
other work, which is most of the remaining gap to the floor.

## Scheduler runs

The first complete program called one compressed squaring and one cyclotomic squaring per loop
iteration. Each call drains the multiplier pipeline at its end, because the engine issues in order
and the next squaring needs the last products. Longer straight-line bodies let the list scheduler
start the next squaring's first multiplications while the previous one finishes.

| Change | Words | Cycles | Multiplier use |
|---|---|---|---|
| one squaring per call | 2,307 | 336,294 | 87.0 % |
| compressed squarings in pairs | 2,408 | 329,022 | 88.9 % |
| bodies of four, two and one | 2,618 | 325,494 | 89.8 % |
| bodies of eight, two and one | 2,830 | 322,866 | 90.6 % |
| four cyclotomic squarings fused with the window product | 3,291 | 315,015 | 92.8 % |

A lookahead rule that holds a lane free for a higher-priority multiplication due within 2 to 10
slots was tried on the first program and gained at most 576 cycles (336,294 to 335,718). It was
removed again.

## Correctness runs

`PYTHONPATH=model python3 -m fexp.ucode.check` ran every job in `tests/cases/` through
`fexp.interp.run_job` and compared the result with `fexp.field` (direct exponentiation by
(p^12-1)/r for `full`, f^3 times the ROM element for `fp12mul`, the Fp inverse of limb 0 for
`inv`, and m^256 of the easy-part output m for `csq`). It passed 300 checks and failed none,
including 25 random full-program inputs and the expected error codes of the malformed, looping and
illegal jobs. The same jobs run through the generator's own evaluator gave the same limbs and the
same cycle counts as `fexp.issue`.

Decompression branches reached (from the flag seen by each SEL operation):

| Image | Branch | Values | First job |
|---|---|---|---|
| `full` | g2 != 0 | 719 | tag 293, random |
| `full` | g2 = 0, g3 != 0 | 1 | tag 289, f^(2^16) of the first exponentiation built to have g2 = 0 |
| `full` | g2 = g3 = 0 | 120 | tag 284, f = 1 (and the Fp, Fp2, Fp4 and Fp6 jobs) |
| `csq` | each of the three | 1 each | tags 301, 302 and 303 |

Not run: the microprogram on the RTL engine, and any job set larger than `tests/cases/`.
