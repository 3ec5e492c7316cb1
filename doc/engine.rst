Engine
======

The engine (``fexp_engine``) holds the microprogram store, the sequencer with
its scoreboard, the three context stores, the constant ROM, the operand and
write-back steering, the four multiplier lanes, the four add lanes and the
inverter behind its clock gate. A phase counter runs 0, 1, 2 from reset, and
every pipeline stage of the sequencer works on a different context in each
cycle, so the hardware of one stage is shared by the three contexts without
any arbitration. The engine implements the slot-level rules of the
Microarchitecture manual (sections Issue rules and Unit latencies) exactly, so
a job's cycle count and issue sequence equal those of the issue model.

=====================  ===============================================
File                   Contents
=====================  ===============================================
``fexp_engine.sv``     top level, lanes, ROM and inverter clock gate
``mul_array.sv``       multiplier lane: digit recurrence up to the
                       carry-save accumulator
``mul_resolve.sv``     resolve shared by the four multiplier lanes
``fexp_sequencer.sv``  microprogram store, fetch, decode, hazard
                       check, issue, context state, trace and job end
``fexp_store.sv``      three context stores and their port steering
``fexp_operand.sv``    operand reads, forwarding, INV registers, unit
                       starts
``fexp_writeback.sv``  result selection, write positions, forwarding
                       sources
``parity_gen.sv``      odd parity per group, without a register
``parity_check.sv``    parity check per group, its result registered
=====================  ===============================================

Ports
-----

==================  =====  ======  ==============================================
Port                Dir    Width   Description
==================  =====  ======  ==============================================
``clk``             in     1       core clock
``rst_n``           in     1       asynchronous reset, active low
``ctx_start``       in     3       start the job of an idle context from pc 0;
                                   at most one bit per cycle
``start_tag``       in     16      tag of the started job, with ``ctx_start``
``ctx_done``        out    3       the job of this context has ended
``done_error``      out    4       error code, with ``ctx_done``
``done_cycles``     out    32      ``3*(m1-m0+1)``, with ``ctx_done``
``cycle_limit``     in     32      cycle limit of every job
``ext_we``          in     1       store write for an idle context
``ext_wctx``        in     2       context of the write
``ext_waddr``       in     9       store word
``ext_wdata``       in     396     value in the store layout with its parity
                                   bits, written unchanged
``ext_re``          in     1       store read for an idle context
``ext_rctx``        in     2       context of the read
``ext_raddr``       in     9       store word
``ext_rdata``       out    396     value in the store layout with the parity
                                   bits as stored, in the cycle after ``ext_re``
``uprog_we``        in     1       microprogram write, only while no context runs
``uprog_waddr``     in     12      microprogram address
``uprog_wdata``     in     72      microprogram word
``trace_valid``     out    1       trace record valid
``trace_data``      out    32      engine trace record
``phase``           out    2       the phase counter, whose value is the context
                                   of the current cycle
==================  =====  ======  ==============================================

The parity ports follow. Every output is registered and is zero in a cycle
without an event. The inputs come from the register target on the core clock.

==========================  =====  ======  ======================================
Port                        Dir    Width   Description
==========================  =====  ======  ======================================
``parity_operand_error``    out    4       failing operands, bit 0 group 0 A,
                                           1 group 0 B, 2 group 1 A, 3 group 1 B,
                                           at ``T+5`` for the word issued at ``T``
``parity_operand_ctx``      out    2       context of those operands
``parity_operand_addr``     out    4 x 9   resolved store word address of each
                                           failing operand (zero for INV)
``parity_operand_group``    out    4 x 4   lowest failing group of each
``parity_operand_inv``      out    1       the operand of bit 2 was the INV
                                           register
``parity_word_error``       out    1       a word that would have issued failed,
                                           in the issue cycle of its slot
``parity_word_ctx``         out    2       context of the word
``parity_word_pc``          out    12      its microprogram address
``parity_word_group``       out    1       0 when bits 34:0 with bit 70 fail, 1
                                           when only bits 69:35 with bit 71 fail
