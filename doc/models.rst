Reference and protocol models
=============================

Three models come before the request stage and bank RTL. A Python reference
model gives every op's result bit for bit and runs the issue rules cycle by
cycle at the ports. Two Murphi models, checked with rumur, look at the places
where requests meet: one at the level of beats, lanes and responses, and one
at the bank pipeline cycle by cycle. Both are cut to the smallest size at which
requests collide, and each runs in well under the five-minute limit.

``make model`` (or ``make -C model all``) runs the reference self-test and the
three Murphi checks, and ``make -C model mutants`` runs the seeded faults
described below. Neither is part of CI. The checks need rumur (Debian package
``rumur``), and a missing tool, a build error or a time-out fails the target.
Rumur's C output is compiled with ``-O2 -mcx16`` and run on two threads with a
300 s limit. Build files go to ``build/model``.

Reference model
---------------

``model/atu_ref.py`` holds the op table, the two floating-point adders, a word
memory and the issue model. The adders work on exact integers. Subnormal
operands are read as zero, the exact sum is rounded to 24 or 11 bits with an
unbounded exponent, and the range rules of the specification follow. The
issue model takes a list of beats, the issue limit and the partition count
(6, 7 or 8), and returns for every cycle ``lsu_req_ready``, the handshake, the
lanes issued, the accept report, the lanes held by the FP hazard rule and the
responses with their cycles and old values.

``python3 model/atu_ref.py --self-test`` checks the examples of the
specification, 20,000 random normal pairs in each format against the host's
double arithmetic (a double sum rounded once more to binary32 or binary16 is
correctly rounded), the integer ops, the issue examples of the specification,
a 32-lane warp in four cycles, empty beats, issue limits 0, 3 and 8,
out-of-range ops at 6 partitions, a full queue, and 300 random runs at 6, 7
and 8 partitions against the plain sequential order (beat order, then lane
order). It passes with 0 failures. With ties rounded away from zero it
reports 1,065 failures, and with a one-row FP hazard table it reports 3.

``model/gen_cases.py`` writes ``tests/cases/fadd32.hex`` and
``tests/cases/hadd.hex`` from the reference model, 4,000 cases each, one case
a line as three 32-bit words (``a``, ``b``, expected sum) for ``$readmemh``.
The cases are all pairs of 26 special encodings, exact ties and values one
unit off a tie, cancellation to zero and near zero, tiny results, subnormal
operands, overflow including the tie at the largest normal number,
infinities, NaNs with assorted payloads, signed zeros, and random pairs with
close exponents. The binary32 file has 468 exact ties, 195 pairs of
normal operands whose nonzero sum is flushed to zero, and 164 results of -0. Every HADD line pairs two binary16
cases that were shuffled apart, so the halves carry unrelated cases (a NaN
beside a normal sum, an overflow beside a tiny result), and the file has
976 ties and 462 flushed sums over both halves.

Request-stage model
-------------------

``model/ordering.m`` is the request stage with the load-store pipe around
it. In each cycle the pipe may offer a beat of any content or nothing, the
request stage takes it into the two-entry queue if ``lsu_req_ready`` is high,
and the head beat issues by the four rules of the specification. Issued lanes
go to the banks as messages, the banks answer on the lanes, and the pipe checks
what it sees.

.. list-table::
   :header-rows: 1

   * - Item
     - Size in the model
   * - Lanes, banks
     - 2 lanes, 2 banks
   * - Words
     - 0x0000 and 0x0010 (bank 0, two rows) and 0x0001 (bank 1)
   * - Ops
     - ``ADD`` (adds 1) and ``FADD`` (adds 2), values modulo 3
   * - Beats
     - 3 in a run, any lane mask, including empty beats
   * - Queue, issue limit
     - 2 entries; limit 1 or 2, fixed for a run
   * - FP hold
     - 2 cycles
   * - Response delay
     - 1 cycle after the accept report (7 in the design)

The pipe side works out every lane's expected old value when the beat is
taken, from its own copy of memory in beat order and then lane order. It
fails the run on a response that no report announced, a response with
nothing outstanding, a wrong old value, a reported lane without a response in
its cycle, a report with no beat outstanding, a lane reported twice, and a
mask of 0 for a beat with lanes. The banks fail on an op for the wrong bank,
an op to a word whose FP op is still in the adder, and two answers on one
lane in one cycle. The request stage fails on two lanes for one bank in one
cycle and on a beat taken into a full queue. An invariant asks that a drained
unit has answered and reported every lane, and a liveness property asks that
the unit can always drain. Progress rests on that property: the rule for a
cycle without a beat is always enabled, so rumur's deadlock check (set to
``stuck``) can never fire.

