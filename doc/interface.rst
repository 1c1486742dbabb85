Arrowtown-ATU interface
=======================

Arrowtown-ATU is the shared-memory atomic unit of one shader cluster. The
load-store pipe hands it a beat of up to eight lanes at a time. Each lane reads
one 32-bit word, changes it by its op, writes it back and gets the old value
returned. The unit holds 16 banks of 1,024 words (64 KB), two banks in each of
eight hardened partitions (``atu_part``), and a top (``atu_top``) that owns the
request stage, both crossbars and the register ring.

This document is what a block owner or a testbench author needs at the ports.
Every number or rule that verification checks is given here once. The build
setting is ``ATU_PARTITIONS`` in ``atu_pkg`` (6, 7 or 8, default 8). Where a
rule depends on it, the text says so.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Level
     - Description
   * - ``clk``
     - top, partition
     - Core clock, 900 MHz (1,111 ps). Every request, response and bank
       register is on its rising edge.
   * - ``ring_clk``
     - top, partition
     - Register ring clock, 100 MHz, asynchronous to ``clk``.
   * - ``rst_n``
     - top, partition
     - Core reset, active low. Asynchronous at the top, synchronous to
       ``clk`` at a partition.
   * - ``ring_rst_n``
     - top, partition
     - Ring reset, active low. Asynchronous at the top, synchronous to
       ``ring_clk`` at a partition.
   * - ``scan_en``
     - top, partition
     - Scan shift enable. 0 in functional mode and in capture, 1 in shift.
   * - ``scan_clk_g0`` to ``scan_clk_g3``
     - top
     - Shift clocks of the four scan groups, 200 MHz, rising edges at 0,
       1,250, 2,500 and 3,750 ps of the 5 ns period.
   * - ``scan_clk``
     - partition
     - The shift clock of the partition's group.

Both resets may be asserted at any time, with both clocks running. The top
synchronizes each reset in its own domain (two flip-flops), so the
synchronized reset starts two or three cycles after the port falls and ends
two or three cycles after it rises. Every flip-flop is reset synchronously.
The core reset then goes up the spine to the partitions (see Resets in
operation). The ring reset reaches the top's node one ring cycle after the
synchronizer and every partition's node one ring cycle after the top's, so
the top's node drops the flits offered from the third ring cycle after the one
in which ``ring_rst_n`` falls and takes flits again from the third ring cycle
after the one in which it rises (the fourth if the synchronizer resolves
late).

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

``rst_n`` must stay low for at least 48 cycles of ``clk`` and at least 4 cycles
of ``ring_clk``, whichever is longer (53.3 ns at the nominal clocks). The
derivation: the top's synchronizer needs 3 cycles of ``clk``; the spine
pipeline takes the reset to the level-3 partitions in 4 more, and a partition
registers it once; every pipeline then needs one cycle in reset. The ring side
must see the core reset through its own two-flop synchronizer and hold its
handshakes in reset for at least one ring cycle, which takes up to 3 ring
cycles after the core reset starts, and a ``MODE`` transfer that it started
just before must reach the core within the reset, 3 core cycles more. The
fourth ring cycle is margin for the phase between the clocks. 48 core cycles cover the first part with a wide margin, and at the
nominal clocks they are longer than four ring cycles (53.3 ns against 40 ns),
so they set the length.

``ring_rst_n`` must stay low for at least 4 cycles of ``ring_clk`` and at least
16 cycles of ``clk``. The ring synchronizer takes 3 ring cycles, the top's
node and the partitions see the ring reset one and two ring cycles later with
the same length, and the core side of each node must see the ring reset
through a two-flop synchronizer and drop its handshake acknowledge before the
ring restarts the handshake.

Request port
------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``lsu_req_valid``
     - 1
     - in
     - A beat is offered.
   * - ``lsu_req_ready``
     - 1
     - out
     - The unit takes the beat in this cycle if ``lsu_req_valid`` is high.
       Driven by a register.
   * - ``lsu_req_lane``
     - 8
     - in
     - Active-lane mask. Bit ``l`` set means lane ``l`` carries an op.
   * - ``lsu_req_op``
     - 32
     - in
     - Op code of lane ``l`` in bits ``[4l+3:4l]``.
   * - ``lsu_req_addr``
     - 112
     - in
     - Word address of lane ``l`` in bits ``[14l+13:14l]``.
   * - ``lsu_req_data``
     - 256
     - in
     - Operand of lane ``l`` in bits ``[32l+31:32l]``.
   * - ``lsu_req_cmp``
     - 256
     - in
     - Compare value of lane ``l`` (compare-and-swap only).
   * - ``lsu_acc_valid``
     - 1
     - out
     - An accept report is valid in this cycle.
   * - ``lsu_acc_mask``
     - 8
     - out
     - Lanes of the head beat that issued in the previous cycle.
   * - ``lsu_rsp_valid``
     - 8
     - out
     - Bit ``l``: lane ``l`` returns an old value in this cycle.
   * - ``lsu_rsp_data``
     - 256
     - out
     - Old value of lane ``l`` in bits ``[32l+31:32l]``.

