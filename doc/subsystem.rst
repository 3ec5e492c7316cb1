Subsystem
=========

``fexp_subsystem`` wraps the engine with the logic that moves jobs in and
results out. It contains four units besides the engine: the job intake
(``fexp_intake``), the result read-out (``fexp_readout``), the register target
(``fexp_regs``) and the ``clk_div2`` wrapper that makes the register bus clock.
A small context table in the top level records the state of each of the three
contexts. The ports, the job and result streams and the register map are
defined in the Interface chapter. This chapter describes how the units meet
them, cycle by cycle where a testbench can observe it.

Context table
-------------

Each context is in one of four states, which CTX0_STATUS to CTX2_STATUS report.

=======  ==============  ================================================  ==============================================
Code     State           Entered when                                      Left when
=======  ==============  ================================================  ==============================================
0        idle            reset, or the cycle after the last result beat    the intake takes beat 0 of a job for it
                         is accepted
1        loading         the intake takes beat 0                           the intake starts or rejects the job
2        running         the intake starts the job (``ctx_start``)         the engine reports it done (``ctx_done``)
3        result queued   the engine reports it done, or the intake         the last result beat is accepted
                         rejects the job
=======  ==============  ================================================  ==============================================

The tag is recorded with beat 0 and stays in the table until the next job
takes the context. The image ID is recorded in the cycle that starts or
rejects the job. The engine's store ports are used only for contexts in the
loading state (writes) and the result queued state (reads), so they never
touch a running context.

Job intake
----------

The intake takes a job only when it is idle and at least one context is idle.
``job_ready`` is high in that case and throughout the limb beats of a job, and
low otherwise. Beat 0 claims the lowest-numbered idle context and supplies the
tag (bits 15:0). Bits 63:16 of beat 0 and the ``job_last`` flag are not
checked, because the job is framed by its beat count (73) and the bridge passes
only whole jobs. Beats may arrive with gaps.

The six beats of limb ``k`` are shifted into a 384-bit register, least
significant first. In the cycle after the sixth beat is taken, the limb is
written to store word ``k`` of the claimed context through the engine's
external write port. The next limb can arrive in that same cycle. Two checks
run as the beats arrive:

* the range check compares each beat with the matching 64 bits of p, from the
  least significant part up, so that after the sixth beat it knows whether the
  limb is below p;
* the zero check records whether any limb beat was non-zero.

Each beat also gives the odd parity of its two 32-bit groups, which is shifted
in beside the limb, so the store write of limb ``k`` carries its 12 parity bits
in the store word layout (Parity manual, section Groups).

After the beat that ends limb 11, the intake spends one cycle writing that limb
and, in the following cycle, gives its verdict. The error code is chosen in
this order:

#. LIMB_RANGE if any limb was not below p;
#. NO_IMAGE if the subsystem is in load mode or no image is marked valid;
#. ZERO_ELEMENT if every limb was zero;
#. otherwise the job is good.

A good job raises the context's ``ctx_start`` bit, with the tag on
``start_tag``, in the verdict cycle, so the engine starts it in the cycle after
the last limb write. A bad job never reaches the engine. Its context goes
directly to the result queued state with a cycle count of 0, and the read-out
sends zero limbs for it. In both cases the verdict cycle records the image ID
for the status word and counts the job in JOBS_ACCEPTED. Load mode and image
valid are sampled in the verdict cycle. A job that began in load mode is
therefore started if the host has left load mode with a valid image before its
last beat.

``job_ready`` is low in the write cycle and in the verdict cycle, so beat 0 of
the next job is taken three cycles after the last beat at the earliest, and a
job occupies the port for at least 75 cycles.

Limb injection
~~~~~~~~~~~~~~

