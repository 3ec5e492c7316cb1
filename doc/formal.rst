Protocol model
==============

Two Murphi models are run by ``make model`` with Rumur, in four
configurations listed in ``formal/murphi/models.txt``. The host link model
(``formal/murphi/host_link.m``) follows jobs, results, register traffic and
trace reads as messages between the host, the bridge and the core. The
release model (``formal/murphi/release.m``) follows the result release
pipeline of the bridge cycle by cycle. Each configuration is compiled with
``-O2 -mcx16``, runs on three threads and must finish within five minutes,
and every planted fault in ``formal/murphi/planted.txt`` must make its
configuration fail.

======================  ==========  ============================================  ===========  =========
Configuration           Model       Size                                          States       Wall time
======================  ==========  ============================================  ===========  =========
``host_link``           host link   two contexts, two tags, three jobs, one       3,983,071    22 s
                                    register request, no trace read
``host_link_trace``     host link   as above with one job, one trace read of two  12,432,782   57 s
                                    chunks and one SDRAM reset
``release``             release     two result slots, two record entries, three   5,777,043    52 s
                                    jobs on two tags
``release_late_event``  release     as above with the core event raised at any    9,159,402    91 s
                                    point of the core reset
======================  ==========  ============================================  ===========  =========

The figures are from the run on three threads that added
``release_late_event``. ``make model`` with all sixteen planted faults took 7
minutes 13 seconds there, about half of it in compiling the verifiers.

Host link model
---------------

Each job is a message that moves from the host over the bridge pins, is
committed whole into the job FIFO, is taken by a context, finishes into the
result buffer, crosses to the bridge, is sent by the frame builder and is
acknowledged back to the core, which releases it. A register request is
committed into the request FIFO and into the bridge's record of core-bound
requests, carried out by the register master into the answer FIFO, and sent by
the builder as REG_DATA. The builder holds one frame at a time, and the frame
reaches the host whole or not at all. Both host link configurations have one
bridge clock loss, one requested bridge reset and one core reset, a result
buffer of two entries, crossing FIFOs of two words for jobs and results and of
one word for register traffic, and three frames in the bridge chip towards
the host.

A clock loss resets the bridge domain, both result crossings, the answer FIFO
and the record of core-bound requests, and cuts the frame in progress. The
clock's return sends LINK_RESTART and marks every unreleased result for
replay. A RESET_REQUEST for the bridge stops the parser, and the reset is
asserted once the builder has finished its frame, or when the quiesce time-out
expires. The host may stop reading once the bridge quiesces, and then reads
again only after the reset. A core reset clears the contexts, the job FIFO,
the result buffer and every crossing. The bridge then answers the jobs on its
unanswered list with CORE_RESET, once the result it is sending has reached the
pins, and the register requests on its record with REG_DATA marked as lost.

In the trace configuration the host sends one TRACE_READ of two chunks. The
parser takes it while READY is set, the readback buffers are open and no read
is outstanding, and otherwise queues ERROR reason 2 and resynchronizes. The
trace store fills the readback buffer one whole chunk at a time, and the
builder starts TRACE_DATA only when no ERROR, result, CORE_RESET or register
answer waits. The chunk stays in the readback buffer until its frame is
complete. The SDRAM reset clears READY and closes the readback buffers, which
keep the chunk being sent. The reader drops the read when it sees them
closed, and the parser queues ERROR reason 4 with the read's tag. The host
answers every ERROR as it answers LINK_RESTART. After a LINK_RESTART it sends
the read again for the chunks it has not received, and an ERROR with reason 2
or 4 ends the read. The Interface manual did not say what a host does after
those two ERROR frames, and it now states this rule, with the host waiting for
READY before it reads again.

Checks
~~~~~~

* The host takes every result as the answer of exactly the job that owns the
  tag (a ghost job number travels with each message), and a result for a tag
  that is not outstanding is an error unless it has the replay flag.
* A REG_DATA for a request that the host never sent is an error, and so is a
  second REG_DATA for a request that the host did not send again.
* An acknowledgement that arrives while the parser is synchronized is an error.
* A job is never held by two contexts, nor by a context and the result buffer.
* TRACE_DATA frames carry the chunks of the read that the host has
  outstanding, in address order, and an ERROR names a read that the host
  sent.
* A trace chunk never starts while a result or register answer waits for the
  builder, and a TRACE_DATA frame in the builder always has its whole chunk,
  so an answer never waits behind a trace frame that cannot finish.
* Every state has an enabled rule until every job, register request and trace
  read has been answered (deadlock detection ``stuck``, with a final rule
  that is enabled only when all are answered).

