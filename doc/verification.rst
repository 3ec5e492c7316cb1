Verification
============

Verification has two layers. Unit tests check the Python model against the
specification, with expectations worked out by hand or recomputed with plain
integer arithmetic. A self-checking top-level testbench then drives the pins of
``nandina_fexp_top`` and compares everything the image sends back with results
that the model writes into vector files. Three further checks run at a
release, outside CI: a four-state run after reset in Icarus, a smoke test of
the synthesized netlist and the line coverage of the testbenches.

Model unit tests
----------------

The tests live in ``model/tests`` and use the Python standard library only.

.. code-block:: sh

   PYTHONPATH=model python3 -m unittest discover -s model/tests

``schoolbook.py`` holds the independent arithmetic that the tests compare the
model with: Fp12 taken as Fp2[w]/(w^6 - (1+u)), multiplied term by term, and a
bitwise CRC-8. Timing, encodings and halfword streams are written into the
tests as literal numbers, worked out from the rules of the Microarchitecture
manual.

=====================  ==============================================================
Class                  What is checked
=====================  ==============================================================
field.Constants        p, r and x, r = x^4 - x^2 + 1, the final exponent, and the
                       hard-part identity (p^4-p^2+1)/r = ((x-1)^2/3)(x+p)(x^2+p^2-1)+1
field.Tower            u^2 = -1, v^3 = 1+u, w^2 = v, limb order, 20 random products
                       and one 71-bit power against the schoolbook field, ring laws,
                       inverses
field.Frobenius        f^(p^k) for k = 1, 2, 3 against powering, the sixth power is
                       the conjugate, the gamma constants
field.Montgomery       R = 2^391, conversions, the inverter result A^-1 * 2^762
field.Reference        result 1 for an r-th power, an Fp6 element and one, a random
                       element gives an r-th root of unity other than 1, and the
                       split easy and hard parts agree with direct exponentiation
rom.RomMap             words 0 to 4, the 30 Frobenius words, zero words 35 to 511,
                       and the INV_CORR identity
rom.StoreLayout        one zero reserved bit after every 32 data bits
rom.RomHexFile         ``rtl/core/rom_init.hex`` matches the ROM table
isa.Encoding           hand-encoded operation and control words, every field of
                       both operations, operand decoding with bases modulo 512
isa.WordRules          two mul-class operations, two ROM operands, ROM outside
                       src_b, a field naming the other destination, equal
                       destinations, two FLAG users, reserved bits, codes 0xC to
                       0xF and 0x7 to 0xF
asm.Syntax             every statement form, labels, comments, ROM names, base
                       offsets, the hex and JSON output
asm.Errors             28 malformed lines, each reported with its line number
interp.AddClass        every add-class opcode and NOP, FLAG through TZ, TZA and SEL
interp.MulClass        Montgomery products in and out of Montgomery form, the
                       inversion chain, INV of zero, reads before writes in a
                       dual-issue word
interp.Control         LOOP and DJNZ (also the wrap from 0 to 4,095), bases, CALL
                       and RET four deep, stack overflow and underflow, illegal
                       operation and control codes
interp.RunJob          intake precedence, pass flag, status word
issue.Hazards          a MUL and its dependent ADD 53 slots apart, forwarding in the
                       write slot, write after write, no wait on write after read,
                       hazards through a base, FLAG, a word waiting whole
issue.Lanes            the fifth MUL waits 52 slots for a lane, dual issue, the
                       inverter occupancy and write slot
issue.Control          END alone (3 cycles), END waiting for writes and for the
                       inverter, loops, stack fault slot, illegal word slot
issue.CycleLimit       the abort slot for limits 30, 159, 161, 162, 173 and 174, and
                       an image that never ends
issue.ThreeContexts    engine trace records of one job and of two interleaved jobs,
                       a read-out record and the three places it may not take
trace.Encoder          the halfword stream of one job, delta limits at 8,191 and
                       65,535, a 48-bit timestamp, drops with gap and timestamp, the
                       long form in every context after a drop, the idle pad after
                       64 cycles and not after 63, start cycle, leading gap and end,
                       a chunk filled exactly, a record that does not fit, a job
                       event whose timestamp ends a chunk, a read-out error event,
                       packing into words
trace.Decoder          round trips over several chunks with 40 records dropped, a
                       chunk decoded alone, each rule break found, decoding going
                       on in the next chunk, a record cut at the end, a read-out
                       error event and its log line
trace.Ring             capture order of a ring dump, a wrapped ring decoding to a
                       suffix of the issue log, words not read
trace.Compare          a match with three gaps, a gap one too large or too small,
                       a missing, changed or extra record, a tail, a leading gap,
                       an explicit start, gap lines in the issue log
trace.Commands         ``trace-decode`` and ``trace-compare`` on a word dump, on
                       TRACE_DATA frames of a wrapped ring and on a cut stream, a
                       mismatch, a rule break and lines that cannot be read
frames.Crc             CRC-8 check value 0xF4 of "123456789" and seven header words,
                       two of them LINK_ACK
frames.Lengths         payload lengths, job and result frames, register frames,
                       subsystem beats, restart words and the ERROR, LINK_RESTART
                       and LINK_ACK frames
frames.Parser          idle words, resynchronization only on 160 idle words and a
                       LINK_ACK with the current restart number (159 idle words, a
                       wrong number, a bad CRC, a header or a stray word after the
                       run are not enough), LINK_ACK while synchronized, the number
                       wrapping at 128, a short job taking the next header as its
                       last word
parity.Forwarding      a damaged write read in its landing slot from each write
                       position by each read group, checked only for position 0 read
                       by group 1, a write of an earlier slot, an intake limb, the INV
                       register read by MULI
parity.Abort           abort in slot m+2 with the read of slot m+1 checked and the
                       word of m+2 cut, other contexts unchanged, the first abort
                       kept for cycle limits 12, 15, 17 and 18, PARITY ahead of
                       ILLEGAL_WORD in one slot
parity.Events          two events for a squaring of a damaged word, the store operand
                       captured ahead of the INV register, the operand order, the
                       first event captured, a read of an unwritten word refused
parity.Readout         PARITY with zero limbs and the END count for a damaged result
                       word or intake limb of a job that ended OK, the event and
                       the read-out record in the first cycle of the context after
                       it, a read-out waiting behind a scanned result and behind an
                       error result, ``ctx_done`` after the writes in flight of a
                       cycle-limit abort, no read-out for a job ended by the cycle
                       limit or INV_ZERO or rejected
parity.DamagedWord     abort where the word would issue, image valid cleared, the
                       group of bits 70 and 71, every context reaching it, a damaged
                       illegal word keeping the image, a word after END unchecked
parity.Injection       occurrences 0, 1 and 2, operations that write no store word
                       (TZ, NOP, INV), a key for another context, PARITY_INJECT and
                       INJECT_COUNT values
=====================  ==============================================================

The parity tests use the model's ``fexp.parity`` interface. Where a test needs
two damaged words it reads a word that the job never wrote, with the store
filled with zeros, so every group of that word fails and the lowest failing
group is 0. Two contexts never raise operand events in one cycle, because
their slots fall in different cycles modulo 3, so the capture's rule for the
lowest context is not tested.

``model/tests/planted.py`` copies the model under ``build/verif/plant``,
changes one line for each test class above (36 faults, one per class), runs
that class and fails unless the class fails.

Parity leaf test
----------------

``tb/unit/parity/run.sh`` (in ``make unit``) tests ``parity_gen`` and
``parity_check`` in Verilator for the three shapes that the design uses: 12
groups of 32 bits for a store word, 2 groups of 32 bits for a read-out beat and
2 groups of 35 bits for a microprogram word. The testbench counts the ones of
each group itself and compares every generated parity bit with that count.
Each check applies a word after a falling edge, requires the registered error
to keep its old value until the next rising edge and then to show exactly the
expected groups.

===========================  ================================================
Case                         Expected error
===========================  ================================================
correct word (204 per shape  none
from the generator)
every single flip of a data  that group alone, for four base words (zeros,
bit or the parity bit        ones, every third bit and random)
one group all zero, parity   that group alone; a whole word of zeros fails
bit included                 every group
every pair of flips in one   none
group
one flip in each of two      both groups
groups, for every pair
20,000 random words, each    the groups with an odd number of flips
with 0 to 3 x groups flips
at random places
enable low                   none, for damaged words and a word of zeros
reset asserted between       cleared at once and held at a rising edge, set
edges                        again at the first edge after the release
===========================  ================================================

One parity bit per group detects every odd number of flipped bits in the
group and misses every even number, so two flips in one group are never
detected, which the fourth row confirms.

The last run took 143,654 checks (56,646 for the store word, 43,276 for the
read-out beat and 43,732 for the microprogram word), in 22 s with the build.
The test failed on copies of the two files given as ``run.sh RTL_DIR``:

==========================================  ========================================
Fault                                       Outcome
==========================================  ========================================
even parity in the generator and checker    fails on 142,374 checks, starting with
                                            the generator's bits for a correct word
checker output taken without its register   fails on 49,341 checks, the error seen
                                            before the clock edge
enable ignored in the checker               fails on 41 checks, every one of them
                                            with the enable low
==========================================  ========================================

Injection key timing
--------------------

``tb/subsys/inject_timing.sh`` (in ``make subsys-test``) runs the subsystem
with the real engine at its ports and places PARITY_INJECT and INJECT_COUNT
writes in chosen core cycles around the start of a kind 1 or kind 2 keyed job.
It builds the testbench ``tb_inject_timing`` twice, with the ASIC wrappers and
with the FPGA wrappers, and runs the two builds side by side. The script fails
on a missing tool, a build that fails, a test that does not print its verdict
and any failed check.

Each key has its own image in ``tests/cases/inject_timing``, listed with its
key in ``keys.json`` there, a folder of its own because the model's case check
reads every case file directly in ``tests/cases``.

==========  =========================================  ==========================
Kind        Image                                      Flipped write and check
==========  =========================================  ==========================
1 (0x301)   ``mul.asm``: MUL r20, r0, r1,              the MUL's store write,
            60 NOP words, ADD r21, r20, r3,            group 3, fails the first
            ADD r0, r21, r2, END                       ADD's operand check
2 (0x302)   ``inv.asm``: INV r0,                       the INV result, group 3,
            MULI r20, #INV_CORR, ADD r0, r20, r1, END  fails the MULI's check
==========  =========================================  ==========================

At test time ``tb/subsys/inject_timing.py`` assembles both images and writes,
for every job, its limbs, the model's result without the key and the model's
result under the key, with PARITY_ERRORS, PARITY_STATUS and PARITY_CAPTURE.
The testbench loads each image through the register port and drives the job
port without gaps, so the last beat falls in a planned cycle ``L`` and
``ctx_start[0]`` in ``V = L + 2``. Context 0's start record then falls in
``S``, the first cycle of phase 0 after ``V``, and word 0 issues in
``F = S + 3`` (Engine manual, Job start and end). The phase is learnt from the
start record of a first job without a key. A register write executes in the
core cycle that begins at the bus edge of its setup phase (Subsystem manual,
Transfer sequence), and bus edges fall every other core cycle, so the job is
shifted by one to five cycles until the planned write lands on a bus edge.

=====  ====================================================  ==================
Mode   Write and placement                                   Start record
=====  ====================================================  ==================
1      PARITY_INJECT with the key unarmed, in ``V-5`` to     ``V+3``
       ``V+5``
2      INJECT_COUNT = 1 with the key armed before the job,   ``V+1``, so that
       in ``V-5`` to ``V+5``                                 ``V+5`` is ``F+1``
3      INJECT_COUNT = 1 with the key armed, in ``F-1`` to    either
       ``F+2``
=====  ====================================================  ==================

Each of the 26 cases of each kind expects the outcome that the Interface
manual (Requests that meet) and the Parity manual (Injection) give for the
cycle ``E`` of the write.

=============================  ======  =========================  ========
Write                          Job     Armed after the job        Next job
=============================  ======  =========================  ========
``E`` before ``V``             PARITY  clear                      OK
``E = V``                      OK      set                        PARITY
mode 1, ``E`` after ``V``      OK      set                        PARITY
modes 2 and 3, ``V < E <= F``  OK      set                        PARITY
modes 2 and 3, ``E = F + 1``   PARITY  set, the clear is ignored  PARITY
modes 2 and 3, ``E > F + 1``   PARITY  clear                      OK
=============================  ======  =========================  ========

Every case sends a second job into context 0 after the first has answered.
For both jobs the testbench compares the status word, the cycle count and the
limbs (zero for an abort) with the model, and the trace end record with
``0x80000000`` or ``0x89000000`` and the tag. After each job it reads
PARITY_INJECT (the written key and the armed bit), INJECT_COUNT, PARITY_ERRORS,
PARITY_STATUS and PARITY_CAPTURE, and then clears the status and the capture.
The cycles ``L``, ``S`` and ``F`` are checked at the job and trace ports and
``E`` at the register port. Probes of ``ctx_start[0]`` and of the register
target's ``inject_write`` must agree with ``V`` and ``E``.

The two builds take about a minute with two build jobs each, and each
simulation about nine seconds. ``SEQUENCER`` names a sequencer file that
replaces ``rtl/core/fexp_sequencer.sv``, for a planted fault.

Top-level testbench
-------------------

The testbench in ``tb/top`` is written in SystemVerilog for Verilator 5
(``--binary --timing``). ``tb/top/run.sh`` writes the vector file with the
model, builds the testbench with the design and runs the scenarios named on its
command line, or the CI set when none is named. Its exit code is the verdict,
and each scenario prints one ``SCENARIO <name> PASS`` or ``FAIL`` line.

.. code-block:: sh

   tb/top/run.sh                      # CI set
   tb/top/run.sh malformed clock_stop
   make full-trace                    # 33 full-program jobs with capture on
   CXX_OPT=-Os CASES=ci_full TB_ARGS="+job_timeout_us=30000 +timeout_us=40000" \
       tb/top/run.sh jobs             # two full-program jobs, outside CI

The script assembles the images with ``python3 -m fexp.ucode`` and writes the
vector file from the case files ``tests/cases/ci_fp12mul.json``, ``ci_inv``,
``ci_csq``, ``ci_loop``, ``ci_bad`` and the four ``ci_top`` files of the
parity scenarios. The CI build uses g++ at -O0, because
the design takes more than four minutes to compile at -Os. The simulation then
runs at about 30 us of simulated time per second, against about 110 us at -Os.
``RTL_OVERRIDE`` names a folder of design files that replace those of the same
name, which is how design faults are planted.

Environment
~~~~~~~~~~~

========================  =====================================================
Part                      Behaviour
========================  =====================================================
oscillator                25 MHz, its half period 35 ppm short, so every PLL
                          clock runs 35 ppm fast
``pll_core``              simulation model of the same ports, outputs at twice
                          and four times the measured oscillator frequency, the
                          forwarded SDRAM clock ``SDRAM_CLOCK_LAG_EIGHTHS``/192
                          of the measured period behind ``clk_sdram``,
                          ``locked`` after 100 oscillator cycles
bridge clock              100 MHz, 310 ppm fast, with a random walk of up to
                          150 ppm either side every 2,000 cycles, and can be
                          stopped low
bridge chip               receive and transmit queues on the pins, following
                          the Bridge pin protocol; data is presented only after
                          ``usb_oe_n`` has been low for an edge
stalls                    ``usb_rxf_n`` and ``usb_txe_n`` are forced high for 1 to
                          24 cycles at random (20 % to 40 % of the time in the
                          scenarios that use them)
host                      frame encoder with CRC-8, idle words whenever nothing
                          is queued, a tag sequence that does not repeat. On
                          ERROR or LINK_RESTART it finishes the frame it is
                          sending, then sends 170 idle words, LINK_ACK with the
                          restart number, and again every job after the last
                          committed one and every unanswered register request,
                          in their first order. It does not send RESET_REQUEST
                          again, and a lost UPROG_DATA2 answer restarts the
                          image load from CONTROL
host receive latency      the chip takes every word the device writes, and the
                          host can be made to read them later
vectors                   ``image``, ``job``, ``in`` and ``out`` lines from
                          ``python3 -m fexp.cli vectors``, and ``inject``,
                          ``damage`` and ``parity`` lines for a keyed job
SDRAM                     the model of ``tb/sdram`` with ``CKE_LOW_RESETS``,
                          behind the board model of ``tb/sdram``, which
                          delays every line to the part by 3.7 ns and each
                          byte lane's read data back by 0.45 ns (the nominal
                          figures of the SDRAM budget in the FPGA manual),
                          turns a capture inside the input register's setup
                          or hold into a wrong word, and can take planted
                          faults; the memory scenarios change its delays
issue log                 every engine record on the subsystem's trace port,
                          in the issue log format, one file per core reset
                          epoch in the scenario's folder
trace readback            TRACE_READ from word 0 for the chunks that hold the
                          capture, each TRACE_DATA checked for its tag and
                          word address, the frames written out and decoded
                          with ``fexp.cli trace-decode --frames`` and compared
                          with ``fexp.cli trace-compare``
========================  =====================================================

The chip model fails the run when a word is read at the first edge of
``usb_oe_n`` low, or when ``usb_wr_n`` is low without ``usb_oe_n`` having been
high for the two edges before. The host fails the run on a header with a bad
CRC or sync, a frame type it does not expect, a RESULT or REG_DATA with a tag it
did not send, a second answer without the replay flag, a replay before any
link restart, and any mismatch of status, cycle count or limb. A REG_DATA for
a request that was sent twice may come twice. The host also fails the run on a
restart number that does not step by one from the last ERROR or LINK_RESTART,
a restart word naming a tag that was never committed, a clear committed flag
after results have come, and a job already answered that comes after the last
committed job. The context
field of the status (bits 3:2) is not compared, because it depends on which
context was free, but it must not be 3.

Loading an image writes CONTROL with LOAD, IMAGE_ID, CYCLE_LIMIT, UPROG_ADDR,
then UPROG_DATA0 to UPROG_DATA2 for each word, and CONTROL with VALID. UPROG_ADDR,
STATUS, IMAGE_ID and CYCLE_LIMIT are read back afterwards. Every REG_DATA is
checked for its address, its error bit and, for a write, the echoed value.

Scenarios
~~~~~~~~~

================  ===========================================  ======================
Scenario          Checks                                       Covers
================  ===========================================  ======================
selftest          host model against a pin-level loopback      host model only
                  (``bridge_loopback.sv``) with stalls, CRC-8
                  check value and header words, 60 frames of
                  every type echoed back unchanged
jobs              every image of the CI cases (fp12mul, inv,   cycle counts equal to
                  csq, loop, bad), up to five jobs in flight,  the model schedule,
                  20 % stalls, results, counters and idle      malformed operands,
                  contexts after each image                    findings 7 and 8