A kind 3 injection is taken at beat 0 of the next job that claims the keyed
context, if the armed bit is set in that cycle. In the write cycle of the keyed
limb the parity bit of the keyed group is inverted, and the intake clears the
armed bit. A limb number from 12 to 15 is never written, so the armed bit is
cleared in the verdict cycle instead, and a group number from 12 to 15 clears
the armed bit without a flip. A write of PARITY_INJECT or INJECT_COUNT drops a
key that the intake holds, without a flip in the cycle of the write, and the
written key waits for the next job.

Result read-out
---------------

Contexts join a three-entry queue when they enter the result queued state, and
results leave in queue order, which is completion order. An engine completion
and an intake rejection can fall in the same cycle. The engine's context is
then queued ahead of the rejected one.

For the context at the head of the queue the read-out works in four steps.

#. When the job finished without error, words 0 to 11 are read once, one per
   cycle, and the pass flag is set when word 0 is 1 and words 1 to 11 are 0.
   The same scan checks the parity of every 64-bit beat. A job with an error
   code has the pass flag clear and its store is not read.
#. Beat 0 is offered with the tag, the status and the cycle count.
#. For a good job each limb is read again from the store into a 384-bit
   register and sent as six beats, least significant first. A job with an
   error sends 72 zero beats instead.
#. When the last beat (``res_last``) is accepted, the context leaves the queue
   and is idle from the next cycle.

The status field of beat 0 is built as follows. The replay bit is always 0
here and is set by the bridge.

======  ===========================================================
Bits    Source
======  ===========================================================
0       pass flag from the scan
1       0
3:2     context number
7:4     ``done_error`` from the engine, PARITY when the scan found a
        failing beat, or the intake's error code
15:8    image ID recorded when the job was started or rejected
======  ===========================================================

