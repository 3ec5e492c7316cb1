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

## Parity commit

`make ooc` ran again on the RTL of d06491b, which carries parity in the store, the operand
steering, the write-back, the sequencer, the inverter and the register target, from 23:58 to 00:05
UTC: 28 seeds, 450 s of wall time, with the same tools. `OOC_JOBS` was 10, and the two store seeds
of the release 1.0 RTL below ran beside them, so no more than 12 nextpnr processes ran at once. The
load average stood at about 21. Every seed took between half and three quarters of its baseline time, the
units that did not change as well, so the times reflect the machine more than the netlists.

The harnesses were brought up to the units' new ports. `store_ooc.sv` takes the 396-bit external
words, the sequencer's injection marks (`land_add_inject`, `land_mul_inject`, `land_inv_inject`,
`land_inject_group`) and the inverter's `inv_result_parity` from input registers. It wires the
store's parity and `read_from_bank` outputs, the write-back's injection flips and the phase into the
operand steering and the store as `fexp_engine` does, and registers the five event outputs of the
operand steering. `regs_ooc.sv` takes the operand, word and read-out events and both injection clears
from input registers, and registers the eight injection key outputs, because `inject_armed` and
`inject_write` are decoded in the request cycle and go on into the sequencer and the intake.
`tools/lint.sh` now lints both harnesses with Verilator `-Wall`, so a port that a unit gains and its
harness leaves open fails the lint. The store runs add `--detailed-timing-report` (`DETAIL=1` of
`tools/ooc_timing.sh`), which `tools/endpoint_slack.py` reads.

| Unit | LUT4 | FF | EBR | Seed | Release 1.0 (MHz) | Parity (MHz) | Change | Worst path | ns (routing) | Time |
|---|---|---|---|---|---|---|---|---|---|---|
| store unit (`store_ooc`) | 12,907 | 10,733 | 77 | 1 | 105.94 | 91.94 | -13.2 % | sequencer's `land_add_lane` register through the lane select of write position 0, its parity generator and the bank write select into context 2, bank B, column 10, DIB17 (parity of group 11) | 10.88 (8.83) | 7 min |
| | | | | 2 | 104.60 | 92.31 | -11.7 % | the same path into context 1, bank B, column 0, DIB14 (parity of group 0) | 10.83 (8.79) | 7 min |
| `inverter` | 5,379 | 7,402 | 0 | 1 | 86.24 | 80.43 | -6.7 % | control register through the step choice and the 384-bit `e` chain into `e` | 12.43 (6.67) | 6 min |
| | | | | 2 | 81.86 | 79.62 | -2.7 % | the same path | 12.56 (6.58) | 6 min |
| `fexp_sequencer` | 2,143 | 1,433 | 16 | 1 | 90.60 | 88.46 | -2.4 % | microprogram block RAM read through the address base adder into `decode_addr_a_q` | 11.31 (4.72) | 2 min |
| | | | | 2 | 89.59 | 89.89 | +0.3 % | the same path | 11.13 (4.54) | 2 min |
| `fexp_operand` | 5,011 | 3,981 | 0 | 1 | 145.65 | 141.58 | -2.8 % | registered group error of operand 0a through the lowest-group encoder into the reset input of `parity_operand_ctx` | 7.06 (5.21) | 2 min |
| | | | | 2 | 157.75 | 162.21 | +2.8 % | registered group error of operand 1a into the reset input of `parity_operand_addr` | 6.17 (4.31) | 2 min |
| `fexp_writeback` | 773 | 1,587 | 0 | 1 | 760.46 | 947.87 | +24.6 % | `op1_data_q` into `fwd1_data_q` | 1.06 (0.60) | 31 s |
| | | | | 2 | 946.97 | 929.37 | -1.9 % | `mul_data_q` into `mul_data_qq` | 1.08 (0.62) | 29 s |
| register target (`regs_ooc`) | 816 | 803 | 0 | 1 | 160.46 | 113.70 | -29.1 % | request address through the write decode, the capture clear and the capture choice into `capture_addr_q` | 8.80 (6.46) | 44 s |
| | | | | 2 | 141.48 | 119.65 | -15.4 % | the same path into another bit of `capture_addr_q` | 8.36 (6.03) | 49 s |

