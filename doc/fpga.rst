Prototype image
===============

The prototype image ``nandina_fexp_top`` places the subsystem on an LFE5U-85F
(grade 7, CABGA554) between a 32-bit synchronous USB FIFO bridge on the left
edge and a 32-bit SDR SDRAM on the right edge. The subsystem source is the ASIC
source. Everything the FPGA needs around it lives in ``rtl/fpga``: the PLL,
the reset sequencer, the bridge clock monitor, the bridge pin interface, the
frame parser and builder, the crossing buffers, the records of unanswered jobs
and register requests, the register bus master, the prototype registers, the
trace encoder, the trace store with its SDRAM controller and the trace reader.

A job enters as a JOB frame on the bridge pins, is checked and written into the
job buffer by the parser in the bridge clock domain, and becomes visible to the
core clock domain only when its last word has arrived. The core side presents
it to the subsystem's job port. The result leaves the subsystem into the result
buffer, crosses back whole, and is sent by the builder as a RESULT frame. It
stays in the result buffer until its last word has been written to the pins,
so a result cut by a link failure is sent again. Register requests below 0x800
cross to the core and are carried out by the APB master. Prototype registers
(0x800 to 0xFFF) are answered in the bridge domain.

The subsystem's trace records go to the trace encoder in the core domain, which
packs them into frames of 8 words in the trace buffer. The trace store in the
SDRAM domain writes these frames into the ring in the SDRAM. A TRACE_READ is
taken by the parser and held by the trace reader in the bridge domain, which
pushes one chunk number per chunk into the readback request buffer. The trace
store reads each chunk into the readback buffer, its word address first, and
the builder sends it as a TRACE_DATA frame once it is whole.

Clocks
------

===============  =========================  ==========  ===============================================
Clock            Source                     Frequency   Logic
===============  =========================  ==========  ===============================================
``clk_osc``      pin H25 (PCLKT3_0)         25 MHz      power-on reset, reset sequencer, clock monitor
``clk_core``     PLL, CLKOP                 50 MHz      subsystem, core side of the crossing buffers
``reg_clk``      subsystem port             50 MHz      register bus master (with ``reg_ce``)
``clk_sdram``    PLL, CLKOS                 100 MHz     SDRAM controller, trace store, SDRAM pins
``clk_forward``  PLL, CLKOS2                100 MHz     the SDRAM clock pin alone, through an ODDRX1F
``usb_clk``      pin H2 (PCLKT6_0), no PLL  100 MHz     bridge pins, parser, builder, prototype registers
===============  =========================  ==========  ===============================================

The PLL (``pll_core``, EHXPLLL) divides its 600 MHz VCO by 12, 6 and 6. Its
feedback is CLKOP. CLKOS2 has CPHASE 8 and FPHASE 1 against CPHASE 5 and
FPHASE 0 of CLKOS, so ``clk_forward`` lags ``clk_sdram`` by 3 1/8 VCO cycles
(5.208 ns, 187.5 degrees). Both settings follow from
``SDRAM_CLOCK_LAG_EIGHTHS`` in ``sdram_pkg``, and the lag is derived under
SDRAM read calibration. That a larger CPHASE delays the output is an
assumption (A) taken from the Trellis PLL calculator, which writes a positive
phase shift as a larger CPHASE, and no Lattice document read states the
direction. ``clk_forward`` drives only an ODDRX1F with constant inputs, so no
path crosses between it and ``clk_sdram``. ``reg_clk`` is the core clock in
this build, passed through the subsystem, so the register master and the
register buffers are written against ``reg_clk`` and ``reg_ce`` exactly as the
subsystem exports them. No other clock is derived in the fabric, and no path
carries a multicycle or false-path exception. The constraints in
``fpga/timing.lpf`` give the two input frequencies, and nextpnr derives the
PLL outputs.

Resets
------

The prototype has no reset pin. A 4-bit counter without reset, which relies on
the flip-flops starting at zero after configuration, holds the oscillator
domain in reset for its first 15 cycles. Every other reset is made by the
reset sequencer in the oscillator domain from registered outputs and is
applied through a two-flop synchronizer in the target domain (asynchronous
assert, synchronous release).

===================  ==============================  ====================================================
Reset                Asserted by                     Effect
===================  ==============================  ====================================================
oscillator domain    power-on                        everything, including the records kept through
                                                     bridge resets
core                 PLL unlocked, RESET_REQUEST     subsystem, core side of every buffer to and from
                     bit 0 (64 oscillator cycles)    the core (each reset as a unit), register master,
                                                     trace encoder
SDRAM                PLL unlocked, RESET_REQUEST     SDRAM controller and trace store with their pin
                     bit 1 (64 oscillator cycles)    registers, SDRAM side of the trace buffer, the
                                                     readback request buffer and the readback buffer
                                                     (each reset as a unit)
bridge               clock declared lost,            pin interface, parser, builder, register answer
                     RESET_REQUEST bit 2 (64         buffer, record of register requests, trace
                     oscillator cycles, after the    reader, bridge side of the readback request and
                     quiesce below)                  readback buffers (each reset as a unit, so a read
                                                     in progress is dropped); the job and register
                                                     request buffers roll back to their last whole
                                                     frame and the result buffer sends again what was
                                                     not released
===================  ==============================  ====================================================

Two resets are kept in the bridge domain. ``rst_bridge_n`` is the bridge reset
above. ``keep_bridge_n`` is the oscillator-domain reset alone, and it clears
the state that must outlive a bridge reset: the write side of the job and
register request buffers, the read side of the result buffer with its release
count, the record of unanswered tags, the restart number and the tag of the
last committed job, the counters and LINK_STATUS, the TRACE_CONTROL
register, and the registers of the memory operations with their request.
The core domain keeps ``keep_core_n`` in the same way
for the trace drop counter, and the SDRAM domain keeps ``keep_sdram_n`` for
the calibration and memory test results and the count of its own resets.

Bridge reset while the clock runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An asynchronous reset that lands while the clock runs can corrupt a kept
register whose next value depends on reset logic (a commit strobe falling in
the setup window of the frame count). The sequencer therefore asserts a
requested bridge reset only after a request and acknowledge:

#. The sequencer raises ``quiesce_request``.
#. The bridge synchronizes it. The parser stops taking words and the builder
   starts no new frame but completes the one it is sending.
#. When the builder is idle, ``freeze`` is set. It stops every update of kept
   state and is the acknowledge.
#. The sequencer asserts the bridge reset and lowers ``quiesce_request`` once
   the reset output is asserted, so ``freeze`` falls only while the reset
   holds the bridge logic still.

If the acknowledge has not come 4,096 oscillator cycles after the sequencer
took the request, because the host does not take the frame in progress, the
sequencer raises ``quiesce_force`` beside the request. The bridge then sets
``freeze`` at once, inside the frame, and offers no further word to the pins.
The frame is lost as in a clock loss. A result is sent again with the replay
flag, a CORE_RESET result stays on the record and is sent again, and REG_DATA,
ERROR and LINK_RESTART frames are lost with the link. The kept state is still
frozen before the reset asserts, so the time-out gives up only the frame. The
reset asserts about five oscillator cycles after the time-out (two flops into
the bridge, the freeze register and two flops back). The ``reset_undrained``
scenario measured 4,101 cycles from the request to the reset on commit
c28c235.

The time-out follows from the longest frame and the slowest bridge clock that
the monitor does not declare lost. TRACE_DATA, the longest frame, has 258
words, and a word takes at most five bridge cycles at the pins, so a frame
needs at most 1,290 bridge cycles. At 16 MHz that is 81 us, or 2,016
oscillator cycles. Twice that leaves room for pauses of the bridge chip, and
the next power of two is 4,096 cycles (164 us). At 100 MHz the longest frame
takes 13 us, so a host that keeps reading has more than ten times that.

A reset for clock loss is asserted without the acknowledge, because the
monitor has found the clock stopped. If the clock is lost during the
handshake, the request is dropped and the loss takes over.

Bridge clock monitor
~~~~~~~~~~~~~~~~~~~~

A 4-bit counter in the bridge domain, cleared only by ``keep_bridge_n``,
toggles a bit every 16 bridge cycles (every 160 ns at 100 MHz). The oscillator
domain synchronizes the bit and counts cycles since its last edge. The clock
is declared lost after 25 oscillator cycles (1 us) without an edge. It is
declared alive after 2,500 further cycles (100 us) in which no such gap
occurs. The monitor starts in the lost state, so the bridge leaves its
power-on reset 100 us after the bridge clock starts. A bridge clock slower
than about 16 MHz is seen as lost.

Core reset events
~~~~~~~~~~~~~~~~~

Every core reset that does not come from power-on raises ``core_event`` in the
oscillator domain. It stays high until the bridge acknowledges it, and further
core resets before that are merged into it. On seeing the event (also after a
bridge reset or clock loss, because the event waits), the record of
unanswered tags waits until the read side of the result buffer has taken part
in its unit reset, so that no result already on its way can follow an error
answer for the same tag. It then marks every entry. The builder sends a RESULT
with code CORE_RESET for each marked entry, and only when none is left is the
event acknowledged. While an event is handled the parser holds back job
headers, so no later job is marked.

The record holds 16 entries of tags passed to the core and not yet answered
on the pins. An entry is added when a JOB frame is committed to the job
buffer and removed when the last word of a RESULT with its tag has been
written to the pins. It is cleared only by the oscillator-domain reset and is
frozen with the other kept state. A job frame cut by a core reset while the
parser writes it is added already marked, so it is answered as well. At most
4 jobs wait in the job buffer, 3 in the subsystem and 4 in the result buffer,
so 11 entries suffice, and the parser waits at a job header if the record is
full. The free entry and the next entry to answer are found by isolating the
lowest bit with a carry and are registered, which is safe for the free entry
because only the parser allocates (at most once in 145 words). A removal
reaches the entries a cycle after the builder asks for it, the next entry to
answer is found in the cycle after that and its tag read in the next, so
``answer_valid`` is held low for the three cycles after every removal.

The builder's request for a removal is taken only in a cycle in which
``freeze`` is low, which is the condition under which the result buffer counts
the release, and the removal then completes in the next cycle even if
``freeze`` has risen. Without this, a RESULT whose last word is taken in the
cycle in which the quiesce time-out arrives is released while its tag stays
on the record (the ``release_cut`` scenario). A word whose outcome arrives
while ``freeze`` is high is neither released nor removed, and the result is
sent again with the replay flag.
``hold`` is registered from the next state of the event handshake and equals
``state != IDLE`` at every edge, which ``tb_top_smoke`` checks.

The sequencer raises ``core_event`` an oscillator cycle after it asserts the
core reset, so the result buffer closes a few bridge cycles before the event
reaches the record. If the bridge clock stops in those cycles, or ``freeze``
rises in them, the record stays in IDLE while the closure goes on, and a stop
longer than the core reset lets the closure end in the cycle in which the
record moves to WAIT. The record therefore keeps a closure seen in IDLE while
the synchronized event is high (``closure_seen``), and marks its entries on
entering WAIT. The kept closure is updated under ``freeze`` too, which is safe
because it depends only on kept state. It cannot outlive its event, since it
is cleared when the record leaves WAIT, and jobs cannot be added between the
end of the closure and the marking, because the bridge is then in reset.

Register requests lost in a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``request_record`` keeps the tag and address of every register request below
0x800 from the cycle in which the parser commits it to the request buffer
until the builder takes its answer from the answer buffer. Requests and
answers keep their order through both buffers and the register master, so
the record is a queue of 16 entries, and an answer that the builder takes
removes the head of the queue when the tags match.

When the write side of the request buffer and the read side of the answer
buffer are both closed, a core reset is in progress on their far side, and
every request in either buffer or in the master is lost. The record then
counts every entry it holds as lost, and the builder answers them in order,
with the error and lost bits, ahead of any REG_DATA from the core. No request
can enter while the request buffer is closed, and no answer from before the
reset can leave the answer buffer once it is closed, so the count is exact. An
answer taken in the cycle before the closure is removed in the cycle in which
the count is taken, and the count leaves it out. Both buffers stay closed from
a few bridge cycles after the reset asserts until their handshakes end, so
the closures always overlap.

The record is in the bridge reset domain, so a bridge reset or clock loss
empties it. The host then sends again every register request that is not
answered. An answer that still comes for a request that was taken off the
record this way does not match the head and leaves the record unchanged.