malformed         limb equal to p, limb 2^384-1 and the zero   review finding 4,
                  element rejected, a bad CRC, a bad sync, an  operand rejection
                  unknown type, LINK_ACK while synchronized
                  (ERROR reason 3), a short job that takes
                  the next header as its last word, a long
                  REG_READ and a REG_WRITE with a bad CRC,
                  all between good jobs at 40 % stalls; every
                  good job passes, FRAME_ERRORS rises by 7,
                  no other register changes
load_busy         CONTROL LOAD and every load-mode register    review finding 7
                  refused with the error bit while a job
                  runs, nothing changes, the job passes
no_image          jobs before any image, in load mode and      review finding 7,
                  after leaving it without VALID answered      intake precedence
                  NO_IMAGE, LIMB_RANGE ahead of NO_IMAGE,
                  NO_IMAGE ahead of ZERO_ELEMENT
cycle_limit       the image that never ends, aborted with      review finding 7
                  CYCLE_LIMIT at the model's cycle count
reset_core        core reset alone through RESET_REQUEST with  review findings 2
                  five jobs in flight and 20 % stalls, 40      and 19, resets
                  reads and 5 jobs spread over the following
                  10 us; every job answered once (result,
                  CORE_RESET or NO_IMAGE), every read
                  answered, correct or marked lost,
                  LINK_STATUS bit 0 and CORE_RESETS, image
                  invalid afterwards, then a reload and two
                  good jobs
reset_sdram       SDRAM reset alone while jobs run, 40 reads   review findings 2
                  spread over 10 us; results keep flowing and  and 5 in part
                  every read is answered
reset_bridge      bridge reset alone while jobs run;           review findings 1,
                  LINK_RESTART with reason 3, every job        2 and 6
                  answered once or replayed with the flag
clock_stop        bridge clock stopped for 4 us while jobs     review findings 1,
                  run, inside a RESULT frame (after 60         3 and 6
                  words), inside a JOB frame with a complete
                  job queued behind three busy contexts, and
                  inside a REG_DATA frame; LINK_RESTART with
                  reason 2 each time, the cut result sent
                  again whole with the replay flag, the
                  queued job runs, the cut job is sent again
                  after LINK_ACK and answered once, answered
                  reads are correct, CLOCK_LOSSES rises by 4
restart_race      bridge clock stopped for 4 us while two      the host link model's
                  jobs run, the host reading nothing from the  counterexample
                  chip until the device has read 170 idle
                  words and a new job whose first copy holds
                  a limb equal to p; the first copy is
                  dropped, the restart word names the last
                  job before it, the copy sent after LINK_ACK
                  is the one answered, JOBS_ACCEPTED counts
                  each job once and JOBS_REJECTED stays 0
bridge_then_core  four jobs in flight at 20 % stalls, then     review findings 1 and
                  RESET_REQUEST for the core and the bridge    2, resets
                  clock stopped for 6 us as soon as the
                  request is taken, so the core reset falls
                  inside the stop; every job answered once
                  (result or CORE_RESET), LINK_STATUS bits 0
                  and 1, CORE_RESETS and CLOCK_LOSSES up by
                  one, image invalid, then a reload and a
                  good job
register_reset    two jobs in flight, then three core resets   review finding 19,
                  through RESET_REQUEST, each among 12 reads   the host link model's
                  and refused IMAGE_ID writes sent back to     counterexample
                  back; every request answered, by the
                  subsystem or with the error and lost bits
                  and a zero data word, at least one of each,
                  no request sent after the resets marked
                  lost, CORE_RESETS up by three
reset_undrained   four jobs in flight, RESET_REQUEST for the   review finding 20,
                  bridge, and the host stops reading after     the host link model's
                  the header of its answer; the bridge reset   counterexample
                  asserts 4,096 to 4,104 oscillator cycles
                  after the sequencer takes the request, with
                  the builder inside a frame, LINK_RESTART
                  reason 3 follows once the host reads again,
                  every job answered once or replayed
release_cut       one job, the host holding the last word of   the release model's
                  its RESULT, a bridge reset requested at the  counterexample
                  sequencer's input, and the word let go so
                  that it is taken in the cycle in which the
                  time-out arrives; LINK_RESTART reason 3,
                  the record empty, and after a core reset no
                  second answer
release_unseen    one job, the bridge clock stopped at the     the release model's
                  edge at which the chip takes the last word   counterexample
                  of its RESULT, and a core reset requested
                  at the sequencer's input during the stop;
                  LINK_RESTART reason 2 and exactly one
                  CORE_RESET for the tag, which the host
                  ignores
late_core_event   three jobs in flight, a core reset           the release model's
                  requested at the sequencer's input, and      counterexample with
                  the bridge clock stopped for 6 us at the     the core event late
                  edge at which the result buffer's read side
                  acknowledges the closure, before the core
                  event reaches the tag record; LINK_RESTART
                  reason 2, every job answered with
                  CORE_RESET, the record empty and not
                  holding job headers, then a good job
parity_positions  a flip at each write position of fp12mul     review finding 13,
                  (first and second add-class result, the      parity
                  multiplication), each read back from a
                  bank, and a flip on a word first read as
                  operand B of the first operation, with a B
                  read of the second at another address in
                  the same slot, with both other contexts
                  busy; every result, then PARITY_ERRORS,
                  PARITY_STATUS, PARITY_CAPTURE, the armed
                  bit and image valid against the model
parity_sources    the same for an intake limb (kind 3) and an  parity
                  INV result (kind 2) on inv
parity_readout    context 1's last conversion-out write of     review finding 15,
                  fp12mul, seen by the read-out alone, at      read-out record in
                  bridge drifts of 310, -420 and 85 ppm, each  the trace
                  round captured (SIZE 16) with no drop, the
                  decoded trace equal to the issue log and to
                  the model's records of the three jobs, and
                  one read-out record, of the keyed job
parity_commit     a commit with bit 70 flipped refused with    parity, review
                  ``pslverr``, UPROG_ADDR kept, the commit     finding 7
                  event in the registers and three jobs then
                  passing on the image as it was; then the
                  word damaged in bit 71 let through with
                  kind 4, the key used up, all three jobs
                  aborted with PARITY at the model's cycle
                  count, image valid clear, the next job
                  answered NO_IMAGE, and a reload and a
                  passing job
parity_phases     a word read in two slots in a row flipped    review finding 14
                  in each context, and the bus phase
                  (``reg_ce``) seen at every event: each
                  context must have events on both phases
parity_square     a csq squaring reads one flipped word as A   review finding 14
                  and B: two events in one cycle, count +2,
                  the capture as the model gives it
parity_meet       a read of PARITY_STATUS, a clear of          requests that meet,
                  PARITY_STATUS and a clear of                 review finding 14
                  PARITY_CAPTURE, each carried out by the
                  register target in the core cycle of a new
                  event; the read shows the value before the
                  event, and the set wins over the clear
parity_core\_     a core reset landing between the issue of    resets
reset             the word that reads a flipped INV result
                  and its abort slot, and another after the
                  abort and before the result leaves; every
                  job answered CORE_RESET, the parity
                  registers and the key at zero, image
                  invalid, LINK_STATUS and CORE_RESETS, then
                  a reload and three good jobs with no event
parity_first\_    the first job of each context after power-   review finding 16
jobs              up ends early: CYCLE_LIMIT in context 0,
                  a flipped intake limb in 1 and a limb
                  above p in 2, on the loop image, with the
                  SRAMs as simulation starts them (zeros);
                  the registers after each against the model
parity_first\_    the same with every store and microprogram   review finding 16
random            SRAM word random (``+sram_fill``)
load_restart      the bridge clock stopped inside the answer   the Interface manual's
                  to the first UPROG_DATA2 write of an image   rule for a lost
                  load; the host restarts the load from        UPROG_DATA2 answer
                  CONTROL, and the image's jobs give the
                  model's results and cycle counts
first_core        after the oscillator reset, the core sides   first transfer after
                  of the job, result and request buffers open  a reset
                  in cycle 7 and ``job_ready`` rises in cycle
                  2; then two core resets, with a register
                  read and then a job sent while the core is
                  in reset: both buffers of each path open in
                  cycle 7, the read is presented in cycle 7
                  and its setup phase seen in cycle 9, and
                  beat 0 of the job is presented and taken in
                  cycle 79 (answered NO_IMAGE); then a reload
                  and a good job
first_bridge      after the oscillator reset and after a       first transfer after
                  requested bridge reset, a waiting word read  a reset
                  in cycle 3 and LINK_RESTART presented and
                  taken in cycle 8, and the answer buffer
                  open in core cycle 7 or 8 after power-on;
                  eight reads ahead of the request leave one
                  waiting in the request buffer, and its
                  setup phase is seen at the second bus edge
                  after the answer buffer opens (core cycle 5
                  or 6); every read correct
meet_registers    requests that meet at the register target    requests that meet
                  and the parser, with no stalls: CONTROL
                  LOAD right after a job refused and the job
                  passes; a job right after CONTROL LOAD
                  answered NO_IMAGE, and CONTROL with VALID
                  alone makes the image valid again; a write
                  and a read of IMAGE_ID twice, and of
                  TRACE_CONTROL twice, each read returning
                  the write before it and each group answered
                  in order; writes to 11 read-only registers
                  echoed without the error bit and the
                  registers unchanged, UPROG_DATA0 and
                  RESET_REQUEST read as zero; a read behind
                  eight jobs answered only after a RESULT; a
                  job right after RESET_REQUEST bit 0
                  answered CORE_RESET and JOBS_ACCEPTED 0
                  afterwards; two RESET_REQUEST bit 0 back to
                  back with three jobs running give one core
                  reset and CORE_RESETS up by one; a write
                  of one clears only its LINK_STATUS bit and
                  a read clears none
meet_link         a framing error with the bridge clock        requests that meet
                  stopped between the parser queuing its
                  ERROR and the builder taking it: no ERROR
                  frame, LINK_RESTART reason 2 with a restart
                  number two above the last, FRAME_ERRORS and
                  CLOCK_LOSSES up by one; then a TRACE_READ
                  of 8 chunks and a second one right behind
                  it, refused with ERROR reason 2 while all 8
                  chunks of the first arrive
link_status_cut   a core reset sets LINK_STATUS bit 0, a       requests that meet
                  clock loss cuts the REG_DATA of the read of
                  it, and the read sent again after LINK_ACK
                  shows bits 0 and 1
trace_capture     two captures of three fp12mul jobs at 20 %   trace capture
                  stalls (SIZE 16), each read back whole,
                  decoded and equal to the issue log, no flag
                  set, TRACE_DROPPED 0
trace_live        three csq jobs, the whole chunks below       readback during
                  POINTER read while they run (the log may     capture
                  go on past them), then the whole capture
                  with no record dropped
trace_overflow    30 loop jobs, HOLD set until the 22nd is     review rows 12 and 18
                  sent, TRACE_DROPPED above 0 and equal to
                  the decoded gaps; the decoder checks the
                  timestamp after each gap and the long form
                  of every context after it
trace_wrap        a 512-word ring in wrap mode (WRAPPED set,   ring modes
                  the decoded oldest chunks equal to a
                  suffix of the log), then a 256-word ring in
                  stop mode (FULL set, WRAPPED clear, a
                  prefix of the log)
trace_read_reset  SDRAM reset while a 64-chunk read runs and   review row 5, resets
                  fp12mul jobs go on: ERROR reason 4, every
                  result correct, then the new stream starts
                  with a gap equal to TRACE_DROPPED
trace_reset\_     SDRAM reset alone during capture: the        resets
sdram             stream restarts at word 0 after the
                  initialization, with a leading gap equal to
                  TRACE_DROPPED
trace_cut         core reset during capture: CUT set,          resets
                  POINTER kept, the trace before the reset
                  equal to the start of that epoch's log, no
                  capture until ENABLE goes to 0 and 1, then
                  a new capture with CUT clear
trace_bridge\_    bridge reset during a 32-chunk read:         resets
reset             LINK_RESTART reason 3, the missing chunks
                  read again, TRACE_CONTROL unchanged, the
                  whole capture equal to the log
trace_clock_stop  the same with the bridge clock stopped for   resets
                  4 us (reason 2)
trace_first\_     SDRAM reset, then a TRACE_READ whose count   access in the first
ready             word is held in the chip and let go so       cycle after a reset
                  that the parser takes it in the first
                  bridge cycle that READY is seen; it must be
                  accepted there and refused in any cycle
                  before
trace_share       loop jobs until records are dropped behind   readback share
                  HOLD, then HOLD cleared and six chunks read
                  from word 0x100000 (another row of bank 0,
                  so every turn changes the row); at the
                  SDRAM part, inside each chunk, no run of
                  READ or WRITE commands longer than four,
                  and reads no more bursts and no more cycles
                  than writes; then the whole capture equal
                  to the issue log
trace_control\_   STOP and SIZE written twice during a         TRACE_CONTROL, review
live              512-word capture in wrap mode, once while    row 45
                  its start mark waits behind HOLD and once
                  while jobs run: the ring still wraps at 512
                  words with the decoded trace equal to the
                  log, and the next start, which writes STOP
                  1 and SIZE 8, fills a 256-word ring
trace_control\_   three captures, each started by one write    TRACE_CONTROL, review
start             that sets its own STOP and SIZE (SIZE 23,    row 45
                  then STOP 1 and SIZE 8, which changes all
                  six held bits, then SIZE 9), and a write of
                  SIZE 12 with ENABLE at 0 before the second:
                  the flags and the decoded trace fit each
                  ring
trace_job         one job with capture on, read back whole     gate-level run, not in
                  and equal to the issue log, or to the log    the CI set
                  that ``+issue_log=`` names
memory_power_up   every register of the SDRAM operations read  calibration at
                  after power-on and before READY (reset       initialization, resets
                  values, LANE_CAL RESULT NONE with TAP 75,
                  TRACE_MODE STOP 0 and SIZE 24); one WRITE
                  and 512 READ commands after the mode
                  register load and the pattern in words 0 to
                  7 of the part; LANE_CAL against the board's
                  windows; a capture read back; then lane 2
                  moved 2 ns later and an SDRAM reset alone:
                  LANE_CAL2 FROM_HIGH at tap 0, the other
                  registers kept, TRACE_MODE back to STOP 0
                  and SIZE 24, and a capture read back
memory_window     the lines out 2.5 ns early and the lanes     default tap outside
                  back after 0.45, 2.95, 5.95 and 0.05 ns, so  the window, tap
                  the default tap reads wrong words on lanes   setting, review
                  2 and 3: FROM_LOW, ALL_PASS, FROM_HIGH and   finding 19
                  FROM_LOW at taps 127, 75, 0 and 127, and a
                  capture read back; taps 40, 75, 1 and 127
                  set by hand (MANUAL, LOW and HIGH kept, the
                  cells at those taps, the ring empty), then
                  75 in every lane and a memory test that
                  stops at a failing word of phase 1
                  differing in lanes 2 and 3 only; then a
                  calibration asked for and a 64-burst test
                  with no failing word
memory_no_pass    lane 1 4.6 ns late (no tap passes) and lane  failed calibration
                  0 2 ns late: lane 1 NO_PASS with LOW and
                  HIGH 0, lane 0 FROM_HIGH, CAL_FAILED, every
                  lane at tap 75 (lane 0 too), READY set, the
                  ring empty; lane 1 then 2 ns late and a
                  calibration asked for: FROM_HIGH at tap 0
                  on lanes 0 and 1, DONE, LAST 1, the ring
                  empty, and a capture read back
memory_test       a 64-burst test on the good board: the       memory test, planted
                  registers, 158 WRITE and 158 READ commands,  board faults
                  every word of the range holding its
                  complement at the part and in a two-chunk
                  TRACE_READ; during a longer test the TEST
                  registers of the last test, BUSY, and
                  writes of TAP_SET, TEST_FIRST, TEST_LAST
                  and STOP_ON_ERROR that change nothing; DQ
                  13 stuck low (run on and stop), DQ 30 stuck
                  high, BA1 stuck low (run on and stop) and
                  row lines A11 and A12 shorted, each against
                  the model of the four phases; TEST_LAST
                  below TEST_FIRST refused
memory_meet       starts of all three operations refused       requests that meet
                  while capture is enabled, with every
                  register and the capture unchanged; a
                  calibration refused while a six-chunk
                  TRACE_READ has chunks left; during a memory
                  test starts of all three refused,
                  TRACE_READ answered ERROR reason 2, and
                  capture enabled, whose trace begins at word
                  0 after the test; TRACE_READ refused and a
                  core reset during a calibration, which ends
                  as usual; the pattern read back with
                  TRACE_READ; a tap setting sent right behind
                  a calibration refused by BUSY before
                  READY's fall reaches the bridge; starts
                  refused while READY is clear
memory_abort      SDRAM resets alone in a calibration after    review finding 18,
                  the first start, in memory tests after the   resets
                  third and fourth and in a calibration after
                  the sixth, whose calibration at
                  initialization a second reset cuts:
                  ABORTED, BUSY and DONE clear, the TEST
                  registers kept, LANE_CAL kept while the
                  initialization runs, and after it one WRITE
                  and 512 READ commands and nothing more for
                  10 us; a start carried out with the SDRAM
                  domain in reset and READY still seen,
                  accepted and aborted; a capture read back
memory_link       a memory test with DQ 22 stuck low across a  bridge reset and clock
                  4 us stop of the bridge clock, with WRITE    loss
                  commands while the link is down, and its
                  results against the model after
                  LINK_RESTART; a calibration across a
                  requested bridge reset, BUSY or DONE in the
                  first read after LINK_RESTART, TAP_SET and
                  the TEST registers kept
memory_trace\_    a stop-mode capture of 256 words with STOP   TRACE_MODE
mode              0 and SIZE 12 written while it runs:
                  TRACE_CONTROL reads the new values and
                  TRACE_MODE STOP 1 and SIZE 8, CAPTURING
                  cleared at FULL, the ring read back; after
                  an SDRAM reset STOP 0 and SIZE 24;
                  CAPTURING kept after ENABLE = 0 and cleared
                  by a tap setting; a capture kept enabled
                  through an SDRAM reset with new values
                  written shows the values of its start and
                  reads back with its gaps
memory_trace\_    a start and a TRACE_READ sent back to back   review finding 22
read              for each operation (the read is decided 2
                  bridge cycles after the start), and aimed 3
                  and 5 cycles after it, before READY's fall
                  has crossed back: the start accepted and
                  the read answered ERROR reason 2; a
                  TRACE_READ sent ahead of a start: the read
                  accepted and the start refused
memory_first      a tap setting whose last word is held at     access in the first
                  the chip and let go so that its start is     cycle after a reset
                  carried out in the first bridge cycle that
                  READY is seen after an SDRAM reset
                  (accepted) and in the cycle before
                  (refused); every register read as the first
                  frames after a requested bridge reset, and
                  a calibration started; reads and a start
                  while the core is in reset

================  ===========================================  ======================

