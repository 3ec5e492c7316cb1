# Out-of-context timing of the units that parity changes

`make ooc` ran on commit 061c2cc, whose RTL is that of release 1.0 (adfa0c0, no RTL file changed
since), from 22:45 to 22:58 UTC: 28 seeds, 794 s of wall time, at most 12 seeds side by side on a
machine whose load average stood at 26 to 32 from other work. Tools as in the release run
(nextpnr-ecp5 0.11.1, Yosys 0.69). These figures are the baseline for the same run on the parity
commit.

## Cause and fix

In the release run the sequencer's second seed never left the static placer. Half of its 16 block
RAMs stayed stacked and the log repeated the same state until the run was stopped after 43 min:

    Info: overlap: COMB=0.1%, FF=0.0%, RAM=50.0%, MUL=0.0%
    Info: iter=60754 steplen=1.937440 a=30379.990234 penalty=[60350.20, 60350.20, 60350.20, 60350.20]

Nothing bounded the run, so `make ooc` and `make release` waited on it. The image avoids the stall by
pinning the microprogram store's block RAMs. The rules that the floorplan used for those RAMs and for
the store and ROM columns now live in `fpga/flow/block_rams.py`, which both the image's floorplan and
a new pre-place script for out-of-context runs (`fpga/flow/ooc_floorplan.py`) call. The out-of-context
script pins every block RAM of the sequencer and of the store unit to its site in the image and fails
the run if a block RAM is left without one. Run before placement on the netlist of the image, the
floorplan pins the same 416 cells to the same sites as before the change.

Every seed now runs under `timeout` with a limit of 40 min, set once in `fpga/flow/ooc_all.sh`
(`OOC_LIMIT`). A seed that reaches it is stopped with its nextpnr, reported as `timed out after 40 min`
with the placer's last two logged lines, and fails the target. The longest seed of this run took
13 min, so the limit leaves three times that. The seeds go through a pool of `OOC_JOBS` processes (12
by default, 8 in `make release` beside the four place and route seeds).

The store unit was added behind `fpga/flow/store_ooc.sv`: the store, the ROM, the operand and the
write-back steering wired as in the engine, with a register on every input and on the external read
data. The register target runs behind `fpga/flow/regs_ooc.sv` with the FPGA divider wrapper, so its bus
side runs on the core clock behind the phase enable as in the image. The write-back also runs alone.

The first store runs gave 13,405 flip-flops, 3,138 more than the units and the harness hold. The
`HIERARCHY=keep` option of `tools/ooc_timing.sh` mapped each module alone, but `read_slang` had already
inlined every module, so Yosys saw the store's banks inside one module and added read-first logic:

    Adding SRST signal on $auto$mem.cc:1646:emulate_read_first$3590 ($dff) from module store_ooc ...

`read_slang` now gets `--keep-hierarchy` with that option, as in the image flow, and the store, the
sequencer and the register target use it. The bridge domain has used the option since it was first
timed, so its figures changed with this fix (below).

## Before and after

| Run | Release run (adfa0c0) | After |
|---|---|---|
| sequencer, seed 1 | 85.52 MHz | 90.60 MHz, 3 min |
| sequencer, seed 2 | stalled at RAM overlap 50 %, stopped after 43 min | 89.59 MHz, 3 min |
| sequencer, seed 2, inlined as in the release run, block RAMs pinned | | 84.70 MHz, 47 s |
| sequencer, seed 2, modules kept, block RAMs not pinned | | 91.80 MHz |
| store unit, seed 1 | not run | 94.88 MHz, 14,435 LUT4, 13,405 FF (inlined); 105.94 MHz, 11,587 LUT4, 10,264 FF (kept) |
| bridge domain, usb_clk on seeds 1 to 4 | 131.10, 132.43, 136.24, 129.90 MHz, 3,357 LUT4 (inlined) | 127.03, 114.10, 114.05, 134.77 MHz, 3,746 LUT4 (kept) |
| `make ooc` | 2,624 s, exit 2 after the stalled seed was stopped | 794 s, exit 2 on the bridge domain's aim |

The rows marked inlined and the sequencer without pins are single seeds run on the way to the commit,
the inlined ones before the `read_slang` fix. The netlist that stalled in the release run finished in 47 s once its block RAMs were pinned. The
netlist with the modules kept did not stall on seed 2 even without the pins, so the stall depends on
the netlist as well as the seed. The pins take the block RAMs out of the static placer's search for
every netlist, and the time limit bounds any stall of another kind.

## Figures

Utilization is nextpnr's count (CCU2C as two LUT4). The store unit's count includes the harness's
3,201 input and output registers. Aims are 67 MHz for the datapath, 133 MHz for the trace store and
133.33 MHz for the bridge clock.

