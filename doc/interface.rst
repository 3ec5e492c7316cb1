Interface
=========

Subsystem ports
---------------

The subsystem ``fexp_subsystem`` runs on the core clock. Its register bus runs
on the divided clock, which the subsystem exports. In the ASIC build
``reg_clk`` is the core clock divided by two and ``reg_ce`` is tied high. In
the FPGA build ``reg_clk`` is the core clock and ``reg_ce`` is high in every
second cycle. The register bus master must use the same pair.

=================  =====  ======  ============================================
Port               Dir    Width   Description
=================  =====  ======  ============================================
``clk``            in     1       core clock
``rst_n``          in     1       core reset, asynchronous assert, synchronous
                                  release
``job_valid``      in     1       job beat valid
``job_ready``      out    1       job beat accepted when both are high
``job_data``       in     64      job beat
``job_last``       in     1       last beat of a job (beat 72)
``res_valid``      out    1       result beat valid
``res_ready``      in     1       result beat accepted when both are high
``res_data``       out    64      result beat
``res_last``       out    1       last beat of a result (beat 72)
``reg_clk``        out    1       register bus clock
``reg_ce``         out    1       register bus clock enable
``psel``           in     1       APB select
``penable``        in     1       APB enable
``pwrite``         in     1       APB write
``paddr``          in     12      APB byte address (bits 1:0 ignored)
``pwdata``         in     32      APB write data
``prdata``         out    32      APB read data
``pready``         out    1       APB ready
``pslverr``        out    1       APB error: the access was refused
``trace_valid``    out    1       trace record valid
``trace_data``     out    32      trace record (Microarchitecture manual,
                                  section Trace records)
=================  =====  ======  ============================================

Only whole jobs are presented on the job port. ``job_ready`` is low while the
subsystem is in reset.

Job stream
~~~~~~~~~~

A job is 73 beats. Beat 0 holds the tag in bits 15 to 0 and zeros elsewhere.
Beats ``1 + 6*k`` to ``6 + 6*k`` hold limb ``k``, least significant 64 bits
first. Each limb is a canonical integer of at most 384 bits.

Result stream
~~~~~~~~~~~~~

A result is 73 beats. Beat 0 holds the tag (bits 15:0), the status (bits
31:16) and the cycle count (bits 63:32). Beats 1 to 72 hold the 12 result limbs
in the same order as the job. The limbs are zero when the error code is not
zero.

======  =========  =====================================================
Bits    Field      Meaning
======  =========  =====================================================
0       pass       the result equals one in Fp12
1       replay     set by the bridge when it sends a result again
3:2     context    context that ran the job
7:4     error      error code, see below
15:8    image      microprogram image ID at the time the job started
======  =========  =====================================================

=====  ==============  ===========================================  ============
Code   Name            Cause                                        Cycle count
=====  ==============  ===========================================  ============
0      OK              job finished                                 ``3*(m1-m0+1)``
1      LIMB_RANGE      a limb is not below p                        0
2      ZERO_ELEMENT    every limb is zero                           0
3      NO_IMAGE        load mode, or no image marked valid          0
4      CYCLE_LIMIT     the cycle limit was exceeded                 ``3*(m1-m0+1)``
5      ILLEGAL_WORD    an illegal operation or control code         ``3*(m1-m0+1)``
6      STACK_FAULT     return stack overflow or underflow           ``3*(m1-m0+1)``
7      INV_ZERO        the job reached END after an INV of zero     ``3*(m1-m0+1)``
8      CORE_RESET      the core was reset before the job answered   0
9      PARITY          a parity check failed (Parity manual)        ``3*(m1-m0+1)``
=====  ==============  ===========================================  ============

Codes 1 to 3 are found at intake and the job never runs. When more than one
of them applies, LIMB_RANGE takes precedence over NO_IMAGE, and NO_IMAGE over
ZERO_ELEMENT. Code 8 is produced by
the bridge. Code 9 comes from the engine for a failing operand or microprogram
word, and from the read-out for a job that ended OK and whose result words fail
their check. Such a result keeps the cycle count of its END, has the pass flag
clear and carries zero limbs, and its trace holds a read-out error event
after the end record (section Trace storage format).

Intake and read-out
~~~~~~~~~~~~~~~~~~~

The intake accepts a job only while a context is idle and takes the lowest
numbered idle context. It writes the limbs into store words 0 to 11 while it
checks them. A job that fails a check frees its context without running and
queues an error result. A good job starts its context in the cycle after its
last beat is written.

Results leave in completion order. A context whose result is queued holds its
store until the last beat of that result has been accepted, and it is idle
from the next cycle.

Register map
------------

The subsystem decodes byte addresses 0x000 to 0x7FF. Unused addresses read as
zero and ignore writes. Writes marked "load mode" are refused with
``pslverr`` outside load mode and have no effect.

========  ==============  ======  ==============================================
Address   Name            Access  Contents
========  ==============  ======  ==============================================
0x000     ID              RO      0x4E460001
0x004     CONTROL         RW      bit 0 LOAD, bit 1 VALID (see below). A read
                                  returns load mode in bit 0 and image valid
                                  in bit 1, as they stand
0x008     STATUS          RO      bit 0 load mode, bit 1 image valid, bits 4:2
                                  context busy, bit 5 intake busy
0x00C     IMAGE_ID        RW      bits 7:0, load mode
0x010     CYCLE_LIMIT     RW      cycle limit, load mode, reset value
                                  0xFFFFFFFF
0x014     UPROG_ADDR      RW      bits 11:0, load mode, incremented after
                                  each committed word
0x018     UPROG_DATA0     WO      staged word bits 31:0, load mode
0x01C     UPROG_DATA1     WO      staged word bits 63:32, load mode
0x020     UPROG_DATA2     WO      staged word bits 71:64, load mode; the
                                  write commits the whole staged word
0x040     CTX0_STATUS     RO      bits 1:0 state (0 idle, 1 loading, 2 running,
                                  3 result queued), bits 31:16 tag
0x044     CTX1_STATUS     RO      as CTX0_STATUS
0x048     CTX2_STATUS     RO      as CTX0_STATUS
0x050     JOBS_ACCEPTED   RO      jobs taken by the intake
0x054     JOBS_PASSED     RO      jobs finished with the pass flag set
0x058     JOBS_REJECTED   RO      jobs answered with codes 1 to 3
0x05C     JOBS_ABORTED    RO      jobs answered with codes 4 to 7 and 9
0x060     PARITY_ERRORS   RO      parity events counted (Parity manual)
0x064     PARITY_STATUS   RW1C    sticky parity errors by source and context
0x068     PARITY_CAPTURE  RW1C    first parity error: source, context, address,
                                  group
0x06C     PARITY_INJECT   RW      parity injection key and armed bit
0x070     INJECT_COUNT    RW      occurrence of the parity injection key
========  ==============  ======  ==============================================

