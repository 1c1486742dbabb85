Top-level testbench
===================

The testbench (``atu_tb``) drives one ``atu_top`` through its ports and
checks everything it sees against rules taken from the Arrowtown-ATU
interface specification. Nothing in the design is read. ``clk`` runs at
``+period_ns`` (1.1111 ns by default), ``ring_clk`` at 10 ns with a start
offset of 3.217 ns, so the two clocks never line up, and the scan clocks,
``scan_en`` and ``scan_in`` are held at 0.

Build and run it from the project root::

   verilator --binary --timing -Wno-fatal --top-module atu_tb -Irtl \
       rtl/atu_pkg.sv rtl/*.sv tb/asap7_cells.sv tb/atu_tb.sv
   obj_dir/Vatu_tb +test=random +seed=2 +period_ns=1.1111

Every run ends with a ``SUMMARY`` line and then ``BENCH PASS``. The first
mismatch prints ``BENCH FAIL`` with the cycle, lane, address, op, expected
and seen values, and stops the run. A watchdog stops a run after 60 us of
simulated time (200 us for ``reset_both``).

How it checks
-------------

Inputs are driven and outputs sampled on the falling edge of each clock.
Inactive lanes carry random fields, and while ``lsu_req_ready`` is low the
bench often offers a random beat that is never taken.

The issue checker predicts the exact accept report of every cycle. It keeps
the beats in the two-entry queue, and for the head beat applies the four
issue rules (pending, FP hazard, lower lane on the same bank, issue limit).
A report with the wrong mask, a missing report or an extra one fails. The
issue limit of a beat may be any value that the top's ``MODE`` could have
delivered by the time the beat became the head: a new value may apply from
the ring edge at which its write passes the top node and must apply 3 ring
cycles plus 4 core cycles later. A write that arrives while an earlier
transfer may still be open gets 3 more ring cycles for the acknowledge to
return, plus a full transfer. A beat keeps one limit, and limits never go back
to an older value. ``lsu_req_ready`` is checked in every cycle against the
queue occupancy at the end of the cycle before.

Ops are applied to a memory model in issue order. Each word holds a set of
candidate values: none at the start (the SRAM contents are unknown), one
after a ``STORE`` or ``EXCH``, and several after a core reset has cut ops
whose writes may or may not have happened. A response must come exactly 8
cycles after its issue cycle on its own lane and carry a value of the set.
Ops on unknown words are not checked and leave the word unknown unless they
write it outright. ``FADD`` and ``HADD`` are computed by the bench's own
functions, written from the floating-point rules of the specification.

The ring checker expects each flit at ``ring_out`` 9 ring cycles after it
entered, with ``done`` set and the data of a register model when it hits a
present node, and unchanged otherwise. ``SNAP`` may read busy for 4 ring
cycles after a write and must read 0 after that.

The counters are derived from what the ports showed. Where the wording
leaves more than one reading, the bench computes a lower and an upper count
and accepts anything in between:

.. list-table::
   :header-rows: 1

   * - Counter
     - Lower count
     - Upper count
   * - beats that took more than one issue cycle
     - beats with more than one accept report
     - beats whose last issue came after their first cycle at the head
   * - issue cycles after a beat's first
     - accept reports less one
     - cycles from the first cycle at the head to the last issue
   * - cycles with a lane held by the FP rule
     - a held lane that no lower lane or the issue limit would stop
     - any pending lane on a held word
   * - forwarded ops
     - ops one cycle behind a writing op on the same word
     - ops within 12 cycles of any op on the same word
   * - cycles with a lane of a bank pending
     - lanes of the head beat
     - lanes of both queued beats

The ``ring`` run has a phase of traffic shaped so that both counts agree for
every counter, so those phases are checked exactly.

``FIGURE latency_cycles`` is the largest handshake-to-response distance of
an uncontended op (a beat that was the queue's only entry and issued in full
in the cycle after its handshake).

Runs
----

.. list-table::
   :header-rows: 1

   * - Plusargs
     - What it does
     - Covers
   * - ``+test=directed``
     - Every op code on signed and unsigned edge values, ``CAS`` hit and
       miss, ``STORE`` against ``EXCH``, code 15, the FP examples of the
       specification and more FP corners, the issue-order examples, empty
       beats, all 256 lane masks, every issue limit from 0 to 15, and the FP
       vectors in ``tests/cases/fadd32.hex`` and ``tests/cases/hadd.hex``
       checked against the bench's own functions and then through real
       ``FADD`` and ``HADD`` ops. Out-of-range addresses do not exist at 8
       partitions, so that part prints a note and runs only at 6 or 7.
     - Op codes, floating-point adds, issue and ordering, DR-6 (at 6 or 7
       partitions)
   * - ``+test=random +seed=1``, ``+test=random +seed=2``
     - 3,000 random beats each, over a small address pool with hot words,
       one bank with many rows, SRAM-row partners and random words, random
       lane masks and gaps, and issue-limit writes in mid-traffic.
     - Issue and ordering, order on one word
   * - ``+test=same_address``
     - Integer ops to one word in every cycle, FP adds back to back on one
       word, and pairs of ops in one bank whose addresses differ only in
       address bit 4 (the two halves of one SRAM row) or not at all, at
       issue distances 1 to 6, with all 16 op codes first and second.
     - FP hazard rule, order on one word, DR-1, DR-8
   * - ``+test=workload``
     - 2,000 beats of eight conflict-free ``FADD`` lanes in banks 0 to 7,
       rotating over rows 0 to 3, and prints ``FIGURE lane_ops_per_cycle``.
     - Throughput, power activity
   * - ``+test=reset_core``
     - Six core resets of the minimum length in mid-traffic, a beat taken in
       the first cycle ``lsu_req_ready`` is high, one to three ``MODE`` writes
       followed by a core reset and the issue limit checked at the lane port,
       and snapshots in flight across a core reset.
     - Core reset alone, DR-3, DR-5
   * - ``+test=reset_ring``
     - Ring resets of the minimum length in mid-traffic, flits offered
       during the reset, and one to three ``MODE`` writes followed by a ring
       reset with the issue limit returning to 8.
     - Ring reset alone, DR-3
   * - ``+test=reset_both``
     - A power-on reset of both domains at the minimum lengths, both resets
       together in mid-traffic, and a sweep that asserts a core, ring or
       both reset at each of 40 core-cycle offsets after a ``MODE`` write
       passes the top node, then compares the ``MODE`` read back with the
       issue limit seen at the lane port.
     - Both resets, minimum reset lengths, DR-3
   * - ``+test=ring``
     - ``ID``, ``MODE`` and unused registers of all 16 node numbers
       (missing nodes leave ``done`` low), writes to read-only registers,
       counter clear and enable, snapshots of every node against the derived
       counters, and issue-limit changes in mid-traffic with a flit in every
       ring cycle.
     - Register ring, registers, counters

Results
-------

Measured with Verilator 5.046 on the full design with 16 banks.

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles
     - Wall time (s)
     - Result
   * - ``test=directed``
     - 8,438
     - 0.21
     - pass
   * - ``test=random,seed=1``
     - 7,035
     - 0.14
     - pass
   * - ``test=random,seed=2``
     - 7,997
     - 0.17
     - pass
   * - ``test=same_address``
     - 5,524
     - 0.11
     - pass
   * - ``test=workload``
     - 2,224
     - 0.05
     - pass, ``lane_ops_per_cycle`` 8.00, ``latency_cycles`` 9
   * - ``test=reset_core``
     - 7,426
     - 0.15
     - fails at the last snapshot case, see below
   * - ``test=reset_ring``
     - 3,564
     - 0.07
     - pass
   * - ``test=reset_both``
     - 44,544
     - 0.67
     - pass
   * - ``test=ring``
     - 14,589
     - 0.19
     - pass

Every run that passes reports ``latency_cycles`` 9.

Open items
----------

The last case of ``reset_core`` fails. A ``SNAP`` write reaches partition 3
at 8,043.2 ns, a ``SNAP`` read of that node 20 ns later still reads busy 1,
and ``rst_n`` falls 0.6 ns after that. ``CNT0`` of partition 3 then reads
0x18 where the specification requires 0 for a snapshot in flight when the
core reset starts. With the reset falling at the very edge where the writes
reach their nodes, every node reads zeros.

The specification bounds a ``MODE`` transfer at 3 ring cycles plus 4 core
cycles after the write, and also says that a write during a transfer goes in
the next one. Those cannot both hold, so the bench allows a write that
arrives during a transfer 6 ring cycles plus 4 core cycles beyond the open
transfer's own bound.
