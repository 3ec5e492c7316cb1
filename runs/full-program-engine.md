# Full program on the engine RTL, one and three contexts

Run with `make full` (which calls `tb/engine/full.sh`) on the tree of commit 3beab64 plus the
full-run scripts committed with this record. The engine RTL ran the full microprogram image
(`build/ucode/full.hex`, 3,291 words) with the real multiplier lanes, add lanes and inverter, once
with the ASIC wrapper models and once with the FPGA wrappers. Verilator 5.046.

| Case | Jobs | Issued words | Cycle count per job | Model cycle count | Trace records | Result against the model | Result against direct exponentiation |
|---|---|---|---|---|---|---|---|
| one context (context 1) | 1 | 28,655 | 315,015 | 315,015 | equal | equal | equal |
| three contexts, starts at cycles 4130, 4133, 4136 | 3 | 85,965 | 315,015 each | 315,015 | equal | equal | equal |

Each of the four runs (two cases, two wrapper sets) passed. Every trace record's cycle and
program address equals the model's issue log shifted to the job's start record, so the three
overlapping jobs ran exactly the schedule the model predicts for one job alone. The results were
also compared with `fexp.field.final_exp_reference`, which raises the input directly to
(p^12-1)/r (`tb/engine/reference_check.py`).

Lines from the three-context log (ASIC wrappers):

    start 4130 1 1494
    start 4133 0 1493
    start 4136 2 1495
    done 319150 1 0 315015
    done 319152 0 0 315015
    done 319157 2 0 315015

`make full` took 2 min 12 s of wall time. At 315,015 cycles per job and 50 MHz, three contexts
give 476 jobs per second against the 200 required.

What this run does not show: the jobs entered through the engine's store port, not through the
bridge, intake and read-out, so the host path is not part of it. The top-level testbench carries
the host path with the short programs.

## Rerun after the shared resolve and the steering changes

`make full` was run again on commit dbb7fe8, whose RTL is that of b96a6a1: the multiplier lanes
end at their accumulator and share one resolve, the products sit in the DSP registers, the add
lanes are split by operand group and the store forwards the write that lands at its read edge.
All four engine runs passed again with every trace record at the model's cycle, the same cycle
counts and the results equal to direct exponentiation, and the two full jobs through the bridge
pins passed (`runs/full-program-top.md`). From the three-context log (FPGA wrappers):

    done 319150 1 0 315015
    done 319152 0 0 315015
    done 319157 2 0 315015

The whole of `make full` took 16 min of wall time, with place and route runs sharing the cores.

## Rerun with the registered inverter enable

`make full` was run again on the RTL of commit fee50a9, in which the sequencer forms the
inverter's clock enable a cycle early and the clock gate wrapper registers it, the read-out
compares over two cycles and the trace unit is in the image. All four engine runs passed with
every trace record at the model's cycle and results equal to direct exponentiation, and both full
jobs through the bridge pins passed. From the three-context log (FPGA wrappers):

    done 319150 1 0 315015
    done 319152 0 0 315015
    done 319157 2 0 315015
