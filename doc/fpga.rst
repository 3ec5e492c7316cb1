Prototype image
===============

The prototype image ``nandina_fexp_top`` places the subsystem on an LFE5U-85F
(grade 7, CABGA554) between a 32-bit synchronous USB FIFO bridge on the left
edge and a 32-bit SDR SDRAM on the right edge. The subsystem source is the ASIC
source. Everything the FPGA needs around it lives in ``rtl/fpga``: the PLL,
the reset sequencer, the bridge clock monitor, the bridge pin interface, the
frame parser and builder, the crossing buffers, the record of unanswered jobs,
the register bus master, the prototype registers, the trace encoder, the
trace store with its SDRAM controller and the trace reader.

A job enters as a JOB frame on the bridge pins, is checked and written into the
job buffer by the parser in the bridge clock domain, and becomes visible to the
core clock domain only when its last word has arrived. The core side presents
it to the subsystem's job port. The result leaves the subsystem into the result
buffer, crosses back whole, and is sent by the builder as a RESULT frame. It
stays in the result buffer until its last word has been written to the pins,
so a result cut by a link failure is sent again. Register requests below 0x800
cross to the core and are carried out by the APB master. Prototype registers
(0x800 to 0xFFF) are answered in the bridge domain.

The engine's trace records go to the trace encoder in the core domain, which
packs them into frames of 8 words in the trace buffer. The trace store in the
SDRAM domain writes these frames into the ring in the SDRAM. A TRACE_READ is
taken by the parser and held by the trace reader in the bridge domain, which
pushes one chunk number per chunk into the readback request buffer. The trace
store reads each chunk into the readback buffer, its word address first, and
the builder sends it as a TRACE_DATA frame once it is whole.

Clocks
------

=============  =========================  ==========  ===============================================
Clock          Source                     Frequency   Logic
=============  =========================  ==========  ===============================================
``clk_osc``    pin H25 (PCLKT3_0)         25 MHz      power-on reset, reset sequencer, clock monitor
``clk_core``   PLL, CLKOP                 50 MHz      subsystem, core side of the crossing buffers
``reg_clk``    subsystem port             50 MHz      register bus master (with ``reg_ce``)
``clk_sdram``  PLL, CLKOS                 100 MHz     SDRAM pins, forwarded through an ODDRX1F
``usb_clk``    pin H2 (PCLKT6_0), no PLL  100 MHz     bridge pins, parser, builder, prototype registers
=============  =========================  ==========  ===============================================

The PLL (``pll_core``, EHXPLLL) divides its 600 MHz VCO by 12 and 6. Its
feedback is CLKOP. ``reg_clk`` is the core clock in this build, passed through
the subsystem, so the register master and the register buffers are written
against ``reg_clk`` and ``reg_ce`` exactly as the subsystem exports them. No
other clock is derived in the fabric, and no path carries a multicycle or
false-path exception. The constraints in ``fpga/timing.lpf`` give the two
input frequencies, and nextpnr derives the PLL outputs.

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
                     RESET_REQUEST bit 2 (64         buffer, trace reader, bridge side of the readback
                     oscillator cycles)              request and readback buffers (each reset as a
                                                     unit, so a read in progress is dropped); the job
                                                     and register request buffers roll back to their
                                                     last whole frame and the result buffer sends
                                                     again what was not released
===================  ==============================  ====================================================

Two resets are kept in the bridge domain. ``rst_bridge_n`` is the bridge reset
above. ``keep_bridge_n`` is the oscillator-domain reset alone, and it clears
the state that must outlive a bridge reset: the write side of the job and
register request buffers, the read side of the result buffer with its release
count, the record of unanswered tags, the restart number and the tag of the
last committed job, the counters and LINK_STATUS, and the TRACE_CONTROL
register. The core domain keeps ``keep_core_n`` in the same way
for the trace drop counter.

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

A reset for clock loss is asserted without the acknowledge, because the
monitor has found the clock stopped. If the clock is lost during the
handshake, the request is dropped and the loss takes over. A requested bridge
reset waits for a frame that the host does not drain.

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
lowest bit with a carry and are registered, which is safe because only the
parser allocates (at most once in 145 words) and the builder waits one cycle
after each removal.

Clock domain crossings
----------------------