The parser waits at a register request below 0x800 while the record holds 15
entries. The fill level it sees is registered (in the parser, with the
request buffer's ready), and one entry is kept for the request that can enter
before it is updated. The record fills only when lost
requests wait for their answers while new ones arrive, or when the builder
leaves the answer buffer full and the request buffer holds seven more.

Clock domain crossings
----------------------

Every crossing is between asynchronous clocks and uses one of the methods
below. Synchronizer flip-flops carry the ``async_reg`` attribute.

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 40 20

   * - Signal or path
     - From
     - To
     - Method
     - Bound
   * - job buffer
     - bridge
     - core
     - frame buffer, Gray count of whole frames
     - shorter period, 10 ns
   * - job buffer (releases)
     - core
     - bridge
     - Gray count of released frames
     - shorter period, 10 ns
   * - register requests
     - bridge
     - reg_clk
     - frame buffer of single-word frames
     - shorter period, 10 ns
   * - register requests (releases)
     - reg_clk
     - bridge
     - Gray count of released frames
     - shorter period, 10 ns
   * - result buffer (results)
     - core
     - bridge
     - frame buffer, Gray count of whole frames
     - shorter period, 10 ns
   * - result buffer (releases)
     - bridge
     - core
     - Gray count of released frames
     - shorter period, 10 ns
   * - register answers
     - reg_clk
     - bridge
     - frame buffer of single-word frames
     - shorter period, 10 ns
   * - register answers (releases)
     - bridge
     - reg_clk
     - Gray count of released frames
     - shorter period, 10 ns
   * - buffer reset request, acknowledge
     - either side
     - other side
     - two-flop synchronizer per level, four-phase
     - receiving period, 20 ns, 10 ns
   * - clock alive toggle
     - bridge
     - oscillator
     - two-flop synchronizer, edge timeout
     - receiving period, 40 ns
   * - domain resets
     - oscillator
     - every domain
     - asynchronous assert, two-flop release
     - receiving period, 20 ns, 10 ns
   * - PLL lock
     - PLL
     - oscillator
     - two-flop synchronizer
     - not timed
   * - RESET_REQUEST
     - bridge
     - oscillator
     - level with held domain bits, four-phase
     - receiving period, 40 ns, 10 ns
   * - quiesce request, acknowledge
     - oscillator
     - bridge
     - two-flop synchronizer, four-phase
     - receiving period, 10 ns, 40 ns
   * - core reset event, acknowledge
     - oscillator
     - bridge
     - two-flop synchronizer, four-phase
     - receiving period, 10 ns, 40 ns
   * - link restart reason
     - oscillator
     - bridge
     - two-flop synchronizer, steady during the reset
     - receiving period, 10 ns
   * - TRACE_CONTROL capture enable
     - bridge
     - core
     - two-flop synchronizer of a level
     - receiving period, 20 ns
   * - trace records dropped
     - core
     - bridge
     - 32-bit Gray counter, two-flop synchronizer, taken when two samples agree
     - shorter period, 10 ns
   * - quiesce force
     - oscillator
     - bridge
     - two-flop synchronizer of a level
     - receiving period, 10 ns
   * - trace buffer
     - core
     - SDRAM
     - frame buffer, Gray count of whole frames
     - shorter period, 10 ns
   * - trace buffer (releases)
     - SDRAM
     - core
     - Gray count of released frames
     - shorter period, 10 ns
   * - readback requests
     - bridge
     - SDRAM
     - frame buffer of single-word frames
     - shorter period, 10 ns
   * - readback requests (releases)
     - SDRAM
     - bridge
     - Gray count of released frames
     - shorter period, 10 ns
   * - readback buffer
     - SDRAM
     - bridge
     - frame buffer, Gray count of whole frames
     - shorter period, 10 ns
   * - readback buffer (releases)
     - bridge
     - SDRAM
     - Gray count of released frames
     - shorter period, 10 ns
   * - TRACE_CONTROL STOP, HOLD, SIZE
     - bridge
     - SDRAM
     - two-flop synchronizer per bit, STOP and SIZE held from a capture start and taken at its mark once two samples agree
     - receiving period, 10 ns
   * - TRACE_STATUS POINTER
     - SDRAM
     - bridge
     - 21-bit Gray counter, two-flop synchronizer, taken when two samples agree
     - shorter period, 10 ns
   * - TRACE_STATUS WRAPPED, FULL, CUT, READY
     - SDRAM
     - bridge
     - two-flop synchronizer of a level each
     - receiving period, 10 ns
   * - TRACE_MODE
     - SDRAM
     - bridge
     - two-flop synchronizer per bit, taken when two samples agree
     - receiving period, 10 ns
   * - memory operation request and parameters
     - bridge
     - SDRAM
     - two-flop synchronizer of the request level, parameters held while it is up
     - receiving period, 10 ns
   * - memory operation done
     - SDRAM
     - bridge
     - two-flop synchronizer of a level, four-phase with the request
     - receiving period, 10 ns
   * - SDRAM reset count
     - SDRAM
     - bridge
     - 2-bit Gray counter, two-flop synchronizer
     - shorter period, 10 ns
   * - calibration and memory test results
     - SDRAM
     - bridge
     - held while done or READY is up, copied once the level has crossed
     - receiving period, 10 ns

Every frame buffer sends its count of released frames back to the writer, so
each buffer crosses in both directions. The reset handshake of the seven
buffers is one row.

A Gray count steps by one bit, except where it returns to zero at a capture
start or a reset of its own domain, where several bits change at once. The
prototype registers therefore take the decoded TRACE_DROPPED and POINTER
only when two successive samples agree. A bit that changes near an edge is
seen at that edge or the next, so a mixed value lasts one sample at most.

STOP and SIZE cross as a held value. The prototype registers change them only
in the write that starts a capture, in the bridge cycle in which ENABLE rises,
and keep them until the next start. The ring writer takes them when a start
mark reaches it. The mark is the first word of a frame that the encoder writes
only after it has seen ENABLE rise through its own synchronizer, and the frame
passes the trace buffer's Gray count only when all 8 of its words are written.
At least ten core cycles and four SDRAM cycles (240 ns) therefore lie between
the write and the capture's mark, and the least seen in simulation is 304 ns.
The six bits settle within six SDRAM cycles (60 ns) of the write, which covers
one receiving period of routed delay, the two synchronizer stages with an edge
lost to metastability, and two samples that agree. The held value is steady
for the whole time that a capture's own mark is in flight, and the mark of the
new stream after an SDRAM reset finds the same value.

A capture start can change the value just as the mark of an earlier capture,
still in the trace buffer, reaches the ring writer. The trace store takes a new
value only when two successive samples agree, as the prototype registers do
for the Gray counts, so that mark takes the old or the new value whole. Its
frames are overwritten by the new capture, whose own mark follows and starts
the ring again at word 0. Two starts are at least six bridge cycles apart,
because a write with ENABLE = 0 lies between them, so the samples settle
between changes. The top-level testbench asserts that the held bits change
only in a start write and that every mark takes the held value, or the one
before it within 60 ns of a change.

Bounds on the routed delays
~~~~~~~~~~~~~~~~~~~~~~~~~~~

No constraint limits these paths, because the constraint file has no form for
a maximum delay between clocks that nextpnr applies. The place and route
report step (``tools/report_figures.py``) checks instead that the routed
delay into the first flip-flop of each crossing stays under the bound of its
row. The delay is the arrival time that nextpnr reports at that flip-flop's
input, clock to output of the sending register included. The setup time of
the receiving flip-flop is not added. nextpnr gives it as 0 ns for the
flip-flop inputs of this design.

Shorter period. A Gray count changes by one bit at a time, at most once per
cycle of its own clock. If every bit arrives within the shorter of the two
periods, no two changes fall into one sampling window of the receiving
flip-flops, so the receiver reads either the old or the new count. Every
Gray count crosses to or from ``usb_clk``, so the bound is 10 ns.

Receiving period. A single synchronized level has no skew between bits, and
its delay only adds latency. Within one period of the receiving clock it
reaches the first flip-flop by the next edge, so the latency of each
four-phase handshake stays at the two or three receiving cycles that its
design assumes. The held bits of RESET_REQUEST and the link restart reason are
steady from before their synchronized level changes until after it has been
acted on, and within the same bound they have settled at the first edge at
which that level can be seen. The domain resets are released through two flops
in the receiving domain, and their reset inputs must see the release within
one of its periods as well.

The parameters of a memory operation and the calibration and memory test
results cross without a synchronizer. The bridge sets the parameters at
least a cycle before it raises the request and keeps them until it has seen
done, and the SDRAM domain takes them at the third SDRAM edge after the
request has reached the first flip-flop of its synchronizer. The SDRAM
domain changes the results only while done (the test results) or READY (the
lane results and CAL_FAILED) is low, and the bridge copies them at the third
bridge edge after that level has reached its synchronizer. Within one
receiving period every bit has therefore settled more than one period before
the edge that takes it. TRACE_MODE
changes only at a capture's first frame, at the end of an operation and at
an SDRAM reset, and it is taken when two samples agree, as STOP and SIZE are
on their way in.

Not timed. The PLL's LOCK output has no timing arc in nextpnr's ECP5 model,
so there is no routed delay to check, and the crossing needs none. LOCK is a
level sampled by one synchronizer (``sequencer.sync_locked``) on ``clk_osc``,
which comes from the oscillator pin and not from the PLL. No other bit has to
be seen together with it and no handshake counts on its latency, so a longer
route only moves the oscillator edge at which a change is seen. What the
crossing needs instead is a level that lasts longer than one oscillator
period (40 ns), so that an edge samples it, and a first stage that settles
before the second samples it. The first stage has the oscillator period less
the route to the second stage, an ordinary 25 MHz path that nextpnr times,
and LOCK changes only when the PLL gains or loses lock, so a failure needs a
metastable state lasting most of 40 ns at one of very few transitions. The
report step only checks that the synchronizer cells exist.

While the synchronized level is low, the sequencer holds the core and SDRAM
resets (Resets), whose assertion does not wait for a clock from the PLL. A
loss of lock asserts them at the third oscillator edge after LOCK falls, or
the fourth if the first stage resolves to the old level, and keeps them
asserted until LOCK has been seen high again. Every context is then aborted,
the bridge answers with CORE_RESET every job that it had passed to the core
and not seen answered, and a trace capture is cut. The bridge domain runs on
its own clock and is not affected. A low pulse on LOCK that no oscillator edge
samples has no effect, and one that is sampled resets both domains for at
least one oscillator cycle, so a glitch either passes unseen or acts as a
whole reset. In the cycles before
the reset asserts, the core and SDRAM domains run on whatever the PLL gives.
Their state is cleared by the reset that follows, except TRACE_DROPPED, which
only the oscillator-domain reset clears, so its count is not defined across a
loss of lock. The smoke test of the FPGA unit testbench takes the lock away
for 3 us while a result is half sent at the pins and checks that the result
completes and that the job behind it is answered with CORE_RESET.

The report step fails on a row whose cells it cannot find or that no other
clock reaches, and on any flip-flop reached from another clock that no row
claims. A row names the instance of its receiving flip-flops
(``job_buffer.sync_written.``), because the hierarchical synthesis of the
image flow puts the instance path at the front of the cell names, while the
rest of a name is made up by synthesis. A flip-flop that a name places in the
wrong row is checked against that row's clocks and bound. Where an input is
reached from its own clock as well, as at a Gray synchronizer whose clear is
combined with the count, nextpnr does not say which arrival belongs to which
clock, and the largest one is taken. That figure is never below the crossing's
own.

Frame buffers
~~~~~~~~~~~~~

Every crossing buffer is one module, ``frame_fifo``, divided into slots of
one frame each (4 slots of 128 beats for jobs and results, 8 slots of one word
for register traffic and readback requests, 1,024 slots of 8 beats for trace
and 2 slots of 512 beats for readback chunks of 257 words). The writer publishes a count of committed frames and
the reader a count of released frames, both Gray coded, so each steps by one
bit. A partly written frame is never visible, and the reader derives its read
limit from the frame count and the fixed frame length. Publishing a word
pointer once per frame instead would change several Gray bits at once (a jump
from 0 to 145 changes five) and could be sampled as a value that never
existed.

A buffer keeps its words in one memory, or in memories of a given number of
bits. The trace buffer's 8,192 words of 33 bits kept as one memory map to 16
block RAMs cascaded in depth, whose outputs pass a 16-way multiplexer after
their 5.05 ns clock to output on the way to the SDRAM data pins (runs R9 to
R11). It is kept in 17 memories of two bits instead, each one block RAM in its
8K x 2 mode that drives two data pins' output registers with no logic between.

Each side decodes the other side's synchronized Gray count into a register,
behind the two synchronizer stages, so the compares that give full and empty
start at a flip-flop. The writer stores each word in memory a cycle after its
port presents it and publishes the committed count in that same cycle, so no
frame becomes visible before its last word is stored. Its room and ready
outputs are registered once more, from the next frame count, and ready also
from the next value of the four reset levels, which the write side takes from
the first stage of its own synchronizers, so ready falls in the cycle in which
the buffer closes.

The reader's data register holds the word at the next send position, so a
frame can be taken in every cycle. The readback request buffer is built with
``SPACED`` set instead. Its data register reads the memory at the registered
send position, which keeps the trace store's take off the read address of the
distributed memory (run R15, seed 2, missed the SDRAM clock on that path). The
word then settles a cycle after a take, and ``rd_valid`` stays low in that
cycle even when another frame waits. The trace store takes a chunk number only
in its idle state, which it reaches three cycles after a take at the earliest,
so it sees the same ports as before.

=========================  ======================================  ==============================
Change                     Seen as                                 Edge of the receiving clock
=========================  ======================================  ==============================
commit, at a writer edge   published count                         next writer edge
published count            reader's frame count, ``rd_valid``      third
release, at a reader edge  writer's released count                 third
writer's released count    ``wr_ready`` and room                   next writer edge
=========================  ======================================  ==============================

An edge is added when the first synchronizer stage resolves late. The
registered decode adds one edge on each side, and the later publication and
the registered ready one writer cycle each, against a buffer that decodes and
compares in the cycle of the synchronizer output.

The counts step only forward between unit resets, and each side compares its
own count with an older value of the other side's. The writer therefore sees
at least as many slots in use as there are, and the reader at most as many
frames as have been committed. A stale count can delay a transfer, but it
never lets the writer reuse a slot that is not released or the reader start a
frame that is not committed. The decode register is cleared together with the
synchronizer stages, so after a unit reset neither side starts from a count
of the other side's earlier life. ``tb_frame_fifo`` checks both inequalities
and the edges above at every edge of either clock.

The depths are set by what must wait in each buffer (the jobs of the tag
record arithmetic below and bursts of register traffic), not by the round
trip, which stays far below the time one frame takes on the slower side. The
round trip runs from the slower side finishing a slot until that slot comes
back to it filled again, each crossing taken at its bound of one period per
edge and one more for a late first stage.

=================  ===============  ==============================  ===========  ======  =====
Buffer             Slower side      Round trip                      Frame        Slots   Slots
                                                                    time         needed  built
=================  ===============  ==============================  ===========  ======  =====
job                either side,     release seen 50 ns, commit      1,450 ns     2       4
                   145 words or 73  seen 90 ns
                   beats
result             bridge pins,     release seen 100 ns, frame      5,880 ns     2       4
                   147 words of     written 1,460 ns, commit seen
                   4 cycles or      60 ns
                   more
register requests  register         release seen 50 ns, next push   120 ns       3       8
                   master, 3        10 ns, commit seen 90 ns, next
                   enabled cycles   transfer started 40 ns
                   per transfer
register answers   builder,         release seen 100 ns, next       120 ns       4       8
                   REG_DATA of 3    transfer 120 ns, commit seen
                   words            60 ns
=================  ===============  ==============================  ===========  ======  =====

A buffer never stalls its slower side when its slots cover one slot in use
and the round trip divided by the frame time, rounded up, so every depth
covers the round trip with room to spare.

The writer reserves a whole slot when it starts a frame, so it never waits in
the middle of one. A frame is always written from the first beat of its slot.
``wr_hold`` discards the frame being written (roll back) without touching the
committed count. The read side keeps a send position and, for the result
buffer, a separate release count: ``rd_hold`` moves the send position back to
the oldest frame not released, and the frames that had been started and not
released are flagged for the replay bit.

Each side has a request and an acknowledge. A reset on one side sets its
request, the other side answers with its acknowledge, the request is dropped
once the acknowledge is seen, and the acknowledge is dropped once the request
has gone. Both sides clear their counts and their synchronized copies
whenever a request or acknowledge is up, and each shows full to its writer
and empty to its reader until all four levels are low. The readers of the
result buffer and of the readback buffer may hold their acknowledge until the
frame they are sending is complete, so the builder never sends half a frame
because of a core or SDRAM reset.

The write side of the job and register request buffers and the read side of
the result buffer are reset by ``keep_bridge_n``, so a bridge reset or clock
loss does not reset them as units. It rolls the job and register request
buffers back to their last whole frame and makes the result buffer send again
what was not released. The register answer buffer, the readback request
buffer and the readback buffer are reset as units by the bridge reset, so
answers and trace reads lost with the link are not sent again.

Bridge pin interface
--------------------

Every bridge signal is registered in the I/O logic (IFS1P3BX, OFS1P3BX and
the tristate register of a BB), through the wrappers ``io_in_reg``,
``io_out_reg`` and ``io_bidir_reg``. Fabric copies of the strobes show what is
on the pins and what the last edge sampled, so a transfer is recognized
exactly one cycle after the edge at which it happened.

In the read direction ``usb_oe_n`` is low and ``usb_rd_n`` is low while the
eight-word receive buffer holds four words or fewer, which leaves room for the
words already requested. The word at the head of the buffer is also held in a
register, so the parser's header check starts at a flip-flop. In the write
direction each word is presented for one edge, and the next word follows only
after the outcome of that edge is known, so a word refused with ``usb_txe_n``
high is presented again and words never pass each other. A word takes four or
five cycles, and one more when it opens a new 64-bit beat of a result, about
70 Mbyte/s, against the 0.12 Mbyte/s that 200 results per second need. The bus turns round at a
frame boundary of the builder, with one edge at which neither side drives in
each direction.

Host protocol
-------------

The parser checks sync, type and CRC-8 as a word enters its input register.
It starts in the resynchronizing state. There it counts consecutive idle
words, saturating at 160, and leaves the state only on a LINK_ACK header
whose tag equals the current restart number and that follows a full count.
Any other non-idle word, including a LINK_ACK with another number, clears the
count. In the synchronized state a word that is neither idle nor a valid
header counts in FRAME_ERRORS, queues an ERROR frame (reason 1) and returns
the parser to the resynchronizing state. A LINK_ACK there is treated the same
way with reason 3. The rest of a broken frame, even a word that looks like a
header, is discarded while the parser resynchronizes. The parser waits at a
word that needs an ERROR frame until the builder can take one, so no ERROR is
lost. Each write strobe of the parser is formed from the ready of its own
port and the state, not from the shared take decision, so that the ready of
one buffer does not lie on the path to another buffer's write counters. The
two forms are proved equal (Protocol model, Parser strobes). The ready of the
core's register port is the request buffer's ready and the request record's
room together. The parser registers it from their next values, so the take
decision sees one flip-flop for both and no cycle moves. The state and count
tests of the take decision are registered with the frame state as well, and
the trace reader's availability and busy flag, which settle last, enter the
take decision and ``rx_ready`` at their last level.

The parser also keeps the upper 24 bits of the restart word. The restart
number steps when an ERROR frame is queued and once after every bridge reset,
in the first cycle after the release in which ``freeze`` is low. The last
committed tag is written when the last word of a job frame is taken, also for
a job cut by a core reset, because that job is answered with CORE_RESET and
must not be sent again. These registers are reset by ``keep_bridge_n`` and
frozen with the other kept state. The builder copies them into the payload
register when it starts ERROR or LINK_RESTART, which is always after the step,
and it holds LINK_RESTART back until the number has stepped for the current
bridge reset. The copy keeps the restart word out of the multiplexer that
feeds the data pins. The builder takes an ERROR a cycle after the parser
queues it, which keeps the parser's take decision out of the frame choice, and
holds ``error_ready`` low in that cycle. Note that two bridge resets in quick
succession step the number twice but send one LINK_RESTART.

The builder sends, in this order of priority: LINK_RESTART after every bridge
reset (reason 1 power-on, 2 clock loss, 3 RESET_REQUEST), ERROR frames,
REG_DATA for prototype registers, REG_DATA for requests lost in a core reset,
REG_DATA from the core, CORE_RESET results, results and TRACE_DATA. A frame is
started only when it is wholly held (the result and readback buffers publish
whole frames), and TRACE_DATA only when no frame of any other kind waits.
CLOCK_LOSSES counts the LINK_RESTART frames
with reason 2.

The word for the data pins is registered. It is an and-or of six sources (the
header, the two small payload registers, the two halves of the result buffer
word and the readback buffer word) under one-hot selects that are registered
together with the word count, so a buffer's read data pass one level of logic
on their way to the pin registers. The readback buffer's word is registered
once more in the fabric before that level, because its block RAM can be
placed away from the bridge logic and its output is slow, so a trace word
settles one cycle after the others. The status and cycle words of a result
are loaded into the small payload registers when the result starts, as the
restart word is for ERROR and LINK_RESTART.

Trace reads
~~~~~~~~~~~

The parser takes a TRACE_READ at its chunk count word when the trace reader
shows the trace side available (READY through its synchronizer, no memory
operation busy, and both readback buffers open in the cycle before) and no
read outstanding, and the count is not zero. The buffers reopen long before READY returns after an
SDRAM reset, and a read taken in the cycle in which they close is cut with
ERROR reason 4 like a read taken earlier.
It then stays synchronized. Otherwise it queues ERROR reason 2 with the
read's tag and resynchronizes, since the host answers every ERROR with
LINK_ACK. Both conditions are formed from registers, and the zero test is
the idle flag of the input register, so the take decision gains one input.
The parser hands the read to the reader one cycle later from a register, with
the count copied beside it, so the reader's counters do not load from the take
decision. The tag and address registers still hold the read in that cycle,
because they change only when a later word is taken.

The trace reader (``trace_reader``) holds one read: its tag, the next chunk
number, the chunks still to request and the chunks whose frame has not
started. It pushes chunk numbers into the readback request buffer while that
has room, and it counts a chunk as sent in the cycle after the builder
starts its frame, because a started frame always completes. The start is
registered to keep the builder's frame choice off the reader's counters. In
the cycle after the last frame has started the read no longer counts as busy,
and a closing of either buffer seen in that cycle does not cut it. The builder starts TRACE_DATA only
while a read is active, with the reader's tag.

When either readback buffer closes while a read is active, the SDRAM side has
been reset and the requests are lost. The reader drops the read and raises
``cut`` until the parser has queued ERROR reason 4 with the read's tag. The
parser queues it when the builder can take an ERROR, except while it holds a
header word or the count word of a TRACE_READ, whose own handling could
queue an ERROR or change the frame state in the same cycle. It then
resynchronizes and drops the frame it was receiving, which the host sends
again after LINK_ACK. The builder completes the TRACE_DATA frame it is
sending before the ERROR, because the readback buffer holds its reset
acknowledge while that frame is sent. The reader counts as busy while
``cut`` is raised, so a TRACE_READ that arrives in that time is refused.

The pins take words from the host only between frames, and the chunks of a
long read would otherwise follow each other without a gap. The builder
therefore waits 32 bridge cycles after each TRACE_DATA frame before it starts
the next one. The pins turn the bus round in three cycles and read for the
rest. A chunk took 1,730 to 1,830 bridge cycles in the smoke test, whose host
refuses one word in six, so the pause costs about 2 % of a readback rate of
about 57 Mbyte/s.

Memory operations
~~~~~~~~~~~~~~~~~

The registers of the calibration, the memory test and the tap setting
(Interface manual, SDRAM calibration and memory test) are held in
``memory_regs`` inside the prototype registers. Every one of them, the request
level and its parameters included, is reset by ``keep_bridge_n`` alone and
frozen with the other kept state, so an operation runs on through a bridge
reset or a clock loss and its end is taken when the bridge runs again.

A start is decided in the cycle in which the prototype registers carry out
the MEMORY_CONTROL write, from registers only: BUSY, READY through its
synchronizer, TRACE_CONTROL ENABLE, the trace reader's busy flag (chunks left
or a cut not yet queued) and, for a memory test, a flag that holds TEST_LAST
below TEST_FIRST. The flag is worked out in the cycle after either register
is written, and two register writes are at least three cycles apart, so it is
current at the next start. BUSY is set at the end of the accepting cycle and
is the third term of the trace reader's ``available``. A TRACE_READ sent
behind the start needs its header and two payload words, so its count word
reaches the take decision two cycles later at the earliest and is refused
with reason 2. A TRACE_READ taken before the start makes the reader busy two
cycles after its count word, which is before a write sent behind it can be
carried out, so that start is refused.

