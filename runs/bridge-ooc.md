# Bridge domain out of context with the harness wired as the top

`fpga/flow/bridge_ooc.sv` had been written before trace readback and the record of register requests.
It left the trace reader, the request record, both readback buffers, the SDRAM side of the prototype
registers, the bridge reset synchronizers, the clock monitor and the forced quiesce out, and it fed the
parser's register ready without the record's room. Yosys read it with 28 unconnected-port warnings,
and `make ooc-bridge` could not pass, because the flow script names a `clk_sdram` target that the old
harness has no clock for:

    Warning: net 'clk_sdram' does not exist in design, ignoring clock constraint
    ooc_timing: clock clk_sdram is not in the report

Commit 15d06fd wires every bridge-clock instance of `nandina_fexp_top` and the bridge side of the job,
register request, register answer, result, readback request and readback buffers as the top does. The
far sides are ports of the harness on `clk_osc`, `clk_core`, `reg_clk` and `clk_sdram`, with their
resets as ports. The bridge resets now come from the top's own two-flop synchronizers. Their release
is timed as in the image, and the forced quiesce (`quiesce_force` through `sync_cut`) sets `freeze`
and gates `tx_valid`. The flow script's file list gains `reset_sync.sv` and `bridge_clock_monitor.sv`,
and `clk_osc` gets a target of 33.33 MHz, a third over its 25 MHz as for the other far sides.

`tools/check_harness.py` (`make harness`, part of `make test`) keeps the harness there. Every harness
instance must match the top's instance of the same name in module, parameters and every connection.
Every instance of the top with a port on `clk_bridge` must be in the harness. Every assign and always
block must agree both ways for the nets the harness declares. The harness must also elaborate from the
flow script's own file list with no warning and pass `check -assert`. The check was seen to fail on the
harness of f799c7c (44 differences, among them `sync_bridge runs on clk_bridge and is not in the
harness`), on the flow script without `trace_reader.sv` (`unknown module 'trace_reader'`), on a
harness without the `trace_sdram_ready` port (`Wire bridge_ooc.\trace_sdram_ready is used but has no
driver`) and on a file list naming a missing file.

## Run