``inject_armed``            in     1       an injection key is armed
``inject_kind``             in     3       kind of the key; the engine acts on 1
                                           (operation write) and 2 (INV result)
``inject_ctx``              in     2       context of the key
``inject_op``               in     1       0 for op0, 1 for op1 (kind 1)
``inject_group``            in     4       group whose parity bit is flipped
``inject_addr``             in     12      pc of the issuing word (kind 1)
``inject_count``            in     16      occurrence, from 1; 0 never fires
``inject_write``            in     1       PARITY_INJECT or INJECT_COUNT was
                                           written: any active key is dropped
``inject_clear``            out    1       pulse one cycle after the key fires,
                                           or after ``ctx_done`` of the job it was
                                           active for if it never fired
==========================  =====  ======  ======================================

A context is idle from reset and from the cycle after its ``ctx_done`` until
its next ``ctx_start``. The store port and the start are only used for an idle
context. A read returns the store word that the last landed write left.

Job start and end
-----------------

Context ``c`` issues in the cycles whose phase is ``c``. When ``ctx_start[c]``
is high in cycle ``t``, the start record is emitted in cycle
``S = t + 1 + ((c - t - 1) mod 3)``, which is the first issue cycle of ``c``
after ``t``. That is slot ``m0 - 1``, and slot ``m`` of the job has its issue
cycle at ``S + 3*(m - m0 + 1)``. The first word is fetched in cycle ``S``.

A job that issues END in slot ``m1`` emits the end record and pulses
``ctx_done`` in the next issue cycle of its context, ``S + 3*(m1 - m0 + 2)``.
A job that aborts in slot ``m1`` (cycle limit, parity, illegal word or stack fault)
issues nothing in that slot or later and emits its end record in the same
cycle, ``S + 3*(m1 - m0 + 2)``. It pulses ``ctx_done`` only in the first issue
cycle, from that one on, in which no write of the context is scheduled for the
current slot or later. That is at most 53
slots after ``m1`` while multiplications are in flight and at most 763 slots
after ``m1`` while an inversion runs. ``done_error`` and ``done_cycles`` are
valid only with ``ctx_done``, which has at most one bit set because each bit is
pulsed in its own context's cycle.

Pipeline
--------

The table follows one word of context ``c`` that issues in slot ``m`` at core
cycle ``T``. Cycles ``T``, ``T+1`` and ``T+2`` form slot ``m``.

==========  ==================================================================
Cycle       Step
==========  ==================================================================
``T-3``     microprogram store addressed with the word's pc (issue cycle of
            slot ``m-1``, or the start record cycle)
``T-2``     word read, base-relative operands resolved against the context's
            bases, result registered
``T-1``     hazard check against the context's in-flight writes, lane choice,
            cycle limit, legality, stack fault, next pc, result registered
``T``       issue: context state updated, trace record, next word addressed,
            group 0 operands addressed in the store
``T+1``     group 1 operands and the ROM word addressed, group 0 data held
``T+2``     operand registers loaded, with forwarding
``T+3``     every unit of the word started, operand parity checked
``T+4``     checker results registered
``T+5``     operand parity events, combined per operand
``T+9``     add-class results leave their lanes (slot ``m+3``)
``T+154``   multiplier lane raises ``finish`` with its raw accumulator
``T+159``   multiplier results leave the shared resolve (slot ``m+53``)
``T+2289``  inverter result (slot ``m+763``)
==========  ==================================================================

Every result of a slot ``w`` arrives in its first cycle ``Tw``. The first
add-class result of the word that issued in ``w-3`` is written to the store at
``Tw``, its second add-class result at ``Tw+1`` and the multiplication result
at ``Tw+2``, each at the clock edge that ends the cycle. When both operations
of a word are add-class, the first is op0, so a later write position still
wins when both name the same word through different operand fields. FLAG and the INV
register are written at ``Tw``. The first result goes from its lane to the
store without a register, because a write at ``Tw+3`` would collide with the
reads of slot ``w+1``.