The request is a four-phase handshake of levels:

=========================================  ===============================================
Event                                      Bridge side
=========================================  ===============================================
start accepted                             BUSY, LAST and the parameters set
BUSY set and done seen low                 request raised
request up and done seen high              request dropped, BUSY cleared, DONE set, the
                                           TEST registers and TEST_FAILED copied after a
                                           memory test
reset count changed while BUSY             request dropped, BUSY cleared, ABORTED set
READY seen high and BUSY clear             LANE_CAL and CAL_FAILED copied, in every cycle
=========================================  ===============================================

The SDRAM domain clears done when it sees the request low, so done stays up
for a few cycles after an end. A start accepted in that time raises its
request only once done has been seen low, and the old done cannot be taken
as the end of the new operation. The results are copied from the SDRAM
domain's ``keep_sdram_n`` registers without a synchronizer. The test results
change only while done is low and the lane results and CAL_FAILED only while
READY is low, and each copy is taken at least two bridge cycles after its
level has reached the synchronizer, so the values are steady when they are
copied (Bounds on the routed delays). While BUSY is set the lane registers
are not copied, so a read during an operation shows the last one to end.

The SDRAM domain counts its resets in a 2-bit Gray counter on
``keep_sdram_n`` that steps in the third cycle after each release of its
reset (Result registers). The bridge compares the synchronized count with its value a cycle
earlier, and a change while BUSY is set aborts the operation. The SDRAM
domain takes no request before its initialization and the calibration after
it have ended, more than 200 us after the release, so the request has long
been dropped and the operation does not run again. A start carried out after an
SDRAM reset has begun, but before READY's fall has crossed, is accepted and
aborted when the count steps at the release. An end and a count change seen
in the same cycle count as the end, since the results are kept through the
reset.

The bridge does not take the SDRAM reset from the readback request buffer
closing, as the trace reader does. In ``frame_fifo`` the write side's reset
sets its own reset request, and the write side shows closed (``wr_open``
low) while that request, its acknowledge or the synchronized copies of the
far side's are up. The write side of the readback request buffer is reset by
``rst_bridge_n``, so after a bridge reset alone it shows closed through the
reset and until the handshake with the SDRAM side completes, eight cycles
after the release with both clocks near 100 MHz, exactly as it does after an
SDRAM reset. A clock loss always comes with a bridge reset, so a
closing seen then cannot be told from one caused by the SDRAM side either. An
operation must survive a bridge reset, and only the reset count, which is
kept on both sides and changes only with an SDRAM reset, tells the two
apart. Note that the count has four values, so four SDRAM resets while the
bridge clock is stopped would go unseen. Each takes at least 200 us of
initialization and, with the link down, can only come from a loss of PLL
lock.

Trace encoder
-------------

``trace_encoder`` turns the subsystem's trace records into the halfword stream of
the Interface manual (Trace capture) and writes it into the trace buffer, a
``frame_fifo`` of 1,024 slots of eight 33-bit words. It runs on ``clk_core``
and has no ready towards the engine. Every record is kept whole or dropped
whole in the cycle after it is offered.

==================  =====  =====  ==================================================
Port                Dir    Width  Description
==================  =====  =====  ==================================================
``clk``             in     1      core clock
``rst_n``           in     1      core reset (``rst_core_n``)
``keep_rst_n``      in     1      oscillator-domain reset (``keep_core_n``), for
                                  TRACE_DROPPED only
``capture_enable``  in     1      TRACE_CONTROL ENABLE, a level from the bridge
                                  domain, synchronized inside
``trace_valid``     in     1      trace record valid
``trace_data``      in     32     trace record, of any of the four kinds
``buffer_ready``    in     1      trace buffer ``wr_ready``
``buffer_open``     in     1      trace buffer ``wr_open``
``buffer_start``    out    1      trace buffer ``wr_start``, with the first word of
                                  a frame
``buffer_write``    out    1      trace buffer ``wr_en``
``buffer_commit``   out    1      trace buffer ``wr_commit``, with the eighth word
``buffer_data``     out    33     stream word, lower halfword first, and the start
                                  mark in bit 32
``dropped_gray``    out    32     TRACE_DROPPED, Gray coded
==================  =====  =====  ==================================================

A record passes five stages:

#. The input register holds the record. The 48-bit cycle counter belongs to
   this stage, so it runs one behind the core cycle count and gives each
   registered record the cycle in which it was offered.
#. The front end decides whether the record is kept and pushes one entry into
   a queue of 32 entries in distributed RAM. An entry holds the record, its
   cycle, its delta from the previous record kept (a counter of cycles that
   saturates at 2^16), whether an issue is at the next address of its context
   with no gap or start since, and the count of records dropped before it. The
   first entry of a stream is a start entry with the start cycle and the
   record of that cycle, if there is one.
#. The planner takes one entry per cycle. It keeps the stream's place in its
   chunk (the halfwords left and the contexts that have had a long issue in
   the chunk), chooses the short or long form and whether a timestamp is
   needed. A group that would cross the chunk boundary is moved into the next
   chunk behind pads, where it begins with a timestamp and takes the long form.
   When the queue is empty, the planner fills a partly written frame with pads
   once no record has been offered for 64 cycles, and at the end of a capture.
#. The serializer sends the planned group in pieces of at most two halfwords
   per cycle and packs them into a word register.
#. The frame writer reserves a slot when ``buffer_ready`` is high and no frame
   is open, and moves the word register into it. A frame therefore never waits
   for room after its first word. The next slot can be reserved only in the
   cycle after the commit has reached the buffer, so frames written back to
   back take nine cycles.

============================  =========  ============================
Piece                         Halfwords  Serializer cycles
============================  =========  ============================
pads                          1 to 15    one for every two pads
gap                           3          2
timestamp                     4          2
short issue                   1          1
long issue or job event       2          1
============================  =========  ============================

Staging depth
~~~~~~~~~~~~~

The queue is the encoder's whole staging. An entry holds a record with all that
it can expand to, at most 17 halfwords (8 pads before a chunk boundary, a gap,
a timestamp and a long issue), so a record that finds one entry free is kept
whole and the engine is never held. Outside resets, a record is dropped only
when it finds the queue full, or after that until the queue is half empty
(Drop rule), so the 32 entries of the queue, counted in records, are the depth
that decides drops. The trace buffer behind it does not, while
capture runs without a readback. The encoder writes a frame in nine core
cycles at the fastest and the ring writer takes one every 11 SDRAM cycles
(5.5 core cycles, Bandwidth), so the 1,024 slots never fill and
``buffer_ready`` stays high.

The queue takes at most one record per core cycle. The planner takes the next
entry in the cycle in which the serializer finishes the one before, and the
serializer sends at most two halfwords per cycle. The frame writer can stall
it for one cycle after each frame of 16 halfwords, because frames written back to
back take nine cycles, so the encoder drains at most 16 halfwords in 9 cycles.
An entry therefore costs the serializer cycles of its pieces (the table above)
and at most one further cycle per 16 halfwords:

=====================================  =========  ============
Entry                                  Halfwords  Drain cycles
=====================================  =========  ============
short issue                            1          1 1/16
long issue                             2          1 1/8
job event, with its timestamp          6          3 3/8
timestamp and pads at a chunk start    4 to 12    2 1/4 to 6 3/4
frame pads after 64 idle cycles        1 to 15    1 1/16 to 8 15/16
=====================================  =========  ============

At the engine's peak of one record per cycle the queue fills by the cycles
above one per record, and 32 entries absorb any of the following at that rate:

- short issues, which cost at most seven extra cycles per chunk of 512
  halfwords (timestamp, pads and one frame), for about four chunks or 2,000
  records;
- long issues, which lose one cycle in nine, for about 250 records;
- job events, which take three cycles each, for 16 in consecutive cycles.

In the unit testbench a burst of 3,000 cycles with a record in every cycle
(four contexts, 85 % at the next address, 0.5 % job events) and a reader that
never stalls loses 55 of the 5,398 records of its capture (the trace encoder
run record).

Margin on the full program
~~~~~~~~~~~~~~~~~~~~~~~~~~

Whether the full program can drop records is decided from its issue log. When
a record arrives, every entry waiting in the queue owes at least one drain
cycle, so the entries waiting are at most the drain cycles owed by the records
before it, plus two (the cycle from push to plan, and a frame stall left from
before the window). The cycles owed are the largest excess, over any window of
arrivals that ends there, of the window's drain cycles over its length. The
bound charges a frame stall to every 16 halfwords even where the word register
hides it, so it is conservative for short issues.