Writing CONTROL with LOAD = 1 enters load mode and clears image valid. It is
refused with ``pslverr`` unless every context is idle and the intake is idle.
Writing CONTROL with LOAD = 0 leaves load mode and sets image valid to the
written VALID bit. Writing CONTROL outside load mode with LOAD = 0 has no
effect. Every counter is 32 bits, wraps, and is cleared by the core reset only.
A write to an RO register is answered without ``pslverr`` and has no effect,
and a WO register reads as zero.

A write of UPROG_DATA2 in load mode commits the staged word only when its bits
71 and 70 hold the odd parity of bits 69:35 and 34:0. A word that fails is
refused with ``pslverr``, is not written and leaves UPROG_ADDR unchanged,
unless a kind 4 injection is armed, which lets that one commit through. The
answer to a write of UPROG_DATA2 in load mode comes one bus cycle later than
that of any other request. PARITY_ERRORS to INJECT_COUNT are laid out in the
Parity manual, section Registers. A write of PARITY_INJECT arms the injection
for kinds 1 to 4 and disarms it for kinds 0 and 5 to 7, and a write of
INJECT_COUNT leaves the armed bit as it is. A commit event has context 0 in
PARITY_CAPTURE.

A read returns the value a register holds in the core cycle in which the
register target carries it out, so a counter read in the cycle of a count
returns the value before it. JOBS_ACCEPTED counts at the intake's verdict.
JOBS_PASSED, JOBS_REJECTED and JOBS_ABORTED count when the last beat of the
result is accepted on the result port, which is also when the context
becomes idle, so a read that the host sends after a RESULT has arrived counts
that job and shows its context idle, unless a new job has taken it.

Requests that meet
~~~~~~~~~~~~~~~~~~

============================================  =====================================================
Requests                                      Outcome
============================================  =====================================================
CONTROL LOAD while a job is being received    refused with ``pslverr``, because the intake is busy
or a context is busy                          from beat 0 of a job to its verdict
A job whose beats arrive while load mode      load mode and image valid are sampled in the intake's
is entered or left                            verdict cycle, so the job runs if a valid image is in
                                              place at its last beat, else it is answered NO_IMAGE
A register write and a context allocation     independent: no register that the intake reads can
in the same cycle                             change outside load mode, and load mode cannot be
                                              entered while the intake is busy
Two contexts finishing in the same cycle      impossible, since a context finishes only in its own
                                              issue cycle
An engine completion and an intake            the engine's result is queued first
rejection in the same cycle
CONTROL LOAD sent after a JOB frame           refused with ``pslverr``. The job reaches the intake
                                              at least two core cycles before the write reaches the
                                              register target, or waits in the job buffer because
                                              every context is busy
A JOB frame sent after CONTROL LOAD           answered NO_IMAGE, because load mode is entered long
                                              before the job's last beat. Writing CONTROL with
                                              VALID = 1 and no new words makes the image in the
                                              store valid again
Two register requests to one address          carried out and answered in the order in which the
                                              bridge received them. Between a request below 0x800
                                              and one above it the order of the answers is free
A write to a register that the hardware       answered without the error bit, with the written value
updates (STATUS, the context status and       echoed, and the register keeps its value
counter registers, TRACE_STATUS and
TRACE_DROPPED)
A write of one to a LINK_STATUS bit and the   the bit stays set, so the event shows at the next read
event that sets it in the same bridge cycle
A read of LINK_STATUS and an event in the     the value read does not show the event, and the event
same bridge cycle                             shows at the next read
A read of PARITY_ERRORS, PARITY_STATUS or     the value read is that before the event, and the event
PARITY_CAPTURE and a parity event in the      shows at the next read. The event cycles are those of
execute cycle                                 the Parity manual, section Events
A write of one to a PARITY_STATUS bit and an  the bit stays set
event that sets it in the same cycle
A write of one to PARITY_CAPTURE bit 31 and   the capture takes the event of that cycle that the
a parity event in the same cycle              capture order picks, and bit 31 stays set
A PARITY_INJECT or INJECT_COUNT write and     the job is not keyed, because the armed bit is held low
the start of a job in the keyed context in    to the engine and the intake in the write's execute
the same cycle                                cycle. The start is the cycle of ``ctx_start`` for
                                              kinds 1 and 2 and that of beat 0 for kind 3. The
                                              written key waits for the next start
A PARITY_INJECT or INJECT_COUNT write while   the written key replaces the old one. A key that a job
armed                                         has already taken is dropped without a flip in the
                                              write's cycle, and the written key waits for the next
                                              start. A clear by the engine or the intake in the
                                              write's cycle is ignored, so the armed bit follows
                                              the write: a PARITY_INJECT write sets or clears it
                                              by its kind, and an INJECT_COUNT write keeps it as it
                                              was before the clear
A microprogram commit and a kind 4 arm in     impossible, since both are register writes and the
the same cycle                                target carries out one request at a time. A commit
                                              after the PARITY_INJECT write is let through, one
                                              before it is checked
CONTROL with LOAD = 1 and a microprogram      the write is refused with ``pslverr``, because the job
word event in the same cycle                  that issued the word is still running, and image
                                              valid is cleared. In load mode no job runs, so a word
                                              event cannot meet a CONTROL write that leaves load
                                              mode
A result and a register answer ready for      the frame builder starts LINK_RESTART first, then
the bridge together                           ERROR, then register answers and results in turn, and
                                              never interleaves the words of two frames
Trace data and a result queued together       the result is sent first: TRACE_DATA has the lowest
                                              priority of the frame builder, so trace data never
                                              overtakes a result already queued
A register request below 0x800 and a core     answered once: by the subsystem if the bridge started
reset                                         its REG_DATA before the reset closed the crossing
                                              buffers, otherwise by the bridge as lost
RESET_REQUEST bit 2 and a frame that the      the frame is cut 4,096 oscillator cycles after the
host does not take                            request reaches the reset sequencer, and the reset
                                              goes ahead
RESET_REQUEST bit 2 and its own answer        the REG_DATA is sent when the frame builder can start
                                              it before the bridge quiesces, which it always can
                                              when it is idle as the write is decoded. Otherwise it
                                              is lost with the link, and the LINK_RESTART with
                                              reason 3 stands for it
A RESULT being sent when the core is reset    the frame is completed and answers its job. Results
                                              not yet started are lost with the result buffer and
                                              answered CORE_RESET
A JOB frame sent right after RESET_REQUEST    cut when the core reset closes the job buffer, and
bit 0                                         answered CORE_RESET. It never reaches the intake, and
                                              the restart word counts it as committed
A RESET_REQUEST while the same domain is in   the reset goes on until 64 oscillator cycles after the
a requested reset                             later request, so the two make one reset
Core resets that begin before the bridge      merged into one event, so CORE_RESETS counts one and
has answered the jobs lost in an earlier one  LINK_STATUS bit 0 is set once
A frame behind a JOB header that finds the    waits with the header in the parser. With three jobs
job buffer full                               running and four waiting, a further job holds back
                                              every later frame, register requests and TRACE_READ
                                              included, until a context has finished. The bridge
                                              reads no word while it sends, so such a request is
                                              answered only after that context's RESULT