The host reuses a tag as soon as no copy of an older job with that tag is held
anywhere. This stands for the rule that tags do not repeat within 32,768 jobs,
which is far more than the jobs the device can hold.

Writing the model forced two decisions that are now in the Interface manual.
First, the host needs to know which jobs were committed before a restart, so
the restart word carries the tag of the last committed job. Second, jobs that
the host sent after the link restarted but before it saw LINK_RESTART could be
committed and then sent again, so the parser leaves the resynchronizing state
only on a LINK_ACK that carries the current restart number.

Register requests and the requested bridge reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The register frames and the bridge reset request were first added without
the fixes (commit 528a788), with two register requests and two clock losses.
The model stopped at the first deadlock below in 1 s, and with the core reset
taken out it stopped at the second in 4 s. Each fix was then modelled.
Removing a fix again, as the fifth and sixth planted faults of ``host_link``
do, gives the same kind of deadlock on the present model.

*A register request lost in a core reset.* Both clock losses happen first,
and the host's RESET_REQUEST is discarded while the parser resynchronizes.
The host then sends two jobs and two register requests. The first request is
carried out and answered, the second is committed to the request FIFO, and
the core is reset before the register master takes it. The reset clears the crossing, the
bridge answers the lost job with CORE_RESET, and nothing answers the register
request. No restart is left to make the host send it again, so no rule is
enabled. The fix is a record of the core-bound requests in the bridge. A
request enters it when it is committed to the request FIFO and leaves it when
the builder takes its answer. A core reset marks every request still on the
record, and the builder answers each with REG_DATA marked as lost.

*A requested bridge reset behind a frame that is not drained.* The bridge
chip holds three frames for the host (a result and the answers to both
register requests), and the builder has started the result of the second
job. The parser takes RESET_REQUEST with bit 2, so the bridge quiesces and
waits for the builder, and the host stops reading. The builder cannot finish,
the reset is never asserted, and the host waits for the reset. The fix is a
time-out in the reset sequencer after which the frame in progress is cut as a
clock loss would cut it and the reset goes ahead. The model lets the time-out
fire at any point while the builder holds a frame, so it also covers a host
that reads too slowly.

Result release model
--------------------

The release model follows the bridge clock. One rule is one bridge cycle, and
it computes every register of the tag record, the read side of the result
buffer, the frame builder and the pins from their values in that cycle and
two inputs: whether the bridge chip can take a word (``usb_txe_n`` low) and
whether the parser commits a job frame. The core side of the result buffer,
the core reset, the bridge resets and the other sources of the builder (one
ERROR or REG_DATA frame and one trace chunk) are separate rules that fire
between cycles. Frames are shortened to a RESULT of five words with two
beats, a REG_DATA of three words and a TRACE_DATA of two words, and the pause
after TRACE_DATA is one cycle. Every other register and every stall and bypass
is that of the RTL and the FPGA manual:

* the builder's registered word with its one-hot selects, the ``changed`` and
  ``settle`` cycles after each word and beat, and the pins, which present a
  word two edges after they see the chip ready and learn its outcome two edges
  after that;
* the start of a RESULT from the registered copy of the buffer word, which is
  held off in the two cycles after the read position moves (``advance`` and
  ``advanced``);
* the read side's send position, release count and replay count, with the
  rewind on a bridge reset and the reset handshake that waits for a RESULT in
  progress;
* the record's entries with their registered free entry, room and next answer,
  the three cycles without ``answer_valid`` after every removal, and the event
  handshake with its wait for the result buffer's closure;
* the two-stage synchronizers of the written count, the core reset request,
  the core event and the quiesce request, each taken at its nominal two edges,
  and the registered decode of the written count;
* in the ``release_late_event`` configuration, the sequencer's raising of the
  core event as a separate rule that fires at any point between the core
  reset and the writer's release from it;
* ``freeze``, the quiesce time-out and the bridge reset with its rewind.

The model takes the following timing as given. The core reset lasts 64
oscillator cycles, so the result buffer's writer leaves it only after the
bridge has acknowledged the closure, and in ``release_late_event`` only after
the sequencer has raised the event. A requested bridge reset asserts about 20
bridge cycles after ``freeze``, when the outcome of the last word presented is
known. A bridge reset lasts long enough for the result buffer to rewind. Job
frames are at least two cycles apart.

Checks
~~~~~~