``tools/trace_headroom.py`` replays the planner on an issue log, prices every
entry as in the table above and prints the densest window and the margin. It
fails when the bound reaches 32 entries, on a log that is missing, empty or
not parsed, and, given the ring read back and the queue occupancy of the run,
when the replayed stream differs from the ring in any word or the run held
more entries than the bound (the full-length run reports the most entries
that the queue held). ``make full-trace`` runs it on the log of the
full-length run and on a planted burst of 400 long issues in consecutive
cycles (``tests/cases/trace_burst.log``), which must fail.

On the full-length run (33 jobs, three contexts, 945,681 records at 0.273 per
cycle) the replayed stream equals the 498,128 words of the ring, and the
figures are these:

=============================================  ==========================================
Figure                                         Value
=============================================  ==========================================
densest 33 records (the queue depth and one)   33 cycles, one record per cycle
densest window of records                      98 records in 98 cycles, 100 halfwords,
                                               104.25 drain cycles, 6.25 owed at its end
worst moment                                   a record offered in the cycle in which 15
                                               frame pads are planned, 8.94 cycles owed
bound on the entries waiting                   10 of 32
entries held in the run                        4 at most
margin                                         22 entries
=============================================  ==========================================

The densest stretch of the run is about a hundred issues at one per cycle,
almost all in the short form, and it leaves more than half of the queue free.
The margin holds for the interleaving of this run. Every job's issues are the
model's schedule shifted to the job's first issue, but the offsets between the
jobs of the three contexts are set by the host, and other offsets line up
other parts of the schedule. Those are not bounded here, and neither is a
capture during which a readback runs.

Drop rule
~~~~~~~~~

While capture is on, a record is dropped and counted when

- the trace buffer is closed by an SDRAM-side unit reset, or has not reopened
  since,
- the queue is full, or
- the queue has been full since the last record kept and is not yet half
  empty.

The third case is there because a record kept between single drops carries a
gap and a timestamp, five serializer cycles in all. Without it an overloaded
queue never recovers and most records are lost (942 of the 5,398 records in
the burst above). Each drop adds one to TRACE_DROPPED and to the count that
the next entry kept carries into its gap record.

Starts, ends and resets
~~~~~~~~~~~~~~~~~~~~~~~

A capture start is the rising edge of the synchronized enable. It clears
TRACE_DROPPED and discards the queue, the planned group, the serializer and
any partly written frame, and the start entry is pushed in the same cycle. A
discarded frame is overwritten from its first beat, because ``buffer_start``
sends the write back to beat 0. If the trace buffer is closed, the start entry
waits until it opens, and records offered meanwhile are dropped and counted.

When ``buffer_open`` falls, the encoder discards its contents in the same way.
When it rises again during a capture, a start entry is pushed with the count
of records dropped meanwhile and of any earlier drops not yet reported. A
count above zero becomes the gap at the head of the new stream, and with a
count of zero the stream begins with a timestamp. TRACE_DROPPED is not
cleared.

Writing ENABLE = 0 stops the front end. The queue drains, and the last frame is
filled with pads and committed.

The synchronizer of the enable and the register that detects its edge leave
reset high. After a core reset the encoder therefore starts a capture only
once it has seen the enable low and then high again.

TRACE_DROPPED and its Gray register are reset by ``keep_rst_n`` alone. The
drop and start strobes are registered once in that reset domain before they
reach the counter, because a core reset can change them at any moment, and a
kept register whose next value depends on logic in reset could otherwise take
a wrong value.

Size and timing
~~~~~~~~~~~~~~~

Out of context at 67 MHz (``tools/ooc_timing.sh``, commit 523bc04) the encoder
uses 1,254 LUT4, 248 of them as distributed RAM for the queue, and 464
flip-flops. It reaches 112.0, 109.1, 110.7 and 104.5 MHz on seeds 1 to 4. The
worst path runs from the queue's read pointer through the queue and the
planner into the group register (the trace encoder run record).

SDRAM controller and trace store
--------------------------------

``trace_store`` is the SDRAM domain of trace capture. Its ring writer takes the
8-word frames of the trace buffer and writes them into a ring at word address 0
of the SDRAM. Its readback reader turns the chunk numbers of the readback
request buffer into 257-word frames of the readback buffer. ``sdram_ctrl``
inside it initializes and refreshes the part, keeps the state of the four
banks, spaces the commands and drives every SDRAM pin. Both run on
``clk_sdram``, and only the SDRAM clock pin runs on ``clk_forward``.

======================  =====  ===========  ===================================================
Port                    Dir    Width        Description
======================  =====  ===========  ===================================================
``clk``                 in     1            ``clk_sdram``
``clk_forward``         in     1            ``clk_forward``, for the SDRAM clock pin
``rst_n``               in     1            ``rst_sdram_n``
``keep_rst_n``          in     1            the oscillator-domain reset alone, released on
                                            ``clk_sdram``; it clears only the result registers
``stop_when_full``      in     1            STOP of the last capture start, held in the bridge
                                            domain
``hold``                in     1            TRACE_CONTROL bit 2, a level from the bridge domain
``size_log2``           in     5            SIZE of the last capture start, held in the bridge
                                            domain
``frame_valid``         in     1            trace buffer ``rd_valid``
``frame_data``          in     33           trace buffer ``rd_data``, bit 32 of the first word
                                            is the start mark
``frame_first``         in     1            trace buffer ``rd_first``
``frame_last``          in     1            trace buffer ``rd_last``
``frame_closed``        in     1            trace buffer ``rd_closed``
``frame_next``          out    1            trace buffer ``rd_next``
``request_valid``       in     1            request buffer ``rd_valid``
``request_chunk``       in     16           request buffer ``rd_data``, word address bits 23:8
``request_next``        out    1            request buffer ``rd_next``
``chunk_ready``         in     1            readback buffer ``wr_ready``
``chunk_open``          in     1            readback buffer ``wr_open``
``chunk_start``         out    1            readback buffer ``wr_start``
``chunk_write``         out    1            readback buffer ``wr_en``
``chunk_commit``        out    1            readback buffer ``wr_commit``
``chunk_data``          out    32           readback buffer ``wr_data``
``pointer_gray``        out    21           frames written since the capture start, modulo
                                            2^(SIZE-3), Gray coded (POINTER is 8 times the
                                            binary value)
``wrapped``             out    1            TRACE_STATUS bit 24
``full``                out    1            TRACE_STATUS bit 25
``cut``                 out    1            TRACE_STATUS bit 26
``ready``               out    1            TRACE_STATUS bit 27: initialized, the calibration
                                            after the initialization ended, and no operation
                                            running
``operation_request``   in     1            request level from the bridge domain
``operation``           in     2            OPERATION (1 calibrate, 2 memory test, 3 set the
                                            taps), held by the bridge while the request is high
``test_stop_on_error``  in     1            STOP_ON_ERROR, held likewise
``test_first``          in     21           TEST_FIRST, held likewise
``test_last``           in     21           TEST_LAST, held likewise
``tap_set``             in     28           TAP_SET, lane i at bits 7i+6:7i, held likewise
``operation_done``      out    1            set at the end of an operation, cleared when the
                                            request is seen low and by ``rst_n``
``lane_*``              out    28, 12       tap in use, LOW, HIGH (7 bits a lane) and RESULT (3
                                            bits a lane) of LANE_CAL0 to LANE_CAL3
``calibration_failed``  out    1            CAL_FAILED
``test_*``              out    32, 24, 3,   TEST_ERRORS, the first failing word's address and
                               32, 32       phase, TEST_EXPECTED, TEST_READ
``reset_count_gray``    out    2            Gray count of SDRAM-domain resets
``mode_*``              out    1, 5         TRACE_MODE CAPTURING, STOP and SIZE
``sdram_*``             -      57           the SDRAM pins of the top level
======================  =====  ===========  ===================================================

The three control inputs pass through a two-flop synchronizer each. STOP and
SIZE are then kept only when two successive samples agree, and the ring writer
takes them at a start mark (Clock domain crossings). The status outputs are
registers, and the bridge synchronizes each bit. ``operation_request`` passes a
two-flop synchronizer on ``rst_n``, and the other operation inputs are copied
into registers when an operation begins. Every result output is a register on
``keep_rst_n`` (Calibration and memory test engines).

Address map and commands
~~~~~~~~~~~~~~~~~~~~~~~~

A word address is split into row (bits 23:11), bank (bits 10:9) and column
(bits 8:0). The 512 words of a row of one bank are consecutive, and the next
512 words lie in the next bank, so the ring moves to a new row in a bank that
it has not just written. Every access is a burst of 8 words, which is one frame
of the trace buffer or a 32nd of a chunk, and a chunk lies within one row of
one bank. The mode register is loaded with 0x033: bursts of 8 for reads and
writes, sequential, CAS latency 3. CAS latency 3 gives the wider read window
(see the SDRAM budget) and costs one cycle only where a write follows a read.

Each bank keeps its row open until a request needs another row of the same bank
or a refresh closes every bank. A request waits in a slot of one entry. The
next command is decided from registered state alone, and a command register
carries it to the pin registers. Its effect on the bank state and the timers
is taken from the command register one cycle later, and no command is decided
in that cycle. Every spacing the part asks for is at least two cycles, so this
costs nothing, and it keeps the row compare and the timer updates off the path
into the command register. The slot also holds the open and hit state of its
bank in two flags, found when the request is taken and changed by its own
ACTIVE and PRECHARGE and by PRECHARGE ALL, so the command decision needs no row
compare either.

=====================  =================  ======  ==========================================
From                   To                 Cycles  Reason (part figures (A))
=====================  =================  ======  ==========================================
ACTIVE                 READ or WRITE      2       tRCD 18 ns
ACTIVE                 PRECHARGE          5       tRAS 42 ns
PRECHARGE              ACTIVE             2       tRP 18 ns
ACTIVE                 ACTIVE, same bank  7       tRAS and tRP, which cover tRC 60 ns
ACTIVE                 ACTIVE, other      2       tRRD 12 ns
WRITE                  PRECHARGE          9       8 beats, then tWR of 2 cycles
READ                   PRECHARGE          8       the whole burst is read out
READ or WRITE          READ               8       no burst is cut
WRITE                  WRITE              8       no burst is cut
READ                   WRITE              12      CAS latency 3, 8 beats and one cycle in
                                                  which neither end drives DQ
AUTO REFRESH           any                7       tRFC 60 ns, and a cycle more so that
                                                  a fast clock still leaves 60 ns
LOAD MODE REGISTER     any                2       tMRD 2 cycles
=====================  =================  ======  ==========================================

The words of a write leave with its command, one per cycle, from the trace
buffer's read register into the DQ output registers. Beat 0 of a read is in the
DQ input registers at the fourth edge after the READ leaves its register and
reaches the ring writer or the readback buffer two cycles later. DQM is low in
operation. It is high in reset and during the initialization, and on the beats
of a frame cut by a core reset, so that those words are not written.

Initialization and refresh
~~~~~~~~~~~~~~~~~~~~~~~~~~