The store unit's counts include the harness's 3,304 input and output registers. Every changed unit
meets 67 MHz on both seeds. The endpoints of the register target were named by tracing the fan-in
of the endpoint flip-flop in the synthesized netlist, whose names Yosys had replaced. The cone of
seed 1 holds bit 4 of `uprog_addr_q`, `parity_word_pc` and each of the four operand addresses, and
nothing else of that width, which only the capture address selects between.

The units that parity did not change gave the following. The trace store and the prototype registers
of the bridge domain changed since the baseline with the trace control (bf777ad), not with parity.

| Unit | Seed | Release 1.0 (MHz) | Parity commit (MHz) | Time |
|---|---|---|---|---|
| `mul_array` | 1, 2 | 103.95, 96.17 | 103.95, 96.17 | 2 min, 3 min |
| `mul_resolve` | 1, 2 | 116.59, 111.78 | 116.59, 111.78 | 4 min, 3 min |
| `add_lane` | 1, 2 | 79.28, 79.50 | 79.28, 79.50 | 4 min, 4 min |
| `trace_encoder` | 1, 2 | 112.04, 109.12 | 112.04, 109.12 | 1 min, 1 min |
| `trace_store` | 1 to 4 | 145.37, 147.47, 160.08, 149.99 | 155.57, 158.03, 155.50, 147.62 | 44 s, 39 s, 38 s, 36 s |
| bridge domain, usb_clk | 1 to 4 | 127.03, 114.10, 114.05, 134.77 | 130.74, 116.54, 123.27, 127.11 | 104 s, 98 s, 94 s, 97 s |

The bridge clock now misses 133.33 MHz on all four seeds, so `make ooc` again exits with an error
(exit 2). Its other four clocks meet their targets.

### Store unit

The worst path is now the parity bit of a write position on its way to the bank write ports. The
first result of an add pair goes to the store in the cycle it leaves its lane, so `land_add_lane`
selects one of two lane results, the 32-bit XOR tree of the group follows (three LUT4), then the
injection flip and the two-level bank write select. Routing takes 8.8 ns of the 10.9 ns. The first
hop alone, from `land_add_lane` to the lane select LUT4 of the 384 bits, takes 2.9 ns on seed 1 and
3.4 ns on seed 2. Three steps of the critical path of seed 1 in `report.json` (delay, then arrival):

    routing   2.88   3.34 land_add_lane_TRELLIS_FF_Q.Q -> u_writeback.write_data_LUT4_Z_354.B
    routing   0.63   7.16 u_store.g_position[0].u_parity.parity_LUT4_Z.F -> u_store.position_word_LUT4_Z_9.C
    routing   1.70  10.74 u_store.bank_wdata_LUT4_Z_394.F -> u_store.g_context[2].u_bank_b.memory.0.10.DIB17

The data bits of the same ports and the operand reads moved by less than 0.5 ns (tables below), so
the loss is the generator's. Two changes would shorten the path without changing the schedule. The
sequencer can give the write-back one copy of `land_add_lane` per store column, as the store does for
its own selects, to shorten the first hop. If more is needed, the generator can work from a register
and the bank write follow a cycle later, with the forward route covering that cycle. At 67 MHz the
unit keeps 4.0 ns, so neither was made.

### Register target

The capture registers load when an event arrives and the capture is empty or is being cleared, and
they clear on a write of PARITY_CAPTURE with bit 31 set. The capture clear therefore puts the whole
write decode in front of the capture choice: the request address, the refusal decode with the
context states, `do_write` and the address compare, then the enable and the select of the capture
address. That is nine LUT4 against five on the release 1.0 path into the staged word's enable, and
6.5 ns of routing. The request fields change only at bus edges and are used one core cycle later, so
the address can be decoded on the bus side into flags held with the request. Every write strobe then
starts from a flip-flop and the cycle behaviour does not change. At 113.70 MHz the unit has 6.1 ns of
slack at 67 MHz and needs no change.