`make ooc-bridge` on commit 15d06fd. Yosys 0.69 maps each module alone and flattens the result.
nextpnr-ecp5 0.11.1 then runs for the LFE5U-85F (CABGA554, grade 7) with `--out-of-context --placer
static --freq 133.33`, one process a seed, four seeds side by side. The whole run took 1 min 27 s.
The domain uses 3,309 TRELLIS_COMB, 2,587 TRELLIS_FF and 6 DP16KD (nextpnr's count).

| Seed | `usb_clk` (133.33) | `clk_core` (66.67) | `reg_clk` (66.67) | `clk_sdram` (133.33) | `clk_osc` (33.33) |
|---|---|---|---|---|---|
| 1 | 128.85 MHz, missed | 155.81 MHz | 192.90 MHz | 256.34 MHz | 227.58 MHz |
| 2 | 131.18 MHz, missed | 183.76 MHz | 201.69 MHz | 239.87 MHz | 214.04 MHz |
| 3 | 126.74 MHz, missed | 203.79 MHz | 195.81 MHz | 226.65 MHz | 232.50 MHz |
| 4 | 130.84 MHz, missed | 191.42 MHz | 220.95 MHz | 240.79 MHz | 241.66 MHz |

The bridge clock misses 133.33 MHz on every seed, by 0.12 to 0.39 ns. Every far-side clock meets its
target. A repeat on commit 9f69bb6 gave the same figures on every seed. That commit only changes the
flow script so that a failing run writes its exit status (1) into its status file. Before it, the
shell's exit-on-error ended the run's subshell first, and the verdict came from the missing file.
The longest routed cross-domain path is 1.79 ns (seed 4, `usb_clk` to `reg_clk`).

| Harness and RTL | LUT4 | FF | DP16KD | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|---|
| ec6c4c0, the harness of that commit (the bridge clock run record) | 2,399 | 1,916 | 4 | 134.97 | 137.34 | 141.84 | 140.04 |
| f799c7c, the old harness | 2,534 | 2,013 | 4 | 120.00 | 134.39 | 120.13 | 131.48 |
| 15d06fd, harness wired as the top | 3,309 | 2,587 | 6 | 128.85 | 131.18 | 126.74 | 130.84 |

The second row shows what the old harness gave on the current RTL. Its run failed on the missing
`clk_sdram` in any case, and its unconnected inputs leave parts of the parser and builder undriven, so
that row is not a baseline for the domain.

## Worst paths

Each seed names another critical path. The `--detailed-timing-report` of the same placements counts
4, 7, 28 and 6 bridge-clock endpoints over the 7.50 ns period. These are the pin buffer's head word
enables (`bridge_pins.sv`, 24 on seed 3 and 6 on seed 2), the four bits of the request record's lost
count (seeds 1 and 3), the request buffer's registered ready, the parser's frame state enables and
the trace reader's chunk register enables.

| Seed | Delay | Logic | Routing | Levels | From | To |
|---|---|---|---|---|---|---|
| 1 | 7.76 ns | 2.25 ns | 5.51 ns | 5 LUT4 and a carry step | `register_record` head entry | lost count `marked` (DI) |
| 2 | 7.62 ns | 1.92 ns | 5.71 ns | 7 LUT4 | parser input word | request buffer's `wr_ready`/`wr_free` (DI) |
| 3 | 7.89 ns | 1.71 ns | 6.18 ns | 6 LUT4 | parser state | pin buffer `head_word` (CE) |
| 4 | 7.64 ns | 1.71 ns | 5.93 ns | 6 LUT4 | trace reader `to_send` | trace reader `request_chunk` (CE) |

On seed 1 the registered head of the request record is compared with the tag of the answer at the
answer buffer's output. That gives `pop`, which enters the carry chain of `tail - head - pop` in front
of the lost count:

    clk-to-q  0.46  0.46 Source register_record.head_entry_TRELLIS_FF_Q_26.Q
     routing  1.19  1.65 Net lost_tag[0] (63,45) -> (62,43)
     ...
       logic  0.21  4.88 Source register_record.pop_LUT4_Z.F
     routing  1.03  5.91 Net register_record.pop (64,43) -> (68,43)
       logic  0.40  6.31 Source registers.request_..._CCU2C_COUT$CCU2_COMB0.FCO
     ...
       setup  0.00  7.76 Source reset_valid_..._TRELLIS_FF_Q_1.DI   (request_record.sv:40)

On seeds 2 and 3 the path is the parser's take decision. The register request decode picks the core
or local ready, the core ready is now the AND of the buffer's ready and the record's room, and the
decision reaches the request buffer's commit and the pin buffer's pop:

    clk-to-q  0.46  0.46 Source parser.state_TRELLIS_FF_Q_1.Q
     routing  1.32  1.78 Net reg_request[60] (67,43) -> (66,48)
     ...
       logic  0.21  5.70 Source rx_ready_LUT4_Z.F
     routing  1.03  6.73 Net rx_ready (66,50) -> (63,56)
       logic  0.21  6.94 Source pins.rx_valid_LUT4_D.F
     routing  0.95  7.89 Net pins.rx_valid_LUT4_D_Z (63,56) -> (65,53)
       setup  0.00  7.89 Source pins.head_word_TRELLIS_FF_Q_25.CE

On seed 4 the reader's 32-bit test `to_send == 1` forms `last_started`. That feeds the closing test,
which gates the load and count of the chunk register:

    clk-to-q  0.46  0.46 Source reader.active_next_..._TRELLIS_FF_Q_2.Q
     ...
     routing  1.12  5.16 Net reader.active_next_TRELLIS_FF_DI_Q[2] (76,49) -> (65,49)
     ...
     routing  1.36  7.64 Net reader.cut_next_LUT4_Z_D_LUT4_D_2_Z (69,48) -> (67,39)
       setup  0.00  7.64 Source reader.request_chunk_TRELLIS_FF_Q.CE

## What limits it

The failing paths are six or seven logic levels deep. Routing is 71 to 78 % of each path, with 0.7 to
0.9 ns on an average net and up to 1.36 ns on the longest. At 0.21 ns a LUT4 and about 0.85 ns a net,
six levels fill the 7.5 ns period. On ec6c4c0 the take decision had four LUT4 and its consumers one or
two (the bridge clock run record). The room term adds an input to that decision, and the request record
and the trace reader bring paths of their own. The domain also has 38 % more LUT4 than at ec6c4c0.
Each seed fails on a different path, by 0.12 to 0.39 ns, and a fix of one path leaves the
others. The RTL was not changed for this run. These paths point to three fixes:

- Request record: take `pop` out of the subtraction for the lost count, for example by comparing the
  head tag with the answer buffer's tag a cycle ahead into a register, or by loading the count from
  `tail - head` in the cycle after the pop. Either form must keep the count exact for an answer taken
  in the cycle before the closure, as the FPGA manual requires.
- Trace reader: keep `to_send == 1` as a flag that is registered beside `to_send`, so `last_started`
  is one LUT4 from registers.
- Parser: give the register path one registered ready (the request buffer's ready and the record's
  room, worked out from their next values), which takes one level out of the take decision into
  `rx_ready`, the pin buffer's head word and the request buffer's commit.

## Not checked

Out of context the pin registers sit in the fabric, not in the I/O logic, and nothing is floorplanned.
`reg_clk` is a clock of its own here, while the image runs it on `clk_core`. Hold was not analysed,
because nextpnr printed no hold figure. The whole image was not placed and routed for this record.
The cell names in the report lines are those that Yosys gives after flattening. Where a name does
not say which register a path ends at, the source line comes from the cell's `src` attribute in the
netlist.

## Fixes and reruns

The first two of those fixes and two more were made, each keeping the values the bridge computes, and
`make ooc-bridge` was run again after each step:

| Commit | Change | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| 5fa58fd | request record: both lost counts and the head increment worked out ahead (c531473, 5fa58fd); reader: `one_left` flag and precomputed counter steps; tag record: one-hot free slot | 117.65 | 124.89 | 113.10 | 120.12 |
| 6b34fb5 | reader: the readback buffers' open state taken a cycle late in `available` | 127.52 | 132.63 | 135.61 | 133.51 |
| 034ad7f | header CRC as one parity per bit | 128.98 | 135.54 | 136.61 | 131.77 |
| d3d045f | none (rerun before the fixes below) | 130.84 | 135.06 | 126.33 | 129.12 |
| 2b96f6c, builder change alone (working tree) | builder: word selects found for both outcomes of `tx_taken` | 136.31 | 132.50 | 126.82 | 123.06 |
| 2b96f6c | tag record: removal compared a cycle early | 130.26 | 133.89 | 133.17 | 136.05 |

After 5fa58fd every seed failed on one path, 8.0 to 8.8 ns with eight LUT4: the readback buffer's reset
levels (`rd_request`, the synchronized `wr_ack`) through `rd_closed`, the reader's `available`, the
parser's trace accept and take decision and `rx_ready` into the pin buffer's head word. The reader now
uses READY as it arrives and the buffers' open state of the cycle before, which the FPGA manual states
with the outcome of a read taken as the buffers close.

On 034ad7f seeds 2 and 3 meet 133.33 MHz and seeds 1 and 4 miss by 0.25 and 0.09 ns. Their paths are
the tag record's allocation (from the registered free slot through the entry enables, 7.75 ns, seven
LUT4) and the builder's frame end through the tag record's removal into the transmit count (7.59 ns).
The parser's register ready (the third fix above) was not changed.

