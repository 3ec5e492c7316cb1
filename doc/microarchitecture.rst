Microarchitecture
=================

The engine is a barrel processor with three job contexts. A global phase
counter runs 0, 1, 2, 0 and so on, one step per core cycle, and is cleared by
reset. Context ``c`` issues in the core cycles where the phase equals ``c``.
The three core cycles that start at an issue cycle of context ``c`` form one
slot of that context, and slots are numbered per context. All timing in this
chapter is given in slots of one context unless core cycles are named.

Every shared unit is itself a three-stage barrel. An operation of context
``c`` enters a unit only in core cycles of one fixed residue modulo 3, so each
unit behaves as three private units, one per context, and one context can
never delay another.

Microinstruction format
-----------------------

A microprogram word is 72 bits. Bits 69 to 0 carry the instruction. Bit 70 is
the odd parity of bits 34:0 and bit 71 the odd parity of bits 69:35 (Parity
manual). Bit 69 selects the kind of word.

Operation word (bit 69 = 0)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

An operation word carries two operations, op0 in bits 33 to 0 and op1 in bits
67 to 34. Bit 68 is zero. Each operation has four fields.

========  =========  ========================
Bits      Field      Meaning
========  =========  ========================
33:30     opcode     operation, see below
29:20     dst        destination operand
19:10     src_a      source A operand
9:0       src_b      source B operand
========  =========  ========================

(op1 uses the same layout shifted up by 34 bits.)

An operand field ``o`` is decoded as follows.

=============  ===========================================================
``o[9:7]``     Operand
=============  ===========================================================
``0xx``        store word ``o[8:0]`` of the context's own store
``100``        store word ``(base0 + o[6:0]) mod 512``
``101``        store word ``(base1 + o[6:0]) mod 512``
``110``        store word ``(base2 + o[6:0]) mod 512``
``111``        constant ROM word ``o[6:0]``, legal in ``src_b`` only
=============  ===========================================================

======  ======  =====  ===================================  ======  ======  =====
Code    Name    Class  Result                               Reads   Writes  Notes
======  ======  =====  ===================================  ======  ======  =====
0x0     NOP     none   nothing                              none    none
0x1     MUL     mul    dst = A*B*2^-391 mod p               A, B    dst
0x2     MULI    mul    dst = INV*B*2^-391 mod p             INV, B  dst     src_a ignored
0x3     INV     inv    INV = A^-1 * 2^762 mod p             A       INV     INV = 0 if A = 0
0x4     ADD     add    dst = (A + B) mod p                  A, B    dst
0x5     SUB     add    dst = (A - B) mod p                  A, B    dst
0x6     NEG     add    dst = (-A) mod p                     A       dst
0x7     DBL     add    dst = 2A mod p                       A       dst
0x8     SEL     add    dst = FLAG ? B : A                   A, B,   dst
                                                            FLAG
0x9     TZ      add    FLAG = (A == 0)                      A       FLAG
0xA     TZA     add    FLAG = FLAG and (A == 0)             A,      FLAG
                                                            FLAG
0xB     MOV     add    dst = A                              A       dst
======  ======  =====  ===================================  ======  ======  =====

Codes 0xC to 0xF are illegal. ``INV`` is the per-context inverter result
register and ``FLAG`` the per-context condition bit. Every source is a value
below p and every result is fully reduced below p.

A word must satisfy these rules, which the assembler enforces:

* at most one operation of class mul or inv;
* at most one ROM operand in the whole word;
* neither operation names the other's destination in any field, the two
  destinations differ, and at most one of the two operations reads or writes
  FLAG;
* the two operations may be in either order, and a word with op0 = NOP and
  op1 = NOP is legal.

The word rules concern the fields that an operation uses, which are those of
its Reads and Writes columns. The engine ignores the other fields, and the
assembler writes them as zero.

Control word (bit 69 = 1)
~~~~~~~~~~~~~~~~~~~~~~~~~