When ``rst_n`` is released, CKE rises together with a NOP and the controller
waits 20,100 cycles (201 us, which keeps 0.5 % above the part's 200 us for
the clock's tolerance). It then issues PRECHARGE ALL, eight AUTO REFRESH
commands (enough for parts that ask for two and for those that ask for eight)
and LOAD MODE REGISTER. The calibration starts with the mode register load,
and READY is set when it has ended.

Counted as in the Interface manual (First transfer after a reset), CKE and the
NOP reach the pins at the edge that ends cycle 2, PRECHARGE ALL at the edge
that ends cycle 20,102, the first AUTO REFRESH 2 cycles later and the mode
register load at the edge that ends cycle 20,160. A calibration in which
every lane ends at tap 75 takes 6,391 cycles in ``tb_sdram_operations``, so
READY is then set at the edge that ends cycle 26,551, 265.5 us after ``rst_n``
is released. The final move to the chosen taps takes four cycles a tap, so on
a board where other taps are chosen READY comes up to 3 us earlier or 2 us
later.

A timer that runs freely in operation asks for a refresh every 780 cycles
(7.80 us). The part needs 8,192 refreshes in 64 ms, one every 7.8125 us (A), and
the timer gives 8,205. A pending refresh comes before the slot. The controller
closes every bank with PRECHARGE ALL as soon as the spacings after the last
command allow and issues AUTO REFRESH two cycles later. The longest wait
follows a WRITE decided in the cycle before the request is seen: PRECHARGE ALL
comes 9 cycles after the WRITE and AUTO REFRESH 2 cycles after that, 10 cycles
after the request. A refresh therefore lands 0 to 10 cycles after its request,
and two refreshes in operation lie 770 to 790 cycles apart. The first interval
after the initialization is counted from the last of the eight initial
refreshes, which comes 7 cycles before the mode register load, and the timer
starts 2 cycles after that load, so it is at most 799 cycles.

The longest refresh interval is thus 7.99 us, whatever the write and read
traffic. The part allows eight refreshes postponed, an interval of
9 x 7.8125 = 70.3 us (A), so no refresh is ever postponed past that limit, and
no row stays open longer than one interval (tRAS at most 100 us (A)). The unit
testbench fails on any interval above 7.98 us at the part's pins, and the
SDRAM model checks the count of refreshes owed.

Ring writer
~~~~~~~~~~~

The ring writer takes a frame when it is whole in the trace buffer, READY is
set and HOLD is clear. A frame whose first word carries the start mark begins a
capture. STOP and SIZE of the capture start are taken (SIZE below 8 acts as 8,
above 24 as 24), the frame count and WRAPPED, FULL and CUT are cleared, and the
frame is written at word 0. While a capture runs, each frame is written at 8
times the frame count, and the count steps when the frame's last word has left
for the SDRAM. The count wraps at 2^(SIZE-3) frames. In wrap mode the wrap sets
WRAPPED, and in stop mode it sets FULL and ends the capture, so POINTER then
reads 0 and the whole ring is valid. Frames that arrive while no capture runs
are read from the buffer and discarded, so the frames of a stopped or cut
capture never hold up the next one.

The read side of the trace buffer shows closed from the ring writer's own reset
until the buffer's unit reset is complete. A closing after it has been open
comes from a reset of the core side, and it sets CUT and ends the capture.
POINTER and WRAPPED keep their values. A frame that is being written at that
moment is completed with its remaining words masked by DQM and is not counted.

``pointer_gray`` is the Gray code of the frame count, so during a capture it
changes one bit per frame. At a capture start it falls to zero from any value,
and a TRACE_STATUS read within a few cycles of a start can show a pointer that
was never written.

Readback
~~~~~~~~

The reader takes a chunk number when READY is set and the readback buffer has
a free slot. It writes the chunk's word address as beat 0, asks for the
chunk's 32 bursts, writes their words as beats 1 to 256 and commits the frame
with the last word. When the readback buffer closes (a bridge reset, which
resets the request buffer as well), the chunk is dropped. No further burst is
asked for, and the words of the bursts already asked for are read and thrown
away before the next chunk is taken. A chunk number that is in the request
buffer before READY is set waits for it.

Reads and writes take turns in accesses of up to four bursts. A read access
asks for up to 32 words of the current chunk, and a write access writes up to
four frames. While a frame waits to be written, including a frame whose
writing has begun, a read access is followed by a write access. When only one
side has work it keeps the SDRAM. Frames held back by HOLD do not wait in this
sense.

Bandwidth
~~~~~~~~~

Capture alone: the first word of a frame is visible in the trace buffer only
when the last word of the frame before has been taken, its start mark is
registered in the next cycle, because it comes from the block RAMs too late for
a decision in the same cycle, and its request then passes the slot. The
buffer's valid flag is registered in that same cycle for the push and discard
decisions, which keeps the buffer's count compare off the ring writer and
costs no cycle. The arbiter claims and keeps the write turn from the same
registered flag, and keeps it through the first idle cycle after a frame while
the next frame's mark settles, so the count compare is off the arbiter's
decisions too. A write turn that follows a read turn then begins one cycle
later than it would from the flag as it arrives, which the trace store's unit
test shows as no change in the bandwidths below. So a WRITE
is decided every 11 cycles, 8 words per 110 ns or 291 MB/s. A row change costs
4 cycles every 64 frames and a refresh 10 cycles every 780, together 1.9 %,
which leaves 286 MB/s.

With readback, the worst case has reads and writes in the same bank and in
different rows, so that every turn changes the row. Counted from the first
WRITE of a write access, the WRITEs come at cycles 0, 11, 22 and 33,
PRECHARGE at 42 (the last WRITE plus 9), ACTIVE at 44 and the READs at 46, 54,
62 and 70. PRECHARGE follows at 78 (the last READ plus 8), ACTIVE at 80 and
the next WRITE at 82 (the ACTIVE plus 2 and the last READ plus 12). That is 64
words in 82 cycles, 312 MB/s, half each way, and 307 MB/s after refresh. Where
the two rows lie in different banks the turns need no PRECHARGE or ACTIVE and
the figure is higher.

Strict turns of single bursts would give, in the same case, a WRITE at 0,
PRECHARGE at 9, ACTIVE at 11, READ at 13, PRECHARGE at 21, ACTIVE at 23 and the
next WRITE at 25, 16 words in 25 cycles or 256 MB/s. That is below the
280 MB/s of capture and readback together that the requirements expect, so
accesses of four bursts are used (Design review, row 24).

=====================================  ==========  ==========  ===================
Case                                   Derived     Measured    Requirement
=====================================  ==========  ==========  ===================
capture alone                          286 MB/s    286.4 MB/s  200 MB/s peak
capture and readback, worst case       307 MB/s    308.0 MB/s  280 MB/s
capture share of that                  154 MB/s    154.4 MB/s  at least half
strict turns of single bursts          252 MB/s    254.0 MB/s  280 MB/s (missed)
readback alone                         400 MB/s    not run     above the bridge's
                                                               80 MB/s
=====================================  ==========  ==========  ===================

The measured figures come from the unit testbench with the start mark taken
from a register (the strict-turn row from commit 109f603, ``runs/sdram-unit.md``).
One 32-bit record per core cycle is 200 MB/s, below the 286 MB/s of capture
alone. While readback runs in the worst case, capture keeps 154 MB/s, so during
a peak the trace buffer fills at 46 MB/s and its 32 kbyte last 0.7 ms before
records are dropped. Readback alone is limited by the bridge, not by the SDRAM.
The testbench fails below 280 MB/s for capture alone and below 300 MB/s for the
worst shared case, so that a slower command
spacing is caught as well as a missed requirement.

Pins and resets
~~~~~~~~~~~~~~~

Every SDRAM pin is registered in the I/O logic. CKE, the commands, the address,
the bank and DQM go through ``io_out_reg``, DQ through ``io_bidir_reg`` (its
output, tristate and input registers), and the clock through ``io_ddr_out``
(ODDRX1F, D0 high and D1 low) on ``clk_forward``. The pin registers have no
reset. They are fed by fabric registers that take the asynchronous reset, so a
reset changes the pins at the next clock edge and never inside the part's setup
and hold window. From that edge on CKE is low, CS_N, RAS_N, CAS_N, WE_N and DQM
are high, DQ is not driven, and the clock keeps running. After the reset the
controller initializes the part again, and the part's contents are lost.

The read capture edge is set for the pin delays of the budget. With no delay at
all the data of a beat ends 0.6 ns before the capture edge, so a simulation
that joins the image's pins to an SDRAM model directly reads wrong words.
``tb/fpga_unit/sdram_board.sv`` delays every line by the budget's nominal
figures (3.7 ns to the part, 0.45 ns back) and belongs between the pins and
the model in any testbench. The model must also take CKE low as a loss of
state (``CKE_LOW_RESETS``), since the controller drops CKE only in its reset.

Synthesis of commit 109f603 gives the unit the figures below. The trace
buffer, the request buffer and the readback buffer are ``frame_fifo`` instances
of the top level, each synthesized alone here in its configuration, and the
trace encoder is not counted.

===========================================  ======  ======  ====
Part                                         LUT4    FF      EBR
===========================================  ======  ======  ====
``trace_store`` with ``sdram_ctrl``          605     500     0
of which ``sdram_ctrl``                      303     347     0
of which I/O logic flip-flops                        120
trace buffer (1,024 frames of 8 x 33 bits)   280     106     16
readback request buffer                      73      60      0
readback buffer (2 frames of 257 x 32 bits)  83      44      2
total without the encoder                    1,041   710     18
estimate for the unit                        4,500           16
===========================================  ======  ======  ====

The unit leaves 3,459 LUT4 of its estimate to the encoder. It uses 18 EBR
against the estimate's 16, because the estimate counts the trace buffer alone
and the readback buffer adds 2.

Calibration and memory test engines
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``sdram_operations`` inside ``trace_store`` runs the calibration, the memory
test and the tap setting (Interface manual, SDRAM calibration and memory
test). It holds the operation control, the tap control ``dq_tap_control``, the
engines ``sdram_calibration`` and ``sdram_memory_test`` and the result
registers. The engines use the controller's request slot as the ring writer
and the readback reader do, so the refresh timer and every command spacing
stay the controller's. A register ``owns`` selects the command, the burst and
the write data of the engines in place of those of the trace side. It is set
from the SDRAM-domain reset until the calibration after the initialization
has ended, and again while an operation runs. The engines' requests pass a
register of one entry on their way to the slot, which keeps their decisions
off the controller's row compare and costs one cycle a request. The trace
side's arbiter rests while the engines own the slot, so the engine's burst
reaches the slot through the arbiter's own select rather than through one more
multiplexer.

Operation control
^^^^^^^^^^^^^^^^^

The calibration starts with the mode register load and needs no request. When
it has ended READY is set, and the ring writer and the readback reader may use
the SDRAM. In a cycle in which the synchronized request is high,
``operation_done`` is low and READY is set, the operation control raises
``pause``, a register, from which the ring writer pushes no frame and the
readback reader takes no chunk; READY stays set. The operation begins in the
first cycle after one in which the ring writer was not writing a frame (it may
be discarding one), the readback reader had no chunk, and neither of them handed
a request to the slot or took a chunk. That flag is used from a register, one
cycle late, so that the trace buffer's and the readback request buffer's count
compares stay off the enables of the operation's registers, which they had
limited to 92.6 and 97.5 MHz on one seed each of two place and route runs
(``runs/pnr-seeds.md``, R20 and R21). With ``pause`` set since that cycle,
nothing of the trace side can start in between, so the trace side is quiet in
the cycle the operation begins too. If the request falls while ``pause`` is set,
the control returns to waiting and clears ``pause``. An operation therefore
begins at least two cycles after its request is seen, one cycle later than
before. READY falls in the cycle in which the operation begins, ``pause`` clears,
and OPERATION, STOP_ON_ERROR, TEST_FIRST, TEST_LAST and TAP_SET are copied into
registers, so the bridge's levels are read only after its request has come
through the synchronizer. The engine starts four cycles later, so no result
register changes in the first four cycles after READY falls.

At the end the results are written and the ring is cleared (POINTER 0,
WRAPPED, FULL, CUT and CAPTURING clear) in one cycle, and READY and
``operation_done`` rise in the next. TRACE_STATUS crosses to the bridge one bit
at a time, so the cleared ring is in place a cycle before READY, and the bridge
can never see READY beside the old pointer. ``operation_done`` falls in the
first cycle in which the synchronized request is low, and in the SDRAM-domain
reset. OPERATION 0 is never sent by the bridge and would end at once, with the
ring cleared.

Frames that reach the ring writer while an operation runs wait in the trace
buffer, because the writer takes frames only while READY is set. After the
operation a frame without a start mark is discarded, as for any frame that
comes while no capture runs, and a frame with a start mark begins a capture at
word 0.

Result registers
^^^^^^^^^^^^^^^^

The results are registers on ``keep_rst_n`` and are written only on strobes
that each come from a single flip-flop in the ``rst_n`` domain. Such a strobe
falls cleanly when ``rst_n`` is asserted, so an SDRAM-domain reset never writes
a result register on its way in.

======================  =======================================================
Register                Written
======================  =======================================================
``lane_taps``           75 in every lane after each release of ``rst_n``, the
                        chosen taps at the end of a calibration, TAP_SET at the
                        end of a tap setting
``lane_lows``           at the end of a calibration
``lane_highs``          at the end of a calibration
``calibration_failed``  at the end of a calibration
``lane_results``        at the end of a calibration, and MANUAL in every lane
                        at the end of a tap setting; 7 (NONE) after the
                        oscillator-domain reset
``test_*``              cleared when a memory test starts, then as words fail
                        while ``operation_done`` is low
``reset_count_gray``    one Gray step after each release of ``rst_n``
======================  =======================================================

The first cycle after the release of ``rst_n`` cannot be told from the reset by
any register of the domain, only by ``rst_n`` itself, which would put the
asynchronous assertion of the reset into the data input of a result register.
The strobe after a reset therefore comes at the second ``clk_sdram`` edge after
the release, so ``lane_taps`` returns to 75 and ``reset_count_gray`` steps in
the third cycle after the release, more than 20,000 cycles before READY.

Tap control
^^^^^^^^^^^

The delay cells are moved by pulses, so each lane keeps a count of its cells'
tap beside the tap it wants. LOADN is held low in the SDRAM-domain reset,
which loads the cells' ``DEL_VALUE`` of 0 (``LOAD_TAP``), and the counts reset
to 0, with 75 wanted. A lane below its wanted tap steps up: MOVE rises at the
end of the first cycle of a step with the count, stays high for two cycles and
is low for at least two before it rises again. A lane above its wanted tap is
loaded: LOADN falls for two cycles, the count returns to 0, and the lane then
steps up. DIRECTION is held at 0 (SDRAM read calibration). LOADN is high for a
cycle before the first MOVE after the reset. The lanes step independently,
and the control is idle when every lane is at its wanted tap with MOVE and
LOADN at rest. The engines look at idle from the cycle after they change the
wanted taps. The climb to 75 after a reset takes 300 cycles, long before the
initialization ends.

A read is asked for only when the control is idle, so the first beat of a read
reaches the input register at least 8 cycles after the fall of the last MOVE
pulse in the smoke run below, against the two that SDRAM read calibration asks
for.

Calibration engine
^^^^^^^^^^^^^^^^^^

The engine writes the pattern burst at word 0 and, once its request has been
taken, sends every lane to tap 0 while the words go out. At each tap it asks
for four reads of burst 0, each as soon as the slot takes the one before.
After the 32nd beat has come back the taps step to the next tap, while the
compare finishes. Each lane's byte of a beat is compared with the pattern byte
straight from the controller's read register, and the match is registered.
The pass of a lane is the AND of its 32 matches, and one cycle later it
updates the lane's runs: the start and width of the current run, and LOW, HIGH
and the width of the longest, which only a longer run replaces, so the lowest
of equal runs is kept. After tap 127 the window rule of the Interface manual
runs one lane a cycle from a registered copy of the lane's run, any failing
lane sets CAL_FAILED and sends every lane to 75, and the engine ends when the
taps have reached their chosen values.

One tap takes about 47 cycles: the four READs 8 cycles apart, the 14 cycles
until the last beat of the last burst is back, the four-cycle step, the
request's way through the engine register and the slot, and a share of the
refreshes. The load from 75 to tap 0 adds four cycles and the move to the
chosen taps up to 508 (a load, then four cycles a step).

Memory test engine
^^^^^^^^^^^^^^^^^^

Two cursors walk the bursts of the four phases: one hands the requests to the
slot, the other follows the data and moves on after the eighth beat of each
burst is written or read. A request waits while the two point in different
directions, so the beats of a write and of a read never meet, and one beat
count and one word generator give both the write data and the word expected.
The wait at each change of direction cost 50 to 75 cycles a test in the runs
below, against a first version that kept a cursor for the write data and one
for the reads. The complement of phase 4 is taken over all 32 bits, so bits
31:24 of its words are ones.

The word read and the word expected are registered with the word address and
the phase. In the next cycle a mismatch counts, and the first one of the test
is kept. With STOP_ON_ERROR no request follows the first mismatch, the requests
the slot has already taken complete without being compared, and the test ends
with TEST_ERRORS at 1. The bridge refuses a test with TEST_LAST below
TEST_FIRST. The engine itself would then fill from TEST_FIRST past the end of
the part and on from burst 0 to TEST_LAST.

Times
^^^^^

Measured with ``sh tb/fpga_unit/run.sh operations`` on commit f3d32e9, which
runs ``tb_sdram_operations`` against the SDRAM model at the nominal board, from
READY's fall to its rise (the calibration after the initialization from the
mode register load). The board model has no read window, so every tap passes
and the calibration ends with ALL_PASS. The sweep takes the same time on every
board, and only the final move to the chosen taps depends on the result.

==============================================  ==============  ==============
Operation                                       SDRAM cycles    Time at 100 MHz
==============================================  ==============  ==============
calibration, at initialization or asked for     6,391 to 6,394  63.9 us
READY after the release of ``rst_n``                            265.5 us
tap setting, every lane from 75 to 10, 20,      216             2.2 us
30 and 127
memory test, 1 burst                            772             7.7 us
memory test, 64 bursts                          2,815           28.2 us
memory test, 256 bursts                         9,070           90.7 us
memory test, 1,024 bursts                       34,014          340.1 us
memory test, whole part (2^21 bursts), from     68.1 million    0.68 s
the line through the last two rows
==============================================  ==============  ==============

The line through the runs of 256 and 1,024 bursts is 755 + 32.48 N cycles for
N bursts. Phases 3 and 4 write and read every burst once each at one command
every 8 cycles, 32 cycles a burst, and the row changes every 64 bursts and the
refreshes add the rest. Phases 1 and 2 take most of the 755.

Resources
^^^^^^^^^

Synthesis of commit 4350661 with ``synth_ecp5 -nowidelut`` and the hierarchy
kept, counting a CCU2C as two LUT4 (``tools/unit_utilization.py``), against the
same synthesis of the unit before the engines (4588b0d):

============================================  ======  ======  ====
Part                                          LUT4    FF      EBR
============================================  ======  ======  ====
``trace_store`` with ``sdram_ctrl``, before   717     511     0
``trace_store`` with ``sdram_ctrl``           2,208   1,370   0
of which ``sdram_operations``                 1,435   850     0
of which ``sdram_memory_test``                585     287     0
of which ``sdram_calibration``                524     271     0
of which ``dq_tap_control``                   164     73      0
============================================  ======  ======  ====

The architecture estimated 1,000 LUT4 and 700 flip-flops for the engines, the
delay control and the registers of both domains. The SDRAM domain's share
alone is 1,435 LUT4 and 850 flip-flops, of which 222 flip-flops hold the
results and 73 the copies of the request's parameters. The largest items are
the memory test's cursors and word generator and the calibration's run
registers of four lanes. With the architecture's 2,300 LUT4 for the rest of
the unit, its estimate of 4,500 LUT4 still holds them.