## Builder selects and record removal

On d3d045f the builder's frame end led every failing seed: `done` into the word count's adder and
the compares of the next word for the selects (a carry chain of 9 bits after four LUT4, 7.6 to
7.9 ns). With the selects found for both outcomes of `tx_taken`, the next failing path on two seeds
was the tag record's removal (the tag compare of 16 entries and the entry enables, seven LUT4). The
record now compares in the cycle of the request, which leaves one LUT4 before the entries.
`make bridge-equiv` proves both units equal to those of d3d045f (Protocol model manual, Builder
selects and record removal).

After both fixes seeds 2 and 4 meet 133.33 MHz, and seeds 1 and 3 miss by 0.18 and 0.01 ns. Every
seed's worst path now ends in the parser's take decision: a header or frame word register through
the take terms into `rx_ready` and the pin buffer's head word, or into the job buffer's write
counters (7.35 to 7.68 ns, six to eight LUT4). That is the registered register-path ready listed
above, which was not made, because it moves a handshake by a cycle and the release run follows.

## Register ready and take decision after release 1.0

The release run (adfa0c0) missed 133.33 MHz on three seeds, each by 0.05 to 0.20 ns on the parser's
take decision. Seed 3 met. Every run below is `make ooc-bridge` as above (one process a seed, four
side by side, 1.2 to 3 min for the whole run).