Every crossing is between asynchronous clocks and uses one of the methods
below. Synchronizer flip-flops carry the ``async_reg`` attribute.

=================================  ===============  ===============  =================================================
Signal or path                     From             To               Method
=================================  ===============  ===============  =================================================
job buffer                         bridge           core             frame buffer, Gray count of whole frames
register requests                  bridge           reg_clk          frame buffer of single-word frames
result buffer (results)            core             bridge           frame buffer, Gray count of whole frames
result buffer (releases)           bridge           core             Gray count of released frames
register answers                   reg_clk          bridge           frame buffer of single-word frames
buffer reset request, acknowledge  either side      other side       two-flop synchronizer per level, four-phase
clock alive toggle                 bridge           oscillator       two-flop synchronizer, edge timeout
domain resets                      oscillator       every domain     asynchronous assert, two-flop release
PLL lock                           PLL              oscillator       two-flop synchronizer
RESET_REQUEST                      bridge           oscillator       level with held domain bits, four-phase
quiesce request, acknowledge       oscillator       bridge           two-flop synchronizer, four-phase
core reset event, acknowledge      oscillator       bridge           two-flop synchronizer, four-phase
link restart reason                oscillator       bridge           two-flop synchronizer, steady during the reset
TRACE_CONTROL capture enable       bridge           core             two-flop synchronizer of a level
trace records dropped              core             bridge           32-bit Gray counter, two-flop synchronizer,
                                                                     taken when two samples agree
trace buffer                       core             SDRAM            frame buffer, Gray count of whole frames
readback requests                  bridge           SDRAM            frame buffer of single-word frames
readback buffer                    SDRAM            bridge           frame buffer, Gray count of whole frames
TRACE_CONTROL STOP, HOLD, SIZE     bridge           SDRAM            two-flop synchronizer per bit, STOP and SIZE
                                                                     sampled at a start mark
TRACE_STATUS POINTER               SDRAM            bridge           21-bit Gray counter, two-flop synchronizer,
                                                                     taken when two samples agree
TRACE_STATUS WRAPPED, FULL, CUT,   SDRAM            bridge           two-flop synchronizer of a level each
READY
=================================  ===============  ===============  =================================================

A Gray count steps by one bit, except where it returns to zero at a capture
start or a reset of its own domain, where several bits change at once. The
prototype registers therefore take the decoded TRACE_DROPPED and POINTER
only when two successive samples agree. A bit that changes near an edge is
seen at that edge or the next, so a mixed value lasts one sample at most.

SIZE has five bits and is sampled by the trace store at the start mark of a
stream. The mark is the first word of a frame that the encoder writes after
it has seen ENABLE rise through its own synchronizer, filled a frame, and
passed it through the trace buffer's Gray count to the SDRAM side. That takes
far longer than the SDRAM-side synchronizers need to settle after a write of
TRACE_CONTROL, which sets SIZE and ENABLE together, so the store never samples
a value that mixes the old and new SIZE.

Routed delays of these paths are not bounded by a constraint, because the
constraint file has no form for a maximum delay between clocks that nextpnr
applies. nextpnr reports the longest routed path between each pair of clocks,
and those figures are compared by hand with the period of the receiving clock.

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
words already requested. In the write direction each word is presented for one
edge, and the next word follows only after the outcome of that edge is known,
so a word refused with ``usb_txe_n`` high is presented again and words never
pass each other. A word takes four or five cycles, about 80 Mbyte/s, against
the 0.12 Mbyte/s that 200 results per second need. The bus turns round at a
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
lost.

The parser also keeps the upper 24 bits of the restart word. The restart
number steps when an ERROR frame is queued and once after every bridge reset,
in the first cycle after the release in which ``freeze`` is low. The last
committed tag is written when the last word of a job frame is taken, also for
a job cut by a core reset, because that job is answered with CORE_RESET and
must not be sent again. These registers are reset by ``keep_bridge_n`` and
frozen with the other kept state. The builder copies them into the payload
register when it starts ERROR or LINK_RESTART, which is always after the step,
and it holds LINK_RESTART back until the number has stepped for the current
bridge reset. Note that two bridge resets in quick succession step the
number twice but send one LINK_RESTART.

