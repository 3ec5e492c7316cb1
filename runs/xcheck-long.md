# Four-state run through SDRAM initialization, a job and a trace read

The four-state run (`make xcheck`) ended 40 us after the reset release, 141 us into the simulation,
while the SDRAM controller was still in its 201 us power-up wait. It sent one job before any image
was loaded and checked the pins and a list of top-level controls only. The top now has a parameter
`SDRAM_INIT_CYCLES`, passed to the trace store and the SDRAM controller. Its default is 20,100, the
value the controller had before, so the image is the same. The testbench sets it to 1,000. The
refresh interval (780 cycles) and the bridge monitor's 100 us release were left as they are.

The testbench now loads the `inv` image, turns capture on, runs job 012a of `tests/cases/ci_inv.json`
and compares its RESULT with the model's vector file, ends the capture and reads the ring back with
one TRACE_READ. The script decodes the chunk with the model and compares it with the issue log taken
from the subsystem's trace port. A data-only SDRAM part model and the board delays are written into
the testbench folder, since the part models of the other testbenches use associative arrays and
unpacked structs, which Icarus 13 does not read. Samples are now taken per clock domain from that
domain's own reset release, and the data pins are checked against their output enables.

| | Before | After |
|---|---|---|
| Simulated time | 141 us | 217 us |
| Samples | 6,018 | 72,696 in six groups |
| Device frames | LINK_RESTART, REG_DATA, RESULT (NO_IMAGE) | LINK_RESTART, 27 REG_DATA, RESULT (OK, equal to the model), TRACE_DATA |
| SDRAM | power-up wait only | initialization, 25 refreshes after LOAD MODE, 6 write and 32 read bursts |
| Wall time | 15 s | 3 min 20 s |

Figures of the passing run on the final testbench:

    oscillator pins: 5408 samples, 0 unknown
    bridge pins: 12110 samples, 0 unknown
    SDRAM pins: 21290 samples, 0 unknown
    subsystem ports: 10644 samples, 0 unknown
    top controls: 11622 samples, 0 unknown
    resets: 11622 samples, 0 unknown
    device frames: 1 LINK_RESTART, 27 REG_DATA, 1 RESULT, 1 TRACE_DATA, 0 ERROR, 0 other
    SDRAM part: 1 MODE, 33 REFRESH (25 after MODE), 6 ACTIVE, 6 WRITE, 32 READ, 0 outside row 0
    xcheck: PASS: no unknown value in 72696 samples after the reset release, every phase reached,
      trace of 7 records read back and decoded, 200 s

## Testbench faults found on the way

The first long run failed on one unknown word of the TRACE_DATA frame, the last word of the chunk:

    206.280 us FAIL unknown in bridge pins: ...1111xxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxx

The FPGA had captured that beat after the part stopped driving DQ. The cause was the PLL model of
the top-level testbench under Icarus. It delays the forwarded SDRAM clock by forking an automatic
task, and Icarus runs every forked copy with the arguments of the latest call, so the part clock came
half a period late. A five-line test shows it. Under Icarus the model now uses an intra-assignment
delay, which is a transport delay there. Verilator builds are unchanged.

With the clock fixed, the decoded trace differed from the issue log (`problem word 0x28: timestamp
8142 before cycle 8298`). The board module of the FPGA unit tests delays its lines in the same way,
and a READ reached the part on two edges, so the last word of each burst came back as the first word
of the next. The xcheck testbench has its own board with intra-assignment delays.

The sampling task was static and called from several processes at the same time step, and Icarus ran
some calls with another caller's arguments: the bridge group counted 488 samples and the resets
23,244, twice the controls. The task is now automatic.

The first copies with a register left without reset passed. Before the power-on reset reaches the
domains (20 ns), their flip-flops see an unknown reset, Icarus takes the else branch of `if (!rst_n)`,
and the register gets a known value before the check starts. The oscillator's first edge now comes
at 0.5 ns, ahead of every other clock, so every domain reset is asserted before its clock runs, as
after configuration.

## Planted faults

Given through `RTL_OVERRIDE` or a changed input, none of them committed:

| Fault | Outcome |
|---|---|
| `command_q` not reset in a copy of `sdram_ctrl.sv` | fails, `4.061 us FAIL unknown in SDRAM pins` with CS, RAS, CAS and WE unknown, 2 samples |
| `alive_q` not reset in a copy of `fexp_intake.sv` | fails, `4.081 us FAIL unknown in subsystem ports` with `job_ready` unknown, 1 sample |
| `request_push` tied low in a copy of `trace_reader.sv` | fails, 0 TRACE_DATA, `FAIL phase not reached: read done` |
| first hex digit of result limb 0 changed in a copy of the vector file | fails, `FAIL RESULT tag 012a ... limbs differ`, `FAIL phase not reached: job done` |
| one issue time changed in a copy of the issue log (7977 to 7980) | `trace-compare` fails, `compare MISMATCH` |

The first two passed before the oscillator change above. The third was run on the testbench before
that change and again on the final one.

## Not checked

No domain is reset alone during this run. The part model checks no SDRAM timing rule, so the
shortened power-up wait and the command spacing are checked only by the Verilator top-level
testbench with its default wait. The image was not synthesized again, because the parameter's
default is the controller's former value. The FPGA unit tests' Icarus run (`tb_top_xcheck`) uses a
PLL model with the same forked delay, which only shifts a clock that no part model there samples,
and it was left as it is.
