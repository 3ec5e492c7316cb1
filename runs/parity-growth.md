# Parity growth against release 1.0

The bar is the pooled growth of the units that parity touches: under a tenth
of their size before parity, in LUT4, in flip-flops and in block RAM, from the
same synthesis with the unit hierarchy kept (`fpga/flow/synth.sh`, which runs
`synth_ecp5 -nowidelut -noflatten` and writes `units.txt` with
`tools/unit_utilization.py`). The store unit is aimed to stay under a tenth on
its own.

## Baseline (commit adfa0c0, release 1.0)

Taken from `units.txt` of the synthesis stage of the release 1.0 run (`make
release` on a clean clone of adfa0c0, 2026-12-26). These figures are the
denominators and do not change. Each unit's figure includes its children (the
sequencer holds the microprogram store's 16 block RAMs, the store its 66).

| Unit | Module | LUT4 | FF | EBR |
|---|---|---|---|---|
| store | fexp_store | 6,463 | 1,812 | 66 |
| operand steering | fexp_operand | 4,733 | 3,678 | 0 |
| write-back | fexp_writeback | 769 | 1,576 | 0 |
| sequencer | fexp_sequencer | 1,874 | 1,323 | 16 |
| inverter | inverter | 5,204 | 7,402 | 0 |
| intake | fexp_intake | 212 | 420 | 0 |
| read-out | fexp_readout | 922 | 537 | 0 |
| register target | fexp_regs | 506 | 446 | 0 |
| total | | 20,683 | 17,194 | 82 |

The bar is therefore below 2,068 LUT4, 1,719 flip-flops and 8.2 block RAMs of
growth, so no block RAM may be added. The store unit with its steering (store,
operand steering and write-back, 11,965 LUT4) is aimed at less than 1,197 LUT4
of growth.
