Model
=====

The model is a Python package (``fexp`` under ``model/``) written with the
standard library only and integer arithmetic throughout. It gives the
reference result of every job by direct exponentiation, runs assembled
microprogram images bit-exactly, and predicts the slot of every issued word
and so each job's cycle count. The RTL testbenches read the same image files
and the vector files that the model writes.

Every command is run from the top of the repository as
``PYTHONPATH=model python3 -m fexp.cli <command>``.

Parts
-----

==============  ==============================================================
Module          Contents
==============  ==============================================================
``field``       p, r and x of BLS12-381, the Fp2, Fp6 and Fp12 tower, Frobenius
                maps, limb conversion, Montgomery helpers (R = 2^391), the
                reference final exponentiation
``rom``         constant ROM contents, store word layout, ``rom_init.hex``
``isa``         encoding, decoding and word rules of the 72-bit word
``asm``         assembler and image files
``interp``      interpreter of one job, intake checks and status word
``issue``       issue model of one context, three-context issue log and
                engine trace records
``trace``       trace storage encoder and decoder, trace rate
``frames``      host protocol frames, subsystem job and result beats
``vectors``     testbench vector files
``cli``         command line
``selftest``    quick self-checks behind ``cli selftest``
==============  ==============================================================

The microprogram generator (``fexp.ucode``) and the unit tests
(``model/tests``) are separate and use these modules.

Field and reference
-------------------

Elements are held canonically (not in Montgomery form). ``Fp12`` is
``c0 + c1*w`` over ``Fp6``, which is ``b0 + b1*v + b2*v^2`` over ``Fp2``,
exactly as in the Microarchitecture manual, section Limb order.
``to_limbs`` and ``from_limbs`` convert between an element and its 12 limbs.

``final_exp_reference(f)`` computes ``f^((p^12-1)/r)`` by square-and-multiply
on the full exponent and takes about one second. ``final_exp_split(f)``
computes the same power through the easy part and the hard-part identity
``(p^4-p^2+1)/r = ((x-1)^2/3)(x+p)(x^2+p^2-1) + 1`` and serves only as a
cross-check.

``frobenius(k)`` maps the coefficient of ``w^i`` (with ``w^2 = v``) to its
``k``-th Fp2 conjugate times ``gamma[k][i] = xi^(i*(p^k-1)/6)``, where
``xi = 1 + u``.

Constant ROM
------------

Words 0 to 4 are given in the Microarchitecture manual, section ROM map. The
model adds the Frobenius coefficients and leaves every other word zero.

==========  ================  ===============================================
Word        Name              Value
==========  ================  ===============================================
``w``       ``FROB_k_i_re``   real part of ``gamma[k][i]``, Montgomery form,
                              ``w = 5 + 10*(k-1) + 2*(i-1)``, k in 1..3,
                              i in 1..5
``w + 1``   ``FROB_k_i_im``   imaginary part, Montgomery form
35-511      none              zero
==========  ================  ===============================================

``rom.ADDRESS`` maps every name to its word, and the assembler takes the same
names after ``#``. ``cli rom --out rtl/core/rom_init.hex`` writes one comment
line followed by 512 lines of 99 hex digits, each word in the store layout
with its reserved bits zero.

Assembler
---------

A source file holds one statement per line, and ``;`` starts a comment.

=======================================  ====================================
Statement                                Meaning
=======================================  ====================================
``.image id=0x01 name=full``             image ID, cycle limit (``limit=``)
                                         and name, once, before anything else
``label:``                               address of the next word; a word may
                                         follow on the same line
``MUL r12, r0, #R2 | ADD b0+3, b1, r7``  one operation word, op0 before the
                                         bar; a single operation leaves op1
                                         as NOP
``NOP``                                  operation word with two NOPs
``JMP l``, ``CALL l``, ``RET``,          control words; any of them may carry
``LOOP k, n``, ``DJNZ k, l``, ``END``,   base writes such as ``b0=r12``
``SETB b2=r300``
=======================================  ====================================

Operands are ``rN`` (store word 0 to 511), ``bK+N`` (base K, offset 0 to 127,
``bK`` alone means offset 0) and ``#N`` or ``#NAME`` (ROM word 0 to 127).
Operation operands are written in the order dst, A, B and only the fields
that the operation uses are written: ``MULI dst, B``, ``INV A``, ``TZ A``,
``TZA A``, ``NEG dst, A``, ``DBL dst, A`` and ``MOV dst, A``. The assembler
applies every word rule, and each error message names the file and line.