Register requests below 0x800 in flight at a  answers already in the answer buffer are lost.
bridge reset or clock loss                    Requests still in the request buffer are carried out
                                              after the reset, and their REG_DATA follows
                                              LINK_RESTART, usually before the host's LINK_ACK. A
                                              request that the host sends again is carried out and
                                              answered twice
An ERROR queued when the bridge is reset or   the ERROR frame is lost, but the restart number keeps
loses its clock                               its step, so the LINK_RESTART that follows carries a
                                              number two above the last one the host saw.
                                              FRAME_ERRORS still counts the framing error
A LINK_STATUS read whose REG_DATA a bridge    a read clears nothing, so the read sent again after
reset or clock loss cuts                      LINK_ACK shows every bit the lost answer held, and bit
                                              1 as well when a clock loss cut the answer
A TRACE_READ while an earlier one still has   answered ERROR reason 2 with its own tag, and the
chunks to send                                earlier read goes on
An ERROR reason 4 while the parser waits for  the parser starts its count of idle words again and
LINK_ACK                                      takes only a LINK_ACK with the new restart number
STOP or SIZE written during a capture,        the capture keeps the STOP and SIZE of the write that
before its first frame reaches the ring       started it. The new values take effect at the next
writer                                        capture start if the starting write carries them
A capture start while frames of an earlier    those frames are written with the earlier or the new
capture are still in the trace buffer         STOP and SIZE, never a mixture, until the new
                                              capture's first frame restarts the ring at word 0
A capture start while a TRACE_READ runs       each chunk holds the words that stand in the SDRAM
                                              when it is read, old and new ones mixed
============================================  =====================================================

Prototype registers
~~~~~~~~~~~~~~~~~~~

Byte addresses 0x800 to 0xFFF belong to the prototype image and are answered
by the bridge without crossing to the core.

========  ===============  ======  ===========================================
Address   Name             Access  Contents
========  ===============  ======  ===========================================
0x800     LINK_STATUS      W1C     bit 0 core reset seen, bit 1 bridge clock
                                   lost. Each bit is set by its event and
                                   cleared by a write of one to it. Power-on
                                   sets neither bit and counts no loss in
                                   CLOCK_LOSSES, also when the bridge clock
                                   starts late
0x804     CLOCK_LOSSES     RO      count of declared bridge clock losses
0x808     CORE_RESETS      RO      count of core resets seen by the bridge
0x80C     FRAME_ERRORS     RO      count of dropped frames
0x810     TRACE_CONTROL    RW      bit 0 capture enable, bit 1 stop when full
                                   (0 wrap), bit 2 hold, bits 12:8 ring size
                                   as log2 of words (see Trace capture)
0x814     TRACE_DROPPED    RO      trace records dropped since the last
                                   capture start
0x818     RESET_REQUEST    WO      bit 0 core, bit 1 SDRAM, bit 2 bridge: the
                                   reset sequencer resets the selected
                                   domains alone for 64 oscillator cycles
                                   (a bridge reset first waits for the frame
                                   being sent, see Host protocol)
0x81C     TRACE_STATUS     RO      bits 23:0 write pointer in words, bit 24
                                   wrapped, bit 25 full, bit 26 cut, bit 27
                                   SDRAM ready
0x820     MEMORY_CONTROL   RW      start of a calibration, memory test or tap
                                   setting, and the memory test's mode (see
                                   SDRAM calibration and memory test)
0x824     MEMORY_STATUS    RO      busy, done, refused, aborted, calibration
                                   failed, test errors, last operation
0x828     TAP_SET          RW      the four lanes' taps for a tap setting
0x82C     TRACE_MODE       RO      STOP and SIZE in effect (see Trace capture)
0x830     LANE_CAL0        RO      lane 0's tap in use, window edges and
                                   calibration result; LANE_CAL1 to LANE_CAL3
                                   follow at 0x834, 0x838 and 0x83C
0x840     TEST_FIRST       RW      first burst of the memory test's range
0x844     TEST_LAST        RW      last burst of the memory test's range
0x848     TEST_ERRORS      RO      failing words of the last memory test
0x84C     TEST_ADDRESS     RO      first failing word's address and phase
0x850     TEST_EXPECTED    RO      first failing word, value written
0x854     TEST_READ        RO      first failing word, value read
========  ===============  ======  ===========================================

Register reads have no side effects, so a read whose answer is lost with the
link can be sent again. The counters are cleared only by the
oscillator-domain reset. A write to an RO register is answered without the
error bit and changes nothing. RESET_REQUEST reads as zero.

Prototype pins
--------------

==================  =====  =====  ===============================================
Pin                 Dir    Width  Description
==================  =====  =====  ===============================================
``clk_osc``         in     1      25 MHz oscillator
``usb_clk``         in     1      bridge clock, 100 MHz, from the bridge chip
``usb_data``        inout  32     bridge data
``usb_be``          inout  4      bridge byte enables (always 0xF here)
``usb_rxf_n``       in     1      bridge has a word for the FPGA
``usb_txe_n``       in     1      bridge can take a word from the FPGA
``usb_rd_n``        out    1      read strobe
``usb_wr_n``        out    1      write strobe
``usb_oe_n``        out    1      bridge drives the data bus
``usb_siwu_n``      out    1      send immediate, held high
``usb_reset_n``     out    1      bridge chip reset, held high after power-on
``usb_wakeup_n``    in     1      bridge wake-up, unused
``sdram_clk``       out    1      SDRAM clock (forwarded through an ODDRX1F)
``sdram_cke``       out    1      clock enable
``sdram_cs_n``      out    1      chip select
``sdram_ras_n``     out    1      row address strobe
``sdram_cas_n``     out    1      column address strobe
``sdram_we_n``      out    1      write enable
``sdram_a``         out    13     address
``sdram_ba``        out    2      bank address
``sdram_dqm``       out    4      data masks
``sdram_dq``        inout  32     data
==================  =====  =====  ===============================================

Every pin is LVCMOS33. The SDRAM is a 512 Mbit part organized as 16M x 32
(4 banks, 8,192 rows, 512 columns). From the first SDRAM clock edge of a reset
of the SDRAM domain its pins are held inactive (CKE low, CS_N high, the other
commands and DQM high, DQ not driven), and ``sdram_clk`` keeps running. After
the reset the SDRAM is initialized again.

Bridge pin protocol
~~~~~~~~~~~~~~~~~~~

Every bridge signal is sampled and driven on the rising edge of ``usb_clk``.
A word moves from the bridge chip to the FPGA at a rising edge where
``usb_oe_n``, ``usb_rd_n`` and ``usb_rxf_n`` are all low. The chip presents its
next word on ``usb_data`` while ``usb_rxf_n`` is low and ``usb_oe_n`` has been
low since the previous edge, and it advances after each transfer. A word moves
from the FPGA to the chip at a rising edge where ``usb_wr_n`` and ``usb_txe_n``
are both low. A word presented with ``usb_wr_n`` low at an edge where
``usb_txe_n`` is high is not taken and must be presented again. The FPGA drives
``usb_data`` only while ``usb_oe_n`` is high, and one edge passes with
neither side driving between the two directions.

Host protocol
-------------