* Ownership. The core writes a result slot only after the slot's last
  result is released, a tag has at most one record entry, every job that is
  in the core, in the result buffer or lost in a core reset has its entry, and
  every entry belongs to such a job (or to a CORE_RESET that is sent again,
  see below).
* Data. Every word presented to the pins comes from the right source for its
  position, and every beat of a RESULT from the result and the beat named by
  its header. A released slot holds the result of the frame sent.
* Order. Results are released in the order in which the core wrote them.
* Answers. A RESULT is sent only for a job held in the result buffer, a second
  RESULT for a job carries the replay flag, and a CORE_RESET answers exactly a
  job lost in a core reset.
* Deadlock. Deadlock detection ``stuttering`` reports a state in which every
  enabled rule leaves the state unchanged. The sources are finite, so every
  run ends in such a state, and only the state in which every job is
  answered, every result released and the record empty has a rule that
  changes it.

Counterexamples
~~~~~~~~~~~~~~~

The model found two cases against the design of commit d3d045f and a third
against that of commit 8be1967. Each is a scenario of the top-level
testbench.

*A tag left on the record.* The builder took the last word of a RESULT in the
cycle in which ``cut`` arrived. The result was released in that cycle, but
``freeze`` rose in the next one and stopped the record from taking the
removal, so the tag stayed on the record. A later core reset then answered
the job a second time with CORE_RESET. The ``release_cut`` scenario lets the
chip take the last word two edges after it sees the time-out coming, and on
commit d3d045f it failed with the entry still on the record and a second
answer without the replay flag. The record now takes the removal in the same
cycle as the release and completes it under ``freeze`` (FPGA manual, Core
reset events), and the scenario passes.

*A RESULT sent whole and answered again.* The chip took the last word of a
RESULT at the last edge before the bridge clock stopped, so the bridge never
saw it and kept the result for replay, and a core reset during the stop
cleared it. After the restart the job was answered again with CORE_RESET,
which the host cannot tell from an answer to an unfinished job. No design can
avoid this, since the word leaves before the bridge can know it, so the
Interface manual now states it and the host ignores a CORE_RESET for a tag
whose answer it holds. The ``release_unseen`` scenario stops the clock at that
edge and checks that the CORE_RESET comes and is ignored. With the host's old
rule it failed with a second answer without the replay flag.

*A closure that ended before the event.* With the event free to arrive after
the closure has started, the record waited in WAIT for ever. The read side
acknowledged the closure, and the bridge then ran no cycle, or ran frozen,
until the core side had left its reset. In the first cycle after that, the
record moved from IDLE to WAIT on the event as the acknowledge fell, so the
closure it waited for had passed, and the parser held job headers until
power-on. In the design the event comes an oscillator cycle after the core
reset, so a bridge clock stopped in those cycles for longer than the core
reset is enough. The ``late_core_event`` scenario stops the clock at the
edge of the acknowledge, and with the record of commit 8be1967 it failed with
every job unanswered and the record holding job headers. The record now keeps
a closure seen while the event waits in IDLE (FPGA manual, Core reset events),
and the scenario passes.

Planted faults
--------------

==================================  ======================  ============================================
Fault                               Configuration           Finding
==================================  ======================  ============================================
replay flag not set                 ``host_link``           result for a tag that is not outstanding
restart without LINK_ACK            ``host_link``           acknowledgement while synchronized
record cleared by bridge reset      ``host_link``           deadlock
no core-reset answers               ``host_link``           deadlock
no lost register answers            ``host_link``           deadlock
no quiesce time-out                 ``host_link``           deadlock
trace ahead of answers              ``host_link_trace``     trace chunk started ahead of a waiting answer
chunk cut by the SDRAM reset        ``host_link_trace``     answer waits behind a trace chunk that cannot
                                                            finish
no ERROR for a cut read             ``host_link_trace``     deadlock (the host waits for the rest of the
                                                            read)
result started from a stale word    ``release``             result word of another result or beat
answer in the cycles after removal  ``release``             CORE_RESET for a job whose result can still
                                                            be sent
acknowledge inside a RESULT         ``release``             result word of another result or beat
no replay flag for a partial frame  ``release``             second answer without the replay flag
removal frozen (commit d3d045f)     ``release``             record entry of no outstanding job
no marking after the closure        ``release``             deadlock
closure not kept (commit 8be1967)   ``release_late_event``  deadlock
==================================  ======================  ============================================