``cli asm X.asm`` writes ``X.hex`` and ``X.json``. The hex file has a comment
line and then one 72-bit word per line (18 hex digits) from address 0, with
only the words used. The sidecar holds ``name``, ``image_id``,
``cycle_limit``, ``words`` and ``symbols`` (label addresses). Words past the
end of an image read as zero, which is an operation word with two NOPs.

Interpreter
-----------

``interp.execute`` runs one job from pc 0 on a 512-word store with INV, FLAG,
two loop counters, the four-entry return stack and three bases, and stops at
END or an abort. Every operand of a word is read when the word issues. When
two writes of one word reach the same store word at run time, the add-class
results land in op0, op1 order and the mul-class result lands last, as the
write slots dictate. MUL is defined by its result ``A*B*2^-391 mod p``, and
INV by ``A^-1 * 2^762 mod p`` (zero for A = 0, which sets the inverse-of-zero
error).

``interp.run_job`` is the subsystem's view of a job. It applies the intake
checks in the order LIMB_RANGE, NO_IMAGE, ZERO_ELEMENT, takes the cycle count
and any cycle-limit abort from the issue model, runs the interpreter for
exactly the number of words that the issue model issued, and returns the
error code, cycle count, result limbs (zero unless the error is OK), pass flag
and status word. The context field of that status word is the ``context``
argument, zero by default.

An image whose legal word breaks a word rule is not a job error. The
interpreter and the issue model raise ``ModelError`` for it, because the
engine's behaviour is then not specified. Both also stop with ``ModelError``
after 1,000,000 issued words, far beyond any real image, so that an image
without END and with a large cycle limit cannot hang the model.

Issue model
-----------

``issue.schedule(image)`` gives the schedule of one job as slot offsets from
``m0``. The schedule depends on no job data, because control flow never
depends on data and INV of zero does not abort, so it is computed once per
image and reused for every job.

For each word the model finds the earliest slot at which every issue rule
holds and issues the word there. This is exact because the context's state
does not change while a word waits. ``cli selftest`` compares this method
with a literal slot-by-slot evaluation of the rules on 40 random
straight-line programs. Rule 6 is checked as an invariant and raises
``ModelError`` if a store write slot would receive a fourth write.

=============  ===============================================================
Figure         Definition
=============  ===============================================================
``cycles``     ``3*(m1-m0+1)``
``issued``     issued words, END included
``mul_ops``    MUL and MULI operations
``add_ops``    add-class operations
``inv_ops``    INV operations
``mul_use``    multiplier lane slots busy (52 per operation) over ``4*(m1-m0+1)``
``add_use``    add lane slots busy (2 per operation) over ``4*(m1-m0+1)``
=============  ===============================================================

``cli issue --image X.hex --log F`` prints these figures and writes the issue
log, one line ``<slot offset> <pc hex>`` per issued word.

Three contexts and trace
------------------------

``issue.records(jobs)`` takes jobs given by context, start cycle (the core
cycle of slot ``m0``, congruent to the context modulo 3), tag and schedule. It
returns the global issue log ``(cycle, context, pc)`` and the engine trace
records ``(cycle, record)``. The start record is placed at the start cycle
minus 3, every issue at the start cycle plus three times its slot offset, and
the end record three cycles after slot ``m1``. ``issue.back_to_back`` starts
each context at cycle ``3 + c`` and begins its next job at slot ``m1 + 3``,
the earliest slot whose start record follows the previous end record.

``cli contexts --image X.hex --job 0:3:0x10 --job 1:4:0x11`` gives the same
for jobs named as ``CONTEXT:START[:TAG[:ERROR]]`` and writes the global log
(``--log``) and the records (``--records``, ``<cycle> <record hex>`` per
line).

``trace.encode`` turns the records into the halfword stream of one capture,
following the Interface manual, section Trace storage format. The caller
gives the start cycle, the records that find no room (by index), the count of
a leading gap for a stream begun after an SDRAM reset, and the end cycle. The
encoder makes these choices where the format leaves them open:

* every timestamp holds the cycle of the record that follows it, which then
  has delta 0, except the first of a stream, which holds the start cycle;