Because the state that the check in ``T-1`` reads changes only at the issue
edges of the context itself, the check sees exactly the state of slot ``m``.
A word that waits is fetched again from the same pc, so a word is ready in
every issue cycle, including right after a jump or a wait.

Read groups and lanes
~~~~~~~~~~~~~~~~~~~~~

The two operations of a word are read as two groups. Group 0 is the first
add-class operation of the word, and group 1 is the other operation, so a
multiplication, MULI or INV is always in group 1. The multiplier lanes and the
inverter therefore take the group 1 operand bus without a selector.

The group 0 operation takes add lane 0 or 1 and a group 1 add-class operation
takes lane 2 or 3, the lower one when it is free. An add lane is busy only in
the slot after the one in which it was taken, and each group takes at most one
lane per slot, so one lane of each pair is always free and the choice never
makes a word wait. Lanes 0 and 1 therefore take the group 0 operand registers
and lanes 2 and 3 those of group 1, without a selector. The issue model numbers
its lanes differently, but its schedule depends only on how many add lanes are
free, so cycle counts and issue sequences are unchanged. The multiplier lane
is the lowest one whose 52-slot occupancy has ended.

Multiplier lanes and resolve
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A multiplier lane (``mul_array``) keeps only the digit recurrence. It holds
the three contexts in a three-stage ring, forms the quotient digit with one
combinational 17 x 17 product, and forms the 23 row products in
``mul17x17_reg`` wrappers whose operand and product registers are the ring's
stage 0 and stage 1 registers. The accumulator stays in carry-save form (a
17-bit digit and a two-bit carry per digit). In the cycle after the last of
its 50 steps the lane raises ``finish`` and presents the accumulator as
``final_sum`` (382 bits) and ``final_carry`` (23 carries of two bits).

Multiplication results land at a fixed distance from their start and the
store takes one multiplication write per cycle, so at most one lane raises
``finish`` in any cycle. The lanes therefore share one resolve
(``mul_resolve``), which picks the finishing lane with an AND-OR of the
``finish`` pulses and then adds the carries and subtracts p in three chunks of
at most 128 bits. Simulation stops with an error if two lanes finish in the
same cycle. Taking ``F`` as the cycle in which ``finish`` is high (``T+154``
for a word issued at ``T``), the registers hold the following.

=====================================  =====  ====================================
Register                               Cycle  Contents
=====================================  =====  ====================================
lane ``sum[0]``, ``carry[0]``          F      raw accumulator, ``finish`` high
``raw_sum``, ``raw_carry``             F+1    accumulator of the finishing lane
``value0_a``, ``carry0_a``             F+2    value bits 127:0 and their carry
``value_b``, ``reduced0_b``            F+3    value bits 255:0, value - p bits
                                              127:0
``value_c``, ``reduced_c``             F+4    value, value - p bits 255:0
``value``, ``reduced``, ``negative``   F+5    value and value - p, ``done``
write-back ``mul_data_q``              F+6    value - p, or value when negative
write-back ``mul_data_qq``             F+7    store write position 2, forwarded
=====================================  =====  ====================================

The resolve's result is the pick between ``value`` and ``reduced`` without a
register, so ``mul_data_q`` is the result register of the multiplication and
cycle ``F+5`` is ``Tw`` of the landing slot. The write-back takes no lane
number, and the sequencer's ``land_mul_lane`` is left unused.

Forwarding
~~~~~~~~~~

A write that lands in slot ``m`` is not pending for a word examined in slot
``m``, so its value is forwarded. Group 0 is read at the edge that ends ``T``,
where the first write of the slot lands, and the other two writes land later.
Group 1 is read at the edge that ends ``T+1``, after the first write, where
the second write lands, and before the third.