The first six have testbench scenarios (``clock_stop``, ``restart_race``,
``bridge_then_core``, ``reset_core``, ``register_reset`` and
``reset_undrained``). The first three were seen to fail with the matching
fault planted in the RTL. For the fourth, a copy of the RTL without the tag
record's marking failed the prototype's own smoke test, and ``reset_core`` was
not run against it. The fifth and sixth were found by the host link model
before the design had the fix, as described above, and the removal frozen is
the design of commit d3d045f, on which ``release_cut`` failed. The closure not
kept is the record of commit 8be1967, on which ``late_core_event`` failed.
Every planted fault was caught on the run above, each in at most 11 s.

What the models leave out
-------------------------

In the host link model frames are committed atomically, so partial frames
appear only as frames that were never committed, and a frame cut on the way
to the host never reaches it. Framing errors and ERROR reasons 1 and 3 are
not modelled. There is one register request, since two only add an order that
the host does not depend on (it matches answers by tag), and RESET_REQUEST is
not answered. With two register requests and two clock losses the model
passed as well, with 79,536,646 states in 155 s on 15 threads (25 minutes of
processor time), which is too long for ``make model``. The result buffer and
the crossing FIFOs are modelled as queues, not as pointers, so Gray coding
and the unit reset handshake are not covered there. The record of core-bound
requests is modelled as a set, not as the first-in first-out queue of the RTL.
The trace configuration has one job, because with three it passed 97 million
states in ten minutes without finishing. Its readback buffer holds one chunk
(the RTL's holds two), the host sends one read and does not read again after
an ERROR, and a closure seen in the cycle in which the last chunk's frame
starts, which still gives ERROR reason 4, is accepted by the host but not
produced. The bridge reads host words while it sends a frame, so the pause
after TRACE_DATA is not checked here.

The release model leaves out the job and register paths, the restart word
and LINK_ACK, and the contents of frames other than RESULT. It has one core
reset and one bridge reset, either requested or a clock loss, and each
synchronizer resolves at its nominal edge, so the one-edge margins that a
late first stage takes up are not covered, except for the core event, whose
late arrival ``release_late_event`` covers. The core side of the result buffer
writes a result in one step, and its view of the release count is any older
value. A job frame cut by a core reset, which the record adds already
marked, is not modelled.

Parser strobes
--------------

The parser's write strobes (job start, write and commit, the register
pushes, the ERROR push and the trace read) are each formed from the ready of
their own port, instead of from one take decision that muxes every ready
(FPGA manual, Host protocol), and the header CRC is computed as one parity
per bit instead of bit-serially. ``make parser-equiv`` proves the rewritten
parser with the new CRC equal to the parser and CRC of commit 6dcd2c7 with
SymbiYosys, by k-induction at depth 4 with the Yices engine. Both are reset in the first cycle and then
see the same inputs, and every output and state register of the two is
asserted equal in every later cycle, with the invariant that a job header is
a well-formed header and not LINK_ACK. The proof passes in about 2 s. With
the job-lost term left out of the rewritten commit strobe, the induction step
fails at the commit strobe, and with one tap of the first CRC bit dropped the
base case fails at the second step.

The parser now registers the core's register ready itself, from the next
values of the request buffer's ready and the request record's room, where the
top used to pass the AND of those two registers. The reference of 6dcd2c7 is
kept, and the miter feeds its ``core_reg_ready`` from a register of the new
parser's ``core_reg_ready_next``, reset with the parser. That is the signal the
top gave the old parser, because both of its terms were registers of exactly
these next values, so the proof still covers every input the parser sees in
the image. The miter also asserts its register equal to the parser's. With
the core push formed from the next value instead of the register, the
induction step fails at the outputs, and with the register reset to one the
base case fails at the first step.

The parser also registers the state and count tests of its take decision
(the header, job, read address, write data and TRACE_READ count word states,
and the last job word) with the frame state, and forms the take decision with
the trace reader's availability and busy flag at its last level. The miter
asserts each registered test equal to the test on the state and count
registers, which the induction step needs. The proof then passes in about
10 s. With the idle test left out of the trace term of the take decision, or
the count word flag set at a count of two, the induction step fails.

Builder selects and record removal
----------------------------------