Out of context at 133 MHz (``fpga/flow/ooc_all.sh``, unit ``trace_store``,
nextpnr's counts) commit 4350661 gives the figures below, against 145 to 160 MHz
for the unit before the engines.

=====  ===========  =====  =====  ================================================
Seed   Fmax (MHz)   LUT4   FF     Worst path
=====  ===========  =====  =====  ================================================
1      143.25       2,334  1,330  ring writer's frame count through the burst
                                  select into the controller's request slot,
                                  6.98 ns (5.27 ns routing)
2      137.68       2,334  1,330  trace side through ``command_burst`` into the
                                  controller's request slot, 7.26 ns (5.35 ns
                                  routing)
=====  ===========  =====  =====  ================================================

Three earlier versions missed 133 MHz on one seed or both, on the window rule
of four lanes at once and on the engines' requests through the command
multiplexer into the controller's row compare. The record of those runs and
their fixes is ``runs/sdram-engines.md``.

Pin and bank plan
-----------------

``tools/pinplan.py`` writes ``fpga/pins.lpf`` from the Trellis iodb and the
port list of the top module. It hands out plain I/O pins (no clock, PLL, VREF
or configuration function) in order of tile row. ``tools/check_pins.py`` checks
the result against the iodb.

==========================  ============  =====  ======================  ==============
Interface                   Banks         Pins   Clock pin               Standard
==========================  ============  =====  ======================  ==============
USB FIFO bridge             7 (23), 6     45     ``usb_clk`` H2          LVCMOS33
                            (22)                 (PCLKT6_0)
SDRAM                       2 (23), 3     57     forwarded, no input     LVCMOS33
                            (34)
oscillator                  3             1      ``clk_osc`` H25         LVCMOS33
                                                 (PCLKT3_0)
==========================  ============  =====  ======================  ==============

The bridge takes tile rows 11 to 77 of the left edge and the SDRAM rows 11 to
89 of the right edge. VCCIO of banks 2, 3, 6 and 7 is 3.3 V. The oscillator
pin is a primary clock input because it clocks fabric logic directly, and the
PLL takes its input from the primary clock network. That the PLL input can be
reached from this pin with acceptable jitter is an assumption (A) to be
checked against the device's clocking guide; a dedicated GPLL input pin is the
alternative.

Floorplan
---------

The datapath is laid out bit-sliced: bit ``i`` of every 384-bit bus lies at
about the same column, so the buses between the stores, the steering and the
lanes run vertically. ``fpga/flow/floorplan.py`` pins the memories and
multipliers before placement and leaves the logic to the placer.

================================  ==========================================
Cells                             Sites
================================  ==========================================
store bank A, contexts 0 to 2     EBR row 22, column ``k`` of the three
                                  contexts side by side, columns in ascending
                                  order along the row
store bank B, contexts 0 to 2     EBR row 46, the same sites as bank A
ROM column ``k``                  EBR row 46, beside the bank B sites of
                                  column ``k``
multiplier lanes 0 and 1          DSP row 10, interleaved: lane 0 takes the
                                  first multiplier of each pair and lane 1
                                  the second; the quotient product first,
                                  then the digit products 0 to 22
multiplier lanes 2 and 3          DSP row 58, interleaved in the same way
bridge pins, parser, builder,     region x 2 to 24, y 47 to 92, beside
tag record, prototype registers,  bank 6. The bridge pins of bank 7 lie
clock monitor, trace reader       nearer the top edge, at rows 11 to 41
bridge side of every crossing     the bridge region
buffer, and the distributed
memory of the job, register and
result buffers
job and result buffer block RAMs  EBR row 70, the four sites at the left
                                  edge (x 4 to 10), job buffer first
readback buffer block RAMs        EBR row 82, from the left edge
trace buffer block RAMs           EBR row 70, nine sites from the right
                                  edge, then row 82, in bit order
microprogram store block RAMs     EBR row 82, the 16 sites from x 31
SDRAM controller, trace store     region x 102 to 124, y 47 to 92, beside
                                  bank 3. The SDRAM pins of bank 2 lie
                                  nearer the top edge, at rows 11 to 41
SDRAM sides of the trace,         the SDRAM region
readback request and readback
buffers, the readback request
buffer's distributed memory and
the readback buffer's
write-port registers
================================  ==========================================

The architecture gives each lane half of a DSP row (rows 10 and 34). That
plan is changed here for a written reason: a lane on half a row gathers all
384 operand bits into 60 columns and spreads them again into its result,
while a lane spread along a whole row takes each digit where the bus already
carries it, and the unconstrained placer chose whole rows as well. Rows 10
and 58 leave the band between EBR rows 22 and 46 to the stores and the
steering. With the lanes on rows 34 and 58 the router stalled in that band,
and rectangular regions for the lanes and the steering made the routing worse
(the place and route records).

router2 searches for each net's path within its bounding box plus a margin.
The flow raises the margin from 3 to 8 tiles (``fpga/flow/pnr.sh``), because
nets at the full EBR and DSP rows need wider detours. With the default margin
the router kept trading the same wires there and did not converge.

The bridge side of a crossing buffer is found by clock: its flip-flops on
``usb_clk``, the logic that feeds them or only feeds the bridge, and carry
chains that continue from them. The SDRAM sides of the trace, readback
request and readback buffers are found the same way on ``clk_sdram`` and go
in the SDRAM region. The readback request buffer keeps its bridge side by the
bridge, because the reader reads its ready (run R3 of the place and route
records placed that side away from the bridge), and its distributed memory
goes with its SDRAM side, whose read address follows the trace store's choice
in the same cycle (run R5). The readback buffer's block RAMs stay by the
bridge, whose read address is the slower path, and its write side goes with
the trace store, which drives it (run R8). The registers of its write port
(address, data and write strobe) go with the write side as well, so the die
is crossed by the net from each register to the block RAMs and by no logic.
When they were left to the placer, it put nine of the ten address registers
beside the block RAMs in every seed of run R16, behind the trace store's chunk
start (6.1 to 8.7 ns to their reset input), while the registers that it put
by the store reached the block RAMs 6.2 ns after the clock at most. On seed 4 of run
R12 such a path missed the SDRAM clock (10.33 ns). The readback request
buffer's bridge side still leaves the registers of its write port to the
placer. The core sides are left to the placer. Row 46 begins
with store column 0 at the left edge, so the bridge buffers' block RAMs take
row 70, the nearest free row to the bridge pins, and the readback buffer row
82. The trace buffer's 17 block RAMs each drive two SDRAM data pins, whose
low bits lie lowest on the right edge, so they go in bit order from row 70
to row 82. The microprogram
store's block RAMs were left to the placer until the static placer kept half
of the block RAM area stacked for thousands of iterations on two seeds (runs
R9 and R10). They now take the sites where a converged placement had put
them. The sites of the store, ROM and microprogram block RAMs are given in
``fpga/flow/block_rams.py``, and the out-of-context runs of the sequencer and
the store unit (``make ooc``) pin their block RAMs to the same sites through
``fpga/flow/ooc_floorplan.py``.

Place and route report
----------------------

``fpga/flow/pnr.sh`` runs nextpnr-ecp5 with ``--report`` and
``--detailed-timing-report`` and writes the output of ``nextpnr-ecp5
--version`` beside its log. ``tools/report_figures.py`` reads the three, and
the run passes only if every check holds. Any input that is missing or does not
parse fails the run.

==========  ========================================  ==================================================
Check       Read from                                 Fails when
==========  ========================================  ==================================================
Fmax        ``fmax`` of the report                    a clock misses its constraint
Hold        the log after routing, the tool version   a hold violation is listed, the post-route timing
                                                      report is incomplete, or the version is not 0.11.1
Crossings   ``detailed_net_timings`` of the report,   a crossing exceeds its bound, a row is not found,
            ``fpga/crossings.toml``                   a flip-flop reached from another clock is not
                                                      listed, or a clock's constraint differs from the
                                                      table
==========  ========================================  ==================================================

The figures of a run come from its own report. Loaded back into nextpnr 0.11.1
and timed again, the routed netlist of run T1 gave the same crossing delays
but 47.8 MHz for the core clock instead of the 55.0 MHz of its own report
(the timing checks record), so a second analysis is no substitute.

``make report-check`` (``tools/report_check.sh``) shows each check failing.
It routes ``tests/cases/report_check.sv``, a Gray count and two levels between
a 250 MHz and a 25 MHz clock, with the crossing table
``tests/cases/report_check.toml``, and runs the report step on each case.

===================================================  ========  ==========================
Case                                                 Expected  Message
===================================================  ========  ==========================
the design as routed                                 pass
a copy of the fast clock through a LUT placed far    fail      hold violation
from the flip-flops it clocks
the Gray count's synchronizer placed far from its    fail      delay over 4 ns
source
the log cut before routing completed                 fail      no ``Routing complete.``
the log without its critical path reports            fail      no critical path report
another nextpnr version, or no log                   fail      version, missing log
a row naming absent cells, a row left out, a row     fail      not found, unlisted,
with its direction reversed                                    wrong clock
a report without ``detailed_net_timings``            fail      no detailed timing
===================================================  ========  ==========================

Hold analysis
~~~~~~~~~~~~~

nextpnr 0.11.1 analyses hold once, in the timing analysis at the end of
routing. router1 ends with a call of ``timing_analysis`` that prints the
critical paths, the Fmax lines and the slack histogram (nextpnr 0.11.1 source,
common/route/router1.cc, function ``router1``), and router2 hands over to
router1 when it finishes (common/route/router2.cc, ``Router2::operator()``).
``timing_analysis`` clears ``setup_only`` and sets ``with_clock_skew``
(common/kernel/timing.cc, function ``timing_analysis``), and
``TimingAnalyser::build_crit_path_reports`` collects the hold violations
through ``get_min_delay_violations`` in the pass that builds the critical
paths.

Every register input of a ``TRELLIS_FF`` (DI, M, CE, LSR) is checked against
the setup and hold of the speed grade's timing database
(ecp5/arch.cc, ``Arch::getPortClockingInfo``), and an I/O logic register
against a fixed 0 ns hold. Only paths within one clock or between related
clocks are checked, a related clock being one derived from another through
logic. Paths between unrelated clocks and paths from pins are not. The PLL
has no timing arcs, so its outputs are unrelated clocks to nextpnr. The
routed delay of the clock into the launching and the capturing flip-flop
enters the check, but a net on a global network has none
(common/kernel/context.cc, ``Context::getNetinfoRouteDelay``). All four
clocks of the image run on global networks, so hold comes down to clock to
output and data routing against the flip-flop's hold time.

Note that the hold check uses the minimum cell delays of the database but the
same routing delay as the setup check. ``TimingAnalyser::get_route_delays``
stores one figure per connection, the sum of the maximum pip delays, as both
the minimum and the maximum. The hold slack is therefore optimistic by the
difference between the maximum and the minimum routing delay, which nextpnr
does not report. Between related clocks it also adds the cell delay from the
common clock source to the capturing clock to the data path, in both checks
(``TimingAnalyser::compute_slack``), which is the optimistic direction for hold
when the capturing clock is the later one. The image has no related clocks.

A clean analysis prints nothing about hold. With violations,
``log_crit_paths`` prints ``N Hold/min time violations (showing 10 worst
paths)`` and up to ten paths, each headed ``Hold/min time violation for
clock`` or ``for path``, as errors, and nextpnr exits with status 1
(common/kernel/timing_log.cc). The same function prints the critical path of
every clock in the same call, and ``log_fmax`` the Fmax lines and the slack
histogram after it. The JSON report holds no hold figure
(common/kernel/report.cc, ``Context::writeJsonReport``), and no option of
common/kernel/command.cc forces hold output.

The report step therefore takes the part of the log after the last
``Routing complete.`` as its evidence and requires in it a critical path
report, a Fmax line for every clock of the report and the slack histogram. A
hold summary there fails the run, and so does a hold path without one. The
argument rests on the source of 0.11.1, so any other version fails until its
source has been read again.

Global networks
~~~~~~~~~~~~~~~

nextpnr's ECP5 model gives a net on a global network no delay at all. When
globals are promoted, a net driven by a DCCA, one placed in the netlist
included, gets the attribute ``ECP5_IS_GLOBAL`` (ecp5/globals.cc,
``Ecp5GlobalRouter::insert_dcc``), which ``Arch::assignArchInfo``
(ecp5/pack.cc) turns into ``is_global``. ``Context::getNetinfoRouteDelay``
returns 0 for every sink of such a net, and ``Arch::getCellDelay`` gives the
DCCA's CLKI to CLKO arc 0 ns (ecp5/arch.cc). A data signal on a global
network is therefore timed as if it reached every sink the moment it entered
the DCCA.

The inverter's clock enable was carried that way, so its path was timed
optimistically by the delay of the DCCA and the global network, for which
nextpnr has no figure. In run T1 every one of the 7,402 inverter enable inputs
has the same arrival, 9.25 ns, which is the sequencer's decode and the route
to the DCCA. The enable now travels on ordinary routing. The sequencer forms
it one cycle early (``inv_busy_next``, from its ring as it stands after the
edge), and the clock gate wrapper registers it. The FPGA wrapper keeps four
copies, one for each 128-bit slice of the inverter's data ring and one for
its control, and each drives its part over routing that nextpnr times. The
ASIC wrapper registers the enable ahead of its latch-based gate. The
registered enable equals the former one in every cycle, so the schedule and
the cycle counts do not change. In run E1 the copies reach the enable inputs
after 0.9 to 8.5 ns.

The clocks themselves stay on global networks with the same model, which is
why the bridge input budget below is worked out by hand.

Interface timing budgets
------------------------

Figures marked (A) are assumptions. Those of the bridge chip and the board are
typical values that must be replaced by the figures of the parts fitted, and
those of the FPGA are taken from the documents named with them. None of them
has been measured.

Bridge, read direction (10 ns period). The data and byte-enable pins,
``usb_rxf_n`` and ``usb_txe_n`` are captured on the rising edge of
``usb_clk`` in the I/O register, behind the input delay of the I/O logic
(DELAYG) in its preset zero-hold mode (``DEL_MODE`` SCLK_ZEROHOLD). The FPGA
figures are the setup and hold at the pin of an input register clocked from a
primary clock pin without a PLL, so they contain the clock insertion delay.

=======================================================  ==============
Item                                                     Value
=======================================================  ==============
bridge chip clock to data out (A)                        1.0 to 7.0 ns
board skew between clock and data, either sign (A)       0.5 ns
FPGA setup and hold at the pin, zero-hold delay (A)      1.46 ns, 0 ns
setup margin: 10 - 7.0 - 0.5 - 1.46                      1.04 ns
hold margin: 1.0 - 0.5 - 0                               0.5 ns
=======================================================  ==============

The FPGA figures come from the ECP5 and ECP5-5G Family Data Sheet, table of
external switching characteristics, rows for the PIO input register on a
primary clock without PLL, with and without the data input delay. They were
read from a summary of that table that gives the range over the three speed
grades, not from the grade 7 column itself. With the delay the setup lies
between 1.2 and 1.46 ns and the hold is 0 ns. Without it the setup is 0 ns and
the hold lies between 2.7 and 3.3 ns. The figure of the slowest grade is used,
on the assumption that grade 7 lies within the range.