A store read of the word written at the same edge returns an undefined value
in both the SRAM model and the FPGA wrapper, so synthesis adds no bypass logic
to the EBR. The store itself replaces such a value. In the cycle of the read
it compares the read addresses with the write that lands at that edge (the
first write for group 0, the second for group 1), registers the outcome with
the bus select and keeps a copy of the written value, which the read bus then
delivers instead of the bank. The writes that land after the read (the second
and third for group 0, the third for group 1) are compared in ``T+2`` with the
write-back's forwarding sources and replace the value as the operand
registers are loaded. A later write wins, because the operand registers
override what the store delivered. These compares can only be made in
``T+2``, when the write-back presents the addresses, so their outcome is not
registered. Each 32-bit column of an operand register gates them with its own
copy of the word's valid bit, and the ROM and INV choices come from per-column
registers loaded a cycle ahead.

The INV registers form a ring of three that rotates with the phase, so the
register of the current context is always at one position and no selector by
context is needed. MULI reads it at ``T+2``.

A forwarded value never passed through a bank and carries no parity, so the
forward route has no parity bits at all. The operand registers carry the
parity of the bank word or the INV register beside the data, and a per-operand
flag, set in ``T+2``, says whether the check counts. It is set for an operand
that the issued operation reads (A and B for MUL, ADD, SUB and SEL, B and INV
for MULI, A for INV, NEG, DBL, MOV, TZ and TZA) and that did not come from the
ROM, from the store's landed copy or from a forward compare of ``T+2``. The
compares are made once more for the flag, beside the per-column copies.

Scoreboard
----------

Each context keeps its in-flight writes instead of a flag per store word.
The table holds the add-class destinations issued in the last three slots (two
per slot, with their lane and whether they write FLAG), the destination and a
52-slot countdown of each multiplier lane, the multiplication that lands in
the current slot, a 762-slot inverter countdown and a flag for the INV write
that lands in the current slot. All of it ages at the context's own issue
edges.

==========================  ================================================
Condition in slot ``m``     Table entries
==========================  ================================================
store word pending          add destinations of slots ``m-1`` and ``m-2``,
                            destination of a lane with nonzero countdown
FLAG pending                FLAG writes of slots ``m-1`` and ``m-2``
INV pending                 inverter countdown nonzero
multiplier lane free        countdown below 2
inverter free               countdown below 2
add lane free               not taken in slot ``m-1``
nothing scheduled           every entry empty, including the add writes of
                            slot ``m-3`` and the landing multiplication and
                            INV write
==========================  ================================================

Each scoreboard entry that holds a store write has an injection mark beside
it, in a ring of its own that rotates and ages with the context ring: one bit
per add-class entry, one per multiplier lane with the mark of the landing
multiplication, and one for the inversion with the mark of the landing INV
write. The marks of the landing slot go out with ``land_add_we``,
``land_mul_we`` and the INV write, together with the context's injection group.
Nothing else reads them, so the issue rules see the same table as before.

A context has at most eight store writes pending at a time (two add-class
operations in each of two slots and one per multiplier lane), so the table
holds the same information as 512 pending flags. Comparing six operand
addresses with eight entries costs far less than reading six of 512 flags and
updating five of them per slot.

Job state (bases, loop counters, return stack, FLAG, cycle count, tag, error
and the table) sits in a ring of three registers that rotates with the phase,
so the issue stage always works on position 0, the check on position 1 and the
decode on position 2.

Stores
------

Each context store is two banks of 512 words of 396 bits (``sram_1r1w``),
written together and read separately. A context's store reads its group 0
operands in its issue cycle and group 1 one cycle later, so two of the three
stores deliver data in each cycle and each operand bus selects among the
three. The write port of a store takes, in each cycle, the write position of
its context (first, second or third write of the slot) or the external write.
The external read uses bank A.

Every data selector of the store depends only on the phase, on compares made
a cycle ahead and on registered external requests, so its select bits are
registered. Each select register has one copy per 36-bit EBR column of each
bank (11 copies), which keeps every select net to a few dozen loads. The
copies carry the ``keep`` attribute because Yosys would otherwise merge equal
flip-flops. A four-way choice is built from two LUT levels per bit: the first
level passes the low select bit on when the high bit is set, and the second
level takes its own copy of the high bit, which stops synthesis from folding
both levels back into a three-LUT multiplexer.

