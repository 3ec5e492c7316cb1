Design review
=============

The plan was reviewed before design work by reading it against the
requirements and working concrete cases through it. The first table holds the
findings of that review, all of which changed the architecture. The second
holds later cases against the plan. A test named here is a scenario of the
top-level testbench (``tb/top/run.sh NAME``) or a make target. A row whose test
does not exist yet says so, and the Known issues list in the README carries it.

Review of the architecture
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - The bridge clock passed through a PLL and the alive toggle ran on its
       output, so a stopped bridge chip was never seen and results were
       released that the host never got.
     - critical
     - No PLL on the bridge clock, toggle counter reset only at power-on,
       monitor in the oscillator domain, release after 100 us of toggles.
     - ``clock_stop``
   * - 2
     - A core-alone reset cleared one side of the result FIFO, and the bridge
       read 724 stale words as results.
     - critical
     - Every crossing FIFO resets as a unit by request and acknowledge, with
       full and empty held until both sides release.
     - ``reset_core``, ``reset_sdram``, ``reset_bridge``, and the crossing
       buffer unit tests (``tb/fpga_unit``)
   * - 3
     - Clock loss cut a job in the middle, or flushed a whole queued job and
       posted register writes.
     - major
     - Bridge-to-core FIFOs publish whole frames and roll back to the last
       committed frame on clock loss.
     - ``clock_stop`` (a cut job leaves no trace, a complete job queued
       behind busy contexts runs)
   * - 4
     - A frame one word short turned limbs into headers, and register writes
       decoded from limb data corrupted the microprogram.
     - critical
     - Header with sync, type, tag and CRC-8, fixed lengths, error frame and
       resynchronization, link restart before any replay.
     - ``malformed``
   * - 5
     - An SDRAM-alone reset during a trace read left the frame builder waiting
       inside a frame, and results stopped behind it.
     - major
     - Trace data in 256-word chunks, frames started only when wholly buffered,
       an interrupted read answered by an error frame.
     - Not built yet: the SDRAM controller and trace readback come after the
       first image.
   * - 6
     - A replayed result was taken as the answer to a new job that reused its
       tag.
     - major
     - Replay flag in the status, tags used as a sequence that does not repeat
       within 32,768 jobs.
     - ``clock_stop``, ``restart_race``, host link model (``make model``)
   * - 7
     - Loading the microprogram while jobs ran tore words and could hold a
       context for ever.
     - major
     - Load mode only with every context idle, staged 72-bit words, jobs
       rejected until the image is valid, image ID in every status, per-job
       cycle limit.
     - ``load_busy``, ``no_image``, ``cycle_limit``
   * - 8
     - The inverter's correction multiplication needed a lane that the issue
       rules had already given away, so model and RTL diverged.
     - major
     - Raw inverse left in a per-context register tracked by the scoreboard,
       followed by an ordinary MULI.
     - ``make engine-test`` (``inv`` program), ``jobs`` (``inv`` and ``csq``
       images), full-program runs (``make full``)
   * - 9
     - Add-class, issue and trace budgets were about 1.8 times low.
     - minor
     - Counts restated, branch selected before the batch, 16-bit short trace
       records.
     - Generator and issue-model figures in the run records
   * - 10
     - With one operation per slot two of the four add lanes could never be
       used.
     - minor
     - Two operations per microinstruction, at most one of them a
       multiplication or inversion.
     - Lane use from the issue model in the run records
   * - 11
     - The store budget left out the operand and write-back steering, and
       parity could not stay under a tenth of the unit.
     - minor
     - Estimate restated, parity generators on the write-back bus and checkers
       on the registered operand buses.
     - Per-unit utilization in the run records. Parity is a later release.
   * - 12
     - Trace deltas after a dropped record were measured from a record the
       decoder never saw.
     - minor
     - A timestamp record follows every drop.
     - Model unit tests of the trace codec. The capture RTL is not built yet.

Later cases against the plan
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 13
     - Publishing the write pointer once per frame makes it jump by 145, so
       several Gray bits change at once and the core can read a pointer that
       was never written.
     - critical
     - A Gray-coded count of committed frames crosses instead. It steps by
       one, and the core derives its read limit from it and the fixed frame
       lengths.
     - Crossing buffer unit test (``tb/fpga_unit``). Simulation cannot show
       a torn pointer, so the argument rests on the count stepping by one.
   * - 14
     - After a bridge reset or a bad header, the rest of a broken job can hold
       a word that passes as a header, so payload is executed as a command.
     - major
     - Resynchronization discards every word until 160 idle words and a
       LINK_ACK with the current restart number.
     - ``malformed``, ``clock_stop``, parser unit test (``tb/fpga_unit``)
   * - 15
     - An asynchronous bridge reset while the clock runs can corrupt the
       committed pointer that must survive it.
     - major
     - While the bridge clock runs, commits are stopped through a synchronized
       request and acknowledge before the reset asserts. Only a declared clock
       loss asserts it without the acknowledge.
     - ``reset_bridge``
   * - 16
     - A core reset after or during a bridge reset loses the record of
       unanswered jobs, and the host waits for ever.
     - major
     - The record is cleared only by the oscillator-domain reset, and a core
       reset event is held until the bridge has sent the error results.
     - ``reset_core``, ``bridge_then_core``, host link model (planted faults
       "record cleared by bridge reset" and "no core-reset answers")
   * - 17
     - Parity on four operand buses and three write-back buses needs about 924
       LUTs, over a tenth of the store unit.
     - major
     - Not changed yet. Parity is a later release, and this case is listed in
       the known issues so that the schedule is revisited before it.
     - Not built yet
   * - 18
     - After dropped records a short trace record decodes to a wrong address,
       because the decoder only adds one to the last address it saw.
     - minor
     - After any drop or capture reset the next issue record of each context
       takes the long form with its address. The encoder sits where drops are
       known.
     - Model unit tests of the trace codec. The capture RTL is not built yet.
   * - 19
     - In the first complete route the request buffer's write side decoded
       the synchronized Gray count and compared it in the cycle that enabled
       its Gray register, and the buffer sat away from the bridge, so the
       bridge clock reached 82.9 of 100 MHz with 9 of its 12 ns in routing.
     - major
     - Every crossing buffer registers the decoded count and its ready and
       room, and stays safe because a stale count only understates. The
       bridge domain is retimed to meet 133 MHz out of context, and the
       bridge side of every buffer is kept in the bridge region with its
       block RAMs at the left end of EBR row 70.
     - Count checks of the crossing buffer unit test (``tb/fpga_unit``),
       ``make ooc-bridge`` and ``make pnr`` on seeds 1 and 2 (the bridge
       clock run record)