The bridge carries 32-bit words. A frame starts with a header word followed by
a fixed number of payload words set by its type.

=========  ========  ======================================================
Bits       Field     Meaning
=========  ========  ======================================================
31:28      sync      0xA
27:24      type      frame type
23:8       tag       16-bit tag
7:0        crc       CRC-8 (polynomial 0x07, initial value 0, no
                     reflection) over bits 31:8, most significant byte
                     first
=========  ========  ======================================================

Host to device:

=====  ===========  ========  ===============================================
Type   Name         Payload   Contents
=====  ===========  ========  ===============================================
0x1    JOB          144       12 limbs, 12 words each, least significant
                              word first
0x2    REG_WRITE    2         address, data
0x3    REG_READ     1         address
0x4    TRACE_READ   2         start word address, chunk count
0x5    LINK_ACK     0         acknowledges ERROR or LINK_RESTART; the tag
                              field carries its restart number
=====  ===========  ========  ===============================================

Device to host:

=====  =============  ========  ==============================================
Type   Name           Payload   Contents
=====  =============  ========  ==============================================
0x8    RESULT         146       status (bits 15:0), cycle count, 144 limb words
0x9    REG_DATA       2         bit 31 error, bit 30 lost, bits 11:0
                                address; data
0xA    TRACE_DATA     257       chunk word address, 256 trace words
0xB    ERROR          1         restart word
0xC    LINK_RESTART   1         restart word
=====  =============  ========  ==============================================

The restart word of ERROR and LINK_RESTART holds the reason in bits 7:0, the
restart number in bits 14:8, a flag in bit 15 that is set when a job frame has
been committed since power-on, and the tag of the last committed job frame in
bits 31:16. ERROR reasons are 1 (bad header), 2 (trace unavailable), 3
(unexpected LINK_ACK) and 4 (trace read cut by an SDRAM reset). LINK_RESTART reasons are 1 (power-on), 2 (clock loss)
and 3 (bridge reset). The restart number steps, modulo 128, once for every
ERROR that the parser queues and once for every bridge reset or clock loss.
It steps by one from frame to frame, except that an ERROR lost with the link,
or a second bridge reset before LINK_RESTART is sent, makes it step by two, so
the host acknowledges the number that the frame carries.

Every REG_WRITE and REG_READ is answered by one REG_DATA frame with the same
tag. For a write the data word echoes the written value. The error bit is set
when the subsystem refused the access with ``pslverr``, and together with the
lost bit when a core reset lost the request (see below). The RESULT tag is the
job's tag.

The host sends the idle word 0x00000000 when it has nothing to send. The
parser has two states. In the *synchronized* state it skips idle words between
frames, and any other word that is not a valid header (wrong sync, wrong CRC
or an unknown type) is a framing error. In the *resynchronizing* state it
discards every word until it has seen 160 consecutive idle words, which is
longer than any payload, followed by a LINK_ACK header that carries the
current restart number. Any other word after the idle run starts the count
again. After a framing error the parser sends ERROR and resynchronizes. After
the bridge reset or a clock loss it sends LINK_RESTART and resynchronizes.

On ERROR or LINK_RESTART the host sends at least 160 idle words and then
LINK_ACK with the restart number. It then sends again, in their first order
and with their own tags, every job it had sent after the last committed job
that the restart word names, and every register request not yet answered.
Frames that the host sent before its LINK_ACK and that were not committed
are discarded. The acknowledgement is needed because a job sent after the
link restarted but before the host saw LINK_RESTART would otherwise be
committed and then sent again (the host link model in Murphi finds this case).
A REG_WRITE to UPROG_DATA2 is not idempotent, so a host that loses the answer
to one restarts the image load from CONTROL. A REG_WRITE to RESET_REQUEST is
never sent again, because a second one would reset the domains once more. The
LINK_RESTART with reason 3 shows that a bridge reset took place, and
CORE_RESETS that a core reset did.

Results are sent in completion order. Tags must not repeat within 32,768
jobs. After LINK_RESTART the bridge first sends, whole and in completion order,
every result that had not been released, then resumes normal order. The replay
flag is set on each of these results whose sending had started before the
restart, whether or not its last word reached the pins. A result that had not
started is sent without the flag, because no part of it can have reached the
host. A result is released when its last word has been written to the bridge
pins and that acknowledgement has reached the core.

When the core is reset alone, the bridge answers every job it had passed to
the core and not yet seen answered with a RESULT of code CORE_RESET, and sets
LINK_STATUS bit 0. The bridge takes this list before the job FIFO, which is
reset as a unit with the core, accepts the next frame, so a job committed after
the reset is never answered with CORE_RESET. The list is cleared only by the
oscillator-domain reset, and a core reset that happens while the bridge clock
is stopped is held until the bridge has sent these answers.

The chip can take the last word of a frame at the last edge before the bridge
clock stops, or at an edge after the bridge reset's time-out has frozen the
bridge, and the bridge then never learns that the frame was sent. Such a RESULT is not released and
is sent again with the replay flag. If a core reset clears it from the result
buffer first, the job is answered again with CORE_RESET after the restart, and
a CORE_RESET frame that ends this way is sent again unchanged. A host ignores
a CORE_RESET for a tag whose answer it already holds.

Register requests below 0x800 are treated in the same spirit. The bridge
keeps each one from the moment it passes the request to the core until it
starts the REG_DATA that answers it. When the core is reset alone, every
request still kept is answered by the bridge with REG_DATA that has the error
and lost bits set, the request's address and a zero data word. These answers
follow the order of the requests and go out ahead of any answer from the core.
Such a request may or may not have been carried out before the reset, but the
reset returns every register below 0x800 to its reset value and clears image
valid, so the host treats it as not carried out. A request that reaches the
bridge after the reset has closed the crossing buffers waits there and is
carried out after the reset, and is never answered as lost. A bridge reset or
clock loss drops what the bridge keeps, because the host then sends again
every register request that is not answered.

A bridge reset requested through RESET_REQUEST waits until the frame builder
has finished the frame it is sending, so that a host that reads sees no frame
cut. If that frame is not finished 4,096 oscillator cycles (164 us) after the
request reaches the reset sequencer, because the host does not take it, the
frame is cut as a clock loss would cut it and the reset goes ahead. The
LINK_RESTART that follows carries reason 3. A result cut this way is sent
again with the replay flag, and a cut REG_DATA is lost with the link. Note
that the bridge reads no word from the host while it is sending a frame, so a
RESET_REQUEST that the host sends after it has stopped reading in the middle
of a frame is read only once the host reads again.

Frames from the device carry no end marker. A host that has seen the bridge
clock stop, or that has asked for a bridge reset and stopped reading, drops
the frame it was receiving and discards every word up to the next LINK_RESTART
header with a good CRC, which starts the next frame, since the bridge sends
LINK_RESTART first after the restart. A payload word of the cut frame can look
like that header (one random word in 65,536). A cut RESULT or CORE_RESET
result is sent again as described above, and a cut REG_DATA or TRACE_DATA is
recovered by sending its request again after LINK_ACK.

First transfer after a reset
----------------------------