The input delay has 128 settings (``DEL_VALUE`` 0 to 127) of about 25 ps
(A, the tap step of Lattice's simulation model of the ECP5 delay cells), so it
reaches about 3.2 ns. The preset modes select fixed tap counts. nextpnr-ecp5
writes 59 taps (about 1.5 ns) for SCLK_ZEROHOLD, 50 for SCLK_ALIGNED and 39
for SCLK_CENTERED (A, the DEL_MODE table of its packer). The data sheet's
setup grows by 1.46 ns with the delay, which matches 59 taps, but no Lattice
document read states the tap count of the mode, so that the routed image holds
the setting the data sheet describes is an assumption.

The other capture schemes, with the same bridge figures:

====================================  =================  ==========  ==========
Capture                               FPGA setup and     Setup       Hold
                                      hold (A)           margin      margin
====================================  =================  ==========  ==========
rising edge, zero-hold delay          1.46 ns, 0 ns      1.04 ns     0.5 ns
rising edge, no delay                 0 ns, 3.3 ns       2.5 ns      -2.8 ns
falling edge, no delay                0 ns, 3.3 ns       -2.5 ns     2.2 ns
rising edge, 127 taps user-defined    3.175 ns,          -0.675 ns   0.375 ns
                                      0.125 ns
====================================  =================  ==========  ==========

The falling edge leaves half a period for the bridge chip's 7.0 ns clock to
data out. The user-defined row shifts the figures without delay by 127 taps
of 25 ps, an estimate with no data sheet figure behind it, and no tap count
closes both sides: hold needs at least 2.8 ns (112 taps) and setup allows at
most 2.5 ns (100 taps). The zero-hold mode is therefore used.

nextpnr-ecp5 does not time this interface, because the LPF carries no input
constraints and the ECP5 timing model gives the global clock network no delay.
The budget is a hand calculation. What was checked in the routed image is
that every bridge input's I/O logic holds ``DEL_VALUE`` 59 in front of its
clocked input register (``runs/bridge-input-hold.md``). The registers of the
byte-enable pins are removed in synthesis, because their values are unused,
and their delays with them.

Bridge, write direction:

=======================================================  ==============
Item                                                     Value
=======================================================  ==============
FPGA clock to output from the I/O register (A)           4.5 to 7.5 ns
(insertion included)
board skew (A)                                           0.5 ns
bridge chip setup and hold (A)                           1.0 ns, 0.0 ns
setup margin: 10 - 7.5 - 0.5 - 1.0                       1.0 ns
hold margin: 4.5 - 0.5 - 0.0                             4.0 ns
=======================================================  ==============

SDRAM (10 ns period). Commands, address and write data leave I/O registers
on the rising edge of ``clk_sdram``. The SDRAM clock leaves an ODDRX1F on
``clk_forward``, and read data is captured in the DQ input registers on
``clk_sdram``. Every FPGA figure below is referred to the clock at the I/O
logic, so the clock network's insertion delay, which is the same for every
SDRAM pin, drops out.

The image lags ``clk_forward`` by 5.208 ns and passes each DQ input through a
delay cell, whose margins are given under SDRAM read calibration. The tables
of this section are those of the fixed capture that the image used before,
with a lag of 6.875 ns and no delay. They stay as the reference that the
default tap reproduces, and the calibration's figures are derived from
them.

=======================================================  ==================
Item                                                     Value
=======================================================  ==================
FPGA clock to pad, output register or ODDRX1F, LVCMOS33  2.0 to 4.5 ns
into the SDRAM's load (A)
skew between the clock pin and any other SDRAM output    0.5 ns
(A)
phase error of CLKOS2 against CLKOS (A)                  0.1 ns
board trace, each way (A)                                0.2 to 0.7 ns
board skew between the clock and a command or data line  0.5 ns
(A)
FPGA input register setup and hold at the pad (A)        1.0 ns, 1.0 ns
SDRAM input setup and hold, tIS and tIH (A)              1.5 ns, 0.8 ns
SDRAM clock to data out at CAS latency 3 and 2, tAC (A)  5.4 ns, 6.0 ns
SDRAM data out hold, tOH (A)                             2.5 ns
SDRAM data out to high impedance, tHZ (A)                5.4 ns
=======================================================  ==================

The SDRAM figures are those of a -6 or -7 speed grade 16M x 32 part at
100 MHz, and the board figures stand for 3 to 10 cm of trace. The FPGA figures
were not read from the grade 7 column of the ECP5 data sheet, whose external
switching table refers its figures to the clock input pin, and they must be
replaced by those of the device and board fitted. nextpnr-ecp5 does not time
this interface, since the LPF carries no input or output constraints, so the
budget is a hand calculation.

Commands, address and write data at the SDRAM for the fixed capture, with the
SDRAM's rising edge 6.875 ns after the edge that launches them:

=======================================================  ==============
Item                                                     Value
=======================================================  ==============
setup margin: 6.875 - 0.5 - 0.5 - 0.1 - 1.5              4.275 ns
hold margin: 10 - 6.875 - 0.5 - 0.5 - 0.1 - 0.8          1.225 ns
=======================================================  ==============

Read data at the FPGA for the fixed capture, captured at the fourth
``clk_sdram`` edge after the READ leaves its register (40 ns). The part takes the READ at its edge
6.875 ns plus the clock's way out after the launch, and beat 0 is valid from
tAC after its second edge after that to tOH after its third. Both ends of the
window move with the clock's way out and the data's way back:

=======================================================  ==============
Item                                                     Value
=======================================================  ==============
window opens, latest: 6.875 + 4.5 + 0.7 + 20 + 5.4 +     38.275 ns
0.7 + 0.1
window closes, earliest: 6.875 + 2.0 + 0.2 + 30 + 2.5 +  41.675 ns
0.2 - 0.1
setup margin: 40 - 1.0 - 38.275                          0.725 ns
hold margin: 41.675 - 40 - 1.0                           0.675 ns
=======================================================  ==============

The phase and the CAS latency of the fixed capture were chosen together from
the figures above:

=============================  ===================  ===================
Choice                         Commands at the      Read data at the
                               SDRAM (setup, hold)  FPGA (setup, hold)
=============================  ===================  ===================
clock with the commands        7.4 ns, -1.9 ns      not usable
(0 ns), CAS latency 3
clock inverted (5.0 ns, 0.25   2.25 ns, 2.95 ns     2.45 ns, -1.35 ns
ns of duty error (A)), CAS
latency 3, fourth edge
CLKOS2 at 6.875 ns, CAS        4.275 ns, 1.225 ns   0.125 ns, 0.675 ns
latency 2, third edge
CLKOS2 at 6.875 ns, CAS        4.275 ns, 1.225 ns   0.725 ns, 0.675 ns
latency 3, fourth edge
=============================  ===================  ===================

The read window is 10 + tOH - tAC wide at the part, 7.1 ns at CAS latency 3
against 6.5 ns at CAS latency 2, and the spread of the FPGA's clock to pad
and of the board takes 3.5 ns of it on the way out and back, so CAS latency 3
leaves the larger margin. 6.875 ns is the CLKOS2 setting (steps of 1/8 of a
VCO cycle, 0.208 ns) that balances the setup and hold of the read data, and it
leaves the commands more than a nanosecond either side.

Bus turnaround. After a READ the part drives DQ until tHZ after the edge of
the last beat, 115.8 ns after the READ leaves its register at the latest
(5.208 + 4.5 + 0.7 + 100 + 5.4, and 117.5 ns with the fixed capture's lag).
The WRITE that may follow 12 cycles later drives its first word from 122.2 ns
at the earliest (120 + 2.0 + 0.2), 6.4 ns after. The delay cells lie behind
the pads, so they do not change this. After a WRITE the FPGA stops driving at the edge after its last beat,
two cycles before the part can drive the data of a READ that follows.



SDRAM read calibration
----------------------

On the budget's figures one board's read window at the input register is
10 + tOH - tAC less the register's setup and hold, 5.1 ns, but the spread of
boards leaves only the 1.4 ns of the table above that every board shares. A
board outside the assumed figures would read wrong words. Each DQ input
therefore passes through a dynamic delay cell (DELAYF, 128 taps of 20 to 25 ps
(A), 25 ps being the tap step of Lattice's simulation model and 20 ps the
lower end assumed for a fast device) in front of its input register, and the
capture point is calibrated at run time (Interface manual, SDRAM calibration
and memory test). The delay at tap 0 is taken to be that of the direct path
(A).

The delay can only add to the data's way back, so the SDRAM clock is moved
earlier by one VCO cycle (1.667 ns): CLKOS2 lags CLKOS by 3 1/8 VCO cycles,
5.208 ns (``CLKOS2_CPHASE`` 8, ``CLKOS2_FPHASE`` 1). The lag is set by one
constant, ``SDRAM_CLOCK_LAG_EIGHTHS`` = 25 in eighths of a VCO cycle
(1/192 of the oscillator period), which gives the PLL settings and the lag of
every simulation model of the PLL. A unit test measures the modelled lag
against it and against 25 eighths.

Commands, address and write data at the SDRAM with the new lag:

=======================================================  ==============
Item                                                     Value
=======================================================  ==============
setup margin: 5.208 - 0.5 - 0.5 - 0.1 - 1.5              2.608 ns
hold margin: 10 - 5.208 - 0.5 - 0.5 - 0.1 - 0.8          2.892 ns
=======================================================  ==============

Read data with a delay D: the window at the register opens at the latest at
5.208 + 4.5 + 0.7 + 20 + 5.4 + 0.7 + 0.1 + D = 36.608 + D ns and closes at the
earliest at 5.208 + 2.0 + 0.2 + 30 + 2.5 + 0.2 - 0.1 + D = 40.008 + D ns. With
the capture at 40 ns the setup margin is 2.392 - D and the hold margin
D - 0.992, 1.4 ns together for every D. Their sum leaves one free choice, the
default tap N, and the tap step s is known only to lie between 20 and 25 ps.
The worse of the two margins over that range, min(2.392 - 25N, 20N - 0.992)
with the step in ns, is largest at N = 3.384 / 0.045 = 75.2, so the default
tap is 75:

==========  ==========  ==============  =============
Tap step    D at 75     Setup margin    Hold margin
==========  ==========  ==============  =============
20 ps (A)   1.500 ns    0.892 ns        0.508 ns
22.2 ps     1.667 ns    0.725 ns        0.675 ns
25 ps (A)   1.875 ns    0.517 ns        0.883 ns
==========  ==========  ==============  =============

At 22.2 ps a tap, 75 taps equal the phase move and the margins are exactly
those of the fixed capture (0.725 and 0.675 ns). At the two ends of the step's
range one margin falls by up to 0.208 ns and the other grows by as much. No
single tap keeps both margins at the fixed capture's values at both ends,
because the delay that does so would have to be 1.667 ns at both steps.

What calibration absorbs. A board whose window (the 7.1 ns at the part, as it
arrives at the register) opens at A ns after the launch can be captured when
some D in the tap range meets A + D + 1.0 <= 40 and A + 7.1 + D - 1.0 >= 40,
that is 33.9 - A <= D <= 39 - A. The budget's boards open between 32.908 and
36.608 ns. With D from 0 to 127 taps (2.54 ns at 20 ps, 3.175 ns at 25 ps)
the image captures boards that open between 31.36 ns (30.725 ns at 25 ps)
and 39.0 ns, so calibration absorbs up to 2.39 ns more delay out and back than
the budget's slowest board and 1.55 ns (2.18 ns at 25 ps) less than its
fastest, with zero margin at those ends.

Window rule figures. One board's window at the register is 5.1 ns (A), about
204 taps at 25 ps, wider than the tap range, so a normal board shows at most
one edge and a board near the budget's middle passes every tap. When only one
edge is seen, the lane is set half a board's window, 2.55 ns or 102 taps at
25 ps, from it; at 20 ps a tap that is 2.04 ns from the seen edge and more than
3 ns from the other. Both edges are seen only on a board whose window is
narrower than the tap range, and the lane then takes the middle. The minimum
width is 20 taps, which leaves the chosen tap at least 0.2 ns from each edge
at 20 ps a tap (A, an allowance for drift in voltage and temperature after
calibration). A run shorter than that, or none, fails the calibration, and the
default tap is used.

Tap control. The delay cell's taps are changed by pulses, not loaded, so each
lane keeps a count of its tap. ``io_dq_delay`` places the cell (DELAYF)
between the pad and the input register in the pin's I/O logic, with
``DEL_VALUE`` 0 (``LOAD_TAP``) in the ``USER_DEFINED`` mode, and
``dq_delay_model`` takes its place in every simulation. Taps are only ever
added. DIRECTION is held at 0, a higher tap is reached by MOVE pulses and a
lower one by LOADN, which returns the cell to tap 0, and pulses from there. The
image holds LOADN low during the SDRAM-domain reset, climbs to the default tap
75 within about 300 cycles after it, and changes a tap only while no read is
in flight, with at least two cycles between the end of a pulse or a load and
the next read's first beat. Going down costs at most 127 pulses of four cycles,
which only the end of a calibration and a tap setting ask for.

The controls as Lattice's simulation model of the ECP5 DELAYF describes them,
against the model that the testbenches use:

=========  ===========================================  =========================
Control    Lattice's simulation model                   ``dq_delay_model``
=========  ===========================================  =========================
LOADN      low: the count returns to ``DEL_VALUE`` and  low: the count returns to
           a direction register to 0, asynchronously    ``DEL_VALUE``
MOVE       the count steps at the falling edge          the count steps at the
                                                        rising edge
DIRECTION  0 adds delay and 1 removes it. It is         0 adds delay and 1
           sampled into the direction register at the   removes it, as it is at
           falling edge of MOVE, and the step at that   the edge
           edge takes the register's earlier value
CFLAG      high at tap 127 with the register at 0, or   not modelled, the count
           at tap 0 with it at 1, and MOVE is ignored   saturates
           while it is high
tap step   25 ps                                        25 ps, or
                                                        ``+delay_step_ps``
=========  ===========================================  =========================

Whether the device follows Lattice's model in these points is an assumption
(A). No Lattice document that states them was found. Under Lattice's model the
first pulse after LOADN, and the first after DIRECTION changes, steps the old
way, and a lane that reaches tap 0 or 127 stays there until LOADN, because
CFLAG masks MOVE and the direction register changes only on a step. The count
of a cell that is only loaded to tap 0 and then stepped up is the same under
both readings, which is why the image never removes delay with DIRECTION. The
testbenches see only the second column.

What was read. The nextpnr-ecp5 packer (the source of the release, from a
stored copy, since only the binary is installed) puts a DELAYF into the I/O
logic of the pin whose buffer output drives it alone. It moves LOADN, MOVE,
DIRECTION and CFLAG onto the I/O logic, ties an absent control low, and
writes a numeric ``DEL_VALUE`` over the count of ``DEL_MODE``. The installed
Trellis database gives each I/O logic a 7-bit ``DELAY.DEL_VALUE`` word,
``LOADNMUX`` (LOADN or a constant 1), ``DELAY.WAIT_FOR_EDGE`` and
``DELAY.OUTDEL``, and fixed connections from LOADN, MOVE and DIRECTION to
inputs of the neighbouring routing tile, so the controls come from fabric
routing. It holds no timing for the cell. Lattice's model leaves
``WAIT_FOR_EDGE`` disabled, which nextpnr also writes. With it enabled a step
would wait for a falling edge of the delayed data. The ECP5 High-Speed I/O
Interface technical note's section on the delay cell was not found. A routed
and packed probe showed the cell, the input register and the controls in place
(the SDRAM input delay run record).

The bridge inputs keep their fixed zero-hold delay, because they cannot be
trained without a working link.

Parity timing
-------------

Parity generators sit in the three write positions on the way to the store's
bank write ports (Parity manual). The slack of those paths was taken from the
detailed routed reports of release 1.0 (commit adfa0c0, run R16) with
``tools/endpoint_slack.py``, over the 2,376 data inputs of the 66 store block
RAMs, before the block RAM's setup time.

=====  ====================  ==========================================
Seed   Worst slack at 20 ns  Endpoint
=====  ====================  ==========================================
1      9.10 ns               context 1, bank A, column 0, DIB2
2      9.02 ns               context 1, bank A, column 0, DIA3
3      8.89 ns               context 0, bank A, column 9, DIB14
4      8.92 ns               context 0, bank A, column 1, DIB13
=====  ====================  ==========================================

A 32-input XOR tree is three LUT4 levels, about 2 to 3 ns with routing on
grade 7, which leaves more than 5.8 ns on every seed. The generators therefore
work in the write cycle, the bank write keeps its cycle, and the forward route
is not changed.

With parity built (run R18, commit 19992a0) the worst slack at those inputs is
6.29 and 6.98 ns on seeds 1 and 2, on a parity bit, and the operand registers
at the end of the forward route keep 7.38 and 7.48 ns against 6.98 to 7.67 ns
in R16. Out of context at 67 MHz the parity bits reach the bank inputs 3.0 ns
after the last data bit (``runs/ooc-units.md``).

Verification
------------

``tb/fpga_unit/run.sh`` builds and runs every unit testbench with Verilator
and exits non-zero on any failure:

=====================  ===========================================================
Testbench              What it checks
=====================  ===========================================================
``tb_crc``             the header CRC against 2,008 vectors from a table-driven
                       model
``tb_frame_fifo``      job buffer configuration with drifting clocks, random
                       stalls, 79 one-sided resets in mid traffic and 32
                       roll-backs: every frame whole and in order, no stale
                       frame, full and empty during resets and while any
                       reset level is up; at every edge of
                       either clock the writer sees no more room and the
                       reader no more frames than there are, and each count
                       reaches the far side's decoded register by the third
                       edge
``tb_frame_fifo``      result buffer configuration with releases and 42 rewinds:
(replay)               the frames not released come again in order, flagged
                       exactly when they had been started
``tb_frame_fifo``      the job buffer configuration with its words kept in
(sliced)               memories of 7 bits, the last of 2, as the trace buffer
                       keeps its words in memories of 2
``tb_frame_fifo``      one-word frames with ``SPACED`` set: every frame whole and
(spaced)               in order, and ``rd_valid`` low in each cycle after a take,
                       which in about 44,000 cycles had another frame waiting
``tb_frame_parser``    504 events and 7 record entries: jobs, register reads and
                       writes to both ranges, bad CRC, sync and type, a broken
                       frame holding a header-like word, a job one word short,
                       a job cut by a core reset; ways out of
                       resynchronization (159 idle words, a wrong restart
                       number, a bad LINK_ACK CRC, a header-like word or a
                       stray word after the idle run), LINK_ACK while
                       synchronized, the restart number and last committed
                       tag after every event, two bridge resets alone (one
                       behind ``freeze``); TRACE_READ taken without
                       resynchronization, and refused with reason 2 while
                       unavailable, for a zero count and while a read is
                       outstanding; a cut read (reason 4) between frames,
                       inside a job, while resynchronizing and while the count
                       word of a TRACE_READ is held
``tb_trace_reader``    the trace reader with stand-ins for the parser, both
                       readback buffers and the builder, and request stalls:
                       reads of 1, 2, 5 and 70,000 chunks (chunk numbers
                       wrapping), every chunk requested once and in order,
                       busy from the cycle after the read to the cycle of the
                       last frame start and active one cycle longer, and in
                       every cycle busy exactly while ``cut`` is raised or the
                       read is active with a frame not yet started,
                       ``available`` equal to READY with BUSY clear and both
                       buffers open in the cycle before (low in reset), and no
                       chunk pushed
                       into a closed request buffer; no read passed after a
                       count word taken while busy, with at least one count
                       word in the first cycle after busy fell; three reads
                       in a row, each with its count word taken in the cycle
                       after the last start of the read before and accepted;
                       after an SDRAM reset with READY 30 cycles after the
                       buffers reopen, in the same cycle and one cycle after,
                       the count word taken in the first cycle in which
                       ``available`` is up and the read complete; closings
                       while requests remain, after the last request, in the
                       cycle of the read, in and after the cycle of a start
                       that is not the last, and in a read of 2^32-1 chunks,
                       each cut from the cycle after the closing to the cycle
                       after the parser takes it, busy throughout and no
                       request after the closing; a count word taken in the
                       cycle in which the first buffer closes (either buffer
                       first) accepted, the closing seen in the one cycle in
                       which the read is active, the read cut and no chunk
                       requested; a closing of either buffer
                       in the cycle after the last start meets the read still
                       active and completes it, and one in the cycle of the
                       last start cuts it; bridge resets in the middle of a
                       read and of a cut, and a read in the first cycle after
                       the release; ``available`` low from the cycle in which
                       the memory operations' BUSY rises, and a read taken in
                       the cycle after it falls
``tb_memory_regs``     the memory operation registers against a stand-in for
                       the SDRAM side on a drifting clock: reset values, LANE_CAL
                       copied once READY is seen after the initialization's
                       calibration, a start refused while the SDRAM side is in
                       reset, while capture is enabled, while a trace read is
                       busy, while BUSY and for TEST_LAST below TEST_FIRST
                       (REFUSED set and nothing else written); TAP_SET,
                       TEST_FIRST and STOP_ON_ERROR written while BUSY kept;
                       a memory test with a failing word (TEST registers and
                       TEST_FAILED), a clean one started in the first cycle
                       after BUSY fell while done was still seen high (run once,
                       its own end taken), a tap setting and a failing
                       calibration (CAL_FAILED, default taps); an SDRAM reset
                       during a memory test and a start carried out after an
                       SDRAM reset had begun (ABORTED, results not copied, no
                       run after the initialization); an end that arrives
                       behind ``freeze``; in every cycle the request's
                       parameters steady while it is up, the request rising
                       only while done is low, LANE_CAL and CAL_FAILED steady
                       while BUSY, and the TEST registers changing only as BUSY
                       falls with DONE
``tb_trace_encoder``   the trace encoder with a trace buffer and a reader that
                       runs free, stalls or holds: random record streams with
                       bursts, idle stretches, deltas at both limits and job
                       events of all three kinds, each stream decoded with the storage format
                       rules and matched record for record against the records
                       offered, gap counts, TRACE_DROPPED, start marks, capture
                       starts and ends, SDRAM-side and core resets, and every
                       record out within 100 cycles of going quiet; the model's
                       trace decoder decodes the same words again
``tb_top_smoke``       the top level with a host model of the bridge chip and the
                       subsystem stand-in: power-on LINK_RESTART, jobs and
                       registers, ERROR and resynchronization with LINK_ACK,
                       every restart word compared whole, clock loss with a
                       replayed result, core reset with CORE_RESET results and
                       LINK_STATUS, core reset by a PLL lock loss while a result
                       waits half sent (it completes whole), requested bridge
                       reset, a prototype register answer waiting beside an
                       ERROR (both sent); with the SDRAM part model of
                       ``sdram_part.sv``
                       behind the nominal board delays: every TRACE_CONTROL
                       field read back, a capture of one job into a ring of
                       4,096 words (TRACE_STATUS READY and a nonzero POINTER,
                       ring word 0 a timestamp), two reads of three chunks
                       across the 2^24 wrap with equal words, a zero count
                       and a read while another is outstanding refused with
                       reason 2, an SDRAM reset during a read of six chunks
                       (the chunks sent are the first ones in order, then
                       ERROR reason 4), a read after READY returns, and no
                       SDRAM rule broken
``tb_top_smoke``       the same top level with the subsystem itself and no
(subsystem)            microprogram image: ID and STATUS reads, and a job with
                       limbs not below p answered with LIMB_RANGE
``tb_top_xcheck``      Icarus, four-state: no unknown value on any output pin
                       (or on written data) from 3 us to 123 us after power-on
``tb_trace_store``     the trace store through the three crossing buffers, against
                       the SDRAM model of ``tb/sdram`` behind the board of
                       ``sdram_board``: READY after the power-up wait, wrap mode
                       with 1,300 frames at a random pace and six HOLD pulses,
                       stop mode, SIZE 3 and 31, capture alone and the worst
                       shared case against the derived bandwidth, a core reset
                       with a read in progress (CUT, POINTER kept, later frames
                       dropped), SDRAM resets during writes and during a read, a
                       bridge reset during a read, and a frame and a chunk
                       request in the first cycle after the buffers open. Every
                       word read back must equal the word written, every refresh
                       interval must be at most 7.98 us, the model must see
                       no broken rule, and the shortest time from a bank's last
                       write beat to its PRECHARGE must be 2 cycles (WRITE to
                       PRECHARGE 9 in the spacing table), which the readback
                       turns in one bank reach
``tb_trace_store``     the same at two corners of the board: 2.2 ns out, 0.2 ns
(corners)              back and the clock 0.5 ns early, and 5.2 ns out, 0.7 ns
                       back and the clock 0.5 ns late
``tb_sdram_``          the calibration engine and the tap control against a
``calibration``        stand-in for the request slot whose read beats fail on a
                       lane wherever that lane's window, placed at known taps,
                       says so: 14 set windows (every tap, none, 19 and 20 taps,
                       both edges, each edge alone near and far from the end,
                       two runs of one length, a longer later run, one lane in
                       each row of the rule, one narrow lane) and 40 random ones.
                       LOW, HIGH, RESULT, the tap and CAL_FAILED must equal the
                       Interface manual's rule, the cells must end at the tap
                       chosen, one write and 512 reads must be asked for, the
                       pattern must be written, and a MOVE pulse must never rise
                       with a read outstanding, beside a DIRECTION change or
                       within four cycles of the last
``tb_sdram_``          the three operations through ``trace_store`` against the
``operations``         SDRAM model at the nominal board, with the bridge's
                       handshake and its parameters random whenever no request
                       is up: the calibration after the initialization, memory
                       tests of 1 to 1,024 bursts, words changed in the model
                       between their write and their read in phases 3 and 4,
                       with and without STOP_ON_ERROR, a calibration with a
                       capture started during it, a tap setting while frames
                       stream and chunks are read, and SDRAM resets during a
                       test and during the calibration after the initialization.
                       The results must match, every write and read of a test
                       must reach the part, the ring must be empty whenever
                       READY rises, the lane results must change only with READY
                       low for four cycles before, the test results only with
                       done low, the taps only with READY low, and an engine
                       request only while the trace side's arbiter rests. It
                       prints each operation's time in SDRAM cycles
``tb_sdram_engines``   calibration, memory test and tap setting through
                       ``trace_store`` on the board model, at 25 and 20 ps a tap,
                       with eight planted bad inputs (Verification manual, SDRAM
                       calibration and memory test)
``tb_pll_lag``         the forwarded clock's lag in both PLL models under Verilator
                       and Icarus against ``SDRAM_CLOCK_LAG_EIGHTHS`` and 25
                       eighths, and the synthesized PLL phases against the
                       constant
``tb_dq_delay``        the DQ delay model in Verilator and in Icarus, at its own
                       step and at 20 ps set by ``+delay_step_ps``: the tap
                       after power-up, single steps both ways, LOADN held low
                       against pulses, both ends and leaving them, each edge
                       delayed by the tap times the step to within 0.5 ps, and
                       a pulse shorter than the delay passed whole
=====================  ===========================================================

The planted faults in ``sdram_ctrl`` and ``trace_store`` (rows m16 to m19, m23,
m25, m54 and m57 of ``tests/mutants.tsv``) must each make ``tb_trace_store``
fail. Rows m20 and m21 only widen a register or an input whose values already
fit, and m48 refreshes a bank's row register on every command but ACTIVATE,
which still holds the open row whenever a request is loaded, so the three are
listed as equivalent. m54 lengthens the write to precharge spacing by two
cycles. Capture and readback together still reach the derived 300 MB/s, so it
is caught by the spacing check alone. A widened timer is not equivalent in
general, because a size cast of a signed constant such as ``4'(10)`` is signed
and extends its sign into a wider register. Row m24 showed this in simulation,
but the widened register fails the lint, so the row left the table with the
others that do not build (the Verification manual, Planted design faults).

``tb/fpga_unit/synth.sh`` synthesizes the image with the stand-in subsystem
and places and routes it (seed 1). Given ``netlist`` it stops after the
synthesis, which is how the planted-fault runner builds a constraint fault.
It is not a substitute for the top-level
testbench, which runs the real subsystem against the model. On commit 1bcd0e7
the image uses 22 DP16KD (16 for the trace buffer and 2 for the readback
buffer), 4,378 LUT4 and 3,044 flip-flops (Yosys statistics), and 100 IOLOGIC
sites (every bridge and SDRAM pin except the two clock inputs and
``usb_wakeup_n``). Seeds 2 and 3 were placed and routed from the same netlist.

====  ===========  ============  =============  ===========
Seed  ``usb_clk``  ``clk_core``  ``clk_sdram``  ``clk_osc``
====  ===========  ============  =============  ===========
1     76.0 MHz     111.8 MHz     79.5 MHz       165.0 MHz
2     78.9 MHz     115.5 MHz     74.5 MHz       155.5 MHz
3     73.0 MHz     125.4 MHz     78.9 MHz       157.0 MHz
====  ===========  ============  =============  ===========

The bridge and SDRAM domains miss 100 MHz on every seed. On commit 3d6ca34,
before trace capture was wired, seed 1 reached 104.8 MHz for the bridge clock
and 121.0 MHz for the SDRAM clock. The bridge domain's worst path is the
parser's take decision into its input register, with about 10.5 ns of routing,
because this flow has no floorplan and the placer puts the take logic near the
middle of the die. The SDRAM domain's worst path starts at the trace buffer's
block RAM output (5.05 ns) and runs through the trace store's control logic.
The longest routed cross-domain path is 3.7 ns.

On commit ec6c4c0, with the crossing counts registered and the bridge domain
retimed but before trace capture was wired, the same flow reached 139.5,
130.7 and 121.4 MHz on the bridge clock (the bridge clock run record).

Out of context, ``make ooc-bridge`` places and routes the bridge domain alone
at 133.33 MHz, with the far sides of its buffers a third over their own
clocks. ``fpga/flow/bridge_ooc.sv`` wires every bridge-clock instance and the
bridge side of every crossing buffer as the top does, and ``make harness``
(``tools/check_harness.py``) fails on any instance, connection or statement
that differs from the top. On commit 15d06fd the domain reaches 128.9, 131.2,
126.7 and 130.8 MHz on seeds 1 to 4 and misses 133.33 MHz on every seed by
0.12 to 0.39 ns. Each seed fails on another path of six or seven logic levels
with 5.5 to 6.2 ns of routing. These are the parser's take decision into the
pin buffer's head word or the request buffer's ready, the request record's
lost count behind its tag match, and the trace reader's last-chunk test (the
bridge out-of-context run record). The figure of 101 to 105 MHz in the trace
readback run record came from a harness kept outside the repository.