The model leaves out the bank pipeline (a bank executes an op in one step and
asserts the FP gap instead), the crossbar delays (every response comes the
same fixed number of cycles after issue, which is the property the design
relies on), changes of the issue limit during a run, ops other than ``ADD``
and ``FADD`` (every other op issues like ``ADD``), out-of-range addresses and
resets. With a limit that could change in any cycle the run did not finish
in ten minutes. With the limit fixed but an unbounded stream of beats it had
passed 11 million states after seven and a half minutes, still without
finishing, so a run was cut to three beats.

Bank pipeline model
-------------------

``model/bank_pipeline.m`` is one bank from the R0 register to WB1, cycle by
cycle, as in the plan's pipeline table. In each cycle the request stage sends
one op or none, and it keeps the FP hold: no op to a word for two cycles
after an ``FADD`` to it. The model has these stages and tables:

.. list-table::
   :header-rows: 1

   * - Stage
     - Work in the model
   * - R0
     - SRAM row read at the rising edge that ends the cycle
   * - R1
     - read row registered, half select by the word's row bit, compare against
       E1, E2, E3 and W, youngest match registered as the bypass select
   * - E1
     - bypass mux (E2, E3, W, WB1 or the SRAM half), integer op, FP stage 1
   * - E2, E3
     - integer result rides along; an ``FADD`` has no integer result here
   * - W
     - ``FADD`` result, SRAM write on the falling edge with the half's mask
   * - WB1
     - result kept one more cycle as the oldest bypass source

The bank has two words, 0x0000 and 0x0010 at 8 partitions, which are the two
halves of SRAM row 0, so every read of one word also reads the other word's
half and every write is masked. The ops are ``LOAD``, ``ADD`` (adds 1) and
``FADD``, which stands in as ``3v + 1`` modulo 4: it has no fixed point and
does not commute with ``ADD``, so a lost or reordered FP result shows. Fields
of empty stages are undefined, and the E2 and E3 result of an ``FADD`` is
undefined too, so a bypass that picks it stops the run with a read of an
undefined value. A read and a write of one row on the same edge would also
leave the read data undefined, which is how the DR-1 case of the design review
is expressed.

Every op's old value is compared in E1 with a copy of memory updated in issue
order, and an invariant asks that the SRAM holds that copy once the pipeline
is empty. The constant ``FP_STAGES`` set to 4 gives the deeper adder of
finding DR-8: stages E2 to E4 carry integer results only, the bypass has five
sources (E2, E3, E4, W and WB1), and the hold is three cycles. Both depths are
run.

The model leaves out other rows and banks (their data never meets these
words), ``CAS``, ``STORE`` and the other integer ops (they differ from ``ADD``
and ``LOAD`` only in the value written), out-of-range ops, the response
crossbar, the counters, resets and scan.

Results
-------

Run ``make -C model all`` with rumur v2025.02.02, two threads:

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - State size
     - Time
     - Result
   * - Reference self-test
     - 
     - 
     - 
     - 1 s
     - 0 failures
   * - ``ordering``
     - 673,373
     - 1,830,508
     - 142 bits
     - 31 s
     - no error, liveness proved
   * - ``bank_pipeline``
     - 2,589,480
     - 14,664,216
     - 198 bits
     - 26 s
     - no error
   * - ``bank_pipeline_fp4``
     - 11,999,592
     - 64,473,120
     - 226 bits
     - 143 s
     - no error

Neither model found a fault in the rules as specified. The counterexamples
below come from faults seeded one at a time by ``make -C model mutants``,
which edits a copy of the model, runs it on one thread (so the trace is a
shortest one) and fails unless the check catches the fault. All eight were
caught in the run above. Cycles are issue cycles at the request stage, and
the lane and address are those of the trace.