A beat is transferred in a cycle in which ``lsu_req_valid`` and
``lsu_req_ready`` are both high (the handshake). Fields of inactive lanes are
ignored. The pipe may hold ``lsu_req_valid`` low for any number of cycles and
may change a beat that was not taken. There is no back-pressure on responses:
the pipe must take every response in the cycle it is shown.

``lsu_req_ready`` is high in a cycle exactly when the unit is out of reset, has
loaded its mode bits from the ring after the last core reset, and its two-entry
beat queue had at most one entry at the end of the previous cycle.

Op codes
~~~~~~~~

Every op reads the word, returns its old value, and writes the new value shown.
``old`` is the word as left by every earlier op to it, ``data`` the lane's
operand and ``cmp`` its compare value.

.. list-table::
   :header-rows: 1

   * - Code
     - Name
     - New value
   * - 0
     - ``LOAD``
     - ``old`` (nothing is written)
   * - 1
     - ``STORE``
     - ``data``
   * - 2
     - ``EXCH``
     - ``data``
   * - 3
     - ``CAS``
     - ``data`` if ``old == cmp``, else ``old``
   * - 4
     - ``ADD``
     - ``old + data`` modulo 2\ :sup:`32`
   * - 5
     - ``ADDU``
     - the same as ``ADD``
   * - 6
     - ``SMIN``
     - the smaller as signed 32-bit integers
   * - 7
     - ``SMAX``
     - the larger as signed 32-bit integers
   * - 8
     - ``UMIN``
     - the smaller as unsigned integers
   * - 9
     - ``UMAX``
     - the larger as unsigned integers
   * - 10
     - ``AND``
     - ``old & data``
   * - 11
     - ``OR``
     - ``old | data``
   * - 12
     - ``XOR``
     - ``old ^ data``
   * - 13
     - ``FADD``
     - ``old + data`` in binary32
   * - 14
     - ``HADD``
     - two binary16 sums: bits [15:0] and bits [31:16] added apart
   * - 15
     - (unused)
     - accepted, and behaves exactly as ``LOAD``

``STORE`` and ``EXCH`` differ only in name. A failing ``CAS`` and a ``LOAD``
leave the word as it was.

Floating-point adds
~~~~~~~~~~~~~~~~~~~

``FADD`` and each half of ``HADD`` follow IEEE 754 addition with these
exceptions:

- A subnormal operand, in the word or in ``data``, is read as zero of the same
  sign.
- The exact sum is rounded to nearest, ties to even, to the format's precision
  (24 bits for binary32, 11 for binary16) with an unbounded exponent. If the
  rounded magnitude is below the smallest normal number (2\ :sup:`-126` or
  2\ :sup:`-14`), the result is zero with the sign of the exact sum.
  Because both operands are normal or zero, such a sum is always exact.
- A rounded magnitude of 2\ :sup:`128` (binary16: 2\ :sup:`16`) or more gives
  infinity of that sign.
- A NaN operand, or the sum of opposite infinities, gives the canonical NaN
  (``0x7FC00000``, binary16 ``0x7E00``).
- An exact zero sum is +0, unless both operands are -0 (after flushing), which
  gives -0.

Examples (binary32): ``0x3F800000 + 0x3F800000 = 0x40000000``;
``0x00400000 + 0x80000000 = 0x00000000`` (the subnormal is flushed, and
+0 + -0 is +0); ``0x00800001 + 0x80800000 = 0x00000000`` (the exact sum
2\ :sup:`-149` is tiny); ``0x7F7FFFFF + 0x73800000 = 0x7F800000``.

Addresses and banks
~~~~~~~~~~~~~~~~~~~