Every beat is held stable while ``res_valid`` is high and ``res_ready`` is low.
The read-out uses a cycle to pick the next context, 14 cycles for the scan and
two cycles to fetch each limb. The scan compares each word in two cycles, 32-bit
groups first, because the store's read path already takes most of a core cycle
(it was the core clock's worst path in the routed image). With an empty queue
and no back-pressure, the last beat of a good result is accepted 112 cycles
after the ``ctx_done`` cycle, and the last beat of an error result 74 cycles after the intake's
verdict cycle.

Parity of the result
~~~~~~~~~~~~~~~~~~~~

Word ``w`` is read in scan cycle ``S+w``, where ``S`` is the first scan cycle,
and is in the read register in ``S+w+1``. Six checkers, one per 64-bit beat,
take it there and register their result, so the word's events are presented to
the register target in ``S+w+2``: one event per failing beat, with the word
number and the lowest failing group of the word. When the read-out is idle at
the ``ctx_done`` cycle ``D``, ``S`` is ``D+2``, so the events of word ``w`` fall
in ``D+4+w``. When it is still sending an earlier result, ``S`` is two cycles
after the last beat of that result is accepted.

Any failing beat sets the context's error code to PARITY and clears the pass
flag, and the result is sent with 72 zero beats and the engine's cycle count.
The events of word 11 fall in the last scan cycle, together with its pass
compare, so beat 0 already carries the code and the read-out takes no extra
cycle. The limbs are read again for sending and are not checked a second time.

The first failing beat of a result also gives one trace record, the read-out
record with bits 31:30 at 11 (Microarchitecture manual, section Trace
records), which holds the context, PARITY and the tag. It is held in a flop from the cycle after the event and
emitted in the first cycle whose phase, the engine's ``phase`` output, is the
result's context, so it follows the event by one to three cycles. The
subsystem passes the engine's records and this one to its trace port through
one multiplexer with no arbitration. The engine emits records for a context
only in that context's cycles, and for this context it emits none between
the end record and the next start record, which needs the context to be
idle first.

Register target
---------------

The APB target runs on ``reg_clk`` with ``reg_ce``, the pair exported by
``clk_div2``. Its bus-side flops change only at edges of ``reg_clk`` where
``reg_ce`` is high. Every register of the register map, the job counters and
the microprogram staging words are core-domain flops, so the engine and the
intake see only core-domain signals.

Transfer sequence
~~~~~~~~~~~~~~~~~

A transfer has one wait state, except a write of UPROG_DATA2 in load mode,
which has two (see Load mode and writes). The edges below are bus edges
(``reg_clk`` rising with ``reg_ce`` high) and core edges.

==========================  ================================================
Edge                        Action
==========================  ================================================
bus edge B0                 the setup phase is seen: address, direction and
                            write data are captured and a request toggle
                            flips
next core edge (B0 + 1)     the request is executed against the core-domain
                            registers, and the read data, the error flag and
                            a response toggle are registered
bus edge B1                 the response is seen: ``pready`` is set with
                            ``prdata`` and ``pslverr``
bus edge B2                 the master samples ``pready``: the transfer ends
                            and ``pready`` is cleared
==========================  ================================================

A request therefore always launches at a bus edge and is executed at the next
core edge, and the response always launches at a core edge between two bus
edges and is taken at the next bus edge. In the ASIC, ``reg_clk`` is the core
clock divided by two by a flop clocked from the core clock, so each rising edge
of ``reg_clk`` follows a core edge, and both crossings are synchronous paths of
one core period. No launching edge ever coincides with a capturing edge, so
the RTL simulation, whose derived clock edge follows the core edge in delta
time, gives the same cycle as the netlist with hold met. In the FPGA build
``reg_clk`` is the core clock itself, the bus side is ordinary logic with a
clock enable and the same sequence holds. Both crossings need no synchronizer
and no timing exception.

Load mode and writes
~~~~~~~~~~~~~~~~~~~~

A write to CONTROL with LOAD = 1 is accepted only when every context is idle,
the intake is idle and the intake is not taking a beat in the execute cycle.
The last condition settles a request that meets beat 0 of a job in the same
cycle: the job wins and the write is refused with ``pslverr``. A refused write
and a write of a load-mode register outside load mode have no effect. Writes to
read-only and unused addresses are ignored without an error. Reads of
UPROG_DATA0 to UPROG_DATA2 return zero. Addresses 0x800 and above are not
decoded and read as zero.

The staged microprogram word is held in two 32-bit registers written through
UPROG_DATA0 and UPROG_DATA1. The UPROG_DATA2 write supplies bits 71:64 and
commits the word. The staging registers keep their contents after a commit, so
a following word can change only part of them.

A commit is checked before it is written. In the execute cycle ``E`` the
request is noted and no response is made. A checker over bits 34:0 with bit 70
and bits 69:35 with bit 71 samples the staged word in ``E+1``. In ``E+2`` the
word is either written, with ``uprog_we`` raised for one cycle and UPROG_ADDR
incremented (it wraps from 0xFFF to 0), or refused with ``pslverr``, in which
case nothing is written, UPROG_ADDR keeps its value and a commit event is
raised. A kind 4 injection lets that one commit through unchecked and clears
the armed bit in ``E+2``. The response launches at the core edge that ends
``E+2``, because in the ASIC the core edge that ends ``E+1`` is followed at once
by a bus edge, so a commit has two wait states.

CYCLE_LIMIT and IMAGE_ID can be written only in load mode, which requires
every context to be idle, so both are constant while any job runs.

Counters
~~~~~~~~

==============  ===========================================================
Counter         Counts
==============  ===========================================================
JOBS_ACCEPTED   verdict cycles of the intake, good and bad jobs alike
JOBS_PASSED     results with the pass flag set, when their last beat is
                accepted
JOBS_REJECTED   results with codes 1 to 3, when their last beat is accepted
JOBS_ABORTED    results with codes 4 to 7 and 9, when their last beat is
                accepted
==============  ===========================================================

A job counted in JOBS_ACCEPTED is in one of the other counters, or among the
results without pass flag and error, once its result has left.

Parity registers
~~~~~~~~~~~~~~~~

PARITY_ERRORS, PARITY_STATUS, PARITY_CAPTURE and the armed bit are updated at
every core edge, whatever the phase of ``reg_clk``, and the bus reaches them
only through the execute cycle. The events of a cycle come from four places.

=================  =============================================  ==============
Source             Signals                                        Events
=================  =============================================  ==============
0 and 1 operand    ``parity_operand_error`` and its context,      one per set
                   addresses and groups from the engine, bit 2    bit
                   as source 1 when ``parity_operand_inv``
2 word             ``parity_word_error`` from the engine          one
3 read-out         the read-out's six beat results                one per set
                                                                  bit
4 commit           the refusal in ``E+2`` of a commit             one
=================  =============================================  ==============

The count adds every event of the cycle (at most 12). Each event sets its
status bit, and a write of one to a status bit in the same cycle leaves it set.
The capture loads when it is not valid, or when a write of one to bit 31 falls
in the same cycle, and takes the event of the lowest context, then the lowest
source, then operand bits 0 to 3 in order. A commit event has context 0. A
capture cleared without an event reads as zero. A word event also clears image
valid in the same edge, after any CONTROL write of that cycle.

The injection key is held as written. The armed bit is set by a write of
PARITY_INJECT with a kind from 1 to 4 and cleared by a write with any other
kind. It is cleared by the engine's ``inject_clear`` (kinds 1 and 2), by the
intake (kind 3) and by the commit that it lets through (kind 4). A write of
PARITY_INJECT or INJECT_COUNT raises ``inject_write`` in its execute cycle, and
in that cycle ``inject_armed`` is held low and every clear is ignored, so the
write wins and no unit takes the old or the new key in that cycle.

Reset
-----

``rst_n`` resets every flop of the four units asynchronously, including the
bus-side flops of the register target and the divider in ``clk_div2``. While
it is low, ``job_ready``, ``res_valid`` and ``pready`` are low, so no port
accepts or offers a transfer. ``job_ready`` comes from flops, and it stays low
in the first cycle after the release because the intake is not yet armed. It
can rise in the second cycle. The register target can see a setup phase at
the first bus edge after the release.

A reset loses every job in the subsystem. Contexts return to idle, the result
queue empties, load mode and image valid are cleared, IMAGE_ID returns to 0,
CYCLE_LIMIT to 0xFFFFFFFF, UPROG_ADDR to 0, every counter to 0, and the
parity status, capture, injection key and armed bit to 0. A job
offered right after a reset is therefore rejected with NO_IMAGE until an image
is loaded again.

Resources
---------

Yosys ``read_slang --keep-hierarchy`` and ``synth_ecp5 -nowidelut
-noflatten`` run on each unit alone, outside the subsystem, give the figures
below, counted by ``tools/unit_utilization.py`` with a CCU2C as two LUT4 and
the parity leaves included. They include neither the engine nor the bridge
FIFOs, which share the intake's line of the resource budget.

==============  ============  ============  ===========  ===========
Unit            LUT4 before   LUT4 parity   FF before    FF parity
==============  ============  ============  ===========  ===========
fexp_intake     216           267           420          433
fexp_readout    927           1,097         537          549
fexp_regs       485           788           446          561
==============  ============  ============  ===========  ===========

The read-out's share is dominated by the 384-bit limb register, which is
loaded from the store or shifted by 64 bits, and by the comparison of a whole
store word with one or zero. Its six beat checkers take 150 LUT4, since a
whole word is checked in every scan cycle and 12 groups of 33 bits need at
least 132. The register target's growth is spread over the 32-bit event count,
the read multiplexer of the five new registers, the capture choice and the
commit checker (25 LUT4).

Testbench
---------

``tb/subsys/run.sh`` lints the three units with ``-Wall``, reads them with
Yosys ``read_slang`` and checks that no latch is inferred, and then runs the
Verilator testbench ``tb_subsys`` twice, with the ASIC and with the FPGA
version of ``clk_div2`` (the stubs in ``tb/subsys`` stand in when the wrappers
are missing). The package constants that only other units use are the one
class of lint warning that the script passes over. The engine is replaced by a
testbench model that ends each job after a latency taken from its tag, reports
an error code and cycle count taken from the tag, and leaves a result pattern
with correct parity in its own copy of store words 0 to 15, except for the
groups that the testbench asks it to damage. The model also flags any store
access to a running context, a start of a running context and a microprogram
write while a context runs, records every store write whose parity is wrong,
drives the engine's parity events in cycles that the testbench chooses,
takes kind 1 and 2 keys at a job start and clears them at its end, and counts
the phase as the sequencer does, although its own completions ignore it. The
testbench covers:

* reset with a job and a bus access offered during it, and a job and a bus
  access in the first cycles after a reset in mid-traffic;
* each intake check, with limbs equal to p, p + 1, 2^384 - 1, p with one bit
  flipped, p - 1 and an all-zero element, and the error precedence in load
  mode;
* jobs in load mode, before any valid image and after load mode was left
  without VALID;
* the pass flag against results that differ from one in one word;
* each engine error code and the cycle limit taken from CYCLE_LIMIT;
* three jobs in flight with a fourth waiting, completion order, context
  numbers and CTX0_STATUS to CTX2_STATUS;
* load mode refused while jobs run, while a job is partly received, while a
  result waits, and in a sweep of requests around beat 0 of a job;
* an engine completion and an intake rejection in the same cycle;
* random traffic of 400 jobs with back-pressure, gaps and bad jobs, and a
  check that results leave in the engine's completion order;
* every register, microprogram staging with partial restaging and the address
  wrap, and the counters against the testbench's own tally;
* the beat-0 spacing and the two read-out durations given above;
* parity events of every context on both phases of the bus clock, a squaring
  whose shared operand is damaged, the capture order, a write of one to clear
  and a read that meet an event, CONTROL LOAD meeting a word event, and image
  valid cleared by a word event;
* damaged result words in one and in several beats, in both contexts used,
  with each event's cycle checked against ``D+4+w`` and one read-out record
  per result, in its context's phase and one to three cycles after the first
  event, and an aborted job whose damaged store is never read and that gives
  no read-out record;
* commits with bit 70, bit 71 and both wrong, a good commit, a bad commit
  refused while kind 3 is armed, and kind 4 letting exactly one bad commit
  through;
* kind 3 keys (a limb that is written, one that is not, a rewritten key, a key
  for another context), a sweep of PARITY_INJECT writes around beat 0 that
  reaches the same cycle, kind 1 and 2 keys passed to the engine, a key
  dropped by an INJECT_COUNT write, and the engine's clear meeting a key write;
* every store write of the run carrying correct parity except the injected
  ones.

``COVERAGE=1`` adds Verilator line coverage of the four files, and ``SEED``
changes the random traffic.

``tb/subsys/plant.sh`` plants 17 bugs in copies of the RTL (range check,
error precedence, pass flag, back-pressure, load-mode entry, context release,
and for parity the set against a clear, the capture order, the commit check,
kind 4, the image-valid clear, the JOBS_ABORTED code, even parity at the
intake, the kind 3 context, the read-out event's word, the read-out
checker's enable and the read-out record emitted without waiting for its
phase) and fails unless the testbench catches every one. ``JOBS``
sets how many copies run at once (3 by default). ``tb/subsys/real_engine.sh``
lints and reads the subsystem around the real engine with the ASIC and the FPGA
wrappers. ``tb/subsys/inject_timing.sh`` runs the subsystem with the real
engine for the cycles of kind 1 and 2 key writes (Verification manual,
Injection key timing). The engine's own timing is not checked by these scripts, and the
testbench drives the register bus only as a well-behaved APB master that is not
reset in the middle of a transfer.