=======  ==========  =========================================================
Bits     Field       Meaning
=======  ==========  =========================================================
68:65    cop         control operation
64:53    target      microprogram address for JMP, CALL and DJNZ
52       counter     loop counter (0 or 1) for LOOP and DJNZ
51:40    count       value loaded by LOOP
39:37    base mask   bit ``k`` set writes base ``k`` when the word issues
36:28    base2       new value of base 2
27:19    base1       new value of base 1
18:10    base0       new value of base 0
9:0      reserved    zero
=======  ==========  =========================================================

=====  ======  ===========================================================
cop    Name    Action
=====  ======  ===========================================================
0x0    JMP     ``pc = target``
0x1    CALL    push ``pc + 1`` on the return stack, ``pc = target``
0x2    RET     pop ``pc`` from the return stack
0x3    LOOP    ``counter[k] = count``, ``pc = pc + 1``
0x4    DJNZ    ``counter[k] = counter[k] - 1``, then ``pc = target`` if the
               new value is not zero, else ``pc = pc + 1``
0x5    END     job finished, see `Issue rules`_
0x6    SETB    ``pc = pc + 1`` (only the base writes act)
=====  ======  ===========================================================

Codes 0x7 to 0xF are illegal. The base writes of any control word take effect
when the word issues. The return stack holds four entries per context. A CALL
with four entries held, or a RET with none, is a stack fault. Loop counters are
12 bits wide and wrap from 0 to 4,095 on decrement. The program counter is 12
bits wide, and the job starts at address 0 with empty stack, zero counters and
zero bases.

Unit latencies
--------------

An operation that issues in slot ``m`` occupies a unit of its class for this
context and writes its result in a fixed later slot. A value written in slot
``w`` can be read by an operation that issues in slot ``w`` (it is forwarded)
or later.

=====  ============================  ===================  ===============
Class  Units                         Occupancy (slots)    Write slot
=====  ============================  ===================  ===============
mul    4 multiplier lanes            52 (m to m+51)       m + 53
add    4 add lanes                   2 (m to m+1)         m + 3
inv    1 inverter                    762 (m to m+761)     m + 763
=====  ============================  ===================  ===============

TZ and TZA write FLAG in slot ``m + 3``. Each unit is a three-stage barrel, so
"a lane is free for context ``c``" refers to that lane's share for ``c``. The
occupancy is the same for every operation of a class, so which free lane is
taken never changes the schedule. The engine takes the lowest-numbered free
multiplier lane. Add lanes are split by operation: the first add-class
operation of a word takes lane 0 or 1 and the second takes lane 2 or 3, the
lower one if it is free. This never makes a word wait. An add lane taken in
slot ``m`` is busy only in slot ``m + 1``, and each word takes at most one lane
of each pair, so in any slot at most one lane of each pair is busy.

Issue rules
-----------

In each slot ``m`` of a running context, the word at ``pc`` is examined and
issues whole or waits whole. A write is *pending* in slot ``m`` when it is
scheduled for a slot later than ``m``.

An operation word issues in slot ``m`` when all of the following hold:

#. no store word read by an operation of the word, and no destination of the
   word, has a pending write;
#. if the word reads or writes INV, INV has no pending write;
#. if the word reads or writes FLAG, FLAG has no pending write;
#. for a mul-class operation, one of the four multiplier lanes is free; for an
   INV, the inverter is free;
#. for each add-class operation, a distinct add lane is free;
#. no store write slot receives more than three writes.

Rule 6 can never fail with the latencies above, because one slot receives at
most two add-class writes (issued three slots before) and one mul-class write
(issued 53 slots before). The issue model checks it as an invariant and the
engine has fixed write positions: the first add-class result of a word, its
second add-class result and the mul result use the first, second and third
cycle of the write slot.

A control word other than END always issues in its slot. END issues in slot
``m`` when the context has no write scheduled for slot ``m`` or later and its
inverter share is free. When END issues the job is finished.

An illegal operation or control code, or a stack fault, aborts the job in the
slot where the word is examined, and nothing of that word issues. A job also
aborts in the first slot ``m`` with ``3 * (m - m0 + 1) > cycle_limit``, where
``m0`` is the job's first slot, without examining the word. An INV of zero
does not abort. It writes zero, and a job that reaches END after it ends with
the inverse-of-zero error status. A job that aborts after an INV of zero
reports the abort's code.