| Unit | LUT4 | FF | EBR | Seed | Fmax (MHz) | Worst path | ns (routing) | Time |
|---|---|---|---|---|---|---|---|---|
| store unit (`store_ooc`) | 11,587 | 10,264 | 77 | 1 | 105.94 | bank A read of context 1 through the operand select into `operand_a` | 9.44 (3.75) | 13 min |
| | | | | 2 | 104.60 | the same path | 9.56 (3.87) | 13 min |
| `inverter` | 5,235 | 7,402 | 0 | 1 | 86.24 | control register through the 384-bit `t` chain into `t` | 11.60 (5.79) | 11 min |
| | | | | 2 | 81.86 | reset register through the chain into the step choice | 12.22 (6.71) | 11 min |
| `mul_array` (24 MULT18X18D) | 3,777 | 3,652 | 0 | 1 | 103.95 | accumulator digit 0 through the quotient DSP into a row DSP's A input | 9.62 (5.39) | 5 min |
| | | | | 2 | 96.17 | the same path | 10.40 (6.17) | 6 min |
| `mul_resolve` | 2,599 | 2,775 | 0 | 1 | 116.59 | last borrow into the high chunk of value - p | 8.58 (3.22) | 7 min |
| | | | | 2 | 111.78 | the same path | 8.95 (3.59) | 6 min |
| `add_lane` | 2,353 | 1,942 | 0 | 1 | 79.28 | stage control through the operand mux and carry chain into `x` | 12.61 (6.63) | 8 min |
| | | | | 2 | 79.50 | the same path | 12.58 (6.53) | 8 min |
| `fexp_sequencer` | 2,035 | 1,323 | 16 | 1 | 90.60 | microprogram block RAM read through the address base adder into `decode_addr_a_q` | 11.04 (4.37) | 3 min |
| | | | | 2 | 89.59 | the same path | 11.16 (4.55) | 3 min |
| `fexp_operand` | 4,359 | 3,678 | 0 | 1 | 145.65 | column copy of the read group into `operand_b` | 6.87 (5.37) | 4 min |
| | | | | 2 | 157.75 | column copy of the forward hit into `operand_b` | 6.34 (4.84) | 4 min |
| `fexp_writeback` | 770 | 1,576 | 0 | 1 | 760.46 | `mul_addr_q` into `forward_addr` | 1.32 (0.86) | 1 min |
| | | | | 2 | 946.97 | `op1_data_q` into `fwd1_data_q` | 1.06 (0.60) | 1 min |
| register target (`regs_ooc`) | 509 | 555 | 0 | 1 | 160.46 | request address through the write decode into the staged word's enable | 6.23 (4.73) | 1 min |
| | | | | 2 | 141.48 | request address through the write decode into the cycle limit's enable | 7.07 (5.57) | 1 min |
| `trace_encoder` | 1,254 | 464 | 0 | 1 | 112.04 | read pointer through the queue read into the serializer | 8.93 (6.26) | 2 min |
| | | | | 2 | 109.12 | record register into the queue's write data | 9.16 (6.48) | 2 min |
| `trace_store` | 670 | 470 | 0 | 1 | 145.37 | size synchronizer into `size_mask` | 6.88 (3.94) | 1 min |
| | | | | 2 | 147.47 | the same path | 6.78 (3.97) | 1 min |
| | | | | 3 | 160.08 | the same path | 6.25 (3.25) | 1 min |
| | | | | 4 | 149.99 | burst request into `precharge_all` | 6.67 (4.96) | 1 min |
| bridge domain (`bridge_ooc`), usb_clk | 3,746 | 2,636 | 6 | 1 | 127.03 | request record's room into the pin buffer's head word enable | 7.87 (6.37) | 3 min |
| | | | | 2 | 114.10 | result buffer's send count into the builder's freeze enable | 8.76 (6.64) | 3 min |
| | | | | 3 | 114.05 | result buffer's synchronized write count into the builder's freeze enable | 8.77 (6.64) | 3 min |
| | | | | 4 | 134.77 | quiesce synchronizer into the request buffer's write enable | 7.42 (5.71) | 3 min |

Every datapath seed meets 67 MHz and every trace store seed 133 MHz. The bridge clock misses on seeds 1
to 3, and the bridge's other four clocks meet their targets on every seed (146 to 253 MHz). `make ooc`
therefore exits with an error. The full lines, with cell names, are in the output of `make ooc`.

The same source does not always give the same figure. `trace_store` seed 1 gave 145.37 MHz here and
149.77 MHz when it was run again alone on the same commit. `fexp_operand` seed 1 gave 145.65 MHz twice
in this checkout and 156.59 MHz in the release run from the same RTL and script. A difference of that
size between the baseline and the parity commit says nothing about parity.

## Checks seen to fail

- The time limit: `OOC_LIMIT=0.5 sh fpga/flow/ooc_all.sh build/ooc-limit bridge` printed
  `bridge-1: timed out after 0.5 min` for each of the four seeds and exited 1, with no nextpnr left
  running. `tools/release.sh`, with `make` replaced by a stand-in that ran only this out-of-context
  command, completed with exit 0 and reported `== ooc: aim missed (exit 1; bridge-1 timed out after 0.5
  min; ...)`.
- `fpga/flow/ooc_floorplan.py` failed the run on the trace store, which has no block RAM to pin, and on
  the bridge harness, whose six buffer block RAMs have no site (`0 block RAMs pinned, without a site:
  ['job_buffer.g_slice[0].memory.0.0', ...]`).
- `tools/ooc_timing.sh` failed with `no critical path of clock clk in the report` when a stand-in for
  nextpnr wrote a report with an Fmax and no critical path.
- The comparison of the floorplan's pinned sites before and after the change showed 16 differences when
  the microprogram store's first column was moved from x 31 to x 32 in a copy of `block_rams.py`.

## What was left

- Out of context nextpnr reports setup only. Hold, the ports and paths between the units are not
  timed. The harness registers are placed freely, so paths to and from the neighbours of the store unit
  and the register target are shorter than in the image.
- `fexp_store` is timed only inside the store unit, not alone.
- `make release` was not run with these changes. Only its out-of-context verdict was exercised, with
  the stand-in described above.
- The cause of the run-to-run differences above was not looked into.