With ``B`` banks (``B = 2 * ATU_PARTITIONS``) a word address ``a`` maps to
bank ``a mod B`` and row ``a div B`` within the bank. At 8 partitions that is
bank ``a[3:0]`` and row ``a[13:4]``. Bank ``b`` lies in partition ``b div 2``.
The unit's capacity is ``1024 * B`` words. At 6 and 7 partitions an address of
the capacity or more is out of range: its op is accepted, issued and answered
as usual, returns 0 and writes nothing. For the issue rules it belongs to bank
``a mod B``, and the FP hazard rule compares its full address like any other.
The counters count it as an op of that bank and its lane as pending there, but
never as forwarded.

Issue and ordering
~~~~~~~~~~~~~~~~~~

Beats are taken into a two-entry queue and issued in order, one beat at a time,
from the head of the queue. In each cycle the head beat's pending lanes are
considered in lane order. A lane issues in that cycle when all of these hold:

1. It is pending (active and not yet issued).
2. It is not held by the FP hazard rule below.
3. No lower-numbered pending lane of the same beat maps to the same bank.
4. Fewer than ``limit`` lower-numbered lanes issue in the same cycle, where
   ``limit`` is the issue limit of the top's mode register (default 8).

So each bank receives at most one lane a cycle, and lanes of one beat that
share a bank issue in lane order. Once every lane of the head beat has issued,
the next beat becomes the head, and it can issue in the very next cycle. A
conflict-free beat therefore issues in one cycle, and beats can be taken and
issued every cycle (a 32-lane warp takes four cycles).

A beat with no active lane is taken and retires in one issue cycle, with an
accept report of mask 0.

**FP hazard rule.** When an ``FADD`` or ``HADD`` issues in cycle ``t`` to word
``a``, no op to word ``a`` may issue in cycles ``t+1`` and ``t+2``. It may
issue in cycle ``t+3``. The rule compares full 14-bit addresses and counts
clock cycles, whether or not anything issues in them. A lane held by this rule
is still pending, so it holds back higher lanes of its bank (rule 3), but it
does not count against the issue limit (rule 4).

**Issue limit.** A beat is issued under the limit that the core held in the
cycle before its first issue cycle. A ``MODE`` change that lands while a beat
is the head applies from the next beat.

**Order on one word.** Ops to one word take effect in issue order, and every op
sees the effect of every op issued before it, whatever the distance between
them in cycles. Integer, logic, ``LOAD``, ``STORE``, ``EXCH`` and ``CAS`` ops
may issue to the same word in consecutive cycles. Because issue follows beat
order and then lane order within a beat, the resulting order on one word is:
earlier beat first, and within a beat, lower lane first.

Examples (at 8 partitions, where the bank is ``a[3:0]``):

- One beat with lanes 0 and 5 both ``ADD`` 1 to word 0x0123: lane 0 issues
  first and returns ``x``, lane 5 issues a cycle later and returns ``x+1``, and
  the word ends at ``x+2``.
- Beats ``A`` then ``B``, each with lane 3 doing ``EXCH`` on word 7: ``A``'s
  lane 3 returns the value before both, ``B``'s lane 3 returns ``A``'s operand.
- ``FADD`` to word 9 in lane 0 of beat ``A`` and ``LOAD`` of word 9 in lane 2
  of the next beat: the load issues three cycles after the ``FADD`` and returns
  its sum.
- Lanes 0 and 1 of one beat to words 0x0000 and 0x0010 (one bank, different
  rows): lane 1 issues a cycle after lane 0. Lanes to 0x0000 and 0x0001 (two
  banks) issue together.

**Accept report.** ``lsu_acc_valid`` is high in cycle ``t+1`` when, in cycle
``t``, the head beat issued at least one lane or was a beat with no active lane
that retired, and ``lsu_acc_mask`` then names the lanes that issued in ``t``. A beat's lanes are
all reported, each once, over one or more reports, in order. For a beat taken
in cycle 0 that is the queue's only entry, the first report is in cycle 2.

Response port
~~~~~~~~~~~~~

Every issued lane gets exactly one response, on its own lane, carrying the
word's old value. An op issued in cycle ``t`` is answered in cycle ``t+8``
(the same delay for every op, out-of-range ops included, and every bank). A beat taken in cycle 0 that issues in
cycle 1 is answered in cycle 9: the latency of an uncontended op is 9 cycles.
Per lane, responses come in issue order, which is beat order. The response
carries no tag.

Register ring
-------------