The frame builder registers one select per source of the next word to send.
Its selects are found for the present word and for the one after it, and
``tx_taken`` picks one, so the word count's adder and compares do not lie
behind the pins' handshake. The tag record compares every entry with the
builder's tag in the cycle in which the builder asks for a removal, and an
entry filled in that cycle is compared through the tag it takes, so the
removal a cycle later is one gate from registers. ``make bridge-equiv`` proves
the builder equal to that of commit d3d045f and the record equal to that of
commit ff65922 (the record with the removal taken under freeze, see Result
release model) in the same way as the parser. The kept closure of the event
handshake is applied to that reference from
``formal/bridge_equiv/record_closure.diff``, because it changes behaviour on
purpose and lies outside the retimed removal. Every output and state register
is asserted equal from the cycle after reset. The builder is proved at depth 4
with Yices, with the invariant that the word never passes the frame's last
word (a 9-bit count would otherwise wrap in an unreachable state). The record
is proved at depth 2 with z3, with the invariants that the free entry's index
and one-hot form agree and that a valid entry's early compare equals the
compare with the held tag. Yices and abc pdr did not decide the record within
five minutes, z3 takes about 15 s. The faults seen failing were the parity of
the low result word's select inverted for a taken word (builder, induction
step), the header select kept through a taken first word (builder, base case
at the third step), the early compare without the entry filled in the same
cycle and the removal applied without its request and the removal's freeze
condition dropped (record, induction step).

Neither the parser's nor the bridge units' proofs hold a sum of 64 bits or
more (the widest are the parser's 8-bit and the builder's 9-bit word counts),
so the engine is chosen for speed.

Sequencer record indexing
-------------------------

The sequencer keeps each context in a packed record whose array fields (the
in-flight add-class writes, the multiplier lane counts and addresses, the loop
counters, the return stack and the base registers) are indexed by loop
variables and by fields of the microinstruction. Icarus 13 takes a variable
index only as the last select of a plain variable, and it writes a part select
of an array field of a record to the wrong bits. The sequencer therefore
copies each such field to a plain variable, indexes and updates the copy, and
writes the whole field back. The in-flight add-class writes are scanned
through a one-dimensional copy, in which entry 2 × age + k is operation k of
that age. The read-group swap of the issue packet is written as a choice
between the two orders, and the two add-class entries of a word are inserted
by two statements.

``make seq-equiv`` proves the recoded sequencer equal to the sequencer of
commit d3d045f, which is kept beside the proof as its reference. Both are read
by read_slang into one miter, and their microprogram stores are removed, so
that one input of the miter is the read data of both. After a reset in the
first cycle, every output, the store's read address and every register of the
two sequencers are asserted equal in every cycle.

The sequencer has since gained parity (Parity manual): the word check, the
operand abort input and the injection key with its marks. The reference has
none of these, so the proof ties the new sequencer's parity inputs to no error
and no injection (``operand_parity_error``, ``inject_armed`` and
``inject_write`` low) and assumes that the store's read data carries good
parity in bits 71 and 70. Under these conditions it shows that the parity
logic leaves every old output and register unchanged. It also asserts that
the new state stays idle in every cycle: the registered word check, the key's
active bit, every injection mark, ``parity_word_error`` and ``inject_clear``.
What the parity logic does when it is used is not part of the proof and is
left to the testbenches. Because the whole state is asserted equal, the
property is inductive, and SymbiYosys proves it by
k-induction at depth 2 with the Yices engine in about 20 s. No sum or
comparison in the proof reaches 64 bits (the widest is the 34-bit cycle
count), and the script asserts this before it starts the engine. The store's
instance is not in the proof, so the script also requires it to be the same
text in both files.

The proof covers the RTL as read_slang elaborates it, not as Icarus reads it.
The same target therefore runs both sequencers in Icarus in lockstep for 30,000
cycles, the recoded file as written and the reference as Yosys writes it back.
The programs are random words of 256 entries, replaced every 1,000 cycles,
with random job starts, unit flags and cycle limits and one reset in mid
traffic. Every word is loaded with good parity and the parity inputs are tied
as in the proof. Every output and the store's read address must be identical
(``!==``) in every cycle, ``parity_word_error`` and ``inject_clear`` must stay
low, and jobs must have ended normally, at the cycle limit, on an illegal word
and on a stack fault. The whole target takes under
a minute.

Each of these changes to the recoded sequencer is caught:

===========================================  ==========================================
Change                                       Finding
===========================================  ==========================================
hazard check scans the add-class writes of   induction step fails at the outputs, the
the newest age only                          read address and the check register
multiplier destination taken from the other  induction step fails at the context ring
operation of the word
in-flight add-class writes aged in           induction step fails at the context ring
ascending order
whole add-write field written back as the    proof passes, lockstep differs in 26,703
part select ``[ADD_WRITE-1:0]``              of 30,000 cycles
store read enable tied to ``uprog_we``       store instance check fails
word check given bits 70 and 71 swapped      induction step fails at the idle word
                                             check
===========================================  ==========================================

The fourth change has the same meaning in SystemVerilog, so only the lockstep
run can find it.