| Commit | Change | LUT4 | FF | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|---|
| adfa0c0 | release run | 3,343 | 2,605 | 131.10 | 132.43 | 136.24 | 129.90 |
| a07e4f4 | parser: the core's register ready registered from the next values of the request buffer's ready and the record's room (with f440092, the readback request buffer read from its registered send position) | 3,366 | 2,605 | 128.14 | 132.14 | 127.89 | 126.41 |
| 823eac3 | parser: the state and count tests of the take decision registered with the frame state, the trace reader's availability and busy flag at the last level | 3,437 | 2,614 | 135.91 | 143.33 | 150.11 | 146.52 |
| fef46e9 | 823eac3 with two next-state choices written as if and else for Icarus | | | 145.96 | 136.09 | 131.22 | 134.84 |
| 60970b3 | 823eac3 with those choices cast to the state type instead | 3,437 | 2,614 | 135.91 | 143.33 | 150.11 | 146.52 |

Frequencies are the bridge clock's in MHz, LUT4 and FF nextpnr's TRELLIS_COMB and TRELLIS_FF. Every
far-side clock met its target in every run, the SDRAM clock at 218 to 272 MHz against 133.33, and the
longest cross-domain path on 60970b3 is 1.95 ns (`usb_clk` to `reg_clk`, seed 4).

