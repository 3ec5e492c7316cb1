# Parity in the engine: size, timing and checks

The engine side of parity (store, operand steering, write-back, sequencer and
inverter) was synthesized and timed on the RTL of the commit that carries this
record. The subsystem side (intake, read-out, register target) was not yet
extended, so the image runs below used a copy of `fexp_subsystem.sv` whose
engine instance ties the injection inputs low, leaves the event outputs open
and converts the store port with `to_store` and `from_store`. With the unit
hierarchy kept, no constant crosses a module boundary, so the engine units are
mapped as they will be in the full image.

## Size

Image flow (`fpga/flow/synth.sh`, `synth_ecp5 -nowidelut -noflatten`, figures
from `units.txt`), against the release 1.0 baseline of `runs/parity-growth.md`.

| Unit | LUT4 before | LUT4 after | Growth | FF before | FF after | Growth | EBR |
|---|---|---|---|---|---|---|---|
| fexp_store | 6,463 | 7,225 | +762 (11.8 %) | 1,812 | 1,864 | +52 | 66, no change |
| fexp_operand | 4,733 | 5,053 | +320 (6.8 %) | 3,678 | 3,981 | +303 | 0 |
| fexp_writeback | 769 | 772 | +3 | 1,576 | 1,587 | +11 | 0 |
| store unit | 11,965 | 13,050 | +1,085 (9.1 %) | 7,066 | 7,432 | +366 (5.2 %) | 66 |
| fexp_sequencer | 1,874 | 2,011 | +137 (7.3 %) | 1,323 | 1,433 | +110 | 16, no change |
| inverter | 5,204 | 5,336 | +132 (2.5 %) | 7,402 | 7,402 | 0 | 0 |
| engine units | 19,043 | 20,397 | +1,354 (7.1 %) | 15,791 | 16,267 | +476 (3.0 %) | 82, no change |

The parity leaves inside these figures are three generators of 132 LUT4 in the
store, four checkers of 145 LUT4 and 12 flip-flops in the operand steering,
one generator of 132 LUT4 in the inverter and the 35-bit word check of 25 LUT4
in the sequencer. A checker takes about 12 LUT4 per group, one more than a
33-input XOR tree needs. The rest
of the store's growth is the 12 parity bits on the five read buses and the
three bank write buses (two LUT4 per bit) and the injection flip (43 LUT4,
measured by synthesizing the store without it).

The same RTL synthesized as the engine alone (`read_slang --keep-hierarchy
--top fexp_engine`, same `synth_ecp5` options) gives the store 7,218, the
operand steering 5,449, the write-back 772, the sequencer 2,013 and the
inverter 5,335 LUT4, which is +1,744 (9.2 %) for the engine units and +1,474
(12.3 %) for the store unit. On the release 1.0 RTL the engine-alone run
reproduces the image's baseline figures within three LUT4 per unit, so the
difference lies in the parity commit. It is almost all in the operand
steering, whose own logic outside the checkers maps to 4,473 LUT4 in the image
flow and to 4,869 alone, from the same module text. ABC maps the operand
selectors differently in the two runs, and the figure for the bar is the image
flow's, but the store unit's margin to its aim of a tenth is within this
spread.

With the subsystem's side estimated at about 200 LUT4 (Parity manual budget),
the pooled growth is about 1,550 LUT4 of 20,683 (7.5 %) by the image flow and
about 1,944 (9.4 %) by the engine-alone figures, under the bar of 2,068 in both.
The final figure needs the image run with both sides.

## Timing out of context

`tools/ooc_timing.sh` at 67 MHz, seed 1, static placer:

| Unit | Fmax | Release 1.0 (two seeds) |
|---|---|---|
| fexp_operand | 141.58 MHz | 156.6 to 157.8 MHz |
| fexp_writeback | 634.52 MHz | not run |
| inverter | 80.43 MHz | 81.9 to 86.2 MHz |

The operand steering's worst path is now the event combine, from a checker's
registered group error through the lowest-group encoder into the reset input
of the event context register (7.06 ns, five LUT4). The operand data paths are
unchanged. The inverter's generator feeds an output port and is not timed out
of context. The store unit was not run alone, and the write positions'
generators into the bank write ports are timed only in the routed image, which
has not been run on this RTL.

## Checks

| Check | Result |
|---|---|
| `tb/engine/run.sh`, both wrapper sets | 68 of 68 cases equal to the model in results, cycle counts and issue logs, with zero parity events in every case |
| same, store generators making even parity | 16 of 34 cases fail with the ASIC wrappers, every one on its parity events |
| `make seq-equiv` | proved by k-induction in 20 s, Icarus lockstep equal over 30,000 cycles |
| same, word check with bits 70 and 71 swapped | induction step fails at the idle word check |
| `tb/unit/store/run.sh` | 105 reads with their parity bits equal, both wrapper sets |
| `tb/unit/inverter/run.sh` | 120 results and their parity equal, idle and gated enables |
| same, generator fed with bit 0 inverted | 24 of 24 results fail |
| `tools/lint.sh` with the adapted subsystem | clean |

Injection was tried by hand with the testbench's `+inject` key on the directed
programs: an operation write flipped at positions 0 and 1 and read back from a
bank gave one operand event five cycles after the reading word issued and the
abort two slots later with PARITY, an INV result flipped gave the event with
the INV bit set, a keyed word whose write is never read again fired without an
event, and a count of zero cleared at the job's end. A word with bit 71
flipped gave the word event with group 1 in its issue cycle and the abort in
that slot. These runs are not compared with the model, which does not yet take
injection. For write position 2, the first 25 multiplications of the random
programs were keyed one at a time (group 6, first occurrence): 11 gave an
operand event and a PARITY abort, and the others wrote words that were read
again only through forwarding or not at all.