The ring carries one flit a ring cycle and has no back-pressure. It runs from
``ring_in`` at the top through the top's node, the west partitions from level 0
up and the east partitions back down to level 0, to ``ring_out``.
Each node is one ring register stage, so a flit leaves ``ring_out`` a fixed
number of ring cycles after it enters (``ATU_PARTITIONS + 1``, so 9 at 8
partitions).

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``ring_in_valid``, ``ring_out_valid``
     - 1
     - The flit is valid.
   * - ``ring_in_write``, ``ring_out_write``
     - 1
     - 1 for a write, 0 for a read.
   * - ``ring_in_node``, ``ring_out_node``
     - 4
     - Target node: a partition's number (0 to 7) or 8 for the top.
   * - ``ring_in_reg``, ``ring_out_reg``
     - 4
     - Register number within the node.
   * - ``ring_in_data``, ``ring_out_data``
     - 32
     - Write data, or the read data on the way out.
   * - ``ring_in_done``, ``ring_out_done``
     - 1
     - Set by the target node.

A node that sees a valid flit with its own number and ``done`` low performs it
and sets ``done``: a write updates the register (a read-only or unused register
is left alone), and a read replaces ``data`` with the register's value (0 for an
unused register). Every other flit passes unchanged. A flit addressed to no
node leaves with ``done`` low. The ring master may send a flit in every ring
cycle.

Partition ``p`` has node number ``p``. The west column holds the first
``(ATU_PARTITIONS + 1) div 2`` partitions and the east column the rest, each
from level 0 up (0 to 3 and 4 to 7 at 8 partitions, 0 to 3 and 4 to 6 at 7, 0
to 2 and 3 to 5 at 6).

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Number
     - Name
     - Access
     - Top node (8)
     - Partition node
   * - 0
     - ``ID``
     - read
     - bits [3:0] node number, [7:4] ``ATU_PARTITIONS``, others 0
     - the same
   * - 1
     - ``MODE``
     - read, write
     - [3:0] issue limit, [4] counter enable, [5] counter clear
     - [4] counter enable, [5] counter clear
   * - 2
     - ``SNAP``
     - read, write
     - a write starts a snapshot; a read gives bit 0, busy
     - the same
   * - 3
     - ``CNT0``
     - read
     - beats retired
     - ops in the partition's bank 0
   * - 4
     - ``CNT1``
     - read
     - beats that spent more than one cycle at the head
     - ops in bank 0 whose old value came from an op still in flight (any
       op, a ``LOAD`` or failing ``CAS`` included)
   * - 5
     - ``CNT2``
     - read
     - cycles at the head after a beat's first
     - cycles in which a lane of the head beat to bank 0 did not issue
   * - 6
     - ``CNT3``
     - read
     - cycles in which a pending lane of the head beat was on a word held
       by the FP hazard rule
     - ops in bank 1
   * - 7
     - ``CNT4``
     - read
     - (unused, reads 0)
     - bank 1 forwarded ops
   * - 8
     - ``CNT5``
     - read
     - (unused, reads 0)
     - cycles in which a lane of the head beat to bank 1 did not issue

``MODE`` resets to issue limit 8, counter enable 1 and counter clear 0. Unused
bits read 0. An issue limit of 0 or above 8 acts as 8. While counter clear is
1, a node's counters are held at 0. While counter enable is 0 they hold their
value.

Mode bits cross to the core by a two-phase request and acknowledge handshake.
The ring side copies ``MODE`` into a held transfer register and toggles its
request; the core copies the transfer register and toggles its acknowledge. A write to ``MODE`` during
a transfer is sent in the next one. The core applies the top's issue limit when
the next beat becomes the head; counter bits apply at once. The copy lands in
the core within 3 ring cycles plus 4 core cycles after the write passes the
node when no transfer is open, and within 6 ring cycles plus 8 core cycles when
one is. Around a core reset these bounds do not apply. A transfer that reaches
the core during the reset is dropped, and the node sends ``MODE`` again once it
has seen the reset end, with the writes that passed it until then. That is at
least until the second rising edge of ``ring_clk`` after ``rst_n`` rises, so a
write that passes the node at or before that edge is in the copy sent again.
The top's copy
is in force for the first beat after ``lsu_req_ready`` rises, and a
partition's copy lands within 4 ring cycles plus 13 core cycles after
``rst_n`` rises (54.4 ns at the nominal clocks).

Counters are read by snapshot. A write to ``SNAP`` sets busy and asks the core
side to copy all counters of the node at once; when the copy has crossed back,
busy clears. The counter registers always read the last completed snapshot,
so a read returns in the passing flit, at the fixed ring latency. A write to
``SNAP`` while busy is ignored. A ``SNAP`` write that reaches a node while the
node sees a core reset is ignored as well, and the node's counter registers
read 0. A snapshot takes up to 4 ring cycles, so a ``SNAP`` read that passes
the node five or more ring cycles after the write reads busy 0. A ring master
that wants a consistent set writes ``SNAP``, reads ``SNAP`` until busy is 0,
then reads the counters.