In ``trace_share`` the trace buffer holds its 1,024 frames when HOLD is
cleared, so a frame waits to be written until 1,024 WRITE commands have been
seen, and the scenario fails if the last READ of the read comes later. Reads
wait from the first READ of a chunk to its 32nd, so the turns are checked and
the shares counted only inside chunks. Between chunks the readback buffer
waits for the bridge, and capture may keep the SDRAM. A turn's cycles are
counted from its first READ or WRITE to the first of the next turn, which is
how the FPGA manual counts the shared case (Bandwidth). Commands are taken
from the SDRAM model's own counts at every falling edge of the part's clock.

Parity scenarios
~~~~~~~~~~~~~~~~

The parity scenarios take their jobs from ``tests/cases/ci_top_inv.json``,
``ci_top_fp12mul``, ``ci_top_csq`` and ``ci_top_loop``, which ``python3 -m
fexp.cases`` writes. The generator finds each key in the image's own operand
traffic and checks it for the property that its scenario relies on, for
example two events a slot apart for ``parity_phases``. A job with an
``inject`` record is kept apart from the image blocks, so that no other
scenario sends it, and the high byte of its tag in the cases file names the
scenario that uses it (0x71 ``parity_sources`` to 0x79 ``parity_first_jobs``,
as ``fexp.cases.TOP_ROLES`` lists them).

Before a keyed job the scenario clears PARITY_STATUS and PARITY_CAPTURE,
notes PARITY_ERRORS, writes INJECT_COUNT and PARITY_INJECT, and reads both
back with the armed bit set. It then sends a job of the same image that ends
OK for each context below the key's, the keyed job, and one for each context
above, so that the intake places the keyed job in the key's context, and
each result must come from the context it was placed in. Once all three have
answered, PARITY_ERRORS must have risen by the model's figure, and
PARITY_STATUS, PARITY_CAPTURE, the armed bit and image valid must equal the
``parity`` record. On the damaged image every job reaches the damaged word,
so the other two jobs are expected to abort as the keyed one does, which the
generator checks with the model.

In ``parity_readout`` the model's records are the reference for the read-out
record's cycle. After each round the scenario takes the start record of each
of the three jobs from the issue log, has ``fexp.cli parity`` write the log of
the keyed job (its limbs and key) and of the other two at those start cycles,
and compares the decoded trace with that log as well as with the issue log.
The other two jobs carry their own limbs in the RTL and the keyed job's limbs
in the model, which changes nothing, because all three end OK in the engine
and the schedule does not depend on data. The keyed job reaches END while the
result of context 0 is still being sent, so its read-out waits, and the
comparison also checks the model's read-out queue.

``parity_meet`` holds the last word of the register request in the chip and
lets it go a number of bridge cycles after the keyed job's last word has been
read. The probes give the core cycle in which the register target carries
out the request (``execute``) and the cycle in which the event reaches it,
and each round aims with the distance that the round before saw, for up to
16 rounds per request. The key flips intake limb 0 in context 2, so the event
comes a few cycles after the job starts. Rounds that miss are checked as
well: a read before the event shows the bit clear, a clear before or in the
event's cycle leaves the bit (or the capture) set, and a clear after it
leaves it clear. The scenario fails if a request never meets its event.

``parity_core_reset`` first runs the keyed job without a reset, which gives
the registers and the cycle at which the reading word issues after its job's
start record, and then measures the sequencer's latency with a core reset
while nothing runs. Each later round forces the reset request at the
sequencer's input, as ``release_unseen`` does, at the oscillator edge that
puts the assertion 3.5 core cycles after that issue, or 16 cycles after it
(ten past the abort slot). A round counts only when the probes place the
reset in its window and the keyed job is answered CORE_RESET, and each window
gets four rounds.

``+sram_fill=SEED`` writes a random word into every word of the six store
banks and of the microprogram store at time zero, through the ``memory``
arrays of the SRAM models. ``run.sh`` gives it to ``parity_first_random``
only, and the scenario fails if the fill is missing, as
``parity_first_jobs`` fails if it is present.

Every other scenario that ran a job ends by reading PARITY_ERRORS and
PARITY_STATUS and fails unless both are zero. ``make full`` and ``make
full-trace`` run ``jobs`` and ``full_trace``, so the full-program jobs are
checked in the same way.

The build defines ``TOP_PROBES``, which reads signals inside the top: the
resets ``rst_core_n``, ``rst_bridge_n``, ``bridge_rst_src_n`` and
``rst_sdram_n``, the clocks ``clk_core`` and ``clk_sdram``, the subsystem port
signals ``job_valid``, ``job_ready_core``, ``res_valid``, ``psel``, ``reg_ce``,
``trace_valid`` and ``trace_data``, the parser's held word, the open flags of
the four crossing buffers' core sides (``job_buffer.rd_open``,
``result_open``, ``request_buffer.rd_open``, ``answer_buffer.wr_open``,
``answer_ready``), ``request_valid``, ``core_answer_valid``, the fill level of
``register_record``, ``freeze``, ``cut``, ``builder_idle``, the builder's
``error_arrived``, the sequencer's ``request_start``, ``trace_ready_seen`` and
the SDRAM controller's DQ drive. For parity it reads the register target's
event inputs (``parity_operand_error``, ``parity_word_error`` and
``parity_readout_error`` with their contexts), ``execute``,
``request_addr_q`` and ``request_write_q``, and writes the ``memory`` arrays
of the store and microprogram SRAM models for ``+sram_fill``. For the memory
scenarios it reads the tap counts of the DQ delay cells (which the board
model also takes), the trace store's ``owns``, the prototype registers'
``memory.start``, ``memory.refuse`` and ``memory.freeze``, and the parser's
TRACE_READ decision, and forces ``sdram_rst_src_n`` in ``memory_abort``.
It fails the run when the subsystem job or result port is active while the
core is in reset. After every core or bridge reset it counts cycles in the
port's clock as the Interface manual does (First transfer after a reset) and
records the first transfer at each port, which ``first_core`` and
``first_bridge`` compare with the manual's figures. The access itself always
enters at the bridge pins. It also writes the issue log and measures, for
``trace_first_ready``, the bridge cycles between READY and the parser's
decision on a TRACE_READ. A rename of these signals breaks the build, and so
fails the run.

Every scenario except ``selftest`` starts by waiting for LINK_RESTART with
reason 1 (power-on) and reading ID, and checks that ``usb_reset_n`` and
``usb_siwu_n`` are high. The SDRAM model of ``tb/sdram`` sits behind the board
model on the SDRAM pins, and a scenario fails on any SDRAM rule it reports,
except those that a planted board fault causes while it is planted. The SDRAM pins are
checked for their inactive levels at every ``clk_sdram`` edge of an SDRAM
reset from its third edge on. The pin registers have no reset and take the
controller's reset levels at the first edge, and after power-on the
controller's own two-state flops reach their reset values only at that edge.
A scenario ends with 50 us of quiet in which a stray frame would fail it, and
fails if any job stays unanswered. A scenario stops at 30 errors.

Memory scenarios
~~~~~~~~~~~~~~~~

The memory scenarios (``tb/top/memory.svh``) set the board model's delays and
faults before the SDRAM is initialized or between operations. The part drives
a guard word, wrong against both neighbouring beats, from the input register's
hold time before tOH to its setup time after tAC (1.0 ns each (A), FPGA
manual, SDRAM read calibration), so a tap passes at the top level exactly
when the delayed beat holds the capture edge with setup and hold.

For each lane the scenario works out the passing taps from the board. The
part's clock edge follows the capture clock's edge by ``part_offset``, which
the testbench measures at every edge (the forwarded clock's lag and the delay
of the lines out). A beat launched at a part edge is good at the register from
tAC + back + setup after it to one period + tOH + back - hold after it, and a
tap t passes when the capture edge n periods after the part edge lies in that
window shifted by t times the tap step. n is the one at which the budget's
middle board (3.7 ns out, 0.45 ns back) passes at tap 75, because the
controller counts cycles. LOW and HIGH must lie within one tap of the edges
worked out, since a modelled edge falls between taps. RESULT and TAP must then
follow the Interface manual's window rule from the LOW and HIGH that were
read, exactly; when any lane fails, every TAP must be 75 and CAL_FAILED set,
and the delay cells' own tap counts must equal TAP. No board at the top level
gives MIDDLE or NARROW, because one board's window is wider than the tap
range; the unit testbench covers them with a narrowed window.

The testbench counts READ and WRITE commands at the part from every mode
register load. After each initialization there must be one WRITE and 512 READ
commands (the pattern and four reads at every tap) and nothing more until
10 us after READY, which shows that an operation dropped by an SDRAM reset
does not run again, and the pattern must stand in words 0 to 7 of the part. A
calibration asked for must take one WRITE and 512 READ commands as well.

A memory test is checked against a model of its four phases behind the
planted board fault, which gives TEST_ERRORS, TEST_ADDRESS with its phase,
TEST_EXPECTED, TEST_READ and the bursts written and read. A test that stops
at a failing word may have its next command out before the compare, so for it
only the least count is checked. After a test on a good board every word of
the range must hold the complement of its address at the part. The board model
shorts two address lines as their AND, on every command. A bank line stuck
makes the part see an ACTIVE to an open bank, which the part model counts;
those counts are printed and excused while the fault is planted.

``memory_trace_read`` and ``memory_first`` hold the last word of a frame at
the chip and let it go at a bridge cycle worked out from the round before, as
``trace_first_ready`` does, and every round is checked whether it hit its aim
or not: of a start and a TRACE_READ, the one decided first wins, and in the
same cycle the start does. Sent back to back, a TRACE_READ is decided 2 bridge
cycles after the start ahead of it, and a start 4 cycles after the TRACE_READ
ahead of it, so the same cycle and the next one, which the Interface manual
names, cannot be made from the pins. The scenario checks the back-to-back
cases and aims at 3 and 5 cycles, before READY's fall, which the bridge sees 6
cycles after the start, has crossed back. A start between an SDRAM reset's
assertion and READY's fall at the bridge cannot be made from the pins either,
because the bridge sends the answer to RESET_REQUEST first and reads nothing
meanwhile. ``memory_abort`` therefore forces ``sdram_rst_src_n`` low one bridge
cycle before a held start is carried out, for 64 oscillator cycles as a
request would, and the round counts only when the probes see the domain in
reset and READY still seen at the start.

The calibration at initialization ends its last read 6,363 SDRAM cycles after
the mode register load, and READY reaches the bridge 66.0 us after the load,
so every scenario that waits for READY now waits that much longer. The board
model and the 32 delay cell models slow the simulation by about a quarter per
simulated microsecond against release 2.0, also in scenarios that never use
them, because every evaluation checks about twice as many triggers.

Requests that meet
~~~~~~~~~~~~~~~~~~

The table lists every case found in the RTL in which two requests meet on one
address or resource, with the outcome in brief. The Interface manual states
each outcome in the section named, most of them in its table of requests that
meet. "None" means no testbench places the two requests together, for the
reason given.