While the logic behind a port is in reset, the port accepts no transfer. The
table gives, for each port and each reset of one domain, the first cycle in
which the port takes a transfer once the reset has ended. Cycles are counted
in the port's clock. Cycle 1 ends at the first edge of that clock that samples
the synchronized reset high, and a transfer in cycle n is taken at the edge
that ends cycle n. The figures include the unit reset handshake of the
crossing buffers and hold for a bridge clock at twice the core clock (100 and
50 MHz). After a core reset ``reg_ce`` is high in the odd cycles.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Reset
     - Port
     - First transfer
   * - core
     - subsystem job port
     - ``job_ready`` is high from cycle 2, and the core side of the job buffer
       opens in cycle 7. No job can wait in the buffer through the reset,
       because the buffer is reset as a unit and its jobs are answered with
       CORE_RESET. A job whose words wait in the bridge chip, and then
       arrive without a stall, is written from cycle 5, and its beat 0 is
       presented and taken in cycle 81.
   * - core
     - subsystem register port
     - The core sides of the request and answer buffers open in cycle 7. A
       request that waits at the bridge is presented to the master in cycle 9,
       two cycles later, because the buffer's decoded count of written frames
       is registered, the master starts the transfer at the bus edge that ends
       cycle 9, and the subsystem sees the setup phase at the bus edge that
       ends cycle 11.
   * - core
     - subsystem result port
     - ``res_ready`` is high from cycle 7. No result can be offered so early.
   * - core
     - bridge pins
     - Not reset. Words are still read, and a job header or a register
       request below 0x800 waits in the parser until the crossing buffers
       open. A job header also waits until the bridge has answered the jobs
       that the reset lost.
   * - bridge
     - bridge pins, read
     - A word waiting in the chip is read in cycle 3 (``usb_oe_n`` low from
       cycle 2, ``usb_rd_n`` low from cycle 3).
   * - bridge
     - bridge pins, write
     - The header of LINK_RESTART is presented in cycle 8 and taken in that
       cycle when ``usb_txe_n`` is low.
   * - bridge
     - subsystem register port
     - The answer buffer is reset as a unit with the bridge, and the master
       starts no transfer until its core side opens, in core cycle 5 or 6
       counted from the first core edge that samples the bridge reset
       released (the phase of the two clocks decides). A request waiting in the
       request buffer is started at the first bus edge from then on, and its
       setup phase is seen at the next bus edge, in core cycle 7, 8 or 9.
   * - bridge
     - subsystem job and result ports
     - Not affected. The bridge sides of the job and result buffers are kept
       through a bridge reset.
   * - oscillator
     - bridge pins
     - As for the bridge reset, counted from the release of the bridge reset,
       which comes 100 us after the bridge clock starts.
   * - oscillator
     - subsystem ports
     - As for the core reset, counted from the release of the core reset
       once the PLL has locked. The answer buffer, both of whose sides were
       reset, opens only after the bridge reset, in core cycle 7 or 8 counted
       as for the bridge reset. No job or request can reach these ports before
       the link has restarted, about 100 us later.
   * - SDRAM
     - SDRAM pins
     - CKE rises with a NOP at the edge that ends cycle 2, and PRECHARGE ALL
       follows 20,100 cycles later. The initialization and the calibration
       after it own the SDRAM until READY is set, 265.5 us after the release
       on a board where every lane ends at tap 75 (FPGA manual,
       Initialization and refresh). No trace frame is written and no chunk
       is read before READY.
   * - SDRAM
     - bridge pins, trace and memory requests
     - READY reaches the bridge through a two-flop synchronizer. A TRACE_READ
       whose last word is taken before the first bridge cycle in which
       TRACE_STATUS shows READY is answered with ERROR reason 2, and one
       taken in that cycle or later is answered as in Reading the ring. A
       start written to MEMORY_CONTROL before that cycle is refused.
   * - SDRAM
     - subsystem trace port
     - Never waits. Records offered while the trace buffer is closed by the
       reset are dropped and counted. The buffer opens when its unit reset
       handshake has ended, a few cycles of each clock after the release,
       and the new stream then waits in it until READY. Records are dropped
       after that only if the buffer fills.

A figure that depends on a crossing assumes that the synchronizer samples its
input at the first receiving edge after the input changed. In hardware an
edge of the sending clock that falls within the synchronizer's window can
delay a figure by one cycle of the receiving clock, so the first register
access after a core reset may come in cycle 13 and the first job beat in
cycle 82.

Trace capture
-------------

The subsystem offers at most one trace record per core cycle
(Microarchitecture manual, section Trace records) and never waits for the
capture. While capture is enabled, the trace encoder in the core domain turns
every record into 16-bit halfwords, packs them into frames of 8 words and
passes the frames through the trace buffer (1,024 frames, 8,192 words) to the
SDRAM domain, where the ring writer stores them in a ring at word address 0 of
the SDRAM. A record that finds no room is dropped whole and counted, and the
schedule is never touched. The host reads the ring back over the bridge with
TRACE_READ in chunks of 256 words.

TRACE_CONTROL
~~~~~~~~~~~~~

=====  ==========  ==========================================================
Bits   Field       Meaning
=====  ==========  ==========================================================
0      ENABLE      capture enable. A change from 0 to 1 starts a capture
1      STOP        1: stop when the ring is full. 0: wrap and overwrite the
                   oldest chunk
2      HOLD        the ring writer takes no frames from the trace buffer while
                   set, so the buffer fills and records are dropped (the way
                   an overflow is forced for test)
12:8   SIZE        ring size is 2^SIZE words. Values below 8 act as 8 and
                   values above 24 as 24
=====  ==========  ==========================================================

TRACE_CONTROL is reset by the oscillator-domain reset only. Its four fields
read back as written and the other bits read as zero. HOLD acts as soon as it
reaches the SDRAM domain. A capture uses the STOP and SIZE of the write that
starts it, the one that changes ENABLE from 0 to 1, and keeps them until the
next start, through an SDRAM reset as well. A write that starts no capture
leaves them as they are, even while the capture's first frame has not yet
reached the ring writer, and changes only ENABLE, HOLD and the value read back.
STOP and SIZE written during a capture therefore apply from the next capture
start, provided the write that starts it carries them again. While a capture
runs, TRACE_CONTROL can read back values other than those in effect, which are
the ones of the write that started it. TRACE_MODE shows the values in effect.

TRACE_MODE
~~~~~~~~~~

=====  ==========  ==========================================================
Bits   Field       Meaning
=====  ==========  ==========================================================
0      CAPTURING   the ring writer is storing a capture: set at its start
                   mark, cleared when FULL or CUT is set, by a calibration,
                   memory test or tap setting, and by an SDRAM-domain reset
1      STOP        STOP in effect
12:8   SIZE        ring size in effect as log2 of words, 8 to 24
=====  ==========  ==========================================================

The ring writer takes STOP and SIZE when the first frame of a capture reaches
it, and TRACE_MODE shows them from then until the next capture's first frame.
After an SDRAM-domain reset it reads STOP = 0 and SIZE = 24 until the first
frame of a capture arrives. The fields cross from the SDRAM domain like
TRACE_STATUS and may be a few cycles old.