Each write position has a parity generator on its data in the write cycle, and
the injection flip is applied to one group's parity bit when the landing write
is marked. The bank write ports and the landed copies therefore carry all 396
bits. For each of the four read words the store registers whether the data
came from a bank (read code other than 3), and the operand steering takes that
as part of its check flag. The generators add three LUT4 levels to the parity
bits only. The routed reports of release 1.0 left at least 8.89 ns of slack on
the bank write data (FPGA manual, Parity timing), so the bank write keeps its
cycle.

The external write is registered and written to its bank one cycle after
``ext_we``, so that its select is registered like the others. It only
addresses an idle context, which has no write landing and no operand read. An
external read of the same word in the next cycle, which would meet the write
at the same edge, takes the registered value instead of the bank, so the
delay cannot be seen at the ports.

The ROM (``rom_512x396``) is read once per cycle at most, in ``T+1`` of the
word that names a ROM operand. Its contents are loaded from the file given by
the ``ROM_INIT`` parameter (``rtl/core/rom_init.hex``).

The microprogram store (4,096 words of 72 bits) is read in every cycle for the
context of the phase. It is written through ``uprog_we`` only while no context
runs, and a word written during a job would change the running program.

Parity
------

The engine makes and checks the parity of the Parity manual on its own
datapath. The intake and the read-out make and check it at the external store
port, and the register target keeps the status, capture, count and injection
key.

======================  ==========================================  =========================
Value                   Made                                        Checked
======================  ==========================================  =========================
store word              at the write positions (``fexp_store``)     four operand registers
INV register            at the inverter's output (``inverter``)     operand register 1a,
                                                                    for MULI
microprogram word       by the assembler                            in the sequencer, when
                                                                    the word would issue
======================  ==========================================  =========================

The four operand checkers are ``parity_check`` leaves beside the operand
registers. Their results are registered at the edge that ends ``T+3``, and each
operand's groups are combined (any group, lowest group) into the event
registers at the edge that ends ``T+4``. The sequencer takes the OR of the four
events in ``T+5``, which is the check cycle of slot ``m+2`` of the same context,
and aborts that slot with PARITY (9). A word's own parity is checked by a
``parity_check`` of two 35-bit groups on the store's read data, registered with
the word, and counts only if the word would issue otherwise. It then aborts the
job in the slot in which it would have issued, and the event appears in the
issue cycle of that slot. When several aborts fall in one slot the code is the
first of CYCLE_LIMIT, PARITY, ILLEGAL_WORD and STACK_FAULT, and a word in the
slot of an operand abort is not checked, because it would not have issued.

A job start clears its INV register to zero together with the parity of zero,
so a MULI that reads INV before the job's first inversion sees no error, as
before.

Injection
~~~~~~~~~

In the cycle in which ``ctx_start`` rises for ``inject_ctx``, with
``inject_armed`` set and a kind of 1 or 2, the sequencer takes the key (kind,
operation, group, address and count) and holds it as active for the job that
starts. ``inject_write`` in that cycle keeps the key waiting for the next
``ctx_start`` of that context. While the key is active, every issue of the
word at ``inject_addr`` (kind 1) or of an INV (kind 2) in that job counts
down. The issue at which the count reaches zero fires the key, pulses
``inject_clear`` in the next cycle and marks the keyed write. In a cycle with
``inject_write`` the active key is dropped: that cycle's issue neither counts
nor fires it.

=============================  ==========================================
Keyed operation                Write that is flipped
=============================  ==========================================
first add-class operation      write position 0
second add-class operation     write position 1
MUL or MULI                    write position 2, through its lane's mark
INV (kind 2)                   INV register, as the result enters it
NOP, TZ, TZA, INV (kind 1),    none, the key fires without a flip
control word
=============================  ==========================================

An active key that has not fired when its job's ``ctx_done`` pulses is dropped and
``inject_clear`` is pulsed in the next cycle. Only one key can be active, and a
context can fire at most once per job, so the one group register per context
is enough for its marked writes.

Wrappers
--------

