# Gate-level run with capture on, and the readback share at the top level

Two checks were added on commit d8ddb31. `make gate` now runs a second scenario on the netlist,
`trace_job`, with one fp12mul job captured, read back with TRACE_READ, decoded and compared with a
reference log, beside the smoke test `jobs`. The reference is the model's issue sequence of the
job placed at the start cycle of an RTL run of the same scenario. `trace_share`, in the CI set of
`tb/top/run.sh`, measures at the SDRAM part how reads and writes share the SDRAM while both wait.
The design files are those of d3d045f throughout.

## DQ direction on the netlist

The first gate-level run of `trace_job` (netlist of d3d045f, testbench of the working tree) wrote
every trace word to the SDRAM model as zero:

    611.839 us capture ended: TRACE_STATUS 080001d0, TRACE_DROPPED 0
    problem    word 0x0: the chunk starts with a short issue record
    problem    word 0x100: the chunk starts with a short issue record
    645.997 us ERROR trace job: decode failed (1)

Of the 512 words read back, 464 (the words below POINTER) were zero and the other 48 read
0xDEADDEAD, the model's value for a word never written. The read path was therefore sound and the
write data was lost. The board model passes DQ to the part only while the FPGA drives it, and the
testbench took that direction from the controller's drive register under `TOP_PROBES` and tied it
to 0 otherwise, so on the netlist every write carried an undriven bus. A standalone run of the
DP16KD model in its two-bit mode returned every value written, which ruled out the trace buffer's
block RAMs. The netlist keeps the DQ pin's tristate register under its flattened name, and
`tb/gate/netlist_names.vh` now gives the direction from it. With that, the run passed, with the
same TRACE_STATUS, the same 550 records and the same first timestamp (cycle 21,760) as the RTL.

| Run | Words written as zero | Decoded records | Verdict |
|---|---|---|---|
| netlist, direction tied to 0 | 464 of 464 | 0 | fails, decode |
| netlist, direction from the tristate register | 0 | 550, equal to the reference | passes |
| RTL (reference run) | 0 | 550, equal to the probes' issue log | passes |

## make gate on d8ddb31

`make gate` ran from the clean tree of d8ddb31 (no `NETLIST`, so with synthesis) and passed in
20 min 41 s of wall time, with other work sharing the machine:

| Step | Result | Wall time |
|---|---|---|
| RTL run of `trace_job`, reference from the model | passes, 550 records, the model's log equal to the RTL's | 75 s |
| synthesis (`tb/gate/synth.sh`) | 46,062 LUT4, 3,249 CCU2C, 46,341 TRELLIS_FF, 116 DP16KD, 96 MULT18X18D | 352 s |
| Verilator build of the netlist | 4.0 GB | 613 s |
| `jobs` on the netlist | passes, one result with the model's status, cycle count and limbs (750 us simulated) | 197 s |
| `trace_job` on the netlist, beside `jobs` | passes, 550 records from cycle 21,760, equal to the reference, none dropped (696 us simulated) | 177 s |

    gate: RTL SCENARIO trace_job PASS results=1
    gate: reference of 550 records, equal to the RTL issue log, 75 s
    gate: SCENARIO jobs PASS results=1
    gate: SCENARIO trace_job PASS results=1
    gate: 0 of 2 scenarios failed, 197 s

The netlist ran at about 4 us of simulated time per second, and the capture, SDRAM writes and
readback did not slow it measurably. `trace_job` exercises the trace buffer's 17 narrow block RAMs
(16 in two-bit mode and one in one-bit mode), the SDRAM write path and the readback buffer on the
netlist, which `jobs` with capture off does not.

## Readback share

The first version of `trace_share` read 16 chunks after HOLD was cleared. The capture's backlog ran
out before the read ended, because the top level reads a chunk only every 16 to 18 us (the host
model keeps idle words queued, and the bridge takes them between TRACE_DATA frames), and between
chunks capture has the SDRAM to itself:

    1012.385 us ERROR 192 READ commands in a row at SDRAM cycle 90195
    1012.385 us ERROR 1093 writes from the release to the last read, so the backlog of 1024 frames may have run out

All 1,093 frames of the capture were written before the last READ, so the reads at the end no
longer competed with writes and the measurement no longer held. The read was cut to 6 chunks,
which leaves the backlog about half used:

| Read | Writes before the last READ | Counted read turns | Read bursts | Write bursts | Read cycles | Write cycles | Verdict |
|---|---|---|---|---|---|---|---|
| 16 chunks | 1,093 | 70 | 280 | 280 | 2,520 | 3,020 | fails, backlog gone |
| 6 chunks | 524 | 42 | 168 | 168 | 1,512 | 1,827 | passes |

Inside each chunk every read turn had four bursts and was followed by a write turn of four, as the
Interface manual gives. Read turns took 36 cycles each and write turns 43.5 on average, against
36 and 46 in the FPGA manual's worst case (Bandwidth), because the chunks read from word
0x100000 change the row at every turn while the ring's writes move on from bank 0 to bank 1 after
512 words. The scenario took 48 s of wall time at -O0 (1.55 ms simulated), so it joined the CI set.
The whole capture of that run, 11,395 records with one gap of 1,316, decoded equal to the issue
log.

The CI set (27 scenarios, and `selftest` and `trace_job`) passed on the RTL of the working tree
that became d8ddb31, in 109 s for the build with two scenarios and 320 s for the rest in three
lanes.

## Planted faults

None of these is committed.

| Check | Fault | Outcome |
|---|---|---|
| gate reference | the model's jobs placed 3 cycles later than the RTL's start records, in a scratch copy of `tb/gate/run.sh` | fails before the netlist runs, "the RTL issue log ... differs from the model's", 81 s |
| gate `trace_job` | the reference's record `22653 issue 0 063` changed to cycle 22654 (`REFERENCE=`) | fails, "decoded '22653 issue 0 063' where the log has '22654 issue 0 063'"; `jobs` passes |
| gate `trace_job` | REGSET of the flip-flop of bit 1 of `encoder.cycle` changed from SET to RESET in a copy of the netlist | fails, every record two cycles early ("decoded '21922 start 0 1313' where the log has '21924 start 0 1313'"); `jobs` passes |
| `trace_share` | `trace_store.sv` copy: the arbiter's idle state grants a write only when no read waits (`last_read` dropped) | fails, 7 errors, "32 READ commands in a row" for six chunks and no counted read turn |
| `trace_share` | `trace_store.sv` copy: a write turn ends after two bursts | fails, "readback took 168 bursts and 1530 cycles against 84 and 901 of capture" |

The second fault keeps the spacing of the records and moves them all, which a reference anchored
on the netlist's own first record would have missed. The netlist copy took 499 s to build and
123 s to run both scenarios. Each `trace_share` fault took about 2 min with its build.

## Not checked

- The reference and the netlist run share their timing only because `trace_job` runs without
  stalls. A change to the testbench that draws a random number in another process during that
  scenario would make the two runs differ without a fault in the netlist.
- `trace_job` captures one job in one context. The netlist has no timing, and its clocks are ideal.
- The share is measured in one address layout, over six chunks. Between chunks the pins cannot
  show whether a read waits, so runs of writes there are not bounded by the check.
