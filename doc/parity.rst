Parity
======

Every temporary and every microprogram word carries odd parity, and errors are
reported over the register bus. Parity adds no block RAM and no stage to the
issue schedule, so a job without an error keeps its cycle count and its issue
sequence exactly.

Groups
------

A 384-bit value is cut into twelve groups of 32 bits. Group ``g`` holds data
bits ``32g+31`` to ``32g``. In the store word layout (Microarchitecture manual,
section Store, ROM and microprogram store) group ``g`` sits at word bits
``33g+31`` to ``33g`` and its parity bit is the reserved bit ``33g+32``. The
parity bit is set so that the 33 bits hold an odd number of ones, so a word of
zeros is an error. A wrapper or enable fault that reads back zeros is caught
this way.

A microprogram word has two groups. Bit 70 is the odd parity of bits 34:0
(group 0) and bit 71 the odd parity of bits 69:35 (group 1). The assembler
writes both bits.

One parity bit per group detects every odd number of flipped bits in that
group and misses every even number. Two flips in one group are therefore not
detected, and two flips in different groups are detected as two failing
groups.

Where parity is made and checked
--------------------------------

======================  =========================================  ==========================================
Value                   Parity made                                Parity checked
======================  =========================================  ==========================================
store word written      in each of the three write positions, on   at the operand registers, for an operand
by a lane               the way to the bank write ports            that an issued operation reads from a bank
store word loaded by    by the intake, per 64-bit beat as it       as above
the intake              assembles the limb
result words 0 to 11    (as written)                               by the read-out scan, per 64-bit beat, for
                                                                   a job that ended OK
INV register            at the inverter's output                   at the operand register, when a MULI reads
                                                                   it
microprogram word       by the assembler (bits 71 and 70)          when the staged word is committed, and on
                                                                   every word that issues
======================  =========================================  ==========================================

The constant ROM holds constants, not temporaries, and carries no parity. Its
reserved bits are zero and are never checked.

A check counts only for a value that is used: an operand that an issued
operation reads from a bank or from the INV register, a word that issues and a
result beat of a job that ended OK. Unused read ports (the B port of NEG, DBL,
MOV, TZ and TZA, the A port of MULI, every port of a NOP), ROM operands, empty
slots and words that are fetched but do not issue are never checked, because
ASIC SRAM powers up with random contents. For the same reason no job may read
a store word or its INV register before it has written or loaded it. The
model checks this rule over every program it runs (Model manual, section
Parity).

Forwarded values
~~~~~~~~~~~~~~~~

A forwarded value never passed through a bank, so it carries no parity and its
read is not checked. Whether an operand comes from a bank follows from the
edges of the pipeline (Engine manual, sections Pipeline and Forwarding). For a
word that issues in slot ``m`` at core cycle ``T``, group 0 is read at the
edge that ends ``T`` and group 1 at the edge that ends ``T+1``. The three
writes that land in slot ``m`` reach the bank at the edges that end ``T``
(write position 0, the first add-class result), ``T+1`` (position 1, the
second add-class result) and ``T+2`` (position 2, the multiplication).

=====================================  ================================================
Last write of the word read            Operand
=====================================  ================================================
landed in a slot before ``m``, or      from a bank, checked
loaded by the intake
landed in slot ``m`` at position       from a bank, checked
``p`` below the read group ``g``
landed in slot ``m`` at position       forwarded, not checked
``p`` equal to or above ``g``
=====================================  ================================================

So a group 1 operand that names the word written by position 0 in its own
issue slot is read from the bank and checked, while every other operand that
names a word written in its own issue slot is forwarded.

What an error does
------------------

The error code PARITY (9) joins the result status codes (Interface manual,
section Result stream). Its cycle count is ``3*(m1-m0+1)`` as for the other
aborts.

===========================  ====================================================================
Error                        Response
===========================  ====================================================================
operand of context ``c``     the job in ``c`` aborts with PARITY in slot ``m+2``, where ``m`` is
read in slot ``m``           the issue slot of the word that read it. Words of slots ``m+1`` and
                             earlier issue as usual and their reads are checked too. The other
                             two contexts run on and their cycle counts do not change
INV register read by MULI    as for an operand
word that would issue        the word does not issue. The job aborts with PARITY in that slot,
                             as for an illegal word, and image valid is cleared so that no new
                             job starts on a damaged image. Jobs already running go on, and
                             abort only if they reach a damaged word
result word in the           the result is sent with PARITY in its status, the pass flag clear
read-out scan                and 72 zero beats. Its cycle count is that of the END. The end
                             record keeps OK, and a read-out record follows it in the trace
microprogram commit          refused with ``pslverr``. The word is not written and UPROG_ADDR
                             does not advance
===========================  ====================================================================

A job keeps the code of its first abort. When several aborts fall in one slot,
the code is the first of CYCLE_LIMIT, PARITY, ILLEGAL_WORD and STACK_FAULT. A
word is checked only when it would issue otherwise, so a damaged word that
decodes as illegal, or that meets a stack fault, aborts with that code and
image valid stays set. An error detected after its job has already ended, for
example in slot ``m+1`` of a job that the cycle limit stops in that slot,
still counts as an event in the registers below. A rejected or aborted job
sends zero limbs without reading its store, so the read-out never checks words
that such a job did not write.