=================  ======================================  ==========================================
Module             ASIC build (``rtl/asic``)               FPGA build (``rtl/fpga/wrappers``)
=================  ======================================  ==========================================
``sram_1r1w``      1R1W macro model, registered read,      inferred DP16KD, 512 x 36
                   undefined on a same-edge collision      pseudo-dual-port, 11 per 512 x 396 bank
                                                           and 16 for the 4,096 x 72 store
``rom_512x396``    ROM model loaded by ``$readmemh``       11 DP16KD with initial contents
``clk_gate``       enable registered, then a latch-based   clock passed through, ``COPIES``
                   clock gate; enable outputs tied high    registered copies of the enable, kept
                                                           apart in synthesis
``clk_div2``       toggle flop as divided clock, enable    core clock passed through, enable high in
                   output tied high                        the cycle before each rising edge of the
                                                           divided clock
``mul17x17_reg``   operand registers, a product and its    MULT18X18D with its input A and B
                   register (two cycles)                   registers and its output register on
                                                           CLK0, operands zero-extended to 18 bits
=================  ======================================  ==========================================

The inverter runs on the outputs of ``clk_gate``, whose enable is high from
the start of an inversion of any context through the cycle of its result. The
inverter must use both the clock and the enables, so no gated clock reaches a
clock net in the FPGA build. The sequencer gives the enable one cycle early
(``inv_busy_next``) and both wrappers register it, so the registered enable
equals the value the sequencer's ring implies in the same cycle. The enable
drives every inverter flip-flop (7,402). The FPGA wrapper therefore keeps
``INV_ENABLES`` (4) copies and drives each over routing that nextpnr times
(the FPGA manual, Global networks). One copy serves each 128-bit slice of the
data ring, 2,304 to 2,560 flip-flops, and one the control ring of 106
flip-flops and ``done``.

Resources
---------

Yosys ``synth_ecp5 -nowidelut -noflatten`` with the FPGA wrappers, in the
image flow (``fpga/flow/synth.sh``, CCU2C counted as two LUT4), on commit
b96a6a1:

=====================  ======  ======  ======  ======  ========================
Part                   LUT4    FF      DP16KD  MULT18  Budget (LUT, EBR)
=====================  ======  ======  ======  ======  ========================
``fexp_sequencer``     1,884   1,323   16              3,000 and 16
``fexp_store``         6,461   1,812   66              5,500 and 66, with the
``fexp_operand``       4,743   3,678                   steering
``fexp_writeback``     769     1,576
ROM                                    11              300 and 11
``mul_array`` (each)   3,651   3,652           24      22,000 for the four
``mul_resolve``        2,573   2,775                   lanes
``add_lane`` (each)    2,339   1,942                   6,000 for the four
``inverter``           5,204   7,402                   4,500
Engine                 45,594  40,942  93      96
=====================  ======  ======  ======  ======  ========================

Parity grows the five units it touches by 1,354 LUT4 (7.1 %) and 476
flip-flops in the image flow, with no EBR: the store by 762 LUT4, the operand
steering by 320, the write-back by 3, the sequencer by 137 and the inverter by
132. The same RTL synthesized as the engine alone maps the operand steering's
unchanged selectors 396 LUT4 larger, so the growth there is 1,744 LUT4
(9.2 %).

A flattened run of the engine (``tb/engine/synth_check.sh``) reports the
write ports of the store banks as non-transparent and emulates read-first
behaviour with 3,526 flip-flops and their selectors. The image flow keeps
``sram_1r1w`` as a module of its own, and there every bank maps to EBR alone.

The EBR counts match the budget (11 DP16KD per store bank, 16 for the
microprogram store, 11 for the ROM). The steering exceeds its budget of 5,500
by about 6,500 LUT4. Almost all of it is 384-bit selectors with two LUT4 per
bit for three or four inputs: the four operand buses and the external read
(3,800), the write data of the three stores (2,300), forwarding, ROM and INV
choice into the four operand registers (3,500), the INV ring (400) and the
write-back's choice between two add lanes for each of its first two
positions (770). Most flip-flops of the store hold
the values for reads that meet a write and the delayed external write (1,536),
and the rest are the registered select copies (264).