A capture start clears TRACE_DROPPED, the write pointer and the wrapped,
full and cut flags. The encoder then clears its record of each context's
address and writes a timestamp of the start cycle as the first record of the
new stream. The stream holds every record offered from the start cycle on,
the record of the start cycle itself included. The first frame of a stream carries a start mark through the
trace buffer, so frames of an earlier capture still in the buffer land before
the ring writer moves its pointer back to 0. Writing ENABLE = 0 ends the
capture: the encoder takes no further records and pads its last frame, which
is written to the ring like any other. A capture start that comes before that
frame has been passed to the trace buffer discards it, with any records still
waiting in the encoder, because the new stream restarts the ring at word 0.
The clear of TRACE_DROPPED changes several bits of its Gray code at once, so a
read within a few core cycles of a capture start can return a value that the
counter never held.

TRACE_STATUS
~~~~~~~~~~~~

=====  ==========  ==========================================================
Bits   Field       Meaning
=====  ==========  ==========================================================
23:0   POINTER     words written to the ring since the capture start, modulo
                   the ring size (a multiple of 8)
24     WRAPPED     the pointer has wrapped at least once (wrap mode)
25     FULL        the ring is full and capture has stopped (stop mode)
26     CUT         the capture was ended by a core reset
27     READY       the SDRAM is initialized and its domain out of reset
=====  ==========  ==========================================================

POINTER moves when a frame's last word has been written to the SDRAM, so
every word below it can be read back. When FULL is set the whole ring holds the
capture and POINTER reads 0. READY is set about 266 us after the SDRAM domain
leaves its reset, when the SDRAM has been initialized and calibrated (see SDRAM
calibration and memory test). The status crosses from
the SDRAM domain and may be a few cycles old. POINTER changes one bit at a time
while a capture runs, but it falls to 0 from any value at a capture start, so a
read within a few cycles of a start can show a value that was never written.

Trace storage format
~~~~~~~~~~~~~~~~~~~~

Trace in SDRAM is a stream of 16-bit halfwords, the lower halfword of each
32-bit SDRAM word first. Cycle deltas count core cycles from the previous
record of any kind. The core cycle count is 0 in the first cycle after the
core reset is released, which is also cycle 0 of the issue log below.

==============  ===========  ===================================================
First halfword  Halfwords    Meaning
==============  ===========  ===================================================
``0 cc d13``    1            issue of context ``cc`` at the next address, delta
                             ``d`` (13 bits)
``10 cc a12``   2            issue of context ``cc`` at address ``a``; second
                             halfword is the delta (16 bits)
``1100 x12``    4            timestamp: the next three halfwords are core cycle
                             bits 15:0, 31:16 and 47:32
``1101 cc k2``  2            job event of context ``cc``: ``k`` 0 start, 1 end,
  ``x8``                     2 read-out error; second halfword is the tag; the
                             event's time is the last timestamp plus the
                             deltas since, and its own delta is 0 (a timestamp
                             precedes it)
``1110 x12``    3            gap: the next two halfwords are the count of
                             dropped records, low half first
``1111 x12``    1            pad
==============  ===========  ===================================================

The stream obeys these rules, so that a decoder can start at any chunk:

- A timestamp follows every gap, and one is written directly before every job
  event. A timestamp is also written before an issue whose delta does not fit
  16 bits.
- No record is split across a chunk boundary (every 256 words, counted from
  the capture start). A record that does not fit the rest of a chunk is
  preceded by pads up to the boundary. The first record of every chunk is a
  timestamp, or a gap followed by a timestamp.
- The first issue record of each context after a capture start, after a gap
  and in every chunk is in the long form.
- When a frame is partly filled and no record has been offered for 64 core
  cycles, or capture ends, the frame is filled with pads and passed on, so
  trace reaches the SDRAM within about 100 core cycles of the last record.

The end event carries no error code, and the engine's end record has OK for a
job that reached END even when its result then fails the read-out. Such a job
therefore gets a read-out error event of its own, in the first core cycle of
its context after the read-out event of its first failing beat (Parity
manual, section Events). The status cannot ride on the end event, because the
read-out checks the result words only after the end record, and later still
when a result of another context is being sent before it. Holding the end
record back would tie its cycle to the result port instead of the END slot.
A job without a read-out error is traced as before.

Records are dropped while the trace buffer and the encoder's queue are full.
After such a drop the encoder takes no record until half of its queue is free
again, so that a long overflow gives one gap record and not a gap record for
each record kept between drops. Every dropped record is counted, and the next
record kept is preceded by a gap record with the count and a timestamp.
Records dropped after the last one kept before the capture ends are not
written as a gap. In stop mode the ring writer goes on taking frames from the
trace buffer after the ring fills and discards them until the next start
mark, so that a stopped capture never holds up the next one. The records of
those frames are not dropped for lack of room, and no gap is written for
them. Such drops and losses show only in TRACE_DROPPED, or not at all.

Reading the ring
~~~~~~~~~~~~~~~~

TRACE_READ carries a start word address (bits 7:0 ignored, so a read starts at
a chunk boundary) and a chunk count, which is the whole 32-bit word. The
bridge answers with one TRACE_DATA frame per chunk, in address order, each
carrying the tag of the TRACE_READ, the chunk's word address and its 256 words
as they stand in the SDRAM at the time of the read. Addresses are taken modulo
2^24, so a count above 65,536 reads chunks again. A TRACE_DATA frame is started
only when the whole chunk is in the readback buffer, so a reset on the SDRAM
side never leaves a frame half sent. TRACE_DATA has the lowest priority of the
frame builder. The bridge takes words from the host only between the frames it
sends, so it waits 32 bridge cycles after every TRACE_DATA frame before it
starts the next one, and the host's frames get in during a long read.

While a capture runs and a frame waits to be written, reads and writes take
turns in accesses of up to four 8-word bursts, so readback gets at most half
of the SDRAM and capture at least half. Frames held back by HOLD do not wait in
this sense. The host reads only chunks that lie wholly below POINTER (and, once
WRAPPED is set, the chunks from the first chunk boundary above POINTER to the
end of the ring, which are the oldest). The chunk that holds POINTER is left
out even when POINTER lies on its boundary, because capture may be writing
it. Reading a chunk that capture is
writing gives a mixture of old and new words.

A TRACE_READ is answered with ERROR reason 2 when READY is clear, when the
chunk count is zero or when an earlier TRACE_READ still has chunks to send.
A chunk remains until its TRACE_DATA frame has started, because a started
frame is always completed. If the SDRAM domain is reset while chunks remain,
the frame being sent is completed, the rest of the read is dropped and ERROR
reason 4 is sent. When the reset reaches the bridge in the cycle in which the
last chunk's frame starts, that frame is sent and ERROR reason 4 still
follows, although no chunk is missing. Both ERROR frames carry the tag of the
TRACE_READ. Like
every ERROR, they put the parser in the resynchronizing state, so frames that
the host sent after the TRACE_READ and that were not committed are discarded
and sent again after LINK_ACK. A TRACE_READ cut by a bridge reset or a clock
loss is not resumed. After LINK_ACK the host sends it again for the chunks it
did not receive. An ERROR with reason 2 or 4 ends the read instead, and the
host sends no new TRACE_READ for it before TRACE_STATUS shows READY again.