The host reloads the image when every context is idle. A job that arrives
while image valid is clear is answered NO_IMAGE.

Events
~~~~~~

Every failing check raises one event in a fixed core cycle. An operand with
several failing groups is one event, and the two operands of a squaring that
read one damaged word are two events in one cycle.

=================  ========================================  ===========================
Source             Event cycle                               Address, group
=================  ========================================  ===========================
0 store operand    ``T+5`` for a word issued at ``T``        store word address, lowest
                                                             failing group
1 INV register     ``T+5``                                   zero, lowest failing group
2 microprogram     ``T`` of the slot in which the word       pc, 0 for bit 70 and 1 for
  word             would have issued                         bit 71 (0 when both fail)
3 read-out         one event per failing 64-bit beat, in     word number, lowest failing
                   ``S+w+2`` for word ``w``, where ``S`` is  group of the word
                   the scan cycle that reads word 0
                   (``D+2`` after a ``ctx_done`` in ``D``
                   when the read-out is idle, otherwise
                   two cycles after the last beat of the
                   result ahead is accepted)
4 commit           the cycle in which the commit is refused  UPROG_ADDR, as for source 2
=================  ========================================  ===========================

Registers
---------

The register target keeps the sticky status, the capture, the count and the
injection's arm bit on the core clock in every cycle, and reads and writes
them only on the bus phase, so that no one-cycle event falls between two bus
edges. Every one of them is cleared by the core reset only.

========  ====================  ======  ===========================================================
Address   Name                  Access  Contents
========  ====================  ======  ===========================================================
0x060     PARITY_ERRORS         RO      events counted, 32 bits, wrapping; every event of a cycle
                                        is added
0x064     PARITY_STATUS         RW1C    bits 2:0 store operand, bits 6:4 INV register, bits 10:8
                                        microprogram word, bits 14:12 read-out, one bit per
                                        context; bit 16 commit refused
0x068     PARITY_CAPTURE        RW1C    bit 31 valid (write one to clear and take the next event),
                                        bits 30:28 source, bits 27:26 context, bits 23:20 group,
                                        bits 11:0 address
0x06C     PARITY_INJECT         RW      bits 2:0 kind, bits 5:4 context, bit 6 operation (0 op0,
                                        1 op1), bits 11:8 group, bits 27:16 address, bit 31 armed
                                        (read only)
0x070     INJECT_COUNT          RW      bits 15:0 occurrence
========  ====================  ======  ===========================================================

A set wins over a clear in the same cycle, both for a status bit and for the
capture. The capture takes the first event after it was cleared. Among events
of one cycle it takes the lowest context, then the lowest source, then the
operand order group 0 A, group 0 B, group 1 A, group 1 B. The count adds every
event of a cycle, so a squaring whose shared operand is damaged adds two.

Injection
---------

Injection flips the parity bit of one group of one chosen write, so that every
error path can be driven from the pins on the board as in simulation. It is
keyed to a job and armed before that job starts, so the damaged word is known
to the model and to the testbench whatever the host stream and the clock
drift do.

=====  =====================  ==============================================================
Kind   Name                   Key and action
=====  =====================  ==============================================================
0      off                    a write of kind 0 disarms
1      operation write        context, address (pc of the issuing word), operation (op0 or
                              op1) and occurrence (the ``n``-th issue of that word in the
                              job, from 1). The parity bit of the group is flipped on the
                              store write of that operation when it lands
2      INV result             context and occurrence (the ``n``-th INV issued in the job,
                              from 1). The parity bit of the group is flipped on that
                              INV result as it enters the INV register
3      intake limb            context and address (limb number 0 to 11). The parity bit of
                              the group is flipped on that limb's store write
4      commit                 the next microprogram commit is written without its check
=====  =====================  ==============================================================

A write of PARITY_INJECT with a kind from 1 to 4 sets the armed bit. Kinds 1
and 2 take effect at the next job start in the named context, kind 3 at the
next job that the intake loads into that context, and kind 4 at the next
commit. A write while armed replaces the key and waits for the next such
start. The armed bit clears when the injection fires (the issue of the keyed
operation or INV, the keyed limb's write, the commit) or when the keyed job
ends without it firing. An operation that writes no store word (a NOP, TZ,
TZA or INV) is never flipped, and an occurrence of zero never fires. A group
from 12 to 15 fires the key without a flip, for kinds 1 to 3 alike.
INJECT_COUNT is sampled with the key at the job start.

Growth and timing
-----------------

From the routed reports of release 1.0 (commit adfa0c0, run R16, four seeds)
the paths into the store's bank write ports had at least 8.89 ns of slack at
the 20 ns core clock, before the block RAM's setup time, which the reports list
apart. The generator's tree adds three LUT4 levels, about 2 to 3 ns on grade 7,
so the generators work in the write cycle and the bank write is not delayed
(FPGA manual, section Parity timing).
