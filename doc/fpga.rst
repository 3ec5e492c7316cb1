Prototype image
===============

The prototype image ``nandina_fexp_top`` places the subsystem on an LFE5U-85F
(grade 7, CABGA554) between a 32-bit synchronous USB FIFO bridge on the left
edge and a 32-bit SDR SDRAM on the right edge. The subsystem source is the ASIC
source. Everything the FPGA needs around it lives in ``rtl/fpga``: the PLL,
the reset sequencer, the bridge clock monitor, the bridge pin interface, the
frame parser and builder, the crossing buffers, the record of unanswered jobs,
the register bus master and the prototype registers. The SDRAM controller is
not built yet, so the SDRAM pins are held inactive and a trace sink counts the
records that the subsystem offers.

A job enters as a JOB frame on the bridge pins, is checked and written into the
job buffer by the parser in the bridge clock domain, and becomes visible to the
core clock domain only when its last word has arrived. The core side presents
it to the subsystem's job port. The result leaves the subsystem into the result
buffer, crosses back whole, and is sent by the builder as a RESULT frame. It
stays in the result buffer until its last word has been written to the pins,
so a result cut by a link failure is sent again. Register requests below 0x800
cross to the core and are carried out by the APB master. Prototype registers
(0x800 to 0xFFF) are answered in the bridge domain.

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
                     bit 0 (64 oscillator cycles)    the core (each reset as a unit), register master
SDRAM                PLL unlocked, RESET_REQUEST     SDRAM pin registers only, since no controller is
                     bit 1 (64 oscillator cycles)    built
bridge               clock declared lost,            pin interface, parser, builder, register answer
                     RESET_REQUEST bit 2 (64         buffer; the job and register request buffers roll
                     oscillator cycles)              back to their last whole frame and the result
                                                     buffer sends again what was not released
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
lowest bit with a carry and are registered, which is safe for the free entry
because only the parser allocates (at most once in 145 words). A removal
reaches the entries a cycle after the builder asks for it, the next entry to
answer is found in the cycle after that and its tag read in the next, so
``answer_valid`` is held low for the three cycles after every removal.
``hold`` is registered from the next state of the event handshake and equals
``state != IDLE`` at every edge, which ``tb_top_smoke`` checks.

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
trace records dropped              core             bridge           32-bit Gray counter, two-flop synchronizer
=================================  ===============  ===============  =================================================

Routed delays of these paths are not bounded by a constraint, because the
constraint file has no form for a maximum delay between clocks that nextpnr
applies. nextpnr reports the longest routed path between each pair of clocks,
and those figures are compared by hand with the period of the receiving clock.

Frame buffers
~~~~~~~~~~~~~

Every crossing buffer is one module, ``frame_fifo``, divided into slots of
one frame each (4 slots of 128 beats for jobs and results, 8 slots of one word
for register traffic). The writer publishes a count of committed frames and
the reader a count of released frames, both Gray coded, so each steps by one
bit. A partly written frame is never visible, and the reader derives its read
limit from the frame count and the fixed frame length. Publishing a word
pointer once per frame instead would change several Gray bits at once (a jump
from 0 to 145 changes five) and could be sampled as a value that never
existed.

Each side decodes the other side's synchronized Gray count into a register,
behind the two synchronizer stages, so the compares that give full and empty
start at a flip-flop. The writer stores each word in memory a cycle after its
port presents it and publishes the committed count in that same cycle, so no
frame becomes visible before its last word is stored. Its room and ready
outputs are registered once more, from the next frame count, and ready also
from the next value of the four reset levels, which the write side takes from
the first stage of its own synchronizers, so ready falls in the cycle in which
the buffer closes.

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
and empty to its reader until all four levels are low. The result buffer's
reader may hold its acknowledge until the frame it is sending is complete, so
the builder never sends half a frame because of a core reset.

The write side of the job and register request buffers and the read side of
the result buffer are reset by ``keep_bridge_n``, so a bridge reset or clock
loss does not reset them as units. It rolls the job and register request
buffers back to their last whole frame and makes the result buffer send again
what was not released. The register answer buffer is reset as a unit by the
bridge reset, so answers lost with the link are not sent again.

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
header, is discarded while the parser resynchronizes. TRACE_READ is answered
with ERROR reason 2 while the SDRAM controller is not built, and the parser
resynchronizes after it as well, since the host answers every ERROR with
LINK_ACK. The parser waits at a word that needs an ERROR frame until the
builder can take one, so no ERROR is lost.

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
feeds the data pins. The result buffer's words reach that multiplexer through
a register behind the block RAM's read port, whose clock-to-output delay alone
is over half of a 133 MHz period, so a new beat settles a cycle later and a
result frame starts no earlier than two cycles after a read. The builder takes
an ERROR a cycle after the parser queues it, which keeps the parser's take
decision out of the frame choice, and holds ``error_ready`` low in that cycle.
Note that two bridge resets in quick succession step the number twice but send
one LINK_RESTART.