The registered ready of a07e4f4 took the AND of two registers out of the register path, but the
run got worse. A rerun of its placements with `--detailed-timing-report` counted 32, 3, 29 and 11
bridge endpoints over the period. On seed 1 the worst was still the take decision, from the parser's
input register through the trace accept term into `rx_ready` and the pin buffer's head word (7.80 ns,
six LUT4). On seeds 2 to 4 it was the builder's frame choice, from the reset levels or send position
of the answer and result buffers through their valid flags into the frame kind, tag and payload
registers (7.57 to 7.91 ns, seven LUT4). The same rerun of the release run's placements put the frame
choice at 7.31 ns on seed 2 and the take decision at 7.55 to 7.63 ns on seeds 1, 2 and 4 (seed 4's
worst, 7.70 ns, ended at the job buffer's write counters). The path of seed 1:

    clk-to-q  0.46  0.46 Source parser.add_next_LUT4_Z_B_LUT4_A_B_TRELLIS_FF_Q_1.Q   (frame_parser.sv:96)
       logic  0.21  1.99 Source reader.frame_started_TRELLIS_FF_DI_Q_LUT4_Z.F
       logic  0.21  2.56 Source parser.read_next_LUT4_Z_C_LUT4_Z_1.F
       ...
       logic  0.21  5.87 Source rx_ready_LUT4_Z.F
       logic  0.21  6.93 Source pins.rx_valid_LUT4_D.F
       setup  0.00  7.80 Source pins.head_word_TRELLIS_FF_Q_31.CE                  (a07e4f4, seed 1)

823eac3 is the one further fix. The parser's tests of the state, the frame type and the count
(header, job, read address, write data, TRACE_READ count word, last job word) become registers
loaded with the frame state from its value after a take, and the take decision and `rx_ready` take
the trace reader's `available` and `busy`, which settle last, at their last LUT4. `make parser-equiv`
still proves the parser equal to that of 6dcd2c7 (the Protocol model manual, Parser strobes). All
four seeds then meet 133.33 MHz. Their worst paths are the tag record's free slot through the take
decision into the head word (7.36 and 6.82 ns, seeds 1 and 4), the core push through the request
buffer's room into the parser's ready register (6.98 ns, seed 2) and the answer buffer's reset levels
through the builder's frame choice (6.66 ns, seed 3).

For Icarus, which wants a cast on a ternary of state names, fef46e9 wrote the two choices as if and
else. That is the same logic, yet the run missed on seed 3 (131.22 MHz, 7.62 ns from the parser's
ready register through `take_now` and two LUT4 into the head word), and seed 1 moved up by 10 MHz.
60970b3 casts the ternaries instead. Its run gives the figures of 823eac3 on every seed, so its
placement is that of 823eac3.

## What limits it now

Seed 1 meets with 0.14 ns to spare, and a rewrite that leaves the logic unchanged moved one seed by
19 MHz, so the aim is met within the spread of the placer. The next levels to take are the two LUT4
between `take_now` and `rx_ready` (the pin buffer's `rx_valid` and `held` could be combined ahead of
`stuck`) and the valid flags of the answer and result buffers in the builder's frame choice, which
would need the buffers' read side to register `rd_valid` from the next values of its reset levels and
decoded count. Neither was made.

The out-of-context limits listed under Not checked still hold: no floorplan, pin registers in the
fabric, `reg_clk` as a clock of its own and no hold analysis.

## Mapped module by module (53c559c)

The runs above mapped the harness after `read_slang` had inlined it. Since 56ad861
`tools/ooc_timing.sh` passes `--keep-hierarchy`, so the harness is mapped module by module as the
image is, and the figures above no longer compare. `make ooc-bridge` on 53c559c, which holds the
registered ready and state tests of 823eac3 and 60970b3, the trace-control change and the parity
RTL (none of which reaches the bridge domain except through the register bus), gave:

| Seed | usb_clk (133.33) | Worst path |
|---|---|---|
| 1 | 127.39 | result buffer's send count through the builder's result choice into its tag register (7.85 ns, 8 logic steps, 5.73 ns routing) |
| 2 | 128.63 | builder's freeze flag into the result buffer's read Gray register (7.77 ns) |
| 3 | 129.50 | pin buffer's head word through the parser's take decision into its job ready register (7.72 ns) |
| 4 | 132.64 | result buffer's synchronized write count into the builder's freeze enable (7.54 ns) |

On d06491b, before the parser change and mapped the same way, the seeds gave 130.74, 116.54,
123.27 and 127.11 MHz (`runs/ooc-units.md`), and on the RTL of release 1.0 127.03, 114.10, 114.05 and
134.77 MHz. The parser change lifts the two worst seeds by 6 to 12 MHz, but no seed reaches the
133.33 MHz aimed for. Three of the four worst paths are now the builder's result choice and freeze
flag against the result buffer's counts, which the inlined runs did not show. Registering the result
buffer's `rd_valid` from the next values of its counts, as named under What limits it now, is the
next fix, and it was not made. The routed image meets the bridge clock's 100 MHz with 6.6 to 9.9 %
to spare on the parity RTL (the place and route record).