.. list-table::
   :header-rows: 1

   * - Seeded fault
     - Caught by
     - Counterexample
     - Bench coverage
   * - FP hold of one cycle
     - bank: op inside the FP hold
     - Limit 1. Beat A lane 1 ``FADD`` 0x0000, then an empty beat, then beat
       C lane 1 ``ADD`` 0x0000, offered in cycles 0, 1 and 2. The ``FADD``
       issues in cycle 1 and the empty beat retires in cycle 2, so C's lane
       must wait until cycle 4.
     - ``model_cases``, with the exact cycle of every report.
   * - Hazard table ages only in cycles that issue a lane
     - liveness: the unit never drains
     - Limit 2. Beat A: lane 0 ``ADD`` 0x0001, lane 1 ``FADD`` 0x0000. Beat
       B: lane 0 ``FADD`` 0x0001, lane 1 ``ADD`` 0x0001. B's lane 1 is held,
       nothing else issues, the table never ages and the lane is held for
       ever. It must issue three cycles after B's lane 0.
     - ``model_cases``; also ``same_address`` (FP back to back on one word).
   * - ``lsu_req_ready`` high with two entries
     - beat taken into a full queue
     - Limit 1. Beat A: lanes 0 ``FADD`` and 1 ``ADD``, both 0x0000, then two
       empty beats in cycles 1 and 2. Ready must be low in cycle 2.
     - ``model_cases``; every run checks ready against the queue in every
       cycle.
   * - W bypass removed
     - wrong old value
     - ``ADD`` 0x0000, two ``LOAD`` of 0x0010, then ``LOAD`` 0x0000 three
       cycles after the ``ADD``. It must return the sum.
     - ``model_cases`` and ``same_address``, same word at distance 3.
   * - WB1 bypass removed
     - wrong old value
     - As above with three loads of 0x0010 between, so the same-word
       ``LOAD`` is four cycles behind.
     - ``model_cases`` and ``same_address``, same word at distance 4.
   * - FP hold removed
     - read of an undefined value (E2 result of an ``FADD``)
     - ``FADD`` 0x0000, then ``LOAD`` 0x0000 one cycle later.
     - The hold itself is seen at the ports: ``same_address`` FP back to
       back, distance 1.
   * - SRAM write on the rising edge
     - read of an undefined value (read meets write)
     - ``ADD`` 0x0000, then loads of 0x0000; the one five cycles behind reads
       the row as the ``ADD`` writes it. A read of 0x0010 at that distance
       meets the same write, which is DR-1.
     - ``same_address``, half-row and same-word pairs at distance 5. The
       ``model_cases`` replay of this trace does not catch it, because in
       Verilator a read and a write on one edge resolve write-first.
   * - Four-stage adder with a two-cycle hold
     - read of an undefined value (E4 result of an ``FADD``)
     - ``FADD`` 0x0000, two loads of 0x0010, then ``LOAD`` 0x0000 three
       cycles after the ``FADD``.
     - Only if the fourth stage is taken; then ``same_address`` at distance 3.

Decisions in the models
-----------------------

These choices were needed to write the models. The interface document now
states each of them:

- The FP hold counts clock cycles, whether or not the head beat issues a
  lane, and idle cycles and empty beats count. A table that ages only when a
  lane issues deadlocks as soon as the head's only pending lane is held.
- A lane held by the FP rule is still pending for rule 3, so it holds back the
  higher lanes of its bank, and it does not count against the issue limit.
- Lanes are answered without a tag, so per-lane order rests on the same
  response delay for every bank and op. Out-of-range ops, ``LOAD`` and code
  15 take the full eight cycles too.
- An out-of-range op uses bank ``a mod B`` for rule 3 and its full address for
  the FP hazard rule, like any other op. The reference model and the bench
  both do this.
- Every valid in-range op in E2, E3, W and WB1 is a bypass source, including
  ``LOAD``, a failed ``CAS`` and code 15, which pass their unchanged value on.
  The E2 and E3 value of an FP op is never selected, and the FP hold is what
  guarantees it.
- The SRAM reads a whole row and writes one half under its mask, on the
  falling edge. An op five or more cycles behind a write reads the SRAM, four
  or fewer cycles behind it takes the bypass.
- The issue limit in force is the value of ``MODE`` in the cycle in which
  the request stage decides the next head, which is the cycle in which the
  previous head retires or the beat is taken into an empty queue.

Points in the specification
---------------------------

Writing the models showed these gaps in the Arrowtown-ATU interface:

- Addresses and banks does not say which bank an out-of-range op uses for the
  issue rules, nor that it is answered after eight cycles like any other op.
- The examples in Issue and ordering hold at 8 partitions only. At 6 and 7
  partitions 0x0010 is in bank 4 and bank 2, so the lanes to 0x0000 and
  0x0010 issue together.
- The FP hazard rule says "cycles t+1 and t+2" but not that these are clock
  cycles that count while nothing issues or the queue is empty.
- "When the next beat becomes the head" leaves open which cycle's ``MODE``
  value is used for a beat taken into an empty queue.
- The partition's ``CNT1`` and ``CNT4`` count forwarded ops, but it is not
  said whether an old value forwarded from a ``LOAD`` or a failed ``CAS``
  counts.