Cycle count
~~~~~~~~~~~

A job's first slot ``m0`` is the first slot in which its context examines a
word. Its last slot ``m1`` is the slot in which END issues or in which it
aborts. The reported cycle count is ``3 * (m1 - m0 + 1)``. Loading the job
into the store before ``m0`` and reading the result out after ``m1`` are not
counted, because they depend on the host stream.

Store, ROM and microprogram store
---------------------------------

Each context has a store of 512 words of 396 bits. Data bit ``i`` of a value
is stored at bit ``i + floor(i / 32)`` of the word, so every group of 32 data
bits is followed by one reserved bit (bits 32, 65, ..., 395). The reserved bits
are written as zero and ignored on read.

The constant ROM has 512 words in the same layout, of which words 0 to 127 can
be addressed by a ``src_b`` operand. Its contents are generated by the model
(`ROM map`_).

The microprogram store holds 4,096 words of 72 bits. It is written over the
register bus in load mode only.

At the start of a job, store words 0 to 11 hold the canonical input limbs
(limb ``k`` in word ``k``). At END the program leaves the canonical result in
words 0 to 11. The result read-out sets the pass flag when word 0 is 1 and
words 1 to 11 are 0.

Limb order
~~~~~~~~~~

An Fp12 element is ``c0 + c1*w`` with ``ci = b0 + b1*v + b2*v^2`` in Fp6 and
``bj = a0 + a1*u`` in Fp2. Limb ``k = 6*i + 2*j + l`` holds coefficient ``a_l``
of ``b_j`` of ``c_i``.

ROM map
~~~~~~~

========  ==========  ==============================================
Word      Name        Value (Montgomery form unless stated)
========  ==========  ==============================================
0         ZERO        0
1         ONE         2^391 mod p, the Montgomery form of 1
2         ONE_RAW     1 (canonical), used to leave Montgomery form
3         R2          2^782 mod p, used to enter Montgomery form
4         INV_CORR    2^411 mod p (canonical), the inverter correction
5-127     FROB...     Frobenius coefficients and other constants, as
                      listed by the generator's ROM table
========  ==========  ==============================================

``MULI dst, INV_CORR`` turns ``INV = (xR)^-1 * 2^762`` into ``x^-1 * R``
because ``2^762 * 2^411 * 2^-391 = R^2``.

Engine timing contracts
-----------------------

The units have fixed latencies in core cycles. A unit that starts an operation
in core cycle ``t`` for context ``c`` serves that context again only in cycles
congruent to ``t`` modulo 3.

======================  =======================  ==========================
Unit                    Result after start       New start, same residue
======================  =======================  ==========================
multiplier lane         156 cycles               156 cycles
add lane                6 cycles                 6 cycles
inverter                2,286 cycles             2,286 cycles
======================  =======================  ==========================

The multiplier lane figure includes the final resolve, which the four lanes
share. A lane hands its carry-save accumulator to the resolve 151 cycles after
the start, and the resolve gives the reduced result five cycles later. At most
one lane hands over in any cycle, because every multiplication takes the same
time and a slot lands at most one multiplication.

The engine places the start of every operation of a word issued in core cycle
``T`` at ``T + 3`` and arranges operand reads, forwarding and write-back so that
the slot-level rules above hold exactly.

Trace records
~~~~~~~~~~~~~

The subsystem's trace port carries at most one 32-bit record per core cycle,
always in a cycle of the context it describes. The engine emits the first
three kinds and the result read-out the fourth.

===========  =============================================  ==========================
``[31:30]``  Fields                                         When
===========  =============================================  ==========================
00           ``[29:28]`` context, ``[27:16]`` pc            a word issues (slot m)
01           ``[29:28]`` context, ``[15:0]`` tag            slot ``m0 - 1``
10           ``[29:28]`` context, ``[27:24]`` error code,   slot ``m1 + 1``
             ``[15:0]`` tag