* records are placed one at a time, so a gap can end one chunk and its
  timestamp open the next, and a timestamp that fills a chunk before a job
  event is repeated at the start of the next chunk;
* a frame is padded when the next record comes more than 64 cycles after
  the last one offered (kept or dropped), and at the end;
* the end event does not carry the error code.

``trace.decode`` reads halfwords from a chunk boundary and gives the entries of
the issue log, gaps included, and the cycle of the first timestamp. It resets
its time and its record of each context's address at every chunk, and lists as
problems a chunk that opens with anything but a timestamp or a gap, a record
split across a chunk boundary, a short issue before its context's long form, a
gap without a timestamp after it, a job event without a timestamp just before
it, a timestamp that goes back and an unknown job event. The rest of a chunk
with a problem is skipped. A stream that ends inside a record is noted as
incomplete, which is the normal end of a capture cut by a core reset.
``trace.decode_ring`` first puts a ring dump in capture order with
``trace.ring_addresses``.

``trace.compare`` matches decoded entries against an issue log, record for
record, with each gap taking exactly its count of log records. The span of the
log begins at the first record at or after the stream's first timestamp, less
the records of a leading gap, and must end with the last decoded record unless
a tail is allowed. At a mismatch it moves on by cycle, so that a missing, extra
or changed record is reported as such. ``trace.rate`` gives the stream rate in
MB/s (10^6 bytes per second) at the 50 MHz core clock with three contexts back
to back. It leaves out the intake and read-out time between jobs, so it is an
upper bound for the image.

``cli trace --image X.hex`` prints the rate and can write the SDRAM word image
(``--words``, one 32-bit word per line) and the issue log (``--log``).
``cli contexts`` writes the issue log of jobs named one by one.

``cli trace-decode --dump D --out L`` decodes a dump and writes the issue log
format, with the comment ``# from <cycle>`` first and ``# incomplete <where>``
last when the stream is cut. The dump holds one hexadecimal word per line in
address order from a chunk boundary, or with ``--frames`` the words that the
device sent, of which the TRACE_DATA frames are used. ``--pointer``,
``--wrapped``, ``--full`` and ``--size-log2`` take POINTER, WRAPPED, FULL and
SIZE and decode the ring as the Interface manual says to read it (a full ring
from word 0). The command fails on any
problem. ``cli trace-compare DECODED LOG`` fails unless the two match, and
``--allow-tail`` accepts log records after the end of the trace (a capture
that a core reset cut, or one still running). ``--from CYCLE`` sets the start
of the span instead of the stream's first timestamp, and ``--dropped COUNT``
(TRACE_DROPPED) fails unless the gaps add up to it. Both commands exit with 2
on a line they cannot read.

Frames
------

``frames`` builds and checks header words (CRC-8 with polynomial 0x07 over
header bits 31 to 8), builds JOB, RESULT, REG_WRITE, REG_READ and REG_DATA
frames, and splits a word stream with the two-state parser of the Interface
manual, section Host protocol. ``job_beats`` and ``result_beats`` give the
73 beats of the subsystem job and result ports.

Vectors
-------

``cli vectors --cases C.json --out F.vec`` reads a cases file
(``{"image": ..., "jobs": [{"tag": ..., "limbs": [...]}, ...]}``, or a list
of such blocks) and writes the vector file. The image is a path to a hex file
or a name looked up as ``<name>.hex`` in each ``--image-dir`` (default
``build/ucode``). A job may set ``"image_valid": false`` to expect NO_IMAGE.

::

    image <hexpath> <image_id hex> <cycle_limit hex> <words>
    job <tag hex> <status hex> <cycles dec>
    in <12 limbs, 96 hex digits each>
    out <12 limbs, 96 hex digits each>

The context field (status bits 3 and 2) is written as zero because the
context that runs a job depends on intake timing, so the testbench must mask
it or check it against the context it observed.

Self-checks
-----------

``cli selftest`` runs in a few seconds and exits non-zero on the first
failure. It checks the tower and the hard-part identity, the reference
against the split exponentiation, every ROM word, word round trips and
rules, a small program's issue slots and results worked out by hand, the
intake precedence, the cycle-limit, illegal-word and stack-fault aborts, the
slot-by-slot comparison, the trace round trip with drops and a delta
overflow, and the CRC-8 check value.
