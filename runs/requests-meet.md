# Requests that meet

The Interface manual must give the outcome, or say that the order is free, wherever two requests can meet on one
address or resource. The register target, intake and read-out of the subsystem, and the parser, builder,
prototype registers, records, reset sequencer and trace reader of the bridge were read for such cases on the RTL
of d3d045f. The list, with the outcome, where the manual states it and the test that covers it, is the table
"Requests that meet" of the Verification manual. No RTL was changed.

## What the manual lacked

Most outcomes were stated. These were not, or were stated wrongly, and are now rows of the Interface manual's
table or sentences of its Register map and Host protocol:

- a CONTROL LOAD sent right after a JOB frame is refused, and a JOB sent right after CONTROL LOAD is answered
  NO_IMAGE, and CONTROL with VALID alone makes the image in the store valid again;
- requests to one address are carried out and answered in the order received, and the answer order between the
  subsystem's and the prototype's registers is free;
- a write to a register that the hardware updates is echoed without the error bit and changes nothing, and a WO
  register reads as zero;
- when counters and the context status count a job, so that a read sent after a RESULT includes it;
- a JOB header that finds the job buffer full holds back every later frame, register reads included, until a
  RESULT has been sent;
- a JOB frame sent right after RESET_REQUEST bit 0 is cut and answered CORE_RESET without reaching the intake;
- a second RESET_REQUEST during a requested reset lengthens it into one reset, and core resets merged into one
  event count once in CORE_RESETS;
- the answer to RESET_REQUEST bit 2 may be lost with the link, and RESET_REQUEST is never sent again;
- the manual said the restart number "counts every ERROR and LINK_RESTART". It steps for every ERROR queued and
  every bridge reset, so an ERROR lost with the link makes the next LINK_RESTART step by two;
- register requests in flight at a bridge reset, a capture start during a read, and STOP or SIZE written
  shortly after a start (SIZE crosses to the SDRAM domain bit by bit, so a change in the cycle in which the
  ring writer samples it can give a size that was never written).

## The fault

A LINK_STATUS read clears the register when the bridge decodes it. When a clock loss or bridge reset cuts its
REG_DATA, the host sends the read again after LINK_ACK, as the manual tells it to, and the second read no longer
shows the core reset:

    113.870 us bridge clock stopped inside a frame of type 9
    218.314 us LINK_RESTART reason 2
    220.024 us LINK_ACK 2 sent, 1 frames to send again
    220.332 us ERROR LINK_STATUS read again after the cut answer is 00000002, the core reset bit is lost

The counters CORE_RESETS and CLOCK_LOSSES keep the count, so the host can recover the event from them. The
scenario `link_status_cut` fails on it and is left out of the CI set. With the clear removed from a copy of
`proto_regs.sv` (`RTL_OVERRIDE`) it passes, so it fails on this fault alone. It is known issue 15 of the README.

## Tests

Two scenarios were added to the CI set. `meet_registers` takes 640 us of simulated time and `meet_link` 391 us,
about 19 s and 11 s at -O0. The CI set of 29 scenarios passed on commit a920d5e in 7 min 32 s of wall time with
the build, run under `taskset -c 0-2`. The planted runs below were made on the same tree. Every check was seen to fail once, on a wrong expected value given with `PLANT` or on
a copy of a design file given with `RTL_OVERRIDE`:

| Check | Planted fault | Failure seen |
|---|---|---|
| CONTROL LOAD after a job refused | `PLANT=11`, expects no error | `error bit 1, expected 0` |
| reads behind writes to one address | `PLANT=12`, values swapped | `read 0 behind its write returned 00000011, written 00000022` |
| answers in order | `PLANT=19`, order reversed | `requests to IMAGE_ID answered out of order` |
| writes to read-only registers without error | `PLANT=13`, expects the error bit | `address 804 error bit 0, expected 1` |
| read-only registers unchanged | `fexp_regs.sv` taking a write to JOBS_ACCEPTED | `register 050 reads ffffffff, expected 00000003` |
| WO and RESET_REQUEST read as zero | `fexp_regs.sv` and `proto_regs.sv` reading 1 | `register 018 reads 00000001`, `register 818 reads 00000001` |
| read behind eight jobs after a RESULT | `PLANT=14`, expects no RESULT before | `answered after 3 of their results` |
| job after RESET_REQUEST answered CORE_RESET | `PLANT=15`, expects the model's result | `status 0080 cycles 0, expected status 0300` |
| JOBS_ACCEPTED 0 after the cut job | `PLANT=24`, expects 1 | `register 050 reads 00000000, expected 00000001` |
| one core reset for two requests | `reset_sequencer.sv` releasing the reset for a cycle at the second request | `2 core resets asserted for two requests, expected one` |
| CORE_RESETS up by one | `PLANT=16`, expects two | `register 808 reads 00000002, expected 00000003` |
| a write does not clear LINK_STATUS | `PLANT=17`, expects it cleared | `register 800 reads 00000001, expected 00000000` |
| job after CONTROL LOAD answered NO_IMAGE | `PLANT=20`, expects the model's result | `status 0330 cycles 0, expected status 0300` |
| VALID alone makes the image valid | `PLANT=21`, expects NO_IMAGE | `status 0300 cycles 2772, expected status 0330` |
| restart number two up | `PLANT=18`, expects one up | `restart number 3, expected 2` |
| FRAME_ERRORS and CLOCK_LOSSES up by one | `PLANT=22`, `PLANT=23` | `register 80c reads 00000001, expected 00000000`, the same for 804 |
| second TRACE_READ refused, first completed | `frame_parser.sv` taking a TRACE_READ while busy; `PLANT=25` | `TRACE_DATA tag 0ca3, the read has tag 0ca2` and `0 ERROR frames seen, 1 expected`; `1 chunks still missing` |

The read behind eight jobs came after three RESULTs. The seventh job header was taken before any result and the
eighth 53 us later, when the first context's result freed a slot, but its words and the read behind them could
only be read once the builder had sent the three results.

## Not tested

Cases whose cycle cannot be chosen from the pins (a counter read in the cycle of a count, a LINK_STATUS read in
the cycle of an event, STOP or SIZE in the sampling cycle), a core reset landing while the CORE_RESET results of an
earlier one are sent, two bridge resets before one LINK_RESTART and a capture start during a read have no test.
`reset_core` and `clock_stop` accept either outcome for each job or read around the reset, so the outcomes of a
RESULT being sent at a core reset and of register requests in flight at a clock loss are covered only loosely.

## Fix that followed

Commit 20942ef made LINK_STATUS write-one-to-clear: reads have no side effect, a write of one clears a bit, and
an event in the cycle of the write keeps its bit. The testbenches clear it by writing, the `meet_registers` check
that a write did not clear it (`PLANT=17`) now checks that a write of one clears only its bit and a read clears
none, and `link_status_cut` passes and is in the CI set. The release run of adfa0c0 passed both.