11           ``[29:28]`` context, ``[27:24]`` PARITY (9),   first cycle of the context
             ``[15:0]`` tag                                 after the read-out event of
                                                            the result's first failing
                                                            beat
===========  =============================================  ==========================

Bits not listed are zero. The engine's records are emitted in the context's
issue cycle of the stated slot. The end record carries the engine's code, so a
job whose result fails the read-out ends with OK there, and the read-out
record that follows gives the PARITY of its status. The read-out record falls
after the end record and before the context can take a new job, in cycles in
which the engine emits nothing for that context, so the two sources never meet
(Subsystem manual, Result read-out).

Inverter
--------

The inverter gives ``INV = A^-1 * 2^762 mod p`` in exactly 762 steps, one
per slot of its context, whatever the value of A. Its occupancy and write slot
are therefore the fixed ones of `Unit latencies`_. It runs Kaliski's almost
inverse from u = p, v = A, r = 0 and s = 1, and each step takes one of these
cases:

=====================  =================  ===========================
Case                   u, v               r, s
=====================  =================  ===========================
u even                 u = u/2            s = 2s
u odd, v even          v = v/2            r = 2r
both odd, u >= v       u = (u - v)/2      r = r + s, s = 2s
both odd, u < v        v = (v - u)/2      s = r + s, r = 2r
=====================  =================  ===========================

After k steps p = u*s + v*r and ``A*s = v * 2^k mod p``. Because p is prime
and 0 < A < p, u and v stay positive and coprime, and the step that reaches
(u, v) = (1, 1) leaves ``s = A^-1 * 2^k mod p`` with 0 < s < p. That step
also loads r with the constant -(p+1)/2 in two's complement, and from then on
u and v are held and every step doubles s modulo p. The sum
t = r + s = s - (p+1)/2 is negative exactly when 2s < p, so a doubling step
takes s = 2s when t is negative and s = 2t + 1 = 2s - p otherwise. The
doubling uses the adder and shifts of the main phase and needs no other
datapath. Every step of either phase adds one to the power of two, so after
the 762 steps s is the result, fully reduced below p.

The product u*v starts at p*A < 2^762 and every step of the main phase at
least halves one factor. The product is at least 2 until (u, v) = (1, 1), so
that pair is reached within 761 steps and the last step of every inversion
is a doubling. The output is therefore resolved only for the two doubling
choices. A zero operand gives v = 0 at the first step, which is the only step
at which v can be zero. The inverter then flags zero and enters the doubling
phase with s = 0, so INV is written as 0.

The datapath keeps v as w = -v - d with a one-bit d, so one adder forms
e = u + w + d = u - v for both subtractions and its sign picks the case. Each
stage of the three-stage ring owns a 128-bit slice, bits 128k to 128k+127 in
stage k, and the three contexts occupy the three stages at once. A step of one
context passes through the stages in its slot. Each stage first applies the
previous step's choice to its slice and then forms its slices of e and t, and
carries and shift edges move on with the context. The sign of e is known only
at the end of stage 2, so the choice for the next step is made there. The
switch to the doubling phase is derived from the low two bits of u and v
alone, because for u, v < 4 the sign of u - v follows from them, and the sign
of e then enters only the last LUT of each choice bit.

The invariants, the 761-step bound and the doubling are argued above and have
not been checked formally. That the RTL performs this algorithm (the slice
carries, the w encoding and the early switch) is shown only by simulation.
``tb/unit/inverter/run.sh`` runs 120 operands against ``A^-1 * 2^762 mod p``
on three contexts, at the minimum start spacing and with random gaps, once
with the clock enable dropped only between inversions and once also during
them. The operands include 0, 1, 2, 3, 5, p-1, p-2, (p+1)/2, 2^200, 2^380,
2^380+1, the twelve of 300 random operands with the longest main phase, and
random values. The longest main phase in that set is 760 steps, so no operand
that needs the full 761 steps has been run. The engine testbench runs the
``inv`` and ``csq`` programs, which include inversions.