.. list-table::
   :header-rows: 1
   :widths: 28 30 20 22

   * - Case
     - Outcome
     - Stated in
     - Test
   * - CONTROL LOAD while a job is received or a context is busy
     - refused
     - Interface, Requests that meet
     - ``load_busy``
   * - CONTROL LOAD sent right after a JOB frame
     - refused, the job runs
     - Interface, Requests that meet
     - ``meet_registers``
   * - JOB sent right after CONTROL LOAD
     - NO_IMAGE
     - Interface, Requests that meet
     - ``meet_registers``, ``no_image``
   * - CONTROL with VALID alone after load mode
     - the image in the store is valid again
     - Interface, Requests that meet
     - ``meet_registers``
   * - register write and context allocation in one cycle
     - independent
     - Interface, Requests that meet
     - none, the cycle cannot be chosen from the pins
   * - two contexts finishing in one cycle
     - impossible
     - Interface, Requests that meet
     - none needed
   * - engine completion and intake rejection in one cycle
     - the engine's result first
     - Interface, Requests that meet
     - ``tb_subsys``
   * - a job while every context is busy
     - waits in the job buffer
     - Interface, Intake and read-out
     - ``jobs``
   * - two register requests to one address
     - carried out and answered in order
     - Interface, Requests that meet
     - ``meet_registers``
   * - requests below and above 0x800 in flight together
     - order of answers free
     - Interface, Requests that meet
     - none needed
   * - write to a register the hardware updates
     - echoed without error, no effect
     - Interface, Register map and Prototype registers
     - ``meet_registers``
   * - counter read in the cycle of a count
     - the value before the count
     - Interface, Register map
     - none, the cycle cannot be chosen from the pins
   * - counter or context status read after a RESULT
     - counts the job, context idle
     - Interface, Register map
     - ``jobs``, ``load_restart``
   * - LINK_STATUS read and an event in one cycle
     - the event shows at the next read
     - Interface, Requests that meet
     - none, the cycle cannot be chosen from the pins
   * - frames of several kinds ready to send
     - builder priority, no interleaving
     - Interface, Requests that meet
     - ``trace_read_reset`` (results during a read)
   * - JOB header finding the job buffer full
     - every later frame waits
     - Interface, Requests that meet
     - ``meet_registers``
   * - register request below 0x800 and a core reset
     - answered once, or as lost
     - Interface, Host protocol
     - ``register_reset``, ``reset_core``
   * - JOB frame right after RESET_REQUEST bit 0
     - cut, CORE_RESET, never at the intake
     - Interface, Requests that meet
     - ``meet_registers``
   * - RESULT being sent at a core reset
     - completed, later ones CORE_RESET
     - Interface, Requests that meet
     - ``reset_core``, which accepts either answer for each job
   * - RESET_REQUEST during a requested reset of its domain
     - one longer reset
     - Interface, Requests that meet
     - ``meet_registers``
   * - core reset before the jobs of an earlier one are answered
     - one event, counted once
     - Interface, Requests that meet
     - none, the host cannot send a request between the CORE_RESET results
   * - core reset while the bridge clock is stopped
     - held until the link is back
     - Interface, Host protocol
     - ``bridge_then_core``
   * - SDRAM reset during a trace read
     - frame completed, ERROR reason 4
     - Interface, Reading the ring
     - ``trace_read_reset``
   * - RESET_REQUEST bit 2 and a frame being sent
     - completed, or cut at the time-out
     - Interface, Host protocol
     - ``reset_bridge``, ``reset_undrained``
   * - RESET_REQUEST bit 2 and its own answer
     - sent, or lost with the link and never sent again
     - Interface, Requests that meet and Host protocol
     - ``reset_undrained`` (answer cut)
   * - host frames after an ERROR, LINK_RESTART or RESET_REQUEST bit 2
     - discarded until LINK_ACK, then sent again
     - Interface, Host protocol
     - ``malformed``, ``reset_bridge``, ``restart_race``
   * - register requests in flight at a bridge reset or clock loss
     - answers lost, waiting requests carried out after it
     - Interface, Requests that meet
     - ``clock_stop``, which accepts either outcome for each read
   * - JOB frame cut by a clock loss
     - rolled back, sent again
     - Interface, Host protocol
     - ``clock_stop``
   * - ERROR queued at a clock loss
     - lost, restart number two up, error counted
     - Interface, Requests that meet
     - ``meet_link``
   * - two bridge resets before LINK_RESTART is sent
     - one LINK_RESTART, number two up
     - Interface, Host protocol
     - none, the second reset cannot be requested while the parser resynchronizes
   * - LINK_STATUS read whose answer a clock loss cuts
     - the read sent again shows every bit (a write of one clears a bit)
     - Interface, Requests that meet
     - ``link_status_cut``
   * - TRACE_READ while an earlier one has chunks to send
     - ERROR reason 2, the earlier goes on
     - Interface, Reading the ring
     - ``meet_link``
   * - ERROR reason 4 while the parser waits for LINK_ACK
     - idle count restarts, new number
     - Interface, Requests that meet
     - ``tb_frame_parser``
   * - LINK_ACK while synchronized
     - ERROR reason 3
     - FPGA, Host protocol
     - ``malformed``
   * - TRACE_CONTROL written during a capture
     - STOP and SIZE at the next start, HOLD at once
     - Interface, TRACE_CONTROL
     - ``trace_overflow``, ``trace_wrap``, ``trace_control_live``
   * - STOP or SIZE written before the capture's first frame reaches the ring writer
     - the capture keeps the values of its starting write
     - Interface, Requests that meet
     - ``trace_control_live``
   * - STOP and SIZE in the write that starts a capture
     - taken whole by that capture
     - Interface, TRACE_CONTROL
     - ``trace_control_start``
   * - capture start while frames of an earlier capture are in the trace buffer
     - those frames take the earlier or the new values, never a mixture
     - Interface, Requests that meet
     - the testbench assertion on every start mark. No scenario lands such a mark within 60 ns of a start, because the cycle cannot be chosen from the pins
   * - capture start during a TRACE_READ
     - old and new words mixed
     - Interface, Requests that meet
     - none
   * - core reset during a capture
     - capture cut, CUT set
     - Interface, Resets and trace
     - ``trace_cut``
   * - PARITY_STATUS read and a parity event in one cycle
     - the value before the event
     - Parity, Registers
     - ``parity_meet``
   * - clear of PARITY_STATUS or PARITY_CAPTURE and an event in one cycle
     - the set wins
     - Parity, Registers
     - ``parity_meet``
   * - two parity events in one cycle
     - both counted, the capture by context, source and operand
     - Parity, Registers
     - ``parity_square``, ``parity_positions`` (fp12mul's position 2 word is read by two operations)
   * - PARITY_INJECT or INJECT_COUNT write in the cycle of a kind 1 or 2 job start in the keyed context
     - the job is not keyed, the written key waits for the next start
     - Interface, Requests that meet
     - ``tb_inject_timing``
   * - PARITY_INJECT or INJECT_COUNT write while a job holds the key, up to and after the fire
     - the key is dropped without a flip up to the fire cycle, and the armed bit follows the write
     - Interface, Requests that meet
     - ``tb_inject_timing``
   * - core reset during a parity abort
     - CORE_RESET, parity registers and key cleared
     - Interface, Host protocol, and Parity, Registers
     - ``parity_core_reset``
   * - a tag repeated within 32,768 jobs
     - not allowed
     - Interface, Host protocol
     - none (see Known gaps)
   * - an SDRAM operation started while capture is enabled, a TRACE_READ has chunks left, an operation is busy or READY is clear
     - refused, REFUSED set and nothing else written
     - Interface, SDRAM calibration and memory test
     - ``memory_meet``
   * - a memory test started with TEST_LAST below TEST_FIRST
     - refused
     - Interface, SDRAM calibration and memory test
     - ``memory_test``
   * - capture enabled while an operation is busy
     - the capture begins at word 0 after the operation
     - Interface, SDRAM calibration and memory test
     - ``memory_meet``
   * - TRACE_READ from the cycle a start is accepted
     - ERROR reason 2
     - Interface, SDRAM calibration and memory test
     - ``memory_trace_read`` (2, 3 and 5 cycles after the start; the same and the next cycle cannot be made from the pins), ``memory_meet``
   * - a start in the cycle after a TRACE_READ is taken
     - refused
     - Interface, SDRAM calibration and memory test
     - ``memory_trace_read`` (4 cycles, the nearest the pins allow)
   * - TRACE_READ after an operation
     - the words the operation left
     - Interface, SDRAM calibration and memory test
     - ``memory_test``, ``memory_meet``
   * - TAP_SET, TEST_FIRST or TEST_LAST written, or the registers read, while BUSY
     - echoed and unchanged; the last operation's results, BUSY 1
     - Interface, SDRAM calibration and memory test
     - ``memory_test``
   * - SDRAM reset alone during an operation, after an odd or an even number of starts
     - ABORTED, calibrated again, not run again
     - Interface, SDRAM calibration and memory test
     - ``memory_abort``
   * - SDRAM reset during the calibration at initialization
     - calibrated again, LANE_CAL kept meanwhile
     - Interface, SDRAM calibration and memory test
     - ``memory_abort``
   * - a start carried out after an SDRAM reset and before READY's fall reaches the bridge
     - accepted, then aborted
     - Interface, SDRAM calibration and memory test
     - ``memory_abort`` (the reset forced at its synchronizer's input)
   * - bridge reset or clock loss during an operation
     - the operation runs on and is read after the link returns
     - Interface, SDRAM calibration and memory test
     - ``memory_link``, ``memory_first``
   * - core reset during an operation
     - no effect
     - Interface, SDRAM calibration and memory test
     - ``memory_meet``, ``memory_first``
   * - STOP and SIZE written during a capture, and an SDRAM reset during one
     - TRACE_MODE shows the values in effect
     - Interface, TRACE_MODE
     - ``memory_trace_mode``

SDRAM model
-----------

``tb/sdram/sdram_model.sv`` stands for the 512 Mbit part (16M x 32, 4 banks of
8,192 rows and 512 columns) on the SDRAM pins. It samples the pins at every
rising edge of ``sdram_clk``, keeps the state of each bank, stores written
words sparsely (keyed by bank, row and column) and drives read data back on
``sdram_dq``. A word never written since the last loss of state reads as
0xDEADDEAD. It counts every broken rule in ``violations``, prints
``sdram_model ERROR <rule>: <detail>`` and stops the run with ``$fatal`` once
``STOP_AFTER`` violations have been seen (1 by default, 0 never stops, so that
a testbench can check the count itself).

The figures are parameters. Their defaults come from the usual -6 and -7 data
sheets of this part and are assumptions (A):

=================  ===========  ==================================================
Figure             Default      Rule checked
=================  ===========  ==================================================
tRCD               18 ns (A)    ACTIVE to READ or WRITE in the same bank
tRP                18 ns (A)    PRECHARGE (or the start of an auto precharge) to
                                ACTIVE, AUTO REFRESH or LOAD MODE REGISTER
tRAS               42 ns (A)    ACTIVE to PRECHARGE in the same bank
tRAS max           100 us (A)   longest time a row stays open
tRC                60 ns (A)    ACTIVE to ACTIVE in the same bank
tRRD               12 ns (A)    ACTIVE to ACTIVE in different banks
tWR                2 cycles     last write data to PRECHARGE of that bank
                   (A)
tRFC               60 ns (A)    AUTO REFRESH to any command
tMRD               2 cycles     LOAD MODE REGISTER to any command
                   (A)
refresh            7.8125 us    one AUTO REFRESH owed per interval, at most 8
                   (A)          owed, and at most 8 counted ahead
power-up           200 us (A)   clock running and CKE high with only NOP or
                                DESELECT, then PRECHARGE ALL, two AUTO REFRESH
                                and LOAD MODE REGISTER before any ACTIVE
tCK                10 ns at     shortest clock period
                   CL2, 7 ns
                   at CL3 (A)
tAC                6.0 ns at    read data valid after the edge before the one at
                   CL2, 5.4 ns  which the controller samples it
                   at CL3 (A)
tOH                2.5 ns (A)   read data held after the sampling edge
tIS, tIH           1.5 ns,      setup and hold of every input at every edge, and
                   0.8 ns (A)   of DQ at write edges (``CHECK_INPUT_TIMING``)
=================  ===========  ==================================================

The mode register accepts burst lengths 1, 2, 4 and 8, sequential bursts, CAS
latency 2 or 3 and single-location writes (A9). Other codes, BA not zero and
set reserved bits are violations. A READ or WRITE to an idle bank, an ACTIVE
to an open bank, AUTO REFRESH or LOAD MODE REGISTER with a bank open or a
burst running, and any command to a bank in its auto precharge burst are
violations of bank state. A READ, WRITE, PRECHARGE or BURST TERMINATE cuts a
running burst as the data sheets describe: read data stops CL - 1 edges after
a PRECHARGE or BURST TERMINATE, and write data at the cutting edge is not
stored. An auto precharge starts at the first edge that an explicit PRECHARGE
could have used, delayed to meet tRAS.

Read data for the edge k is driven from tOH after edge k - 1, first as a guard
word and then, from tAC after edge k - 1, with its value, until tOH after edge
k. The guard word is wrong in every byte against both beats around it: bits
that the two beats share are inverted, and bits in which they differ are taken
alternately from each. Before the first beat of a burst and after the last it
is the inverse of the one beat. Two variables widen the guard,
``read_guard_hold`` before tOH and ``read_guard_setup`` after tAC, and a board
sets them to the setup and hold of the register that captures the data (see
Board model). The hold guard cannot exceed tOH. The flags ``beat_valid`` and
``beat_guard`` show, per byte lane, whether the pins carry a beat or a guard
word. DQM masks write data at its own edge and read data two edges later. A
WRITE edge at which read data is still driven is a contention violation, so
the controller must mask the read data at that edge with DQM.

A cell fault can be planted with ``+stuck_word=HEX +stuck_bit=N
+stuck_value=V``: every read of that word address returns bit N as V, while
the stored word is kept as written.

CKE low at an edge with every burst finished enters power-down, and the
following edges carry no command until CKE is high again. The exit edge must
carry NOP or DESELECT. The refresh check keeps running through power-down.
Self refresh and clock suspend are not modelled and are reported. A gap of more
than 100 ns between clock edges is taken as a loss of the part's state, which
is what an SDRAM-domain reset does at the pins (the forwarded clock stops). The
model then clears its contents, drops the mode register and waits for the
power-up sequence again, and it counts the loss in ``state_losses``. With
``CKE_LOW_RESETS`` set, CKE low at any edge after the power-up wait is taken
the same way instead of as power-down. The prototype's controller drops CKE
only while its own domain is in reset and keeps the forwarded clock running,
so the top-level testbench sets it, and every SDRAM reset must then be
followed by the whole power-up sequence.

Inputs are sampled as they stood before the edge's own time step, so a pin
that the controller changes at the edge is read at its old value whatever
order the simulator runs the two processes in. With ``CHECK_INPUT_TIMING`` set
such a change is a setup or hold violation. The check is made in simulated
time, so it holds the forwarded clock's phase against the zero-delay outputs
of the simulation and says nothing about the board's delays, which belong to
the SDRAM timing budget of the FPGA manual.

At the end of the run the model prints its counts of edges, commands, read and
write beats, reads of unwritten words, losses of state and violations. It also
keeps ``least_write_recovery``, the fewest cycles between a bank's last write
beat and its PRECHARGE over the run. A rule violation shows a controller that
waits too little, and this figure one that waits too long. The
plusarg ``+sdram_log=FILE`` writes every command other than NOP and DESELECT
with its time and edge number.

Model testbench
~~~~~~~~~~~~~~~

``tb/sdram/tb_sdram_model.sv`` drives the model from a directed controller that
changes the pins half a cycle ahead of each edge and checks every read beat
against its own copy of the memory. The legal sequence runs the power-up,
bursts of 8 at CAS latency 2 with masked write lanes, a burst that wraps in its
block, seamless and interrupted reads, auto precharge in both directions,
BURST TERMINATE, a WRITE that interrupts a read behind a DQM mask, the
minimum ACTIVE, PRECHARGE and ACTIVE spacing, eight refreshes postponed and
caught up, eight refreshes ahead and a row then held open for 90 us, bursts of
4 at CAS latency 3, single-location writes, power-down, and a stopped clock
followed by a new power-up in which every earlier word reads as unwritten.

A second build sets ``CKE_LOW_RESETS`` and runs a shorter legal sequence: a
written burst, CKE low for 50 cycles with the clock running, the power-up
sequence again and a read that finds the burst gone.

``tb/sdram/run.sh`` (``make sdram-model``) builds it three times and passes only
if both legal sequences pass and each planted controller fault below stops the
run with the rule named. Each fault changes one step of the legal sequence.
tRC cannot be broken alone with these figures, because tRAS and tRP already
add up to 60 ns, so its fault runs the legal sequence against a model built
with tRC set to 80 ns.

===============  =============================================  ==============
Fault            Change                                         First error
===============  =============================================  ==============
trcd             READ one cycle after ACTIVE                    tRCD
trp              ACTIVE one cycle after PRECHARGE ALL           tRP
tras             PRECHARGE two cycles after ACTIVE              tRAS
trc              ACTIVE, PRECHARGE, ACTIVE 70 ns apart, tRC     tRC
                 of 80 ns
trrd             ACTIVE to two banks one cycle apart            tRRD
twr              PRECHARGE the cycle after the last write beat  tWR
trfc             ACTIVE one cycle after AUTO REFRESH            tRFC
tmrd             ACTIVE one cycle after LOAD MODE REGISTER      tMRD
tras_max         row held open for 100.5 us                     tRAS max
tck              9 ns clock period at CAS latency 2             tCK
hold             address changed 0.5 ns after an edge           hold
setup            address changed 1 ns before an edge            setup
refresh          no refresh for 80 us                           refresh
init_wait        PRECHARGE ALL after 150 us                     init
init_order       ACTIVE before PRECHARGE ALL                    init
init_refresh     one power-up refresh                           init
mode_bad         burst length code 7 (full page)                mode register
cl_bad           CAS latency code 1                             mode register
read_idle        READ to an idle bank                           bank state
act_open         ACTIVE to an open bank                         bank state
refresh_open     AUTO REFRESH with a bank open                  bank state
precharge_auto   PRECHARGE during an auto precharge burst       bank state
suspend          CKE low during a read burst                    power-down
self_refresh     AUTO REFRESH with CKE low                      power-down
contention       WRITE behind a read without the DQM mask       contention
cke_exit         ACTIVE at the CKE exit edge                    power-down
data             the testbench expects one bit flipped          read data
                                                                (testbench)
cke_reinit       ACTIVE 10 cycles after CKE returns, with       init
                 ``CKE_LOW_RESETS``
===============  =============================================  ==============

Board model
~~~~~~~~~~~

``tb/sdram/sdram_board_model.sv`` is the board between the FPGA's SDRAM pins
and the part, with the part (``sdram_model``, instance ``part``) on it. Its
ports carry the pin names of the top level, so ``.*`` connects it, together
with ``fpga_drive`` (the FPGA's DQ output enable), ``capture_clk``
(``clk_sdram``) and ``capture_taps`` (the tap of each lane's delay cells,
lane i at bits 7i+6 to 7i). Every line to the part is delayed by the out
delay, the clock by the out delay and the skew, and DQ on its way back by its
lane's own delay. Each delay is a forked transport delay, so no edge is lost.

=======================  ===========  ==========================  ===================================
Setting                  Default      Plusarg                     Meaning
=======================  ===========  ==========================  ===================================
``out_delay``            3.7 ns       ``+out_delay=``             FPGA clock to pad and trace, every
                                                                  line to the part
``clock_skew``           0            ``+clock_skew=``            added to the clock's way out
``lane_back[i]``         0.45 ns      ``+back_delay=``,           trace back, per byte lane
                                      ``+laneI_back=``
``step_ps``              25           ``+delay_step_ps=``         tap step, the same plusarg as the
                                                                  delay cells' model
``narrow_setup``,        0            ``+narrow_setup=``,         taken from one board's window on
``narrow_hold``                       ``+narrow_hold=``           top of setup and hold
``stuck_dq``,            none         ``+stuck_dq=``,             one DQ line stuck, both ways
``stuck_dq_value``                    ``+stuck_dq_value=``
``short_a``,             none         ``+short_a=``,              two address lines shorted, both
``short_a_with``                      ``+short_a_with=``          carrying the AND of the two
``stuck_ba``,            none         ``+stuck_ba=``,             one bank line stuck
``stuck_ba_value``                    ``+stuck_ba_value=``
=======================  ===========  ==========================  ===================================

The delay cells in the RTL's simulation sample exactly at the clock edge, so
the window is narrowed at its source: the board gives the part the input
register's setup and hold (1.0 ns each (A), FPGA manual, SDRAM timing) plus
any narrowing as its read guards. A capture whose sample point lies within
setup before or hold after a change of the data then reads the guard word,
which is wrong in every byte. ``set_narrowing(setup, hold)`` changes the
narrowing during a run. The hold guard is limited by tOH, so at most 1.5 ns
can be taken from the hold side.

At every rising edge of ``capture_clk`` the board looks up, for each lane, the
state of the pad one cell delay earlier (tap times step). A sample in a guard
counts in ``bad_captures``, a sample in a beat in ``good_captures``, and a
sample within 1.5 ps of a guard's edge also in ``capture_ties``, because such
a case could go either way. The counts are printed at the end of the run.

``capture_window(lane, lag, earliest, latest)`` gives the cell delays D over
which a lane reads its beats whole, earliest < D <= latest, for a forwarded
clock that lags ``clk_sdram`` by ``lag``. Beat 0 is captured at the fourth
edge after the READ leaves its register (40 ns), and at CAS latency 3 it is
valid at the pad from lag + out + skew + 20 + tAC + back until lag + out + skew
+ 30 + tOH + back. With setup S and hold H the lane reads right for::

    40 - (lag + out + skew + 32.5 - H + back) < D <= 40 - (lag + out + skew + 25.4 + S + back)

which on the nominal board (lag 5.208 ns, out 3.7 ns, back 0.45 ns, S and H
1.0 ns) is -0.858 < D <= 4.242 ns, so every tap passes.

``tb/sdram/tb_sdram_board.sv`` checks the board with a directed controller and
a stand-in for the delay cells. It writes the calibration pattern and reads it
at each of the 128 taps on three boards, at 25 and at 20 ps a tap, and checks
that a lane reads right exactly at the taps of its window, that every such
read has 8 good and no bad captures, and that every wrong read has a bad one.
It then plants each board fault and checks the word it reads.

============  ======================================  =====================  =====================
Board         Delays (ns)                             Taps right, 25 ps      Taps right, 20 ps
============  ======================================  =====================  =====================
nominal       out 3.7, back 0.45                      0-127 in every lane    0-127 in every lane
skewed        out 2.5, back 0.6, 3.0, 4.6, 0.85       8-127, 0-115, 0-51,    10-127, 0-127, 0-64,
                                                      0-127                  0-127
narrowed      out 3.7, back 0.56, 0.66, 0.76, 0.6,    18-101, 14-97,         22-126, 17-121,
              narrowing 1.6 setup, 1.4 hold           10-93, 16-99           12-116, 20-124
============  ======================================  =====================  =====================

``tb/sdram/run.sh`` runs it at both steps and with each plant below, which
must fail with the message named.

=================  ===============================================  ===================================
Plant              Bad input                                        Failure
=================  ===============================================  ===================================
no_guard           the part's guards set to 0 after the board       a lane reads right outside its
                   set them                                         window
count_step         the board counts with a step 5 ps off            a wrong read with no bad capture
tie                a window end put on tap 16                       the end is too near a tap
no_stuck           DQ13 not stuck                                   DQ13 reads its own value
no_short           A11 and A12 not shorted                          row 0 keeps its word
no_bank            BA1 not stuck                                    bank 0 keeps its word
violation          a READ to a closed bank                          a rule violation of the part
contention         the FPGA drives DQ during a read                 both ends driving DQ
=================  ===============================================  ===================================

SDRAM calibration and memory test
---------------------------------

``tb/fpga_unit/tb_sdram_engines.sv`` tests the SDRAM side of the calibration,
the memory test and the tap setting against the Interface manual (SDRAM
calibration and memory test) and the FPGA manual (SDRAM read calibration).
``trace_store`` runs with its controller and its 32 ``io_dq_delay`` cells,
whose delay model moves the capture, on the board model with the part. The
unit PLL model clocks it, so the forwarded clock lags by
``SDRAM_CLOCK_LAG_EIGHTHS``. The testbench plays the bridge. It raises the
request and its parameters in the same cycle of a drifting 100 MHz clock,
holds them until it sees done through two flip-flops, and then drops the
request. Whenever no request is up it puts random values on the parameters, so
an engine that takes them at any other time gets a wrong range or wrong taps.
The controller's power-up wait is cut to 2,100 cycles and the part's to 20 us.
No capture or readback runs in this testbench.

The testbench takes the figures of the calibration rule from the Interface
manual (default tap 75, half window 102, minimum width 20, four reads per
tap), not from the RTL's package, and only the clock lag from the package.
For each lane it asks the board for its window, turns it into taps at the run's
tap step (LOW the first tap above the earliest delay, HIGH the last tap at or
below the latest, both clamped to 0 and 127) and applies the rule table of the
Interface manual. A window end within a fifth of a step of a tap fails the case,
because the case could then go either way. Every calibration must write one
burst and read 512, leave the cells at the chosen taps and set READY. After
every calibration that succeeds, a memory test of bursts 0x40 to 0x43 must
find no wrong word and the board no bad capture.

==============  =========================  ===============================  ===============================
Case            Board (ns)                 25 ps a tap                      20 ps a tap
==============  =========================  ===============================  ===============================
at power-up,    out 3.7, back 0.45         ALL_PASS 0-127, tap 75           ALL_PASS 0-127, tap 75
all_pass
from_high       back 1.95                  FROM_HIGH 0-109, tap 7           ALL_PASS, tap 75
from_low        out 2.5, back 0.6          FROM_LOW 8-127, tap 110          FROM_LOW 10-127, tap 112
default_wrong   back 3.9                   tap 75 set by hand reads 304     the same 304 wrong words, then
                                           wrong words in a memory test,    FROM_HIGH 0-39, tap 0
                                           then FROM_HIGH 0-31, tap 0
middle          back 0.56, 0.66, 0.76,     MIDDLE 18-101 (59), 14-97 (55),  MIDDLE 22-126 (74), 17-121 (69),
                0.6, narrowing 1.6 setup,  10-93 (51), 16-99 (57)           12-116 (64), 20-124 (72)
                1.4 hold
lane_skew       back 0.45, 0.45, 2.3,      lanes 0, 1, 3 ALL_PASS, lane 2   lanes 0, 1, 3 ALL_PASS, lane 2
                0.45                       FROM_HIGH 0-95, tap 0            FROM_HIGH 0-119, tap 17
narrow          out 3.5, back 0.1, 0.2,    NARROW 44-55, 40-51, 36-47,      NARROW 55-69, 50-64, 45-59,
                0.3, 0.18, narrowing 3.4   41-52, CAL_FAILED, taps 75       51-65, CAL_FAILED, taps 75
                setup, 1.4 hold
no_pass         back 0.45, 5.0, 0.45,      lane 1 NO_PASS, LOW and HIGH     the same
                0.45                       0, the others ALL_PASS,
                                           CAL_FAILED, taps 75, READY set
==============  =========================  ===============================  ===============================

The memory tests run on the nominal board at bursts 0x105 to 0x10A. Their
expected results come from a reference in the testbench that runs the four
phases of the Interface manual on a part without timing, with the board's
faults applied to the address and data of every word.

===================  ==========  =======  ===========================================
Board                Mode        Errors   First failing word (address, phase, written, read)
===================  ==========  =======  ===========================================
good                 run on      0        TEST_ADDRESS 0, phase 0
DQ13 stuck at 1      stop        1        000828, 1, 00000001, 00002001
DQ13 stuck at 1      run on      248      the same
DQ22 stuck at 0      run on      88       00082E, 1, 00400000, 00000000
A11 and A12 shorted  stop        1        000000, 2, 00000000, 00800000
A11 and A12 shorted  run on      16       the same
BA1 stuck at 0       stop        1        000000, 2, 00000000, 00000400
BA1 stuck at 0       run on      8        the same
===================  ==========  =======  ===========================================

A run-on test must also write and read exactly 8 + 22 + 2 x 6 bursts, except
with BA1 stuck, where the commands that reach the wrong bank break the part's
rules (two violations per test, counted and then cleared). A word placed at
each end just outside the range must survive. A tap setting of 12, 100, 0 and
127 must reach the cells and TAP, set RESULT to MANUAL in every lane and keep
LOW and HIGH. An SDRAM reset in the middle of a memory test (900 cycles in)
and of a calibration (3,000 cycles in), on the narrowed board, must leave done
low, step the reset count once, keep the lane results until the calibration
after the new initialization has ended, and not run the operation again. The
SDRAM side clears the memory test's results when a test starts, so an aborted
test changes them, which the rule that they move only while done is low
allows, and the bridge copies them only at done.

In every SDRAM cycle the testbench checks that:

- the lane results and CAL_FAILED change only when READY has been low for the
  four cycles before;
- the memory test's results change only while done is low;
- done rises only after the request has been up for two cycles, and falls
  only after it is down;
- READY is low while a request is up and done is not;
- TAP equals the cells' taps whenever READY is high, and every bit of a lane
  is at the lane's tap;
- no tap moves within 11 cycles after a READ leaves the pins, from the READ to
  its last beat;
- the reset count moves by one bit, once, in the first cycle after each
  release of the SDRAM reset (the edge after the first one that samples the
  synchronized reset high), and TAP reads 75 in that cycle;
- the lane results read NONE after the oscillator-domain reset.

At the end the part must have seen no rule violation, the board no capture on
a guard edge and no cycle with both ends driving DQ.

An operation that does not end within its limit ends the run, because the
engine then holds the request slot and READY and no later case could run.

``tb/fpga_unit/run.sh engines`` builds it (with four compiler jobs), runs all
cases at 25 ps a tap and the calibration cases at 20 ps, and then runs the
testbench's own bad inputs, each of which must fail with the message named.

=================  ===============================================  ===================================
Plant              Bad input                                        Failure
=================  ===============================================  ===================================
expect_shift       lane 0 expected one tap higher                   the tap differs from the expected
no_guard           the part's guards set to 0                       the middle case passes every tap
expect_first       the expected first failing address one higher    the memory test result differs
drift              lane 2 2.5 ns later after its calibration        captures outside the window
default_right      the default-tap case on the nominal board        no wrong word at the default tap
keep_violations    the BA1 violations left in the count             rule violations at the end
tie                a window end put on tap 16                       the end is too near a tap
step_mismatch      the board's step 5 ps off the cells'             the steps differ
=================  ===============================================  ===================================

``tb/fpga_unit/engine_plants.sh`` (``make engine-plants``, outside CI) builds
the testbench against copies of the RTL, each with one fault, and passes only if
every copy fails with the message of the check it aims at:

=================  ===============================================  ===================================
Plant              Fault                                            Failure
=================  ===============================================  ===================================
ready_high         READY is the controller's ready alone            READY high while an operation runs
early_results      tap setting written as it starts, no settle      lane results changed 2 cycles after
                                                                    READY fell
done_early         the test ends when it starts                     test results changed while done
                                                                    was high
done_unasked       done set at the end of every operation           done rose without a request
done_cleared       done cleared while the request is up             done fell while the request was high
done_kept          done never cleared                               done stayed high after the request
                                                                    fell
taps_shown         TAP of a tap setting one off                     TAP differs from the cells
move_in_flight     taps move after three of the four reads          a tap moved 7 cycles after a READ
lane_split         DQ7 moved by lane 1's control                    DQ7 at another tap than its lane
reads_per_tap      three reads a tap                                384 reads, 512 expected
half_window        a half window of 101 taps                        tap 8 for from_high, 7 expected
cal_failed         CAL_FAILED never set                             CAL_FAILED 0 for narrow
ready_after        READY left low after an asked operation          READY clear after the calibration
manual_result      a tap setting writes NONE                        RESULT not MANUAL
none_after_keep    MANUAL after the oscillator-domain reset         not NONE after that reset
count_every_cycle  the reset count steps in every cycle             stepped 3 cycles after the release
count_stuck        the reset count never steps                      stepped 0 times in a reset case
lows_at_reset      LOW cleared at an SDRAM reset                    lane results changed before the
                                                                    new calibration
done_in_reset      done set by the SDRAM reset                      done rose in a reset case
runs_again         an operation starts without a request            the operation ran again
test_hangs         the memory test never ends                       no end within the limit
range_end          the fills run one burst past TEST_LAST           a word outside the range written
compare            a word counts as failing when it matches         errors differ from the reference
first_word         the first failing word kept inverted             first failing word differs
=================  ===============================================  ===================================

The check for both ends driving DQ is the board's own count, which the board
self-test sees fail. No engine turns the bus from a read to a write closely
enough to plant it here.

Clock lag
~~~~~~~~~

``tb/fpga_unit/tb_pll_lag.sv`` measures, after lock, every edge of
``clk_forward`` against the last ``clk_sdram`` edge of the same sense, and
compares it with ``SDRAM_CLOCK_LAG_EIGHTHS`` / 48 and with 25 / 48 of the
measured ``clk_sdram`` period, within 2 ps. The second figure is the FPGA
manual's lag (SDRAM read calibration), so a wrong constant fails as well as a
model that does not follow it. ``run.sh lag`` runs it on both PLL models
(``tb/top/pll_core.sv`` and ``tb/fpga_unit/pll_core_model.sv``) under Verilator
and Icarus, with the oscillator at 25 and at 24.75 MHz.
``tb/fpga_unit/pll_settings.py`` reads the EHXPLLL that Yosys elaborates from
``rtl/fpga/pll_core.sv`` and checks that CLKOS2 is that many eighths of a VCO
cycle behind CLKOS on the same divider. A copy of the unit model with 33
eighths (the release 2.0 lag) must fail.

Whole-part memory test
~~~~~~~~~~~~~~~~~~~~~~

``make memtest-full`` runs the memory test over bursts 0 to 0x1FFFFF, run on,
in the same testbench, with bit 9 of word 0xF3A5C6 stuck at 1 in the part. Its
burst has more than one address bit set, so phases 1 and 2 never touch it, and
only phase 3 can find it: exactly one error, at 0xF3A5C6, written 0x00F3A5C6
and read 0x00F3A7C6. The run also checks the number of bursts written and
read and that no capture falls outside the window, and writes its figures to
``build/memtest-full/figures.txt``. The run of commit 6cf3550 found the cell
alone, with the words expected, in 68.1 million SDRAM cycles (681 ms) and about
2 hours of wall time, and failed only on the reset count's late step (run
record "Whole-part memory test").

Status
------

The release run of commit adfa0c0 (``make release`` from a clean clone, run
record "Release 1.0 run") passed every check of this manual: the CI set of 34
top-level scenarios with the unit, engine and subsystem testbenches and every
planted fault caught, the full-length runs, line coverage at 96.8 % of 2,524
lines, the four-state run and both gate-level scenarios. The older runs below
are kept for their figures.

The read-out record in the trace was checked on commit 149986a (run record
"Read-out error in the trace"): ``make test``, ``make full-trace`` and ``make
xcheck`` passed, and ``parity_readout`` failed on copies of the design without
the record and with the record out of its phase. Place and route, the
gate-level run and line coverage were not run on it.

The status below is that of the runs listed. The design was changing while
they were made, so a rerun of ``tb/top/run.sh`` is the current verdict.

The model tests (132 tests) all pass on commit 2512dfe, in about 4 s. The
planted faults of ``model/tests/planted.py`` (30, one for each test class) are
all caught on the same commit.

``tb/top/run.sh`` was run on the CI set on commit e401eab, the first with the
trace capture and readback RTL and the SDRAM model on the pins (run record
"Trace capture at the top level"). The build took about 2 min and the run
6 min 39 s of wall time in four lanes. Only ``selftest`` and ``reset_sdram``
passed. Every other scenario failed on tRFC violations that the SDRAM model
reports, because the controller waits exactly 6 cycles after AUTO REFRESH and
the 35 ppm fast clock makes that 59.998 ns. ``trace_first_ready`` also fails
on its own check. The same set was run with the controller's tRFC set to 7
cycles in a scratch copy (``RTL_OVERRIDE``), and the second column gives that
run. The CI set was run again on commit 5e407f5, after the next readback
changes were merged, in 6 min 24 s, with the same outcome: the same two
scenarios passed, every violation was tRFC and all 13 comparisons matched.

==================  ========  ========  ==============================================
Scenario            e401eab   tRFC 7    Figures from the tRFC 7 run
==================  ========  ========  ==============================================
selftest            passing   passing   60 frames of every type echoed unchanged
jobs                failing   passing   11 results (8 OK, 1 CYCLE_LIMIT, 1
                                        ILLEGAL_WORD, 1 INV_ZERO) with the model's
                                        status, cycle count and limbs
malformed           failing   passing   9 results (5 OK, 3 LIMB_RANGE, 1
                                        ZERO_ELEMENT), 7 ERROR frames (one with
                                        reason 3), FRAME_ERRORS up by 7
load_busy           failing   passing   7 refused writes, 2 OK results
no_image            failing   passing   6 results (4 NO_IMAGE, 1 LIMB_RANGE, 1 OK)
cycle_limit         failing   passing   1 result, CYCLE_LIMIT after 3,003 cycles
reset_core          failing   passing   12 results (2 OK, 5 NO_IMAGE, 5 CORE_RESET)
reset_sdram         passing   passing   5 results (4 OK, 1 INV_ZERO), 40 reads
                                        answered
reset_bridge        failing   passing   5 results, LINK_RESTART reason 3
clock_stop          failing   passing   10 results (9 OK, 1 INV_ZERO), 5
                                        LINK_RESTART frames, 1 replay
restart_race        failing   passing   4 OK results, JOBS_ACCEPTED 4
bridge_then_core    failing   passing   5 results (4 CORE_RESET, 1 OK after the
                                        reload)
trace_capture       failing   passing   two captures of 1,650 records, each equal
                                        to the issue log
trace_live          failing   passing   1,392 records read while capture ran, then
                                        3,393 with none dropped
trace_overflow      failing   passing   16,748 records and one gap of 3,322, equal
                                        to TRACE_DROPPED
trace_wrap          failing   passing   678 records in the wrapped 512-word ring, 455
                                        in the full 256-word ring
trace_read_reset    failing   passing   ERROR reason 4, 6 OK results, then 1,268
                                        records after a leading gap of 14
trace_reset_sdram   failing   passing   1,268 records after a leading gap of 7
trace_cut           failing   passing   CUT, 780 records of the cut capture (15 lost
                                        in the buffer), then a new capture of 21
trace_bridge_reset  failing   passing   LINK_RESTART reason 3, 3,393 records
trace_clock_stop    failing   passing   LINK_RESTART reason 2, 3,393 records
trace_first_ready   failing   failing   TRACE_READ refused in the first cycle of
                                        READY, accepted one cycle later
==================  ========  ========  ==============================================

The CI set of 29 scenarios, ``meet_registers`` and ``meet_link`` among them,
passed on commit a920d5e in 7 min 32 s of wall time with the build, held to
three cores. ``link_status_cut`` failed there, because a read then cleared
LINK_STATUS (run record "Requests that meet"). LINK_STATUS has since become
write-one-to-clear, and the scenario is in the CI set.

``make full-trace`` runs the scenario ``full_trace`` outside CI with the -Os
build: the 33 full-program jobs of ``tests/cases/full_random.json`` and
``full_special.json`` with up to five in flight and capture on all the way
(SIZE 20), then one TRACE_READ of the whole capture, decoded and compared with
the issue log. On commit c16b31d it gave 475.7 jobs per second of simulated
time, every result and cycle count equal to the model's, 28.68 MB/s of trace
from the RTL with none dropped, write data on 7.17 % of the SDRAM cycles, and
945,681 decoded records equal to the issue log, in 15 min of wall time (run
record "Full-length trace run"). It fails on the tRFC violations of the SDRAM
model alone.

The two full-program jobs of ``ci_full`` (a random element and an r-th power)
were run once in the jobs scenario with the -Os build. Both results, both
status words (one with the pass flag) and both cycle counts (315,015) equal the
model's. The image load took 2.6 ms and the run 9.1 ms of simulated time, 84 s
of wall time after a build of 7.5 min.

Earlier runs on earlier versions of the design failed, and the failures were
in the design: LINK_RESTART carried reason 0 instead of 1 or 2, and in one
version the result path sent the same four stale results again and again
(tags that were never sent, then repeats without the replay flag).

The checks were seen to fail on planted faults, each fault built from a copy
of one design file given through ``RTL_OVERRIDE``, or set by a testbench flag.
Every row except the intake range check was run with the present host model,
which sends LINK_ACK:

=====================================================  ================  ==========
Fault                                                  Scenario          Outcome
=====================================================  ================  ==========
parser accepts every frame type                        malformed         fails, 2
                                                                         errors
frame builder never sets the replay flag               clock_stop        fails, 1
                                                                         error
parser leaves resynchronization after the idle run     restart_race      fails, 3
alone and ignores LINK_ACK                                               errors
frame builder sends the reason alone as restart word   restart_race      fails at
                                                                         the error
                                                                         limit
parser writes the last committed tag at the job        clock_stop        fails, 3
header                                                                   errors
record of unanswered tags reset by the bridge reset    bridge_then_core  fails, 7
(top level)                                                              errors
intake range check never fires                         malformed         fails, 3
                                                                         errors
host header CRC off by one bit (``PLANT=1``)           selftest          fails
one expected result bit flipped (``PLANT=2``)          jobs              fails
record of register requests never marks them lost      register_reset,   fails at
(top level, ``core_closed`` tied low)                  reset_core        the error
                                                                         limit
reset sequencer without the quiesce time-out           reset_undrained   fails, 2
                                                                         errors
CONTROL LOAD refused in load mode                      load_restart      fails, 1
(``fexp_regs``)                                                          error
``usb_rd_n`` lowered a cycle late (``bridge_pins``)    first_bridge      fails, 2
                                                                         errors
read side of a crossing buffer opens before the        first_core        fails, 5
acknowledge has dropped (``frame_fifo``)                                 errors
register master starts one bus edge late               first_core,       fails, 1
(``reg_master``)                                       first_bridge      error each
SDRAM controller drives CKE high in its reset          reset_sdram       fails, 1
                                                                         error
encoder starts every delta at 2 instead of 1           trace_capture     fails, 4
                                                                         errors
encoder counts two records per drop in the gap         trace_overflow    fails, 1
                                                                         error
trace store names the next chunk in TRACE_DATA         trace_capture     fails, 12
                                                                         errors
trace store starts a read turn after a read while a    trace_share       fails, 7
frame waits                                                              errors
trace store ends a write turn after two bursts         trace_share       fails, 1
                                                                         error
STOP and SIZE passed on at every write, as before      trace_control\_   fails, 4
they were held (prototype registers and trace store)   live              errors
the same                                               trace_control\_   fails, 1
                                                       start             error
held STOP and SIZE taken from the value written        trace_control\_   fails, 1
before the starting write (``proto_regs``)             live              error
the same                                               trace_control\_   fails, 3
                                                       start             errors
ring writer keeps the STOP and SIZE of a capture       trace_control\_   fails, 2
still flagged as running (``trace_store``)             live              errors
the same                                               trace_control\_   fails, 4
                                                       start             errors
LANE_CAL's TAP reset to 0 (``memory_regs``)            memory_power_up   fails, 4
                                                                         errors
calibration pattern beat 2 of 0x54                     memory_power_up   fails, 2
(``sdram_calibration``)                                                  errors
FROM_HIGH clamped at tap 1 (``sdram_calibration``)     memory_window,    fails, 4
                                                       memory_power_up   and 2
                                                                         errors
no return to the default tap when a lane fails         memory_no_pass    fails, 2
(``sdram_calibration``)                                                  errors
phase 2 without address bit 20                         memory_test       fails, 7
(``sdram_memory_test``)                                                  errors
TAP_SET, TEST_FIRST and TEST_LAST written while BUSY   memory_test       fails, 3
(``memory_regs``)                                                        errors
TEST_LAST below TEST_FIRST not refused                 memory_test       fails, 6
(``memory_regs``)                                                        errors
start not refused while capture is enabled             memory_meet       fails, 8
(``memory_regs``)                                                        errors
start not refused while a TRACE_READ has chunks left   memory_meet       fails, 1
(``memory_regs``)                                                        error
start not refused while BUSY (``memory_regs``)         memory_meet       fails, 1
                                                                         error
TRACE_READ refused on READY alone, not on BUSY         memory_trace\_    fails, 10
(``trace_reader``)                                     read              errors
start not refused while READY is clear                 memory_first,     fails, 1
(``memory_regs``)                                      memory_meet       error each
ring not cleared after an operation (``trace_store``)  memory_trace\_    fails, 3
                                                       mode              errors
request kept through an SDRAM reset (``memory_regs``,  memory_abort      fails at
review finding 18)                                                       the error
                                                                         limit
test results copied at an abort (``memory_regs``)      memory_abort      fails, 4
                                                                         errors
LANE_CAL copied while READY is clear                   memory_abort      fails, 4
(``memory_regs``)                                                        errors
ABORTED never set (``memory_regs``)                    memory_abort      fails, 5
                                                                         errors
the operation registers on the bridge reset, not the   memory_link,      fails, 18
kept one (``proto_regs``)                              memory_first      and 1
                                                                         errors
TRACE_MODE from TRACE_CONTROL as written               memory_trace\_    fails, 5
(``proto_regs``)                                       mode              errors
CAPTURING kept at FULL (``trace_store``)               memory_trace\_    fails, 3
                                                       mode              errors
=====================================================  ================  ==========

The last six rows were run with the testbench of commit 825d218 on copies of
its design. The first fault is the design before STOP and SIZE were held. It
fails ``trace_control_live`` on the held-bit assertion and on WRAPPED, and
``trace_control_start`` only on the held-bit assertion, because there the
starting write's values reached the ring writer long before the mark. The
second fault takes every capture's values one write late, and the third leaves
a capture in wrap mode with the values of the one before it, which the
assertion on every start mark reports. The CI set of 36 scenarios passed on
commit 825d218 in 11 min 57 s of wall time with the build, held to three
cores, and every start mark that the set reaches took the held value (run
record "STOP and SIZE held across the crossing").

The six rows before these were run on the design of commit c28c235, the first
three of them with its testbench and the last three with the testbench of
commit 0f87098. The crossing buffer fault passes ``first_bridge``, which checks
only the write side of the answer buffer.

The last four rows before the two ``trace_share`` rows were run on commit
e401eab with the controller's tRFC set to 7 cycles as well, so that the fault
alone shows. The ``trace_share`` rows were run on the design of commit
d3d045f. With the first fault every chunk is read in one run of 32 READ
commands, and with the second the reads take 168 bursts and 1,530 cycles
against 84 bursts and 901 cycles of capture.

The last 20 rows were run on copies of the merged design of commit 0b128b4,
each with one file changed. The BUSY and ABORTED rows were run with the
testbench of commit babbf04 and the others with that of commit 38350c1, whose
``memory_no_pass`` already had lane 0 late as in babbf04. A copy without the BUSY refusal passed ``memory_meet`` until the
scenario sent a second start right behind an accepted one: while an operation
runs READY is clear, which refuses a start as well, so BUSY alone refuses one
only in the 6 bridge cycles before READY's fall has crossed back. The copy
whose ring is not cleared passes ``memory_test``, which leaves nothing in the
ring to clear. The checks of the memory scenarios that no design fault can
isolate, mostly those that make sure a case was met at all, were seen to fail
on testbench flags (``PLANT``), with the testbench of commit babbf04:

=====  ========================================  =================  ==========
Flag   Fault                                     Scenario           Outcome
=====  ========================================  =================  ==========
40     the passing taps worked out 0.1 ns late   memory_power_up    fails, 1
                                                                    error
41     ALL_PASS expected as FROM_LOW             memory_power_up    fails, 7
                                                                    errors
42     CAL_FAILED expected the other way         memory_power_up    fails, 2
                                                                    errors
43     one more READ expected after an           memory_power_up    fails, 2
       initialization                                               errors
44     one more failing word in the model of     memory_test        fails, 10
       the test                                                     errors
45     phase 3 words expected at the part after  memory_test        fails, 2
       the test                                                     errors
46     phase 3 words expected in the trace read  memory_test        fails, 2
       after the test                                               errors
47     lanes 0 and 1 expected to differ at the   memory_window      fails, 1
       default tap                                                  error
48     RESET_REQUEST in place of the forced      memory_abort       fails, 1
       SDRAM reset                                                  error
49     one round for an aimed meeting            memory_trace_read  fails, 2
                                                                    errors
50     the start sent after the trace read has   memory_meet        fails, 6
       ended                                                        errors
51     the second of two back-to-back writes     memory_meet        fails, 1
       not a start                                                  error
52     CORE_RESETS expected two higher           memory_meet        fails, 1
                                                                    error
53     the pattern expected inverted in the      memory_meet        fails, 8
       trace read                                                   errors
54     the bridge clock stopped after the        memory_link        fails, 1
       test's last read                                             error
55     a register changed in the snapshot        memory_first       fails, 1
       before a core reset                                          error
56     10 ns to wait for an operation            memory_window      fails at
                                                                    the error
                                                                    limit
57     READY expected during the initialization  memory_meet        fails, 1
                                                                    error
58     LOW expected 1 after NO_PASS              memory_no_pass     fails, 1
                                                                    error
59     WRAPPED expected after a capture          memory_power_up    fails, 2
                                                                    errors
60     WRAPPED expected after the capture        memory_trace_mode  fails, 1
       through an SDRAM reset                                       error
61     one round for the start at READY's first  memory_first       fails, 1
       cycle                                                        error
62     the power-on registers read after READY   memory_power_up    fails, 6
                                                                    errors
63     the board's delays left at the middle of  memory_window      fails, 3
       the budget                                                   errors
64     no fault planted for the busy test        memory_test        fails, 5
                                                                    errors
65     a failing word expected after the tap     memory_test        fails, 1
       setting                                                      error
66     another LAST expected after an operation  memory_no_pass     fails, 1
                                                                    error
67     a one-burst test for the capture enabled  memory_meet        fails, 1
       while busy                                                   error
=====  ========================================  =================  ==========

The malformed scenario also caught a fault in the testbench itself. The host
first inserted its idle run as soon as an ERROR arrived, which could be inside
a frame it was still sending, and the rest of that frame then caused further
framing errors. The idle run now waits for the end of the frame.

Planted design faults
---------------------

``make mutants`` runs the rows named by ``CI_MUTANTS`` in the Makefile in CI:
every row of the SDRAM calibration, memory test, operation control, tap
control and memory registers, the constraint row m53, the SDRAM clock lag row
m66, the controller's spacing row m54 and one row each of the add lane, the
trace encoder and the operand steering. ``make mutants-all`` runs every row of
``tests/mutants.tsv`` and is part of ``make release``. The whole table was
moved out of CI because its rows take 40 to 420 s each to build and check, 15
minutes with four workers, against CI's aim of 20 minutes. Each row
names a file, a line, one operator from the script's fixed list and the check
that must catch the fault. The script copies the checkout under
``build/mutants/<id>``, changes that line in the copy, builds the copy and then
runs the check there, four rows at a time (``MUTANT_JOBS``). The build depends
on the file that the row changes:

==================  ==========================================================
File                Build of the copy
==================  ==========================================================
``rtl/``            ``tools/lint.sh``: Verilator ``-Wall`` on both builds, the
                    trace store and the out-of-context harnesses, and the
                    Yosys read of each top
``fpga/*.lpf``      the image with the stand-in subsystem
                    (``tb/fpga_unit/synth.sh netlist``), packed and placed by
                    nextpnr with both constraint files and its configuration
                    written, not routed
``*.py``            ``python3 -m py_compile``
==================  ==========================================================

Constraints are built on the stand-in image because nextpnr checks the bank
voltages only when it writes the configuration, and the whole image would
take many minutes to place. A row in any other file has no build and fails
the run.

A copy whose build fails does not build, and its check is not run. A lint
failure counts as one, because CI stops at the lint and such a copy could
never land. A check that fails with a line in its log reporting that its own
build failed (``build failed``, ``BUILD FAILED``, ``FAIL (build)``,
``cannot build``, or a failed ``lint`` or ``read_slang`` step of the subsystem
test) never ran the fault either, so it counts as not building too. A failure
line that points at the check's log under ``build/`` (``FAIL (see
build/fpga/unit/engines_25ps.log)``, as the engines and lag checks print it)
comes from a check that ran, and is not taken for one. Every row gets one
verdict, and the run passes only if every row is killed:

=============  ==============================================================
Verdict        Meaning
=============  ==============================================================
``killed``     the copy builds and its check fails
``SURVIVED``   the copy builds and its check passes
``UNBUILT``    the build of the copy, or the check's own build, fails
``TIMEOUT``    the build ran past 600 s or the check past 1,500 s
``unapplied``  the line is not in the file, or the operator leaves it as it
               is
``ERROR``      the file has no build, the check could not run (a missing
               tool, command or input in its log), or the runner failed
=============  ==============================================================

Once a row has its verdict, only the logs of its copy are kept
(``MUTANT_KEEP=1`` keeps the whole copy), because a copy with its simulator
builds takes 150 to 250 MB and a whole table would fill the disk. Each verdict
line ends with the row's wall and CPU seconds, build and check together. The
CPU figure is that of the shell and of every process it waited for. The run
ends with its own wall time and the sums over the rows.

A row that does not build leaves the table. ``tools/mutants.py leave TABLE ID
REASON`` moves it into ``tests/mutants_left.tsv`` with its reason, and another
row is drawn in its place with the file and the check of the row that left.
``tools/mutants.py draw`` adds rows: it shuffles every applicable line and
operator of the files given with a fixed seed and takes the first ones that
neither table holds, so a row that left is never drawn again. New rows are
numbered after the highest number in either table. With ``--lines REGEX`` it
keeps only lines whose code matches the pattern, so that a draw in a large
unit stays inside one part of its logic. Rows are only added. A row whose
fault is equivalent stays in the table with status ``equivalent``, is not
run, and another row is drawn in its place.

``make mutant-cases`` runs the script on ``tests/cases/mutants_unbuilt.tsv`` in
CI and fails unless each of its rows gets the verdict below. The script as it
was before builds were told apart reported the first six as killed, and the
target failed on it. The script of 17780d8 reported x08 as ``UNBUILT``.

=====  ===============================================  ==========================
Row    Fault                                            Verdict
=====  ===============================================  ==========================
x01    checker parity input two bits wide               ``UNBUILT``, Verilator
                                                        lint (``WIDTHEXPAND``)
x02    checker's asynchronous reset inverted            ``UNBUILT``, Yosys read
                                                        (polarity against the
                                                        edge)
x03    header CRC term with OR, checked from a folder   ``UNBUILT``, the check's
       that does not exist                              own build
x04    the same fault with its own check                ``killed``
x05    ``usb_data[31]`` moved onto the site of          ``UNBUILT``, nextpnr
       ``usb_data[22]``                                 cannot bind the pin
x06    ``sdram_dq[11]`` at 2.5 V in a 3.3 V bank        ``UNBUILT``, nextpnr
                                                        refuses the bank voltage
x07    the fault of x04 with a check command that       ``ERROR``, the check could
       does not exist                                   not run
x08    the memory test keeps the failing words after    ``killed``, by the engines
       the first instead of the first                   check, whose failure line
                                                        names its log under
                                                        ``build/``
=====  ===============================================  ==========================

Rows and outcomes
~~~~~~~~~~~~~~~~~

The parity rows were drawn in four groups, each with the check that CI already
runs on that logic:

=======  =====================  ================================  ===============================
Draw     Files                  Lines                             Check
=======  =====================  ================================  ===============================
1        ``parity_check``       every line                        ``tb/unit/parity/run.sh``
2        ``parity_gen``         every line                        ``tb/unit/parity/run.sh``
3        ``fexp_store``,        ``parity``, ``word_error``,       ``tb/engine/run.sh`` with the
         ``fexp_operand``,      ``group_error``,                  FPGA wrappers and two seeds
         ``inverter``,          ``operand_fail``,
         ``fexp_sequencer``     ``check_next``, ``check_q[``
4        ``fexp_regs``,         ``parity``, ``inject``,           ``tb/subsys/run.sh``, ASIC
         ``fexp_intake``,       ``scan_check``, ``check_q``,      divider only, simulation only
         ``fexp_readout``       ``commit``, ``group_error``
=======  =====================  ================================  ===============================

The engine testbench injects nothing and fails on every parity event, so it
catches a generator or checker that flags good data, but not a check that is
dropped. The engine testbench does not reach injection in the engine, so m29
and m35 were moved to the top-level scenario ``parity_commit`` after they
survived the engine testbench. m44, drawn for m29, took that check from the
start, survived it and every other parity scenario, and was moved to
``parity_positions`` once that scenario had a key that reaches it (see below).

=====  =========================================  ===========  =====================================
Row    Fault                                      Status       Outcome
=====  =========================================  ===========  =====================================
m27    checker data input one bit narrow          left         lint (``WIDTHTRUNC``)
m28    generator loop never runs                  left         lint (``UNUSEDSIGNAL``)
m29    word check result one bit wide             left         lint (``WIDTHEXPAND``)
m30    write-position parity one bit wider        equivalent   the extra bit is never driven or
                                                               read, because ``to_store_parity``
                                                               takes 12 bits
m31    operand parity arrays one element longer   equivalent   element 2 is never written or read
m32    read-out error vector without bit 0        left         lint (``UNDRIVEN``)
m33    read-out events subtracted from the        caught       ``tb_subsys`` fails 7 checks on
       count                                                   PARITY_ERRORS
m34    operand B check of group 0 enabled for     caught       every one of the 28 engine cases
       every operand not forwarded, ROM and                    fails on operand events that no
       unused ports included                                   injection caused
m35    damaged word's group taken from the bit    caught       ``parity_commit``: the word damaged
       71 error instead of the bit 70 error                    in bit 71 alone is captured with
                                                               group 0 instead of 1
m44    capture address of operand B of the        caught       ``parity_positions``: PARITY_CAPTURE
       first operation taken from the second                   reads 0x80800002, the B address of
       operation's B address                                   the second operation, for 0x808000F5
m58    commit check's finish step inverted        caught       ``tb_subsys`` fails 104,220 checks
                                                               from the first register read
=====  =========================================  ===========  =====================================

Every fault that the operator list can put into ``parity_check`` and
``parity_gen`` fails the lint. The six that were drawn left the table, and
the other 17 were built once on a scratch table with the same result. The
parity leaves therefore have no planted row, and their unit test runs in
``make unit``.

m44 passed every parity scenario at first, because no keyed job damaged a
word first read as operand B of the first operation alone. The other keys are
first read as A operands or as B of the second operation, so the capture never
showed a B address of the first operation. ``parity_positions`` now has a
fourth key for such a word. The generator takes the first word of fp12mul that
is read there alone, in a slot where the second operation reads B at another
address, so the two B addresses differ in the capture. It is the write of pc
14, operation 1, read at address 245 by pc 25 beside address 2. The key's
limbs come from a generator of their own, so every other case file is
unchanged. The scenario passes on the design as it is and fails on m44.

The calibration and memory test rows were drawn with ``tools/mutants.py draw
tests/mutants.tsv COUNT 1 CHECK FILE``, one draw for each file and check, and
the lag row with ``--lines SDRAM_CLOCK_LAG_EIGHTHS``. Each row has the
cheapest check of the FPGA unit set that runs its logic:

==========================  ==========  =========================================
File                        Rows        Check (``sh tb/fpga_unit/run.sh``)
==========================  ==========  =========================================
``sdram_calibration``       2           ``calibration``
``sdram_memory_test``       2           ``engines``
``sdram_operations``        3           ``operations``
``dq_tap_control``          1           ``calibration``
``memory_regs``             1           ``memory``
``sdram_pkg``, the lag      1           ``lag``
==========================  ==========  =========================================

A row that did not build or was equivalent was replaced by the same draw,
repeated until the row built. Most replacements were needed for
``constant-plus-one`` on a declaration, which the lint refuses.

=====  =========================================  ===========  =====================================
Row    Fault                                      Status       Outcome
=====  =========================================  ===========  =====================================
m59    RESULT_FROM_HIGH declared [2:1]            left         lint (``WIDTHTRUNC``)
m60    ``scored_tap`` one bit wider               left         lint (``WIDTHEXPAND``)
m61    first failing word taken from every        caught       ``engines``: ``dq13_stuck_1 stop``
       failure after the first                                 reports address 0 phase 0, expected
                                                               000828 phase 1
m62    walking one shifted by ``walk[5:0]``       equivalent   the walking one is taken only where
                                                               ``walk[5]`` is 0
m63    asynchronous reset of the operation        left         Yosys read
       control inverted
m64    tap control's step loop starts at lane 1   caught       ``calibration``: cell not at the
                                                               default tap after reset
m65    ``lane_taps`` input one bit wider          left         lint (``WIDTHTRUNC``)
m66    ``SDRAM_CLOCK_LAG_EIGHTHS`` 26             caught       ``lag``: 5.417 ns measured, 5.208 ns
                                                               in the FPGA manual
m67    calibration ``tap`` one bit wider          left         lint (``WIDTHEXPAND``)
m68    RESULT_FROM_HIGH declared [3:0]            left         lint (``WIDTHEXPAND``)
m69    memory test cursor's burst one bit wider   left         lint (``WIDTHEXPAND``)
m70    ``reset_count_gray`` output one bit wider  left         lint (``WIDTHEXPAND``)
m71    TAP_SET read on the LANE_CAL0 select       caught       ``memory``: register 2 reads 0 after
                                                               reset, expected 0x4B4B4B4B
m72    calibration state enum in two bits         left         lint (the enum wraps)
m73    lane loaded for the window rule by         equivalent   see below
       ``choose_lane[2:0]``
m74    the phase 1 step taken for every write     caught       ``engines``: the memory test of the
                                                               ``all_pass`` readback never ends
m75    operation start condition inverted         left         its line left the design (below);
                                                               caught before that: ``operations``:
                                                               the capture before the test reads
                                                               POINTER 0 and not capturing, and a
                                                               test of 256 bursts writes none
m76    LOW of each lane placed at 8 bits a lane   caught       ``calibration``: ``19 taps`` lane 1
                                                               LOW 60, expected 30
m77    ``lane_results`` output one bit wider      left         lint (``WIDTHEXPAND``)
m78    FROM_HIGH clamp compare inverted           caught       ``calibration``: upper edge only near
                                                               0 gives tap 86, expected 0
m79    ``operation_done`` cleared while the       caught       ``operations``: a memory test of 64
       request is high                                         bursts makes 512 writes and 519
                                                               reads at the part
m80    the pause's start condition inverted       caught       ``operations``: the capture before
                                                               the test reads POINTER 0 and not
                                                               capturing
=====  =========================================  ===========  =====================================

m75's line, the operation's start on the unregistered quiet flag, left the
design when the start moved to a pause state that waits for the registered
flag, and the row left the table (``tests/mutants_left.tsv``). m79 and m80 were
drawn for it with ``--lines 'quiet_seen|pause|request_seen'`` on
``sdram_operations`` and both are in CI.

m73 is equivalent. ``choose_lane`` counts 0 to 4 in the choose state, and it
reaches 4 only in the last step, in which the state moves on. The lane loaded
in that step is never stored, because a store takes the lane loaded in the
step before, and the next calibration loads lane 0 before its first store. For
0 to 3 the two selects are equal.

m66 passed the lag check at first, because every PLL model and the PLL
settings take their lag from the constant, so a wrong constant kept them in
step. The check now also holds the measured lag against the FPGA manual's 25
eighths. m74 hangs the memory test, and each engines run then waited for the
testbench's 20 ms time-out (5 minutes of wall time), so its check took 1,498 s
against the runner's limit of 1,500 s. The testbench now ends the run when an
operation does not end, and the check takes about a minute.

The rows outside parity are listed with their outcomes in the run record
(``runs/planted-builds.md``). m48, which refreshes a bank's row register on
every command but ACTIVATE, is equivalent. The controller loads a request
only into an empty slot, and a slot empties only with its READ or WRITE, so
the register holds the open row at every load. m54 lengthens the write to
precharge spacing by two cycles. Capture and readback together still reach
the derived 300 MB/s of the store test (about 300 against 308 MB/s), so the
store test also requires the shortest time from a bank's last write beat to
its PRECHARGE to be the 2 cycles of the FPGA manual's spacing table (WRITE to
PRECHARGE 9), which its readback turns in one bank reach. It passes on the
design as it is and fails on m54 with 4 cycles.

Cost
~~~~

The whole table was run once with one worker (``MUTANT_JOBS=1``), on a
machine shared with other runs. Every row of the 32 that are not equivalent
was caught. m53 came out ``UNBUILT`` in
that run, because the stand-in image's synthesis did not read
``memory_regs``, and was caught once that was fixed. The wall times for four
workers are computed from the rows' own times, in the order in which the pool
takes them, and assume that the rows do not slow each other down:

==============================  ==========  ==========  =====================
Set                             Wall, one   CPU         Wall, four workers
                                worker                  (computed)
==============================  ==========  ==========  =====================
``make mutants``, 32 rows       4,154 s     5,390 s     1,135 s
the 8 rows of this release and  669 s       814 s       196 s
m53
the 23 other rows               3,485 s     4,576 s     1,133 s
``make mutant-cases``, 8 rows   324 s       423 s       124 s
==============================  ==========  ==========  =====================

The most expensive rows are m46 (316 s, 732 s of CPU in the subsystem
testbench), m57 and m23 (477 and 418 s, in which a trace store that stops
taking frames or reads runs into the store testbench's 40 ms time-out on each
board), m44, m58, m33 and m35 (131 to 208 s each, with a top-level or
subsystem build) and m01 (163 s).

Known gaps
----------

* The readback share is measured at the top level in one layout only, with
  the reads in another row of the bank that capture writes, and over six
  chunks. Between chunks the top level cannot tell whether a read waits, so
  a long run of writes there is not checked.
* The simulated synchronizers never give a mixed sample, so the trace store's
  agreement of two samples of STOP and SIZE is argued in the FPGA manual
  (Clock domain crossings) and not exercised.
* The SDRAM model's setup and hold checks run in a zero-delay simulation behind
  a board of fixed delays, so they check the forwarded clock's phase and not
  the budget itself.
* The host never reuses a tag. Reuse is allowed only after 32,768 jobs, which
  is far beyond a simulation of this speed, so the tag-reuse case of review
  finding 6 is not tested.
* The first transfer after a reset is checked at the bridge pins and at the
  subsystem's job and register ports, but not at the result port, where no
  result can exist so soon, nor at the subsystem ports after the oscillator
  reset, because the link needs 100 us to come up. For the SDRAM reset,
  ``trace_first_ready`` lands a TRACE_READ in the first bridge cycle in which
  READY is seen. The figures hold for
  synchronizers that resolve at the first edge, and a late resolution in
  hardware is not simulated. The register port after a bridge reset is
  checked at the one phase of the two clocks that the run reaches.
* ``reset_undrained`` cuts the answer to the reset request itself. No scenario
  cuts a RESULT with the quiesce time-out, because the bridge reads no
  RESET_REQUEST while it sends a frame, so the request has to arrive before
  the frame starts, which the host cannot arrange. ``release_cut`` and
  ``release_unseen`` therefore force the reset request at the sequencer's input
  (``reset_valid`` and ``reset_domains``) from the testbench, in place of a
  RESET_REQUEST write.
* The restart race is reproduced by holding back the host's reading of words
  that the chip has already taken, which stands for the latency of the host's
  own receive path. No scenario has two bridge resets close enough to share
  one LINK_RESTART.
* The host never sends RESET_REQUEST again after a restart, because a second
  bridge reset would restart the link once more, as the Interface manual
  states beside UPROG_DATA2.
* A closing of the readback request buffer seen in the cycle in which the
  builder starts the last TRACE_DATA frame of a read cuts the read, so the
  host receives every chunk and then ERROR reason 4, as the Interface manual
  states. One cycle later a closing of either buffer completes the read
  without an ERROR. Only ``tb_trace_reader`` places a closing in these two
  cycles. It is also the only testbench in which a TRACE_READ follows a
  complete read in the earliest cycle allowed, with its count word in the
  cycle after the last start. No top-level scenario reaches either case.
* A TRACE_READ whose count word is taken in the cycle in which the readback
  buffers close is accepted and then cut with ERROR reason 4, because
  ``available`` takes the buffers' state a cycle late. Only
  ``tb_trace_reader`` lands a count word in that cycle, and only there does
  READY return in the cycle in which the buffers reopen or one cycle later.
  In the top level READY returns long after the buffers reopen. The stand-in
  for the parser in that testbench is checked never to pass a read whose
  count word came while the reader was busy, which the reader relies on.
  That check covers the stand-in, not ``frame_parser``, whose refusal of a
  TRACE_READ while a read is outstanding is checked in ``tb_frame_parser``.
* Verilator is two-state, so the testbench cannot see a floating or contended
  data bus. Bus turnaround is checked through ``usb_oe_n`` and ``usb_wr_n``
  only.
* The top-level memory scenarios run at the delay model's step of 25 ps only,
  and their boards give ALL_PASS, FROM_LOW, FROM_HIGH and NO_PASS but never
  MIDDLE or NARROW (see Memory scenarios). A calibration is checked to within
  one tap of the edges worked out from the board.
* A TRACE_READ and a start decided in the same bridge cycle or in consecutive
  ones cannot be sent from the pins, so those rows of the Interface manual's
  table are met at 2 to 5 cycles only. A start between an SDRAM reset and
  READY's fall at the bridge is made by forcing the reset at its synchronizer,
  not by RESET_REQUEST.
* TEST_EXPECTED and TEST_READ after a test with no failing word are not
  checked, because the Interface manual gives no value for them. The
  whole-part memory test does not run at the top level.
* The command line and the microprogram generator have no model tests here.
  Full-program jobs are not in the CI set and were run once.
* The board model gives one window per lane, so no case of the engines
  testbench has two passing runs. The rule that takes the lowest of two runs
  of one length is exercised only by ``tb_sdram_calibration``, against a
  stand-in for the request slot.
* The engines testbench runs no capture, so the ring cleared at the end of an
  operation, and an operation that waits for a frame or a chunk, are not
  checked there. TEST_ERRORS saturating at 0xFFFFFFFF is not reached. A
  memory test with TEST_LAST below TEST_FIRST is refused by the bridge and
  never reaches the SDRAM side, so the unit tests do not send one.
* The guard word of the part is one choice of a wrong word. Real data caught
  in its setup and hold can also come out right, so the simulated window is
  the worst case of the register's figures.
* The expected results come from the same model that the unit tests check, so
  a fault shared by the model and the design in an untested corner would pass.

Four-state run
--------------

``make xcheck`` (``tb/xcheck/run.sh``) simulates ``nandina_fexp_top`` in
Icarus Verilog 13, where every flip-flop without a reset or an initial value
starts unknown. The testbench ``tb/xcheck/tb_xcheck.sv`` plays the host at the
bridge pins and the SDRAM behind a board with the nominal delays of the SDRAM
budget (3.7 ns to the part, 0.45 ns back). The top is built with
``SDRAM_INIT_CYCLES`` = 1,000, so the SDRAM controller waits 10 us after its
reset instead of 201 us. Every other parameter keeps its default, and the
bridge reset is still released 100 us after the bridge clock starts. The part
model ``tb/xcheck/sdram_array.sv`` decodes commands, takes and returns bursts
of eight with the CAS latency of the mode register and holds row 0 of each
bank, which is enough for a ring of 2,048 words. It also keeps up to 32 bursts
of other rows, taken in the order first written, for the 13 bursts that the
memory test's address-line phase writes outside row 0. Its timing rules are
checked by the top-level testbench, not here.

Each of the 32 DQ inputs passes through ``io_dq_delay`` as written for
simulation, so its delay cell is ``dq_delay_model`` with a tap step of 25 ps,
and the testbench reads every cell's tap. A read beat stays at the pad for a
whole clock period, so on this board every tap reads right and each
calibration ends with ALL_PASS in every lane, LOW 0, HIGH 127 and TAP 75
(LANE_CAL 0x037F004B). The run therefore checks that the calibration's logic
stays known through the sweep, the window rule and the climb back to tap 75,
not the choice of a tap, which the calibration tests do.

The job and its expected result come from the model. The script assembles the
images and takes the first image and the first job of
``tests/cases/ci_inv.json`` (another case file can be given in ``CASE``). It
adds two keyed jobs with the same limbs in context 0 and writes the vector
file, with the ``inject`` and ``parity`` records of those jobs:

========  ==========================================  ==========================
Tag       Key                                         Model outcome for ci_inv
========  ==========================================  ==========================
0xA001    kind 3, limb 0, group 5. The first          PARITY after 9 cycles,
          operation reads the limb from the bank      PARITY_STATUS 0x00000001,
                                                      capture 0x80500000
0xA002    kind 1 on the last conversion-out write     PARITY after 2,772 cycles,
          (``fexp.parity.last_output_write``),        PARITY_STATUS 0x00001000,
          group 2, seen only by the read-out          capture 0xB0200000
========  ==========================================  ==========================

The run goes through these phases and fails if any of them is not reached:

===================  ===========================================================
Phase                Reached when
===================  ===========================================================
link up              after LINK_ACK, a REG_READ of ID returns 0x4E460001
SDRAM init done      the part has seen its one LOAD MODE REGISTER and
                     TRACE_STATUS shows READY
refresh seen         the part has seen two AUTO REFRESH commands after the LOAD
                     MODE REGISTER
calibration at       READY has risen once, after the calibration of the
power-up             initialization (see below), MEMORY_STATUS reads 0, every
                     LANE_CAL reads 0x037F004B with its TAP equal to the taps
                     of its lane's cells, TAP_SET 0x4B4B4B4B, TEST_FIRST 0,
                     TEST_LAST 0x1FFFFF and TEST_ERRORS to TEST_READ 0
capture on           the image is loaded, STATUS shows it valid, and
                     TRACE_CONTROL reads back as capture enabled with a ring of
                     256 words
job done             the RESULT of the job arrives with the tag, status, cycle
                     count and 144 limb words of the vector file
read done            after capture is ended, one TRACE_READ from word 0 for
                     every chunk below POINTER is answered by TRACE_DATA frames
                     with its tag and the chunk addresses in order
memory test          with capture off, TEST_FIRST 0x40 and TEST_LAST 0x43
                     written, then MEMORY_CONTROL 2. Once BUSY is clear,
                     MEMORY_STATUS must read 0x202 (DONE, LAST 2), the test
                     registers 0, TRACE_STATUS 0x08000000 (READY, empty ring),
                     and READY must have risen after 38 WRITE and 38 READ
                     commands at the part (8 + 22 + 2 x 4 bursts), 26 of them
                     outside row 0
SDRAM reset in a     MEMORY_CONTROL 1 starts a calibration, and RESET_REQUEST
calibration          bit 1 is sent once the part has seen 32 of its READ
                     commands. The reset must fall while the calibration runs,
                     and MEMORY_STATUS must read 0x108 (ABORTED, LAST 1) once
                     BUSY is clear
SDRAM reset at       RESET_REQUEST bit 1 again once the calibration of the
initialization       initialization that follows has had 32 READ commands. The
                     reset must fall inside that calibration, READY must rise
                     after the next one, and in the 10 us after READY the part
                     must see no READ, so the asked calibration does not run
                     again. MEMORY_STATUS still reads 0x108, LANE_CAL 0x037F004B
operand abort        PARITY_STATUS and PARITY_CAPTURE cleared, INJECT_COUNT and
                     PARITY_INJECT of job 0xA001 written and read back armed,
                     the job's RESULT with the vector file's status, cycles and
                     zero limbs, error code PARITY, then PARITY_ERRORS up by the
                     record's count, PARITY_STATUS and PARITY_CAPTURE as
                     recorded with source 0, the arm bit clear and image valid
read-out error       the same for job 0xA002, with capture source 3
commit refused       in load mode, word 0 staged with bit 70 flipped: the
                     UPROG_DATA2 write answered with the error bit, UPROG_ADDR
                     still 0, PARITY_ERRORS up by one, PARITY_STATUS 0x00010000,
                     PARITY_CAPTURE 0xC0000000 and the arm bit clear, then the
                     image loaded again and valid
SDRAM reset in       with capture on again and the job sent under a new tag,
capture              RESET_REQUEST bit 1 is held in the chip until the part sees
                     a WRITE of the job's records. The SDRAM reset must fall
                     before the RESULT, which must still match the vector file,
                     and TRACE_STATUS must show READY again after one more LOAD
                     MODE REGISTER
core reset in a job  PARITY_INJECT is armed with kind 2 for context 2, which no
                     job uses, and RESET_REQUEST bit 0 is sent 5 us after the
                     job's start record. The core reset must fall before the RESULT, the job
                     must be answered CORE_RESET with no cycles and zero limbs,
                     and STATUS must show no valid image
core reset in a      after a reload, RESET_REQUEST bit 0 is held in the chip
read-out             until the first result beat leaves the subsystem. The core
                     reset must fall after 1 to 72 beats, and the job must be
                     answered once, with CORE_RESET or with its result
bridge clock stop    after a reload, the bridge clock is stopped low after 60
                     words of the job's RESULT and started again 4 us later.
                     LINK_RESTART must come with reason 2, and after LINK_ACK
                     the RESULT must come whole with the replay flag. LINK_STATUS
                     must read 3, CLOCK_LOSSES one more than before the stop and
                     CORE_RESETS 2
===================  ===========================================================

Every REG_DATA must carry the request's address without the error or lost
bit, and a write's answer must echo the data. Each job sent must be answered
by exactly one whole RESULT with its tag, and a RESULT while no job awaits one
fails the run. The device must send no ERROR and no frame of an unknown type,
and the part must see no DQ driven from both ends and no access outside row 0
other than the memory test's 26, which must come while the engines own the
controller and find their bursts in the part model.
The script decodes the chunks read back with
``fexp.cli trace-decode`` and compares them with ``fexp.cli trace-compare``
against the issue log that the testbench wrote from the subsystem's trace port
up to the end of the read, and fails on any difference. The simulation is
stopped after 60 min of wall time, which fails the run as well.

READY (the SDRAM domain's ``ready``) is watched in every cycle. Whenever it
rises after a LOAD MODE REGISTER, the part must have seen exactly one WRITE
and 512 READ commands since that command, the calibration's pattern burst and
its four reads at each of 128 taps. Any other rise must follow an operation
that the run started, with the commands that the run expects from READY's
fall. At every rise each of the 32 delay cells must be at the tap that
``lane_taps`` gives its lane. The run fails on any other rise, and unless
READY rose exactly four times: after the calibrations of three
initializations and after the memory test.

The resets after power-up are requested as the top-level scenarios request
them, through RESET_REQUEST and by stopping the bridge clock, so each resets
its own domain alone while traffic runs. The testbench counts the falling
edges of ``rst_core_n``, ``rst_sdram_n`` and ``rst_bridge_n`` after every reset
was first released and fails unless there are exactly two, three and one. At
each phase of a reset it prints the samples that every group took after that
reset's release. The parity registers (0x060 to 0x070) are read after the
read, after each core reset and after the clock stop. They must carry no
unknown bit, PARITY_ERRORS, PARITY_STATUS, PARITY_INJECT and INJECT_COUNT must
be zero and the capture's valid bit clear. No error is injected before the
first read, and the core reset must clear the events of the parity phases and
the key armed before it. The registers of the calibration and the memory test
(MEMORY_STATUS, LANE_CAL0 to LANE_CAL3, TAP_SET, TEST_FIRST, TEST_LAST and
TEST_ERRORS to TEST_READ) are read at power-up, after the memory test, after
the cut calibrations and after the same later resets. They must carry no
unknown bit, MEMORY_STATUS the value of the last operation (0x108 from the
aborted calibration on), LANE_CAL 0x037F004B at the cells' taps and the test
registers 0.

Signals are sampled at the falling edge of their own clock, from the first
edge at which their domain's reset is seen released after it was seen
asserted. Before the power-on reset the reset synchronizers can pass an
unknown reset as a release, and those edges are not sampled. Sampling goes on
through the later resets, so each group is also checked while its domain is
held in reset and after the release.

================  ===========  ==================================================
Group             Clock        Signals
================  ===========  ==================================================
oscillator pins   oscillator   ``usb_reset_n``
bridge pins       bridge       ``usb_rd_n``, ``usb_wr_n``, ``usb_oe_n``,
                               ``usb_siwu_n``, the output enables of ``usb_data``
                               and ``usb_be``, and those pins while enabled
SDRAM pins        SDRAM        ``sdram_clk``, ``sdram_cke``, ``sdram_cs_n``,
                               ``sdram_ras_n``, ``sdram_cas_n``, ``sdram_we_n``,
                               ``sdram_a``, ``sdram_ba``, ``sdram_dqm``, the
                               output enables of ``sdram_dq`` and those pins
                               while enabled
subsystem ports   core         ``job_valid``, ``job_ready``, ``res_valid``,
                               ``res_ready``, ``trace_valid``, ``reg_ce``,
                               ``psel``, ``penable``, ``pwrite``, ``pready``,
                               ``pslverr``, and ``job_last`` and ``res_last``
                               while their valid is high
top controls      bridge       45 bits of the top level: the handshakes of every
                               crossing buffer, the quiesce and freeze
                               handshake, the parser state and the builder kind,
                               once every reset is released
resets            bridge       every domain reset and the PLL lock, each known
                               in every sample once all are released. The
                               oscillator reset, ``keep_core_n``,
                               ``keep_bridge_n`` and the lock must stay high
parity            core         the registered outputs of the four operand
                               checkers, the six read-out beat checkers and the
                               commit checker, and of the word checker outside
                               load mode once the first image is loaded; every
                               parity event at the
                               register target with its context, address and
                               group fields, the two arm clears and the refused
                               commit; PARITY_ERRORS, PARITY_STATUS, the
                               capture, the arm bit and the key
SDRAM operations  SDRAM        ``operation_done``, READY, the controller's
                               ready, the trace side's quiet flag, the
                               synchronized request, the operation state, the
                               owner flag, the settle count, the engines'
                               starts, ends, requests, tap loads and states, the
                               result strobes, the ring clear, the tap
                               control's idle flag, TRACE_MODE, LOADN, MOVE and
                               DIRECTION at each of the 32 delay cells, and the
                               kept results (``lane_*``, CAL_FAILED, ``test_*``
                               and the reset count)
memory registers  bridge       ``operation_request`` with OPERATION,
                               STOP_ON_ERROR, TEST_FIRST, TEST_LAST and TAP_SET
                               as sent, BUSY, READY as seen, the trace reader's
                               busy and available flags, done and the reset
                               count through their synchronizers, the status
                               bits and every result copy of ``memory_regs``
================  ===========  ==================================================

The word checker checks every fetched word, and its result counts only for a
word that issues. Until the first image load it reads unwritten words, which
are unknown in Icarus, so its output was unknown in 5,045 core samples from
power-on to the load. In load mode the idle fetch reads word 0 while the load
writes it, and the block RAM model answers a read of the address being written
with unknown data, which gave one unknown sample in each of the three later
loads. The word event stayed known in every sample, so the word checker is
sampled only outside load mode from the first load on.

A data pin (``usb_data``, ``usb_be``, ``sdram_dq``) may be unknown or floating
only while its own output enable in the I/O register is low. While the enable
is high the pin must be 0 or 1, so a contention with the far end fails too.
Every output enable is itself checked in every sample, and ``usb_data`` and
``usb_be`` are also checked whenever ``usb_wr_n`` is low. The testbench prints
the number of samples and unknown samples per group.

Every file of ``rtl/core``, ``rtl/fpga/wrappers`` and ``rtl/fpga`` is
simulated as written, without ``SYNTHESIS``, except ``pll_core.sv``, which the
testbench's PLL model replaces. A message of a design's own check, which
Icarus prints as ``ERROR:`` (for example the delay model's check of its
controls at a tap change), fails the run. The sequencer copies each array field of its
context record to a plain variable before indexing it, because Icarus 13
accepts a variable index only as the last select of a plain variable (Protocol
model manual, Sequencer record indexing). Icarus reports constant selects in
``always_comb`` processes whose sensitivity it widens to the whole variable.
The script accepts these and fails on any other limitation or error that
Icarus reports.

The subsystem RTL avoids the constructs that Icarus 13 cannot read, so new
code should too:

* assignment patterns with member names, and positional patterns assigned to
  an element of a packed array,
* ``inside``, and the conditional operator between two enum values,
* ``automatic`` declarations inside procedural blocks,
* unpacked arrays of structs,
* a loop variable or signal as an index before a member select or a further
  index (a generate loop makes the index a constant),
* a ``string`` parameter set from another parameter.

The parity RTL of commit d06491b breaks two of these rules, so ``make xcheck``
fails there with "inside expressions not supported" and then "Array index
expressions must be constant here". The arm bit of PARITY_INJECT is set with
``inside`` in ``fexp_regs``, and ``fexp_operand`` indexes ``group_error[o][g]``
with two loop variables when it picks the lowest failing group. The runs
recorded below used copies of those two files with only these lines recoded
(the kind compared with 1 and 4, and the row copied to a plain variable
before the bit select), given through ``RTL_OVERRIDE``.

Two behaviours of Icarus 13 matter to testbenches. Every copy of an automatic
task forked with ``join_none`` runs with the arguments of the task's latest
call, so the PLL model delays the forwarded SDRAM clock with an
intra-assignment delay under Icarus, and the xcheck board does the same for
every line. A static task that several processes call at the same time step
can run with another caller's arguments, so the sampling task is automatic.

The first edge of the oscillator comes at 0.5 ns, before that of any other
clock, so every domain reset is asserted before its clock runs, as after
configuration. A flip-flop clocked while its reset is still unknown takes the
else branch of ``if (!rst_n)`` in Icarus, which would give a register without
a reset a known value before the check starts.

The last run, on the RTL of commit 17780d8 as written with the testbench of
2e24601, passed with 554,612 samples (81,741 of them in the SDRAM operations
group and 71,668 in the memory registers group) over 821 us of simulated
time, in 20 min 25 s of wall time with one other simulation beside it. An
earlier run of the same phases took 26 min 42 s beside the gate-level
synthesis and build. The calibration and memory test phases add 137 us of
simulated time, about a fifth of the run. READY rose
four times, each time as the rules above require, and the part saw 4 LOAD MODE
REGISTER, 57 WRITE and 1,670 READ commands, 26 of them outside row 0. Both
SDRAM resets fell after 32 of the calibration's 512 reads. Every register read
of the calibration and memory test was known, LANE_CAL read 0x037F004B in
every lane throughout, and MEMORY_STATUS read 0x202 after the memory test and
0x108 from the aborted calibration on. The keyed jobs, the refused commit and
the core resets gave the same registers as before. The SDRAM reset in capture
fell 235 ns after a WRITE of the job's records, and the core reset in the
read-out after 11 of the 73 result beats, which the bridge answered with
CORE_RESET. On 17780d8 with the testbench before these phases the run passed
with 328,804 samples over 684 us in 19 min 32 s. Before the parity phases were
added it passed with 240,115 samples over 570 us in 13 to 18 min, and before
the reset phases it took 3 min 20 s for 217 us. The check was seen to fail on
copies of design files given through ``RTL_OVERRIDE`` and on wrong expected
values:

=============================================  ==================================
Fault                                          Outcome
=============================================  ==================================
``command_q`` not reset in the SDRAM           fails, unknown ``sdram_cs_n`` to
controller                                     ``sdram_we_n`` in the first two
                                               samples after the SDRAM reset
``alive_q`` not reset in the intake            fails, unknown ``job_ready`` in the
                                               first core sample after the reset
``request_push`` of the trace reader tied low  fails, no TRACE_DATA, phase read
                                               done not reached
one result limb changed in the vector file     fails, RESULT limbs differ, phase
                                               job done not reached
one cycle of the issue log changed             the trace compare fails
``state_q`` not reset in the read-out          no unknown sample, because the
(``fexp_readout``)                             case statement takes the unknown
                                               state as idle. The state outlives
                                               the core reset inside the
                                               read-out, and four RESULT frames
                                               with tag 0 that no job awaits fail
                                               the run
``pready`` not reset in the register target    fails, unknown ``pready`` from the
(``fexp_regs``)                                first core sample after power-on,
                                               and no register request below
                                               0x800 is answered, so the run was
                                               stopped after 16 min
``pslverr`` not reset in the register target   fails, unknown ``pslverr`` in
(``fexp_regs``)                                4,953 core samples, from the first
                                               after power-on to the first
                                               register answer, every phase
                                               reached
``capture_group_q`` not reset in the register  fails, the group bits unknown in
target (``fexp_regs``)                         the parity group from the first
                                               core sample after power-on until
                                               the first capture, and
                                               PARITY_CAPTURE read with unknown
                                               bits after power-up
expected PARITY_CAPTURE of job 0xA001 changed  fails, phase operand abort not
to 0x80500001 in the vector file               reached
the refused commit's error term dropped        fails, the UPROG_DATA2 write
(``commit_refused`` without ``commit_error``   answered without the error bit,
in ``fexp_regs``)                              UPROG_ADDR 1, no commit event,
                                               phase commit refused not reached
``lane_move`` not reset in the tap control     fails, MOVE unknown at all 32
(``dq_tap_control``)                           cells in the first two SDRAM
                                               samples after power-up, every
                                               phase reached
``operation_request`` not reset in             fails, 62,699 unknown samples in
``memory_regs``                                the two new groups from the first
                                               SDRAM sample after power-up, the
                                               memory test never starts, seven
                                               phases not reached
no MOVE for the first step after a load in     fails, every READY rise with the
``dq_tap_control``, so the cells stay a tap    cells at 74 and the lanes at 75,
below their count                              seven phases not reached
three reads a tap (``READS_PER_TAP`` 3 in a    fails, READY rises after an
copy of ``sdram_pkg``)                         initialization with 384 READ,
                                               phase calibration at power-up not
                                               reached
an operation begun without a request in        fails, 7,321 READY rises with no
``sdram_operations``                           initialization or operation
                                               asked, nine phases not reached
one ``$error`` at 2 us in each delay cell      fails on 32 assertion messages,
(``dq_delay_model``)                           the testbench's own verdict PASS
=============================================  ==================================

The rows from ``capture_group_q`` to the refused commit were run with the
testbench before the word checker was left out of the samples in load mode,
so they also show its one unknown sample in each later load. The rows of the
changed PARITY_CAPTURE and the refused commit were planted together in one
run, and each failed its own phase. The last six rows were run with the
testbench of this revision, the others before its calibration phases.

A register without reset holds an unknown value only until it is first loaded
after power-up. The reset phases therefore find such a register through what
it does after a reset in mid-traffic, as ``state_q`` shows, and not through an
unknown value.

Gate-level smoke test
---------------------

``make gate`` (``tb/gate/run.sh``) runs the top-level testbench on the
synthesized netlist. ``tb/gate/synth.sh`` reads the sources of the image flow
with the same Yosys script, flattens the design and writes it as a Verilog
netlist. The cell library of the Yosys installation gives LUT4, CCU2C,
TRELLIS_FF and TRELLIS_DPR16X4 their behaviour, and ``tb/gate/ecp5_models.v``
models the cells it leaves as black boxes, for the modes this design uses:
DP16KD (36-bit pseudo dual port, and 1, 2, 9 and 18-bit true dual port),
MULT18X18D, ODDRX1F, EHXPLLL (the testbench's PLL model), DELAYF (the RTL's
delay model, ``dq_delay_model``, loaded to the netlist's ``DEL_VALUE``) and
TRELLIS_IO. The netlist holds 32 DELAYF, one in front of each DQ input
register, so the calibration of the power-up runs in the netlist against the
delay model as it does in the RTL. The
testbench is built without ``TOP_PROBES``, because the netlist keeps no
hierarchy. Three scenarios run side by side on the same build, each with the
first job of ``tests/cases/ci_fp12mul.json``:

==========  ===================================================================
Scenario    Checks
==========  ===================================================================
jobs        power-on, ID, the image load and its read-back, the job's status,
            cycle count and result, and the counters, with 20 % stalls and
            capture off
trace_job   the same job with capture on (SIZE 16) and no stalls, then one
            TRACE_READ of the chunks that hold the capture. The decoded
            records must equal the reference record for record, timestamps
            included, with no gap, TRACE_DROPPED 0 and no flag in
            TRACE_STATUS
parity\_    the same limbs as a keyed job in context 0, the job itself in
sources     contexts 1 and 2. After PARITY_STATUS and PARITY_CAPTURE are
            cleared and the key is armed and read back, the keyed job's status
            and cycle count, the other two results, and PARITY_ERRORS,
            PARITY_STATUS, PARITY_CAPTURE, the arm bit and image valid must
            equal the model's ``job`` and ``parity`` records
==========  ===================================================================

Every scenario runs on a board whose byte lanes come back 0.45, 3.0, 3.9 and
2.8 ns late (``BOARD``, in the board model's plusargs ``+laneI_back=``), and
with ``+calibration_check``, which makes the testbench wait for READY after
the link comes up and read MEMORY_STATUS and LANE_CAL0 to LANE_CAL3. MEMORY_STATUS
must read 0 and each lane must hold a result of the window rule (Interface
manual, SDRAM calibration and memory test): a RESULT of MIDDLE, FROM_LOW,
FROM_HIGH or ALL_PASS, LOW, HIGH and width that fit it, and the TAP that the
rule gives. In the RTL run each delay cell must also be at its lane's TAP. On
this board the testbench's part drives a beat from tAC after one edge to tOH
after the next, so a lane reads right up to 5.692 ns less its way back and the
upper edge of the window falls inside the tap range in lanes 1 to 3:

=====  ==========  ==========  ================================================
Lane   Way back    LANE_CAL    Result
=====  ==========  ==========  ================================================
0      0.45 ns     0x037F004B  ALL_PASS 0-127, tap 75
1      3.0 ns      0x026B0005  FROM_HIGH 0-107, tap 5
2      3.9 ns      0x02470000  FROM_HIGH 0-71, tap 0
3      2.8 ns      0x0273000D  FROM_HIGH 0-115, tap 13
=====  ==========  ==========  ================================================

Lane 2 reads wrong words at the default tap 75 (1.875 ns), so ``trace_job``
can pass on the netlist only with the taps that its own calibration chose.
The script takes the four words from the RTL run of ``trace_job`` and passes
them to every netlist scenario as ``+lane_calI=``, and each scenario must read
exactly them and print the same line. The script stops before the netlist is
built when the RTL run gives no calibration line, or when every lane reads
ALL_PASS, since such a board could not tell a calibrated netlist from one left
at the default taps.

The key is found by the script in the image's own operand traffic
(``fexp.parity.walk``): kind 1 on the first write that a later operation reads
from a bank, group 4. For the fp12mul image of this revision that is pc 0x002,
op0, occurrence 1, read at pc 0x00c in slot 108, and the model gives PARITY
after 333 cycles, two events (the word is read by both operands),
PARITY_STATUS 0x00000001 and PARITY_CAPTURE 0x80400002. The tag 0x7101 marks
the job for ``parity_sources``, the top-level scenario that reads the
``inject`` and ``parity`` records, which the testbench gained with its parity
scenarios.

The reference for ``trace_job`` is the model's issue sequence of the job
(``fexp.cli contexts``), placed at the start cycle that the RTL gives for the
same stimulus. The script first runs ``trace_job`` on the RTL through
``tb/top/run.sh``, where it must pass against the issue log of the probes. It
then takes the context, cycle and tag of every start record in that log, has
the model write the log of those jobs, and stops unless the model's log and
the RTL's are equal byte for byte. The netlist run compares its decoded trace
with the model's log, which ``+issue_log=`` names in place of the probes' log.
The two simulations keep the same timing because the scenario has no stalls,
so the only random draws are the bridge clock's walk and the first tag, which
both take in the same order. A netlist whose trace path, encoder timestamp or
engine schedule differs from the RTL by one cycle therefore fails.

The board model delays DQ in the direction that the FPGA drives. The RTL run
takes the direction from the controller's drive register, and the netlist run
from the tristate register of the DQ pin's I/O cell under its flattened name
(``tb/gate/netlist_names.vh``), the one internal name that the netlist run
reads.

``make gate`` fails when any scenario fails, when the RTL run fails or its
log differs from the model's, when a scenario's calibration line differs from
the RTL's or is missing, when the model writes no ``parity`` record for the
keyed job, and when synthesis or the build fails. These settings help
while the netlist stays the same:

=================  =============================================================
Setting            Effect
=================  =============================================================
``NETLIST``        a netlist written by ``tb/gate/synth.sh`` is used as it is
``REUSE_BUILD=1``  the last simulation build is run again
``REFERENCE``      an issue log is used in place of the RTL run's, together with
                   the calibration line that ``CALIBRATION_REF`` names (by
                   default ``calibration.ref`` of the gate folder, which the
                   RTL run writes)
``BOARD``          the board's plusargs, for the RTL run and every netlist run
``PLANT``          a testbench fault, as for ``tb/top/run.sh``
``PARITY_VEC``     a vector file for ``parity_sources`` in place of the one
                   written by the script
=================  =============================================================

The last runs were on the RTL of commit 17780d8, whose netlist holds 49,692
LUT4, 48,206 flip-flops and 32 DELAYF. The first, with the top-level testbench
of 7c1ad85, took 27 min of wall time: 10 min 23 s of synthesis, 2 min 51 s for
the RTL run of ``trace_job``, 11 min 3 s to build the netlist model and 3 min
16 s for the three scenarios side by side. The second, with the testbench of
131cbf4, used that netlist through ``NETLIST`` (RTL run 2 min 12 s, build
11 min 29 s, scenarios 4 min 55 s). Both passed. Each netlist scenario read
the RTL's calibration (the table above) at 272.65 us, or 276.69 us in
``jobs``, which loads its image first. ``trace_job`` decoded 550 records equal
to the reference, ``jobs`` and ``trace_job`` ended with PARITY_ERRORS 0, and in
``parity_sources`` the keyed job ended PARITY after 333 cycles with every
parity register equal to the model's, the other two jobs OK. On the netlist of
d06491b, before the calibration check, the run took about 22 min.

The calibration check was seen to fail on a copy of the netlist and on a bad
reference:

=============================================  ==============================
Fault                                          Outcome
=============================================  ==============================
lane 2's eight DELAYF given ``DEL_VALUE`` 75   every scenario fails: CAL_FAILED,
and MOVE tied low (testbench of 7c1ad85)       LANE_CAL2 0x0500004B (NO_PASS),
                                               every lane at tap 75, and
                                               ``trace_job`` cannot decode its
                                               capture
LANE_CAL1 of the reference 0x026B0006 in       every scenario fails on
place of 0x026B0005 (``CALIBRATION_REF``)      LANE_CAL1, the jobs' results
                                               right
no MOVE for the first step after a load in     the RTL run fails on 24 cells
a copy of ``dq_tap_control``, so the cells     a tap below their lane's TAP
stay a tap below their count
a reference of four ALL_PASS lanes, and no     the script stops before the
reference file                                 build
=============================================  ==============================

The step that compares the RTL's log with the model's fails when the model's
jobs are placed three cycles late. The netlist check was seen to fail on two
bad inputs, each run on the build of the netlist of d3d045f or of a copy of
it:

=============================================  ==============================
Fault                                          Outcome
=============================================  ==============================
one timestamp of the reference one cycle late  ``trace_job`` fails on that
                                               record, ``jobs`` passes
bit 1 of the encoder's cycle counter reset to  ``trace_job`` fails, every
0 instead of 1 (REGSET of its flip-flop in     timestamp two cycles early,
a copy of the netlist)                         ``jobs`` passes
=============================================  ==============================

The second fault keeps the spacing of the records, so only a reference with
the RTL's absolute timing catches it.

The keyed job was seen to fail on two bad vector files given through
``PARITY_VEC``, each run on the netlist build of the last run:

=============================================  ==============================
Fault                                          Outcome
=============================================  ==============================
the keyed job's expected status 0x0200 (OK)    ``parity_sources`` fails on
in place of 0x0290                             the status, the other two
                                               scenarios pass
PARITY_CAPTURE expected 0x80400003 in place    ``parity_sources`` fails on
of 0x80400002                                  the capture register, the
                                               other two scenarios pass
=============================================  ==============================

The netlist has no timing, and every clock is ideal, so the run says nothing
about the clock domain crossings. The cell models were written here and are
checked only through this design.

Line coverage
-------------

``make coverage`` (``tb/coverage/run.sh``) builds its own copies of the
top-level, engine and subsystem testbenches with ``--coverage-line``, using
the sources and options of their own scripts, and runs the CI scenarios
except ``selftest``, the engine cases with both wrapper sets and both
subsystem flavours. ``verilator_coverage`` merges the coverage files, and
``tools/coverage_report.py`` counts lines per RTL file. A line counts as
covered when every line and branch point on it was reached. Points are kept
per instance path, so a line that two builds compile is covered only when it
was reached in both. The check fails below 90 %, on a testbench failure, on a
line of the coverage file it cannot parse, and on an RTL file that is in no
instrumented build without a stated reason.

The last run, on commit 532db71, passed with 96.5 % of 1,819 lines covered
(98.7 % reached at least in part), with the store's 92 lines all covered. The
store's external forward is exercised only by its own unit test, which is not
one of the instrumented builds. Its line still counts as covered, because the
compare is made in every cycle, with or without a read, and both outcomes
occur while the engine testbench loads jobs.

Verilator 5.046 with ``--coverage-line`` evaluates a function call that is
the index of a wide packed select after the select itself, so the select
returns the element that the previous evaluation chose. A 3 x 100-bit packed
array indexed by a one-line function with a conditional shows it. An earlier
store indexed its bank outputs by ``behind(phase, 1)`` in this way and read
wrong data in every instrumented build, so it was left out of the figure
until its rewrite. Such an index is computed into a net of its own first.
