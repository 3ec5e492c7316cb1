Protocol model
==============

The host link's replay rule, the ownership of job contexts, the answers to
register requests and the bounded bridge reset are checked with a Murphi model
(``formal/murphi/host_link.m``), run by ``make model`` with Rumur. The model is
at the smallest size at which requests collide: two contexts, two tags, three
jobs, one register request, a result buffer of two entries, crossing FIFOs of
two words for jobs and results and of one word for register traffic, three
frames in the bridge chip towards the host, one bridge clock loss, one
requested bridge reset and one core reset.

Each job is a message that moves from the host over the bridge pins, is
committed whole into the job FIFO, is taken by a context, finishes into the
result buffer, crosses to the bridge, is sent by the frame builder and is
acknowledged back to the core, which releases it. A register request is
committed into the request FIFO and into the bridge's record of core-bound
requests, carried out by the register master into the answer FIFO, and sent by
the builder as REG_DATA. The builder holds one frame at a time, and the frame
reaches the host whole or not at all.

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

Checks
------

* The host takes every result as the answer of exactly the job that owns the
  tag (a ghost job number travels with each message), and a result for a tag
  that is not outstanding is an error unless it has the replay flag.
* A REG_DATA for a request that the host never sent is an error, and so is a
  second REG_DATA for a request that the host did not send again.
* An acknowledgement that arrives while the parser is synchronized is an error.
* A job is never held by two contexts, nor by a context and the result buffer.
* Every state has an enabled rule until every job and every register request
  has been answered (deadlock detection ``stuck``, with a final rule that is
  enabled only when all are answered).

The host reuses a tag as soon as no copy of an older job with that tag is held
anywhere. This stands for the rule that tags do not repeat within 32,768 jobs,
which is far more than the jobs the device can hold.

Results
-------

The model has 3,983,071 reachable states and passes in 7 s on 15 threads
(65 s of processor time), on commit f2a9a48, which added its last two planted
faults. ``make model`` with the six planted faults took 58 s there. Six planted faults, listed in ``formal/murphi/planted.txt``, are each
caught:

==============================  ==========================================  ====================
Fault                           Finding                                     Testbench scenario
==============================  ==========================================  ====================
replay flag not set             result for a tag that is not outstanding    ``clock_stop``
restart without LINK_ACK        acknowledgement while synchronized          ``restart_race``
record cleared by bridge reset  deadlock (a job lost in a core reset is     ``bridge_then_core``
                                never answered)
no core-reset answers           deadlock                                    ``reset_core``
no lost register answers        deadlock (a register request lost in a      ``register_reset``
                                core reset is never answered)
no quiesce time-out             deadlock (a requested bridge reset waits    ``reset_undrained``
                                for a frame the host does not drain)
==============================  ==========================================  ====================

Each counterexample is a scenario of the top-level testbench. The first three
were seen to fail with the matching fault planted in the RTL. For the fourth,
a copy of the RTL without the tag record's marking failed the prototype's own
smoke test, and ``reset_core`` was not run against it. The last two were
found by the model before the design had the fix, as described below.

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
Removing a fix again, as the last two planted faults do, gives the same kind
of deadlock on the present model.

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

What the model leaves out
-------------------------

Frames are committed atomically, so partial frames appear only as frames that
were never committed, and a frame cut on the way to the host never reaches
it. Framing errors and the ERROR frame, trace readback and the SDRAM reset are
not modelled. There is one register request, since two only add an order that
the host does not depend on (it matches answers by tag), and RESET_REQUEST is
not answered. With two register requests and two clock losses the fixed model
passed as well, with 79,536,646 states in 155 s on 15 threads (25 minutes of
processor time), which is too long for ``make model``. The result buffer and
the crossing FIFOs are modelled as queues, not as pointers, so Gray coding
and the unit reset handshake are not covered here. The record of core-bound
requests is modelled as a set, not as the first-in first-out queue of the RTL.
A second, cycle-level model of the result release pipeline was not written.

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

Builder selects and record removal
----------------------------------

The frame builder registers one select per source of the next word to send.
Its selects are found for the present word and for the one after it, and
``tx_taken`` picks one, so the word count's adder and compares do not lie
behind the pins' handshake. The tag record compares every entry with the
builder's tag in the cycle in which the builder asks for a removal, and an
entry filled in that cycle is compared through the tag it takes, so the
removal a cycle later is one gate from registers. ``make bridge-equiv``
proves both units equal to those of commit d3d045f in the same way as the
parser. Every output and state register is asserted equal from the cycle
after reset. The builder is proved at depth 4 with Yices, with the invariant
that the word never passes the frame's last word (a 9-bit count would
otherwise wrap in an unreachable state). The record is proved at depth 2 with
z3, with the invariants that the free entry's index and one-hot form agree
and that a valid entry's early compare equals the compare with the held tag.
Yices and abc pdr did not decide the record within five minutes, z3 takes
about 15 s. The faults seen failing were the parity of the low result word's
select inverted for a taken word (builder, induction step), the header
select kept through a taken first word (builder, base case at the third
step), the early compare without the entry filled in the same cycle and the
removal applied without its request (record, induction step).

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
two sequencers are asserted equal in every cycle. Because the whole state is
asserted equal, the property is inductive, and SymbiYosys proves it by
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
traffic. Every output and the store's read address must be identical
(``!==``) in every cycle, and jobs must have ended normally, at the cycle
limit, on an illegal word and on a stack fault. The whole target takes under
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
===========================================  ==========================================

The fourth change has the same meaning in SystemVerilog, so only the lockstep
run can find it.