The builder sends, in this order of priority: LINK_RESTART after every bridge
reset (reason 1 power-on, 2 clock loss, 3 RESET_REQUEST), ERROR frames,
REG_DATA for prototype registers, REG_DATA from the core, CORE_RESET results
and results. A frame is started only when it is wholly held (the result
buffer publishes whole frames). CLOCK_LOSSES counts the LINK_RESTART frames
with reason 2.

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
clock monitor
bridge side of every crossing     the bridge region
buffer, and the buffers'
distributed memory
job and result buffer block RAMs  EBR row 70, the four sites at the left
                                  edge (x 4 to 10), job buffer first
SDRAM logic and trace sink        region x 102 to 124, y 47 to 92, beside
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

The bridge side of a crossing buffer is found by clock: its flip-flops on
``usb_clk``, the logic that feeds them or only feeds the bridge, and carry
chains that continue from them. The far side is left to the placer. Row 46
begins with store column 0 at the left edge, so the bridge buffers' block
RAMs take row 70, the nearest free row to the bridge pins. The table of
crossing buffers in the floorplan script keeps row 82 at the left edge for
the trace readback buffer (SDRAM to bridge) and rows 70 and 82 at the right
edge for the trace buffer (core to SDRAM), whose SDRAM side will go in the
SDRAM region. The microprogram store is left to the placer, which puts it in
EBR rows 70 and 82 and row 22.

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
                       exactly when they had been started; the same count
                       checks
``tb_frame_parser``    405 events and 6 record entries: jobs, register reads and
                       writes to both ranges, TRACE_READ, bad CRC, sync and
                       type, a broken frame holding a header-like word, a job
                       one word short, a job cut by a core reset; ways out of
                       resynchronization (159 idle words, a wrong restart
                       number, a bad LINK_ACK CRC, a header-like word or a
                       stray word after the idle run), LINK_ACK while
                       synchronized, the restart number and last committed
                       tag after every event, two bridge resets alone (one
                       behind ``freeze``); ``rx_ready`` never without
                       ``rx_valid``, on which the pin buffer's pop relies
``tb_top_smoke``       the top level with a host model of the bridge chip and the
                       subsystem stand-in: power-on LINK_RESTART, jobs and
                       registers, ERROR and resynchronization with LINK_ACK,
                       every restart word compared whole, clock loss with a
                       replayed result, core reset with CORE_RESET results and
                       LINK_STATUS, core reset by a PLL lock loss while a result
                       waits half sent (it completes whole), requested bridge
                       reset; the record's registered ``hold`` equals its state
                       test and the register target is never ready while busy
``tb_top_smoke``       the same top level with the subsystem itself and no
(subsystem)            microprogram image: ID and STATUS reads, and a job with
                       limbs not below p answered with LIMB_RANGE
``tb_top_xcheck``      Icarus, four-state: no unknown value on any output pin
                       (or on written data) from 3 us to 123 us after power-on
=====================  ===========================================================

``tb/fpga_unit/synth.sh`` synthesizes the image with the stand-in subsystem
and places and routes it (seed 1). It is not a substitute for the top-level
testbench, which runs the real subsystem against the model. With the stand-in
the image uses 4 DP16KD, 2,128 fabric flip-flops and 3,931 LUTs, and 199
flip-flops are packed into 100 IOLOGIC sites (every bridge and SDRAM pin
except the two clock inputs and ``usb_wakeup_n``). The figures below are from
commit ec6c4c0, seeds 2 and 3 placed and routed from the same netlist.

====  ===========  ============  =============  ===========
Seed  ``usb_clk``  ``clk_core``  ``clk_sdram``  ``clk_osc``
====  ===========  ============  =============  ===========
1     139.5 MHz    123.9 MHz     133.9 MHz      238.9 MHz
2     130.7 MHz    125.0 MHz     129.5 MHz      204.1 MHz
3     121.4 MHz    125.1 MHz     132.9 MHz      230.4 MHz
====  ===========  ============  =============  ===========

The bridge domain meets 100 MHz on every seed. On commit 2caa075, before the
crossing counts were registered and the domain retimed, the same flow reached
104.8, 93.5 and 95.2 MHz. The critical paths now run from the pin buffer's
head word through the header check into the parser's flags, and from the
parser's take decision back into the head word. The longest routed
cross-domain path is 3.1 ns.