### Inverter

Seed 1 lost 6.7 %. Its path is of the same kind as in the baseline, a control register through the
step choice into a 384-bit carry chain (`e` now, `t` before), and parity is not on it. The result
generator reads the result select that follows the `s` and `t` registers and drives only the
inverter's output. The logic delay of the path is unchanged (5.30 ns against 5.34 ns) and the routing
grew by 0.88 ns, in the fan-out of the step choice (`decided`, `entering`), which the placer moved
when the generator's 144 LUT4 joined the netlist. Both seeds lie less than 2.3 MHz below the baseline's
slower seed, and the inverter keeps 2.4 ns of slack at 67 MHz. Should more be needed, the step
choice can be duplicated for each segment of the chain to shorten its fan-out.

### Bank write ports

`tools/endpoint_slack.py` over the 2,376 data inputs of the 66 store block RAMs at 14.93 ns, before
the block RAM's setup time. The release 1.0 figures come from the store harness of commit 061c2cc
rerun from an archive of that commit with only `DETAIL=1` added. It gave 105.94 and 104.60 MHz again,
so these are the placements of the baseline.

| Seed | Release 1.0, worst | Parity commit, worst | Parity commit, data bits only | Worst endpoint on the parity commit |
|---|---|---|---|---|
| 1 | 7.25 ns | 4.19 ns | 7.18 ns | context 2, bank B, column 10, DIB17 (parity of group 11) |
| 2 | 7.68 ns | 4.23 ns | 7.23 ns | context 1, bank B, column 0, DIB14 (parity of group 0) |

At release 1.0 the reserved bits were constant zero behind the write select and kept 9.48 ns or
more. The parity bits now arrive 3.0 ns after the latest data bit on both seeds, the top of the
2 to 3 ns that the FPGA manual (section Parity timing) assumes for the tree. The worst slack at the
operand registers changed from 5.49 to 5.15 ns on seed 1 and from 5.37 to 4.97 ns on seed 2.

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
- `tools/lint.sh`, run in a copy of the tree with the release 1.0 `regs_ooc.sv`, failed with 25
  `PINMISSING` warnings (`Instance has missing pin: 'parity_operand_error'` and on), exit 1. With a
  `store_ooc.sv` whose register of `land_inv_inject_in` was deleted it failed on `UNDRIVEN`
  (`land_inv_inject`) and `UNUSEDSIGNAL` (`land_inv_inject_in`), exit 1.
- `tools/endpoint_slack.py` on the store report of the baseline run, which has no detailed timing,
  stopped with `the report has no detailed net timings`, exit 1.

## What was left

- Out of context nextpnr reports setup only. Hold, the ports and paths between the units are not
  timed. The harness registers are placed freely, so paths to and from the neighbours of the store unit
  and the register target are shorter than in the image.
- `fexp_store` is timed only inside the store unit, not alone.
- `make release` was not run with these changes. Only its out-of-context verdict was exercised, with
  the stand-in described above.
- The cause of the run-to-run differences above was not looked into.
- The inverter's result generator drives an output of the inverter run alone, and the store harness
  takes `inv_result_parity` from an input register, so the path through the result select and the
  generator into the operand steering's INV parity is not timed out of context. The sequencer's new
  inputs (`operand_parity_error` into the abort choice, the injection key) are likewise ports of a
  unit run alone.
- The register target's harness registers only its new outputs. The release 1.0 outputs (`prdata`,
  `uprog_we` and the others) stay direct so that the figures compare, and the paths into them are not
  timed.
- The image was not placed and routed on the parity RTL here, so the slack at the bank write ports at
  20 ns is not measured.