Resets and trace
~~~~~~~~~~~~~~~~

=====================  ============================================================
Reset                  Effect on trace
=====================  ============================================================
oscillator domain      everything, TRACE_CONTROL cleared, capture off
core alone             the encoder and the core side of the trace buffer are reset,
                       and the frames in the buffer are lost. The ring writer ends
                       the capture and sets CUT, and POINTER and WRAPPED keep their
                       values, so the trace written before the reset can be read.
                       Its last record may be incomplete. A new capture needs
                       ENABLE written to 0 and then 1
SDRAM alone            the ring contents, POINTER and the flags are lost, READY
                       is clear until the SDRAM is initialized again, and records
                       offered while the trace buffer is closed by the reset are
                       dropped and counted. Records that were waiting in the
                       encoder or in the trace buffer are lost with the ring and
                       are not counted. If capture is still enabled, the encoder
                       then starts a new stream at word 0 as for a capture
                       start, except that TRACE_DROPPED keeps counting. When any
                       were dropped, the stream begins with a gap record of the
                       records dropped during the reset together with any
                       earlier drops not yet reported. Otherwise it begins with
                       a timestamp, as at a capture start. A read in progress is
                       answered as above
bridge alone           TRACE_CONTROL and the capture are unaffected. The readback
                       buffer is reset as a unit with the bridge and the read in
                       progress is dropped
=====================  ============================================================

Issue log
~~~~~~~~~

Simulation writes the engine's records, and the trace decoder of the model
writes what it decodes, in one text format, one record per line:

=============================  ==============================================
Line                           Record
=============================  ==============================================
``<cycle> issue <c> <pc>``     a word issues in context ``c`` at address
                               ``pc`` (three hexadecimal digits)
``<cycle> start <c> <tag>``    job start record (tag in four hexadecimal
                               digits)
``<cycle> end <c> <tag>``      job end record
``<cycle> readout <c> <tag>``  read-out error record of a result that failed
                               its parity check
``gap <count>``                ``count`` records were dropped here (decoder
                               only)
=============================  ==============================================

``<cycle>`` is the decimal core cycle count defined above. Lines that begin
with ``#`` are comments. The decoder writes ``# from <cycle>`` with its first
timestamp, and ``# incomplete <where>`` when the stream ends inside a record
(a capture cut by a core reset). The decoded log of a capture equals the issue
log of the same span record for record, except that each ``gap`` line stands
for exactly ``count`` records of the issue log. The span begins with the
first record at or after the first timestamp (less the records of a gap that
comes before it) and ends with the last decoded record.

SDRAM calibration and memory test
---------------------------------

Each DQ input of the SDRAM passes through a delay cell in front of its input
register. The delay is set in taps, one setting per byte lane (lane 0 is DQ
7:0), from 0 to 127. The default tap is 75, the setting whose capture point
matches that of the fixed capture of the earlier image (FPGA manual, SDRAM
read calibration). An SDRAM-domain reset returns every lane to the default.

After every initialization of the SDRAM, the SDRAM domain calibrates the taps
before it sets READY. The host can also ask for a calibration, set the taps by
hand and run a memory test. Each of these three operations is started by a
write to MEMORY_CONTROL and runs in the SDRAM domain while READY is clear. The
results stay readable until the next operation of the same kind.

Calibration
~~~~~~~~~~~

The calibration writes one burst of eight words at word address 0:

====  ============
Beat  Word
====  ============
0     0x00000000
1     0xFFFFFFFF
2     0x55555555
3     0xAAAAAAAA
4     0x33333333
5     0xCCCCCCCC
6     0x0F0F0F0F
7     0xF0F0F0F0
====  ============

It then sets every lane to tap 0 and reads the burst back four times at each
tap from 0 to 127, the four lanes stepping together, one step after each
fourth read and only when no read is in flight. A lane passes at a tap when
all 64 bits of its byte lane equal the pattern in all four reads. Each lane
then takes its longest run of passing taps from LOW to HIGH (the lowest such
run if there are several of one length), of width W = HIGH - LOW + 1, and
the rule below:

=======================================  ==========  ===========================
Run                                      RESULT      Tap
=======================================  ==========  ===========================
W = 128                                  ALL_PASS    75
W = 0                                    NO_PASS     failed
0 < W < 20                               NARROW      failed
LOW > 0 and HIGH < 127                   MIDDLE      (LOW + HIGH) / 2, rounded
                                                     down
LOW = 0, HIGH < 127 (only the upper      FROM_HIGH   HIGH - 102, or 0 if lower
edge seen)
HIGH = 127, LOW > 0 (only the lower      FROM_LOW    LOW + 102, or 127 if higher
edge seen)
=======================================  ==========  ===========================

The rows are tried in order. 102 taps is half of one board's read window
(2.55 ns) at 25 ps a tap, and 20 taps is the minimum width (FPGA manual, SDRAM
read calibration). When every lane has a tap, the lanes take their taps and
CAL_FAILED is cleared. When any lane fails, every lane returns to the default
tap and CAL_FAILED is set. In both cases READY is then set, so a failed
calibration leaves the image reading as the earlier image did. A calibration
takes about 6,100 SDRAM cycles with the refreshes that fall in it when every
lane ends at tap 0 or 127. A lane that ends at a tap between them adds four
cycles a tap, so the calibration takes about 6,400 cycles when the lanes end
at the default tap and about 6,600 when a lane ends at tap 126.

Memory test
~~~~~~~~~~~

The memory test runs four phases in order. Every word that it writes is
given below by its word address ``a`` (24 bits, burst ``a >> 3``).

=====  ===============  ====================================================
Phase  Name             Writes and reads
=====  ===============  ====================================================
1      data bus         burst TEST_FIRST eight times, each pass written and
                        read back before the next: word ``i`` of the 64
                        (beat ``i mod 8`` of pass ``i / 8``) is ``1 << i``
                        for ``i`` below 32 and ``~(1 << (i - 32))`` above
2      address lines    burst 0, then each burst with one address bit set,
                        bits 0 to 20 in order (column A3 to A8, bank BA0 and
                        BA1, row A0 to A12), every word holding ``a``. All 22
                        bursts are written, then read back in the same order
3      fill             every burst from TEST_FIRST to TEST_LAST in order,
                        each word holding ``a``, then read back in order
4      complement fill  as phase 3 with ``~a``
=====  ===============  ====================================================

A word read back that differs from the word written is a failing word. The
first failing word's address, phase, written and read values are kept, and
TEST_ERRORS counts failing words, saturating at 0xFFFFFFFF. With STOP_ON_ERROR
set the test ends at the first failing word and TEST_ERRORS reads 1. Otherwise
it runs to the end of phase 4. The whole part (bursts 0 to 0x1FFFFF) takes
about 0.7 s. Phase 2 ignores the range, so it overwrites bursts outside it.