The builder sends, in this order of priority: LINK_RESTART after every bridge
reset (reason 1 power-on, 2 clock loss, 3 RESET_REQUEST), ERROR frames,
REG_DATA for prototype registers, REG_DATA from the core, CORE_RESET results,
results and TRACE_DATA. A frame is started only when it is wholly held (the
result and readback buffers publish whole frames), and TRACE_DATA only when
no frame of any other kind waits. CLOCK_LOSSES counts the LINK_RESTART frames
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
shows the trace side available (READY through its synchronizer, and both
readback buffers open) and no read outstanding, and the count is not zero.
It then stays synchronized. Otherwise it queues ERROR reason 2 with the
read's tag and resynchronizes, since the host answers every ERROR with
LINK_ACK. Both conditions are registers of the reader, and the zero test is
the idle flag of the input register, so the take decision gains one input.
The parser hands the read to the reader one cycle later from a register, with
the count copied beside it, so the reader's counters do not load from the take
decision. The tag and address registers still hold the read in that cycle,
because they change only when a later word is taken.

The trace reader (``trace_reader``) holds one read: its tag, the next chunk
number, the chunks still to request and the chunks whose frame has not
started. It pushes chunk numbers into the readback request buffer while that
has room, and it counts a chunk as sent when the builder starts its frame,
because a started frame always completes. The builder starts TRACE_DATA only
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

Trace encoder
-------------

``trace_encoder`` turns the engine's trace records into the halfword stream of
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
``trace_valid``     in     1      engine trace record valid
``trace_data``      in     32     engine trace record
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
whole and the engine is never held.

The serializer takes one cycle for a record and falls behind the engine only
by the extra cycles of the table above: two for a timestamp, two for a gap, up
to four for pads, and one per frame when a word leaves in every cycle. At the
engine's peak of one record per cycle the queue fills by these extra cycles
alone, and 32 entries absorb any of the following at that rate:

- short issues, which cost at most seven extra cycles per chunk of 512
  halfwords (timestamp, pads and one frame), for about four chunks or 2,000
  records;
- long issues, which lose one cycle in nine, for about 250 records;
- job events, which take three cycles each, for 16 in consecutive cycles.

The engine averages about 0.2 records per cycle and gives two job events per
job and context. The encoder has not been run on the trace of the full
program. In the unit testbench a burst of 3,000 cycles with a record in every
cycle (four contexts, 85 % at the next address, 0.5 % job events) and a reader
that never stalls loses 55 of the 5,398 records of its capture
(the trace encoder run record).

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
of records dropped meanwhile and of any earlier drops not yet reported, which
becomes the gap at the head of the new stream. TRACE_DROPPED is not cleared.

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
tag record, prototype registers,  banks 6 and 7
clock monitor, trace reader
SDRAM controller, trace store     region x 102 to 124, y 47 to 92, beside
                                  banks 2 and 3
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

The microprogram store and the crossing buffers are left to the placer. Before
the trace and readback buffers were added, it put the store and the bridge
buffers in EBR rows 70 and 82 and row 22. The whole image has not been placed
with the trace buffers yet.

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

SDRAM: no budget is derived yet, because the controller, and with it the
phase of the forwarded clock, is not designed. The figures it will use are a
100 MHz part with 1.5 ns setup, 0.8 ns hold and 6.0 ns clock to data out at
CAS latency 2 (A), and an FPGA output skew between the forwarded clock and the
command registers under 0.5 ns (A).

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
                       stalls, 74 one-sided resets in mid traffic and 31
                       roll-backs: every frame whole and in order, no stale
                       frame, full and empty during resets
``tb_frame_fifo``      result buffer configuration with releases and 38 rewinds:
(replay)               the frames not released come again in order, flagged
                       exactly when they had been started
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
``tb_trace_encoder``   the trace encoder with a trace buffer and a reader that
                       runs free, stalls or holds: random record streams with
                       bursts, idle stretches, deltas at both limits and job
                       events, each stream decoded with the storage format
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
=====================  ===========================================================

``tb/fpga_unit/synth.sh`` synthesizes the image with the stand-in subsystem
and places and routes it (seed 1). It is not a substitute for the top-level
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
The bridge domain alone out of context reaches 101 to 105 MHz on four seeds,
against 133 MHz wanted, and its worst paths there are the parser's take
decision and the record of unanswered tags (the trace readback run record).
The longest routed cross-domain path is 3.7 ns.
