Protocol model
==============

The host link's replay rule and the ownership of job contexts are checked with
a Murphi model (``formal/murphi/host_link.m``), run by ``make model`` with
Rumur. The model is at the smallest size at which requests collide: two
contexts, two tags, three jobs, a result buffer of two entries, crossing FIFOs
of two words, two bridge clock losses and one core reset.

Each job is a message that moves from the host over the bridge pins, is
committed whole into the job FIFO, is taken by a context, finishes into the
result buffer, crosses to the bridge, is written to the pins and is
acknowledged back to the core, which releases it. A clock loss resets the
bridge domain and both result crossings, and the clock's return sends
LINK_RESTART and marks every unreleased result for replay. A core reset clears
the contexts, the job FIFO, the result buffer and the crossings, and the bridge
answers the jobs on its unanswered list with CORE_RESET.

Checks
------

* The host takes every result as the answer of exactly the job that owns the
  tag (a ghost job number travels with each message), and a result for a tag
  that is not outstanding is an error unless it has the replay flag.
* An acknowledgement that arrives while the parser is synchronized is an error.
* A job is never held by two contexts, nor by a context and the result buffer.
* Every state has an enabled rule until every job has been answered
  (deadlock detection ``stuck``, with a final rule that is enabled only when
  all jobs are answered).

The host reuses a tag as soon as no copy of an older job with that tag is held
anywhere. This stands for the rule that tags do not repeat within 32,768 jobs,
which is far more than the jobs the device can hold.

Results
-------

The model has 45,510 reachable states and passes in under a second. Four
planted faults, listed in ``formal/murphi/planted.txt``, are each caught:

==============================  ==========================================  ====================
Fault                           Finding                                     Testbench scenario
==============================  ==========================================  ====================
replay flag not set             result for a tag that is not outstanding    ``clock_stop``
restart without LINK_ACK        acknowledgement while synchronized          ``restart_race``
record cleared by bridge reset  deadlock (a job lost in a core reset is     ``bridge_then_core``
                                never answered)
no core-reset answers           deadlock                                    ``reset_core``
==============================  ==========================================  ====================

Each counterexample is a scenario of the top-level testbench. The first three
were seen to fail with the matching fault planted in the RTL. For the fourth,
a copy of the RTL without the tag record's marking failed the prototype's own
smoke test, and ``reset_core`` was not run against it.

Writing the model forced two decisions that are now in the Interface manual.
First, the host needs to know which jobs were committed before a restart, so
the restart word carries the tag of the last committed job. Second, jobs that
the host sent after the link restarted but before it saw LINK_RESTART could be
committed and then sent again, so the parser leaves the resynchronizing state
only on a LINK_ACK that carries the current restart number.

What the model leaves out
-------------------------

Frames are committed atomically, so partial frames appear only as frames that
were never committed. Framing errors and the ERROR frame, register frames,
trace readback and the SDRAM reset are not modelled. The result buffer and the
crossing FIFOs are modelled as queues, not as pointers, so Gray coding and the
unit reset handshake are not covered here. A second, cycle-level model of the
result release pipeline was not written.