Resets in operation
-------------------

**Core reset alone.** The ports show a core reset from the third cycle after
the cycle in which ``rst_n`` falls (the fourth if the synchronizer resolves
late). A beat taken before then and still queued is dropped, and so are ops in
flight. An op whose lane was reported in ``lsu_acc_mask`` but whose response
has not appeared before that cycle never gets a response, and may or may not
have written its word. It writes either its whole new value or nothing. An
op whose response appeared has written. A lane that was never reported has not
written. The window of ops that may or may not have written is at most the 11
issue cycles before the reset reaches the top. SRAM contents are kept.
``lsu_acc_valid`` and ``lsu_rsp_valid`` are low from that cycle until new
beats issue. ``lsu_req_ready`` is low during the reset, and rises once every
partition has been out of reset for a cycle and the mode bits have been copied
again from the ring: at least 8 cycles after the synchronized reset ends. The
ring keeps running, and each node sends its ``MODE`` again. Counters restart
from 0, and once a node has seen the core reset its counter registers read 0
until the next snapshot, so a snapshot in flight when the core reset starts
completes with zeros in every counter.

**Ring reset alone.** Every node's ``MODE`` returns to its default, busy
clears, the snapshot registers read 0, and flits in the ring are dropped:
``ring_out_valid`` is low from the second cycle of the reset at the top's
node until flits entering after the reset reach ``ring_out``. The flit that
leaves in the first cycle was already held in the last partition's output
register. Flits offered while the top's node is in reset are dropped without
effect. The partitions' nodes leave the reset one ring cycle after the top's,
when the first flit that the top's node takes reaches partition 0, so every
flit offered after that is performed and leaves ``ring_out`` as usual. Each node sends its default ``MODE`` to the core, which
applies it as above, so after a ring reset the issue limit returns to 8 at a
beat boundary. ``lsu_req_ready`` stays high, and requests and
responses go on. The counters keep their counts.

**Both resets.** Each part behaves as above. ``lsu_req_ready`` rises once the
ring is out of reset and the core has received the default ``MODE``. This holds
when ``ring_rst_n`` falls at least 6 ring cycles before ``rst_n`` rises, so
that the core side of every node sees the ring reset before its core reset
ends. With less overlap the unit may instead recover as from a core reset alone
and then see a ring reset alone, which is harmless.

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``scan_in``
     - 10 (top), 2 (partition)
     - Chain inputs.
   * - ``scan_out``
     - 10 (top), 2 (partition)
     - Chain outputs.

Every flip-flop is a scan flip-flop, clocked in shift by its group's clock
through a clock multiplexer that ``scan_en`` selects. The chip's test clock
controller stops both functional clocks and all shift clocks while ``scan_en``
changes. SRAMs are not clocked while ``scan_en`` is high, but when the
functional clocks restart the bank pipelines can write SRAM words with shifted
data before the core reset reaches them, so SRAM contents are not kept across a
shift.

Groups are whole partitions. Chain ``2g+k`` (``g`` = 0 to 3, ``k`` = 0 or 1)
runs from ``scan_in[2g+k]`` through chain ``k`` of each partition of group
``g``, west first, to ``scan_out[2g+k]``; chains 8 and 9 are the top's own.
No chain crosses a group.

.. list-table::
   :header-rows: 1

   * - ``ATU_PARTITIONS``
     - Group 0
     - Group 1
     - Group 2
     - Group 3
   * - 8
     - top, partitions 0 and 4
     - partitions 1 and 5
     - partitions 2 and 6
     - partitions 3 and 7
   * - 7
     - top, partitions 0 and 4
     - partitions 1 and 5
     - partitions 2 and 6
     - partition 3
   * - 6
     - top
     - partitions 0 and 3
     - partitions 1 and 4
     - partitions 2 and 5

At 6 partitions group 0 holds only the top, whose flip-flops are then stitched
into four chains: 0, 1, 8 and 9.

The chip launches ``scan_in[c]`` on the rising edge of its group's clock and
samples ``scan_out[c]`` on the next rising edge of the same group clock. The
budget at the top is 2.0 ns for each, counted from that group clock, for input
and output alike, with a hold requirement of 0. A chain's first flip-flop
therefore captures the bit launched one group period earlier, and the chip
must use the same group edges when it connects the chains.

Status of this document
-----------------------

The partition count is 8 unless the plan states otherwise after the first
synthesis.
