Top-level testbench
===================

The testbench (``atu_tb``) drives one ``atu_top`` through its ports and
checks everything it sees against rules taken from the Arrowtown-ATU
interface specification. Nothing in the design is read. ``clk`` runs at
``+period_ns`` (1.1111 ns by default), ``ring_clk`` at 10 ns with a start
offset of 3.217 ns, so the two clocks never line up. The scan clocks,
``scan_en`` and ``scan_in`` are held at 0, except in the shift at the end
of ``reset_both`` and in the ``shift`` run (see Scan shift). The checkers
start after time 0, because a clock that a gate simulation starts high
falls at time 0, before any input is driven.

Build and run it from the project root::

   verilator --binary --timing -Wno-fatal --top-module atu_tb -Irtl \
       rtl/atu_pkg.sv rtl/*.sv tb/asap7_cells.sv tb/atu_tb.sv
   obj_dir/Vatu_tb +test=random +seed=2 +period_ns=1.1111

Every run ends with a ``SUMMARY`` line and then ``BENCH PASS``. The first
mismatch prints ``BENCH FAIL`` with the cycle, lane, address, op, expected
and seen values, and stops the run. A watchdog stops a run after 60 us of
simulated time (100 us for ``directed`` and ``ring``, 200 us for
``reset_both``).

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
cycles after a write and must read 0 after that. Busy cannot clear before
the request and its acknowledge have crossed two-flop synchronizers, so a
second write that reaches the node in the 4 ring cycles after the first
is taken as a write while busy. It is ignored, the 4 cycles still count
from the first write, and the counters read the first snapshot.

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

The ``ring`` run has two phases of traffic shaped so that both counts agree
for every counter, so those phases are checked exactly, and the bench fails
if its own counts disagree there. The second phase is 3,600 beats of four
``STORE`` and ``ADD`` pairs, one pair per bank, each beat one cycle apart
from the next. Each ``ADD`` is forwarded and waits one cycle, so at
8 partitions every bank counts 1,800 ops, 900 forwarded ops and 900 waiting
cycles, and the top counts 3,600 beats, multi-cycle beats and extra issue
cycles. Every one of these has bit 9 set.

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
       ``FADD`` and ``HADD`` ops in every bank (an ``EXCH`` loads the first
       operand and returns the sum the word held before). Row 0 of every
       bank is stored and then read, added and exchanged after 1 to 8 idle
       cycles in that bank, because a bubble leaves row 0 in the bank
       pipeline. Every bank also gets ``CAS`` hits and misses and FP adds
       whose rounding or sum carries into the next exponent, and an FP add
       in each lane is followed one or two beats later, in back-to-back
       cycles, by an op on the same word (address bit 4 set, held) or on
       its SRAM-row partner (not held). It starts by checking
       ``atu_pkg::part_group`` against the scan group table of the
       specification, and that all four groups have members. At 6 and 7
       partitions every op code also goes to out-of-range addresses (see
       below). Out-of-range addresses do not exist at 8 partitions, so that
       part prints a note there.
     - Op codes, floating-point adds, issue and ordering, DR-4, DR-6 (at 6
       or 7 partitions)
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
       two ``MODE`` writes that pass the top node while the core is in reset
       (the first beat after ``lsu_req_ready`` rises, the probes and the
       ``MODE`` read back must all show the second), a ``MODE`` write that
       passes the node 0 to 7 core cycles before ``rst_n`` falls and a second
       one during the reset (at the top the first beat after
       ``lsu_req_ready`` rises must issue under the second limit, and at
       partition 0 every op after the reset must be counted), a ``MODE``
       write that passes the top node at the second ring edge after
       ``rst_n`` rises, with the reset 0 to 26 core cycles over its minimum
       (the first beat after ``lsu_req_ready`` rises must issue under it),
       and snapshots in flight across a core reset. Then a core reset with every bank idle, after
       which both halves of row 0 of every bank must read back as stored,
       and 27 core resets during which every partition's ``MODE`` goes from
       counting off to counting on (see Mutants).
     - Core reset alone, SRAM contents and partition counters across a core
       reset, DR-3, DR-5
   * - ``+test=reset_ring``
     - Ring resets of the minimum length in mid-traffic, flits offered
       during the reset, one to three ``MODE`` writes followed by a ring
       reset with the issue limit returning to 8, and a write sent 1, 2 and
       3 ring cycles after ``ring_rst_n`` rises to the top's ``MODE`` and
       ``SNAP`` and to the last partition's ``MODE``. Each must either leave
       ``ring_out`` and take effect, or be dropped without effect (no
       ``MODE`` change, no snapshot), and a ``NOTE`` line says which.
     - Ring reset alone, DR-3
   * - ``+test=reset_both``
     - A power-on reset of both domains at the minimum lengths, both resets
       together in mid-traffic, and a sweep that asserts a core, ring or
       both reset at each of 40 core-cycle offsets after a ``MODE`` write
       passes the top node, then compares the ``MODE`` read back with the
       issue limit seen at the lane port. It ends with a scan shift (see
       below).
     - Both resets, minimum reset lengths, scan shift, DR-3
   * - ``+test=shift``
     - A chain test in shift mode with the functional inputs idle: a flush
       of zeros, then ``0101..`` through every chain, then both resets,
       300 random beats with ring traffic and a snapshot of every node (see
       Chain test and shift power).
     - Scan shift, shift-mode power, both resets after a shift
   * - ``+test=ring``
     - ``ID``, ``MODE`` and unused registers of all 16 node numbers
       (missing nodes leave ``done`` low), writes to read-only registers,
       counter clear and enable, snapshots of every node against the derived
       counters, issue-limit changes in mid-traffic with a flit in every
       ring cycle, counts past 512 checked exactly, and a second ``SNAP``
       write 1 to 4 ring cycles after the first at every node.
     - Register ring, registers, counters
   * - ``+test=model_cases``
     - The counterexamples of the Murphi models, replayed at the ports
       (see the table below).
     - FP hazard rule, ``lsu_req_ready``, bank bypass, DR-1, DR-8

Model counterexamples
---------------------

Each seeded fault of the request-stage and bank-pipeline models left a
shortest trace. The ``model_cases`` run plays each trace as a short
sequence of one- and two-lane beats and fixes in advance the cycle of every
handshake, every accept report with its mask, every response with its value,
and, where the trace is about it, ``lsu_req_ready``. Cycles are counted from
the handshake of the case's first beat (cycle 0), and a cycle with no
expected report or response must have none. The usual checkers run at the
same time. The cycles follow from the issue rules alone, so the cases hold
at every partition count. Word 0 and its SRAM-row partner (row 1 of bank 0,
0x0010 at 8 partitions) are stored first, and then:

.. list-table::
   :header-rows: 1

   * - Case
     - Model fault it replays
     - Beats and expected cycles
   * - ``fp_hold_idle``
     - FP hold of one cycle
     - Limit 1. Lane 1 ``FADD`` 0x0000, an empty beat and lane 1 ``ADD``
       0x0000 are taken in cycles 0, 1 and 2. Reports in cycles 2 (mask
       0x02), 3 (mask 0) and 5 (0x02), so the ``ADD`` issues in cycle 4,
       three cycles after the ``FADD``. Responses in cycles 9 and 12, the
       second carrying the sum.
   * - ``hazard_ageing``
     - Hazard table that ages only in cycles that issue a lane
     - Limit 2. Beat A (lane 0 ``ADD`` 0x0001, lane 1 ``FADD`` 0x0000) and
       beat B (lane 0 ``FADD`` 0x0001, lane 1 ``ADD`` 0x0001) in cycles 0
       and 1. Reports 0x03, 0x01 and 0x02 in cycles 2, 3 and 6, and nothing
       in cycles 4 and 5 while B's lane 1 is held. Responses in cycles 9, 10
       and 13.
   * - ``ready_two_entries``
     - ``lsu_req_ready`` high with two entries
     - Limit 1. Beat A (lanes 0 ``FADD`` and 1 ``ADD``, both 0x0000), then
       two empty beats offered from cycles 1 and 2. Ready is low in cycles
       2 to 4, and the second empty beat is taken in cycle 5. Reports in
       cycles 2, 5, 6 and 7.
   * - ``w_bypass``
     - W bypass removed
     - ``ADD`` 0x0000, two ``LOAD`` of 0x0010 and ``LOAD`` 0x0000 in cycles
       0 to 3. The last load, three cycles behind the ``ADD``, returns the
       sum in cycle 12.
   * - ``wb1_bypass``
     - WB1 bypass removed
     - As ``w_bypass`` with three loads of 0x0010, so the same-word load is
       four cycles behind and returns the sum in cycle 13.
   * - ``write_edge_same_word``
     - SRAM write on the rising edge
     - ``ADD`` 0x0000, then five loads of 0x0000 at distances 1 to 5, each
       returning the sum.
   * - ``write_edge_half_row``
     - SRAM write on the rising edge (DR-1)
     - ``ADD`` 0x0000 and a load of 0x0010 five cycles behind it, a load of
       0x0000 at six, then ``STORE`` 0x0010 and the same pair of loads. Each
       load of the other half returns that half unchanged.
   * - ``fp_read_distance_1``, ``hadd_read_distance_1``
     - FP hold removed
     - ``FADD`` (then ``HADD``) 0x0000 and a ``LOAD`` 0x0000 in the next
       cycle. The load is held to three cycles behind and returns the sum
       in cycle 12.
   * - ``fp_read_distance_3``
     - Four-stage adder with a two-cycle hold (DR-8)
     - ``FADD`` 0x0000, two loads of 0x0010 and ``LOAD`` 0x0000 in cycles 0
       to 3. The load three cycles behind the ``FADD`` returns the sum.

Scan shift
----------

The ``reset_both`` run ends by storing three words in each of the four
SRAMs of every bank (two halves of one SRAM row and a random word). With
the traffic drained, both functional clocks are stopped low, ``scan_en``
rises, and the four group clocks run 400 cycles of 5 ns with their rising
edges at 0, 1.25, 2.5 and 3.75 ns. ``scan_in`` stays 0. In the first 340
cycles the bench drives random beats (mostly ``STORE``) to those words and
random ring flits. The RTL keeps running on the shift clocks, so its
pipelines take these beats, and the idle 60 cycles at the end let them empty
while the SRAMs are not clocked. The shift clocks stop, ``scan_en`` falls,
both resets are asserted, and the functional clocks restart. Both resets are
held for the minimum lengths.

Until the resets have acted, nothing is checked (4 core cycles and 4 ring
cycles after the restart), because on a netlist with scan chains every
flip-flop then holds shifted data. After ``lsu_req_ready`` rises every word
with a known value is loaded and must return what it held before the shift.

Chain test and shift power
~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``shift`` run enters shift mode the same way, with the lane and ring
inputs idle, and runs 5,600 cycles of the four group clocks. Each
``scan_in[c]`` is launched 1 ns after the rising edge of its group's clock
(group ``c/2`` for chains 0 to 7, group 0 for chains 8 and 9), and
``scan_out[c]`` is sampled just before the next rising edge of the same
clock.

.. list-table::
   :header-rows: 1

   * - Group cycles
     - ``scan_in``
     - Purpose
   * - 0 to 2,599
     - 0
     - flush, after which every chain output is steady
   * - 2,600 to 5,199
     - ``0101..``
     - fill, in which each chain output starts to alternate
   * - 5,200 to 5,599
     - ``0101..``
     - power window, printed as ``FIGURE shift_window_from_ns`` and
       ``FIGURE shift_window_to_ns``

Every stage of a chain inverts, so a steady input gives a steady output and
an alternating input an alternating one, whatever the chain's polarity. The
first 1 of the pattern reaches ``scan_out`` of a chain of L flip-flops at the
pattern's edge L + 1, so the output first changes in pattern cycle L + 1 and
must change in every cycle after that. The bench prints the length of every
chain it sees at the ports, and fails if an output that has started to
alternate stops, if a chain is longer than 2,600 flip-flops (the window
would then open before the chain is full), or if an output neither follows
the pattern nor stays low. An output that stays low through the whole shift
belongs to a port that the model under test ties, as the RTL and the
synthesized netlists tie every ``scan_out``, and gets a note.

The chains are well inside the limit. A partition chain has 1,086
flip-flops in the placed partition, so a top chain through two partitions
has 2,172, and the top's 4,354 flip-flops give chains 8 and 9 about 2,177
each. With a behavioural chain of those lengths put into a copy of the RTL,
the run printed exactly these lengths and passed. It failed as it should
with partition chains of 1,400 (top chains of 2,800) and with
``scan_out[9]`` stuck at 1.

In the window every chain is full, so every flip-flop toggles in every
cycle, which is the heaviest shift load. The shift variants of the two
configurations take power and IR from this window. Each includes the
configuration of its level and adds only its name and ``[power]``, so files,
limits and every other setting stay the same:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Name
     - Power mode and run
   * - ``signoff/atu_top.toml``
     - ``atu_top``
     - func, ``test=workload`` (the default)
   * - ``signoff/atu_top_shift.toml``
     - ``atu_top-shift``
     - shift, ``test=shift``, window only
   * - ``signoff/atu_part.toml``
     - ``atu_part``
     - func, ``test=workload`` (the default)
   * - ``signoff/atu_part_shift.toml``
     - ``atu_part-shift``
     - shift, ``test=shift``, window only

They run like the others, for example
``signoff run signoff/atu_top_shift.toml``. In a variant the figure
``bench_cycles`` comes from the ``shift`` run, because ``[power] workload``
also names the bench's workload run.

After the window the clocks stop, ``scan_en`` falls and both resets are
asserted and held for the minimum lengths, as in ``reset_both``. Nothing is
stored before this shift and no word is read back after it, because the
chains may leave a valid write in a bank pipeline that reaches its SRAM
before the synchronized reset does (see Open items). The 300 beats that
follow start from unknown words, and the snapshot must read the counts of
that traffic alone.

Out-of-range addresses
----------------------

At 6 and 7 partitions the directed run sends every op code to an address
above the capacity and to 0x3FFF. The response must be 0 in its usual
cycle. We also watch the in-range word that the op would reach if the top
bits of its row were dropped (the address less the capacity, same bank).
That word holds a known value, a ``CAS`` compares against it, loads read it
at distances 1 to 5 and 8 behind the out-of-range op, and in-range writes to
it go one to five cycles ahead of the op, so a stray write or a bypass in
either direction shows. An ``FADD`` to the out-of-range address then holds a
later lane to the same address but not a lane to the in-range word, and a
lane in the same bank is held back by the bank rule. The random runs add
two out-of-range words and their in-range partners to the address pool at 6
and 7 partitions.

The bench is built for the partition count of ``atu_pkg``.
``scripts/sim_sizes.sh`` copies the RTL to ``build/sim_sizes/6`` and
``build/sim_sizes/7``, sets ``ATU_PARTITIONS`` in the copy, builds the bench
there and runs ``+test=directed`` and ``+test=random +seed=1``. It prints a
summary line for each run and fails on a failed build or run.

Results
-------

Measured by the sign-off bench check (``signoff run signoff/atu_top.toml
--only bench,mutants,coverage -j 2``, commit 78d885e) on the full design
with 16 banks: Verilator 5.046, the check's own build of the bench, with the
coverage and mutants checks running beside it and a layout run on the same
machine, so the wall times are loose. The cycles are core
cycles. The ``shift`` run adds 5,600 group cycles (28 us) with the core clock
stopped.

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles
     - Wall time (s)
     - Result
   * - ``test=directed``
     - 38,438
     - 1.87
     - pass
   * - ``test=random,seed=1``
     - 7,719
     - 0.24
     - pass
   * - ``test=random,seed=2``
     - 7,809
     - 0.30
     - pass
   * - ``test=same_address``
     - 5,524
     - 0.22
     - pass
   * - ``test=workload``
     - 2,224
     - 0.11
     - pass, ``lane_ops_per_cycle`` 8.00, ``latency_cycles`` 9
   * - ``test=reset_core``
     - 57,314
     - 1.93
     - pass
   * - ``test=reset_ring``
     - 6,388
     - 0.23
     - pass
   * - ``test=reset_both``
     - 45,142
     - 1.11
     - pass
   * - ``test=shift``
     - 1,815
     - 0.45
     - pass, no chain at the ports of the RTL
   * - ``test=ring``
     - 30,893
     - 1.04
     - pass
   * - ``test=model_cases``
     - 956
     - 0.04
     - pass

Every run reports ``latency_cycles`` 9. The eleven runs take 7.5 s of wall
time together (the check's ``rtl_simulation_s``, against its budget of
40 s), and the whole bench check 543 s, most of it the build. The
snapshot case at the end of ``reset_core`` reads busy 1 after the ``SNAP``
write and zeros in every counter after the core reset, as the specification
requires.

``scripts/sim_sizes.sh`` at 6 and 7 partitions (build at ``-O0``):

.. list-table::
   :header-rows: 1

   * - Partitions
     - Run
     - Cycles
     - Result
   * - 6
     - ``test=directed``
     - 8,690
     - pass, 160 out-of-range responses checked
   * - 6
     - ``test=random,seed=1``
     - 7,863
     - pass
   * - 7
     - ``test=directed``
     - 8,870
     - pass, 160 out-of-range responses checked
   * - 7
     - ``test=random,seed=1``
     - 7,809
     - pass

CI runs the sign-off coverage check on both levels (``coverage`` in
``CI_CHECKS`` of the Makefile), at the bar of 90 % of lines and of branches.
No code is excluded. With all eleven runs at 8 partitions:

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
     - Check time (s)
   * - ``atu_top``
     - 100 % (525 of 525)
     - 100 % (207 of 207)
     - 543
   * - ``atu_part``
     - 100 % (332 of 332)
     - 100 % (172 of 172)
     - 469

Both lists of uncovered lines are empty. The top's figures come from the
run above, the partition's from ``signoff run signoff/atu_part.toml --only
mutants,coverage -j 3`` on the RTL of dfdec3c with the bench before the
release cases of 78d885e, which can only add to it. The check times are from
runs in which the checks build at the same time. The mutation draw is the
default one of sign-off 1.6d, and every run passes with no mutant on. The
RTL of dfdec3c changed the draws. Its fixes made partition mutants 16 and
91 survive and added top mutant 103, and the release cases of
``reset_core`` then caught 91 and 103 (see Mutants). The partition's
figures come from ``signoff run signoff/atu_part.toml --only bench,mutants
-j 3`` with the bench of 78d885e:

.. list-table::
   :header-rows: 1

   * - Level
     - All modules
     - Control logic
     - Check time (s)
   * - ``atu_top``
     - 28 of 30
     - 19 of 20
     - 1,373
   * - ``atu_part``
     - 27 of 30
     - 19 of 20
     - 674

Mutants
-------

The sign-off's mutants check draws 30 mutants over all modules and 20 in
control logic at each level. In the partition's draw the partition copy
under test is ``gen_part[0]``, so its ring node is node 0 and its banks are
banks 0 and 1. Three mutants of the draws are caught only by cases written for
them:

.. list-table::
   :header-rows: 1

   * - Mutant
     - What changes at the ports
     - Caught by
   * - Partition 18, reset value of bank 0's ``e3_write`` inverted
       (``rtl/atu_bank.sv:231``)
     - The bank's idle pipeline writes its own row 0 when a core reset ends,
       so word 0x0000 reads 0 afterwards.
     - The row 0 read-back after the core reset with the banks idle
       (``reset_core``).
   * - Top 103, the top node's ``MODE`` launch no longer held off by
       ``core_rst_seen`` (``rtl/atu_ring_node.sv:142``)
     - The node keeps sending ``MODE`` while it sees the core in reset. A
       copy launched in the last ring cycles of the reset is taken once the
       core is out of it, so a ``MODE`` write that passes the node at the
       second ring edge after ``rst_n`` rises misses the first beat after
       ``lsu_req_ready`` rises.
     - ``mode_write_at_core_release`` in ``reset_core``: with the reset 0
       to 26 core cycles over its minimum, the first beat must issue under
       the limit written.
   * - Partition 91, the same change in partition 0's node
     - As mutant 103. A write of counting on that passes partition 0's node
       at the second ring edge after ``rst_n`` rises lands after the copy of
       counting off from before it, so ops after the reset go uncounted.
     - ``mode_write_at_part_release`` in ``reset_core``: with the reset 0
       to 26 core cycles over its minimum, every op after the reset must be
       counted.

The sweep of 27 core resets in ``reset_core`` rests on this reading of the
specification. After a core reset the core side of a node may run on the
reset value of ``MODE`` until the copy that the node sends again has landed,
but never on a ``MODE`` from before the reset. Both the reset value and the
new ``MODE`` count, so every op must be counted. The copy of partition 0
lands after ``lsu_req_ready`` rises only when a ring edge falls between the
top's and the partition's end of reset, which is two core cycles apart.
Before commit dfdec3c the sweep caught mutants 16 and 91, because a copy
launched just before the node saw the reset was taken by the core when the
reset ended. That was a fault of the RTL (doc/plan.rst, RTL freeze), and
with the core now acknowledging such a copy without loading it the two
mutants no longer differ in the sweep.

These survivors remain, because no port behaviour that the specification
defines differs:

- Partition 16, ``mode_pending_q`` never cleared by a launch
  (``rtl/atu_ring_node.sv:153``). The node sends ``MODE`` again as soon as
  each transfer is acknowledged. Every transfer carries the ``MODE`` current
  at its launch, and launches are still held off while the node sees a core
  reset, so the core loads the same value again and again. A ``MODE`` write
  now usually finds a transfer open and lands within the bound of 6 ring
  cycles plus 8 core cycles that the specification gives for that case.
- Partition 2, ``mode_idle`` stuck at 1 (``rtl/atu_ring_node.sv:141``). The
  node may start a transfer before the acknowledge of the last one is back.
  Outside a core reset the core takes every transfer within 3 core cycles,
  well inside one ring cycle, so no transfer is overtaken and a ``MODE``
  write made during an open transfer only lands one or two ring cycles
  sooner. The specification bounds the landing time from above only. Two
  transfers sent while the core is in reset cancel each other, and the copy
  sent again after the reset carries the current ``MODE``, as without the
  mutant.
- Partition 105, bank 1's ``r1_valid`` not reset (``rtl/atu_bank.sv:70``).
  In the first cycle of a core reset R1 then takes the valid bit of R0, but
  E1 is reset in the next cycle and drops the op. Only a core reset of a
  single cycle at the partition would let the op through, and the minimum
  of 48 core cycles at ``rst_n`` reaches the partition through the top's
  synchronizer and the spine with about the same length.
- Partition 9, ``scan_en_n`` stuck at 1 at pin A2 of partition 0's core
  clock multiplexer (``rtl/atu_clk_mux.sv:17``). The core clock becomes
  ``clk`` OR ``scan_clk`` while ``scan_en`` is high and is unchanged in
  functional mode and in capture. The bench holds ``clk`` low through every
  shift, and then nothing differs. If ``clk`` ran during a shift, only the
  core flip-flops of partition 0 would see extra edges. The RTL has no
  chains (every ``scan_out`` is tied low until placement stitches them),
  the SRAMs are not clocked while ``scan_en`` is high, and every flip-flop
  is undefined after a shift until both resets clear it.
- Top 8, ``scan_clk`` inverted at pin B1 of partition 0's ring clock
  multiplexer (``rtl/atu_clk_mux.sv:17``). Partition 0's ring flip-flops run
  on the falling edge of ``scan_clk_g0`` while ``scan_en`` is high, and get
  one more edge as ``scan_en`` rises with the shift clock low. For the
  reasons of mutant 9 no port differs, and the ring reset after the shift
  clears every ring register.
- Top 14, the enable of the read clock gate of ``gen_part[1]``'s bank 0
  SRAM 2 stuck at 1 (``rtl/atu_clk_gate.sv:9``). The macro's own read enable
  still selects the cycles that read, so in functional mode the read port
  is unchanged. While ``scan_en`` is high the macro is now clocked and may
  read, which changes only its read data. A bank uses read data only in the
  cycle after the read of its own op, so no output sees the extra read. The
  mutant costs power only.
- Top 93, ``r0_read`` stuck at 1 in the read enable of ``gen_part[1]``'s
  bank 0 SRAM 1 (``rtl/atu_bank.sv:57``). SRAM 1 is read in every cycle in
  which R0 holds row bits [9:8] of 1, valid or not. The request crossbar
  gives an idle bank row 0, so at 8 partitions an extra read only follows a
  reset or a shift, and as with mutant 14 no output uses its data.

In the same copy of the RTL all eleven runs passed with each of these six,
and with none.

Gate simulation
---------------

The sign-off gate simulation of the partition puts the partition's netlist
in all eight copies, with the top as RTL, so chains 0 to 7 are real there.
It drives ``scan_en`` from the bench: the ``[[inserted]]`` entry that holds
``scan_en`` at 0 applies to the equivalence checks and not to these
simulations, nor to the power check's. On the final partition of run P7,
``signoff run signoff/atu_part_shift.toml --only gatesim`` passed all eleven
runs on the synthesized and the final netlist from all four starts (345 s),
and the ``shift`` run saw 8 chains of 2,172 flip-flops from every start.

The partition's shift variant on the same database
(``--only power,ir``) took the ``shift`` run on the final netlist and
counted activity from 26,255.2 to 28,255.2 ns, the printed window:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``atu_part-shift``
   * - Annotated pins
     - 100 % of 54,880
   * - Power (TT)
     - 5.02 mW (clock 0.55, sequential 1.45, combinational 1.99, macros 1.04)
   * - Static drop, VDD and VSS
     - 0.213 % and 0.214 % (limit 0.8 %)

The functional power of run P7 is 19.47 mW, so the functional workload
remains the heavier load of the partition. The SRAMs are not clocked in
shift, and their power is only what their Liberty states.

Open items
----------

The ``write_edge_same_word`` and ``write_edge_half_row`` cases cannot catch
an SRAM write moved to the rising edge. In a simulation without delays the
read and the write on the same edge resolve write first, so the load five
cycles behind sees the new row either way. With that fault put into a copy
of the RTL, ``model_cases`` passes and ``same_address`` fails (a load of
0x1FA3 returns a stale value). The FP hold of one cycle, a hazard table that
ages only when a lane issues, no FP hold at all, ``lsu_req_ready`` high with
two entries, and the W or WB1 bypass removed each make both ``model_cases``
and ``same_address`` fail. The four-stage adder was not tried, because it
needs a deeper adder in the RTL.

The scan shift check in ``reset_both`` passed on the final partition in the
gate simulation above, but has not been run on the top's netlists. After a shift, the bank pipeline registers hold whatever the
chains left, and the SRAM write gates open again as soon as ``scan_en``
falls. The synchronized core reset needs about 8 core cycles to reach the
banks, so a pipeline register that the chains left holding a valid write
can write one SRAM word before then. Whether that happens depends on the
chain order and the data shifted in (``scan_in`` is 0 here), so a failure
of this check on the final netlist may come from the design and not from
the bench. The RTL and the synthesized netlist have no chains and keep
running on the shift clocks, so they are not affected. The ``shift`` run
avoids the question by storing nothing before its shift.

The top has no final netlist yet, so the ``shift`` run has not seen chains
8 and 9 (the top's gate simulation has the partitions as RTL, so only those
two are real there), and the top's shift power and IR are not measured. The top
counts each partition copy with the power of the partition's own run. The
sign-off documentation does not say which run that is for ``atu_top-shift``,
so it may take the partition's functional power, and this could not be tried
before the partition has final views.

The specification bounds a ``MODE`` transfer at 3 ring cycles plus 4 core
cycles after the write when no transfer is open, and at 6 ring cycles plus 8
core cycles when one is. The bench allows a write that arrives during a
transfer 6 ring cycles plus 4 core cycles beyond the open transfer's own
bound, which is up to 3 ring cycles looser than the specification. Tightening
the check to the specification's bound is open.