Verification
------------

``tb/engine/run.sh`` builds a Verilator testbench (``tb_engine.sv``) with the
lanes from ``rtl/core`` where they exist and the behavioural models of
``tb/engine/models`` otherwise, and runs every case. A case is an image, loaded
through the microprogram port, and a list of jobs, loaded through the external
port into one context or all three with different start cycles and start
phases, two rounds per context for the random programs. The cases are the
generator's short programs from ``build/ucode`` (except the full program), a
few directed programs (forwarding from every write position, inverse of zero,
illegal codes, stack overflow and underflow, the cycle limit with an inversion
in flight) and seeded random programs with loops, calls and base-relative
operands over 16 store words. Half of the random cases first start a job in
context 1 and reset the engine in its middle, so the later jobs also show that
a reset leaves no state behind. Every case runs once with the ASIC models of
the wrappers and once with the FPGA wrappers.

The testbench writes the job values with their parity bits, logs every parity
event and ``inject_clear``, and arms no key unless ``+inject`` gives one.
``compare.py`` fails a case on any parity event, so every case also shows that
no check fires on a job without a damaged word. A copy of the store that makes
even parity at its write positions fails 16 of the 34 cases with the ASIC
wrappers, every one on its parity events.

For every job, ``compare.py`` checks the store words 0 to 15 after
``ctx_done`` against the interpreter, ``done_error`` and ``done_cycles``
against the issue model, and every trace record against the issue log shifted
to the job's start record. It also checks the start record's cycle relative
to ``ctx_start``, the cycle of ``ctx_done`` (including the wait for writes
after an abort), that every record lies in its context's cycles and that
``phase`` equals the cycle count modulo 3. A local
slot-level reference (``reference.py``) is run as well and must agree with the
model. The script exits non-zero on any difference, a missing record or word,
or a testbench that does not finish.

========================  ===================================================
Variable                  Effect on ``run.sh``
========================  ===================================================
``ENGINE_WRAPPERS=asic``  ASIC models only (``fpga`` for the FPGA wrappers
                          only, both by default)
``ENGINE_MODELS=1``       behavioural lane and inverter models even where
                          ``rtl/core`` has the units
``ENGINE_RTL=dir``        engine sources from ``dir`` (for a planted bug)
``ENGINE_SEEDS=n``        number of random programs (default 8)
``ENGINE_BUILD=dir``      build folder (default ``build/engine``)
========================  ===================================================

The testbench's ``+inject=key`` arms one key before the jobs and drops it on
``inject_clear``, as the register target would. The key is a hexadecimal
number whose bits 37:35 are the kind, 34:33 the context, 32 the operation,
31:28 the group, 27:16 the address and 15:0 the count. ``compare.py`` does
not know the key, so such a run is read from its log.

``tb/unit/store/run.sh`` (in ``make unit``) tests the store alone at its
ports, once with each wrapper set, while its own contexts are idle. It writes
every word it reads through the external port first and then, in nine rounds
that start each context in each phase, checks these external reads:

=====================================  ======================================
Read                                   Expected data
=====================================  ======================================
in the cycle after a write of the      the written value (forwarded from the
same word and context                  landed register)
in the cycle of the write              the word before the write
two cycles after the write             the written value, from the bank
after two writes of one word back to   each read sees the write of the cycle
back, one read after each              before it
same word of another context, or       that word, unchanged
another word of the same context, in
the cycle after a write
=====================================  ======================================

Every value is written with its parity bits and must read back with them.
Of its 105 reads, 27 are forwarded. A copy of the store whose external read
select ignores the pending write (``ext_read_code`` always the read context)
fails exactly those 27 reads with both wrapper sets. The argument is a store
file that replaces ``rtl/core/fexp_store.sv``.

``tb/engine/synth_check.sh`` synthesizes the engine alone in the FPGA build,
fails unless every store bank maps to 11 DP16KD, the microprogram store to 16
and the ROM to 11, and fails unless the inverter's clock pin is on the core
clock net.