Registers
~~~~~~~~~

MEMORY_CONTROL (0x820):

=====  ==============  ===========================================================
Bits   Field           Meaning
=====  ==============  ===========================================================
1:0    OPERATION       written 1: calibrate, 2: memory test, 3: set the taps from
                       TAP_SET, 0: no start. Reads as 0
4      STOP_ON_ERROR   the memory test ends at the first failing word
=====  ==============  ===========================================================

A write with OPERATION not 0 is a start, and it is accepted or refused (see
below). An accepted start stores STOP_ON_ERROR and the operation. A write with
OPERATION = 0 stores STOP_ON_ERROR unless an operation is busy.

MEMORY_STATUS (0x824):

=====  ============  ============================================================
Bits   Field         Meaning
=====  ============  ============================================================
0      BUSY          a start was accepted and the operation has neither ended
                     nor been aborted
1      DONE          the last accepted operation ended
2      REFUSED       the last start was refused
3      ABORTED       the last accepted operation was stopped by an SDRAM-domain
                     reset
4      CAL_FAILED    the last calibration to end, at initialization or asked
                     for, failed and the taps are the default
5      TEST_FAILED   the last memory test to end found a failing word
9:8    LAST          OPERATION of the last accepted start, 0 before the first
=====  ============  ============================================================

An accepted start sets BUSY and LAST and clears DONE, REFUSED, ABORTED and,
for a memory test, TEST_FAILED. A refused start sets REFUSED and changes
nothing else. CAL_FAILED follows every calibration that ends, whether the
host asked for it or not.

TAP_SET (0x828): bits 6:0, 14:8, 22:16 and 30:24 hold the taps of lanes 0 to
3 for OPERATION 3. Each reads back as written and resets to 75.

LANE_CAL0 to LANE_CAL3 (0x830 to 0x83C), one per lane:

=====  ========  ==============================================================
Bits   Field     Meaning
=====  ========  ==============================================================
6:0    TAP       tap in use
14:8   LOW       first tap of the longest passing run of the last calibration
22:16  HIGH      last tap of that run (LOW and HIGH read 0 after NO_PASS)
26:24  RESULT    0 MIDDLE, 1 FROM_LOW, 2 FROM_HIGH, 3 ALL_PASS, 4 NARROW,
                 5 NO_PASS, 6 MANUAL (set from TAP_SET), 7 NONE (no calibration
                 has ended since the oscillator-domain reset)
=====  ========  ==============================================================

A tap setting changes TAP and sets RESULT to MANUAL, and leaves LOW and HIGH
as the last calibration left them.

TEST_FIRST (0x840) and TEST_LAST (0x844): bits 20:0 are the first and last
burst of the memory test's range, inclusive, reset to 0 and 0x1FFFFF. The
other bits read as zero.

TEST_ERRORS (0x848): the count of failing words. TEST_ADDRESS (0x84C): bits
23:0 the first failing word's address and bits 30:28 its phase, 0 when no word
failed. TEST_EXPECTED (0x850) and TEST_READ (0x854): the first failing word
as written and as read. The four read as zero until a memory test has ended,
and keep the values of the last test to end until the next one ends.

Every register of this section is kept through bridge resets and clock losses
and cleared only by the oscillator-domain reset. The results are copied into
the bridge domain when an operation ends, and the LANE_CAL registers and
CAL_FAILED also whenever READY is set, so they show a calibration that ran at
initialization. A write to TAP_SET, TEST_FIRST or TEST_LAST while BUSY is set
is answered without the error bit and changes nothing, because the SDRAM
domain reads them during the operation.

Starts, refusals and aborts
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A start is refused when, in the cycle in which the bridge carries out the
write:

- BUSY is set, so another operation is busy;
- READY is clear, because the SDRAM domain is initializing, in reset or
  calibrating after a reset;
- capture is enabled (TRACE_CONTROL ENABLE = 1);
- a TRACE_READ has chunks left to send, or was cut and its ERROR not yet
  queued;
- or the operation is a memory test and TEST_LAST is below TEST_FIRST.

From the cycle in which it accepts a start until the operation ends or is
aborted, the bridge answers every TRACE_READ with ERROR reason 2, as while
READY is clear. READY itself is clear in the SDRAM domain from the cycle in
which the operation begins there until it ends.

The bridge holds the request through its own resets and clock losses. The
SDRAM domain begins an operation only after its initialization and the
calibration that follows it, and only while no frame is being written and no
readback chunk is being read; from the cycle after it sees the request it
starts no new frame and no new chunk, so that both end. It then clears READY,
holds the ring writer,
runs the operation and, at its end, clears the ring (POINTER 0, WRAPPED, FULL,
CUT and CAPTURING clear), sets READY and reports the end. Frames that reach the
ring writer afterwards without a start mark belong to a capture that ended
before the operation and are discarded, so after any operation TRACE_STATUS
shows an empty ring and the earlier capture cannot be read back. A tap
setting clears the ring as well, although it writes no SDRAM word.

An SDRAM-domain reset stops an operation. The bridge sees the reset through a
count of SDRAM-domain resets that crosses to it, sets ABORTED, clears BUSY and
drops the request, so the operation does not run again after the
initialization. The memory test's results are not copied, and the taps, being
reset to the default, are calibrated again at the initialization.

Requests that meet
~~~~~~~~~~~~~~~~~~

===========================================  ==================================================
Requests                                     Outcome
===========================================  ==================================================
a start while capture is enabled, a          refused: REFUSED set, nothing else written
TRACE_READ has chunks left, the other
operation or the same one is busy, or READY
is clear
a memory test start with TEST_LAST below     refused
TEST_FIRST
ENABLE written to 1 while an operation is    accepted. The capture's frames wait in the trace
busy                                         buffer until READY and are dropped and counted if
                                             it fills, as before READY at initialization. The
                                             capture begins at word 0 after the operation
TRACE_READ from the cycle a start is         answered ERROR reason 2 with its own tag
accepted until the operation ends
a TRACE_READ after the operation has ended   taken as usual once READY has crossed to the bridge;
                                             its chunks hold the words the operation left
a start in the cycle after a TRACE_READ      refused, because the read has chunks left
is taken
a write to TAP_SET, TEST_FIRST or            answered without the error bit; the register keeps
TEST_LAST while BUSY                         its value
a read of any register of this section       returns the values of the last operation to end;
while BUSY                                   BUSY reads 1
SDRAM-domain reset alone during any          the operation stops and ABORTED is set; the SDRAM
operation                                    is initialized and calibrated again, and the
                                             operation is not run again
SDRAM-domain reset during the calibration    the calibration starts again after the new
at initialization                            initialization; the registers keep the values of
                                             the last calibration that ended
bridge reset or clock loss during an         the operation runs on. Its end is seen, and its
operation                                    results copied, after the bridge leaves reset
core reset                                   no effect on the operations or their registers
a start carried out after a RESET_REQUEST    accepted, and aborted when the reset count reaches
of the SDRAM domain and before READY's fall  the bridge
reaches the bridge
===========================================  ==================================================
