Arrowtown-ATU plan
==================

Arrowtown-ATU is the shared-memory atomic unit of one shader cluster. The
load-store pipe hands it up to eight lanes a cycle. Each lane reads one 32-bit
word, changes it by its op, writes it back, and gets the old value returned.
The unit holds 16 banks of 1,024 words (64 KB) in 64 two-port SRAMs, split
over eight hardened partitions of two banks each, and a top that owns the
request stage, both crossbars and the register ring. It is built in ASAP7 and
signed off at 900 MHz (SS, 0.63 V, 100 C) in functional and scan shift modes.

The behaviour at the ports, the op codes, the ordering rules, the ring
registers and the resets are specified in the interface document. This
document covers how the design meets them: units, pipeline, sizes, floorplan,
clocks and scan.

Units and levels
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Contents
   * - top
     - ``atu_top``
     - ``atu_req`` (request stage), ``atu_xbar_req``, ``atu_xbar_rsp``,
       ``atu_ring_node``, reset synchronizers, clock multiplexers, and the
       partitions
   * - partition (hardened, one design, eight copies)
     - ``atu_part``
     - two ``atu_bank``, ``atu_ring_node``, bank counters, clock multiplexers
   * - inside a bank
     - ``atu_bank``
     - four ``atu_sram`` (one ``fakeregfile_128x64`` each), the
       read-modify-write pipeline with forwarding, ``atu_alu_int``,
       ``atu_fadd32``, ``atu_fadd16x2``

Kit cells are used only behind wrappers: ``atu_sram`` (the register file and
its two port clock gates), ``atu_clk_gate`` (ICG cell), ``atu_clk_mux`` (the
kit has no multiplexer cell, so an AO22 cell with an inverter on the select),
``atu_sync`` (two-flop synchronizer) and ``atu_reset_sync``. The kit ships no
usable simulation model of ``fakeregfile_128x64``, so the project has its own.

Pipeline
--------

Cycle 0 is the cycle of the request handshake. Every row ends in a register.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Place
     - Work
   * - 0
     - south band
     - The beat enters a two-entry queue, so ``lsu_req_ready`` is a register.
   * - 1
     - south band
     - Bank conflicts, FP hazard table and issue limit on the head beat. Issue
       registers hold a one-hot lane select per bank. The accept report is
       registered here too.
   * - 2
     - spine
     - The issue registers are broadcast up the spine. Beside each partition a
       per-bank AND-OR select loads the top-side port registers.
   * - 3
     - partition
     - Partition input register (R0).
   * - 4
     - partition
     - Stage R0: SRAM read address and read enable. The SRAM reads on the
       rising edge that ends the cycle.
   * - 5
     - partition
     - Stage R1: read data, half select, and compares of the row against the
       ops in E1, E2, E3 and W. The bypass selects are registered one-hot.
   * - 6
     - partition
     - Stage E1: bypass select, integer ALU, FP stage 1.
   * - 7
     - partition
     - Stage E2: the old value goes to the partition output register. FP stage 2.
   * - 8
     - spine, partition
     - Per-lane AND-OR of the bank responses into the response registers at
       the south edge. In the bank, stage E3: FP stage 3.
   * - 9
     - port, partition
     - ``lsu_rsp_valid`` and data at the port. In the bank, stage W writes the
       SRAM on the falling edge.

The latency is 9 cycles against the specification's 10, so one stage is spare
for timing closure. Integer results are ready after E1 and ride through E2 and
E3 unchanged. FP results are ready after E3. An op in E1 can need the result of
any of the four ops ahead of it (in E2, E3, W and the held stage WB1); the op
five ahead wrote on the falling edge before this op's read, so the SRAM already
holds it, whole 64-bit row included. Because the write uses the falling edge,
no read shares an edge with a write, and a read of one half of a row never meets
a write of the other half.

The loop that must close in one cycle is the E2 result register, the bypass
select, the 32-bit add or min/max, the result select and back into the E2
result register. Same-address integer ops issue every cycle, so the loop cannot
be pipelined. A same-address FP add waits two cycles for the one ahead of it,
which the request stage enforces with its hazard table, so the FP result needs
only the W and WB1 bypass sources.

SRAM port clocks
~~~~~~~~~~~~~~~~

Each SRAM port clock has its own ICG in ``atu_sram``, enabled by that port's
access and forced off while ``scan_en`` is high, with the test enable tied
low. The read clock is ``clk`` gated by the read enable from R0. The write clock
is the inverted ``clk`` gated by the write enable from W, so the write lands on
the falling edge, half a cycle after the W register launches its data: each
write pin gets half a cycle of setup and of hold. SRAMs are therefore clocked
only when accessed and never in shift, so no free-running macro clock inflates
the power.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - Clock (SDC name)
     - Port
     - Period
     - Mode
   * - ``clk``
     - ``clk`` (top and partition)
     - 1,111 ps
     - func
   * - ``ring_clk``
     - ``ring_clk`` (top and partition)
     - 10,000 ps, asynchronous to ``clk``
     - func
   * - ``scan_clk``
     - ``scan_clk`` (partition)
     - 5,000 ps
     - shift
   * - ``scan_clk_g0`` to ``scan_clk_g3``
     - same names (top)
     - 5,000 ps, rising edges at 0, 1,250, 2,500 and 3,750 ps
     - shift

The modes are ``func`` (``scan_en`` = 0, also the capture mode) and ``shift``
(``scan_en`` = 1). Every flip-flop's clock passes an ``atu_clk_mux`` selected
by ``scan_en``: the core and ring clocks of a partition are both replaced by its
group's shift clock, and the top's by ``scan_clk_g0``.

In shift every scan flip-flop loads SI, so the top's shift constraints make
the functional ports false paths and keep only a loose bound on them. The
kit's scan flip-flop has a hold check on D with no condition on scan enable,
and without these false paths the timer asks for hold buffers on D pins that
shift never samples, on the same paths that set the lane ports' setup in
``func``. The functional constraints treat the chain ports the same way.

The flat timing run of the whole hierarchy sees the partitions' registers
behind those ports, where the top's constraints cannot name them. There, in
shift, the D pin of every scan flip-flop is a false endpoint. The script first
checks that the case analysis on ``scan_en`` holds each flop's SE at 1, since
with SE at 1 the kit's next-state function no longer depends on D, and it
stops on any flop where it does not.

Crossings between ``clk`` and ``ring_clk`` are only in ``atu_ring_node``. Mode
bits cross from ring to core, and counter snapshots from core to ring, by
two-phase (toggle) request and acknowledge handshakes with held data. Each side
sees the other's reset through a synchronizer. A toggle handshake loses its
parity if one side alone is reset, so the acknowledges are not reset by the core
reset and are cleared only by the synchronized ring reset, when the requests are
cleared too. A four-phase handshake would avoid that, but a ``MODE`` write that
lands during a transfer then takes 5 to 6 ring cycles, which breaks the
interface's bound of 3 ring cycles plus 4 core cycles. In the SDC these crossings are bounded
by ``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold``, never
by clock groups.

Both resets are asynchronous at the top's ports and synchronized there. ASAP7's
scan flip-flops have no reset pin, so every flip-flop resets synchronously. The
core reset is pipelined up the spine, one register per level, and registered
once more in each partition. The minimum reset lengths and what each reset does
are in the interface document.

Scan
----

Every flip-flop is replaced by its scan twin after synthesis, and the chains are
stitched by placement. Each partition has two chains, and the top two of its
own, which are stitched again by clock arrival once the tree is built (see
Top clock tree). Groups are whole partitions, so no chain crosses a group and no chain link
becomes a hold path between staggered clocks. The group table and the chain map
are in the interface document, and ``atu_pkg`` derives them from
``ATU_PARTITIONS``.

Size and partition count
------------------------

``ATU_PARTITIONS`` was set after the first synthesis of both levels, to come
nearest the requirement's 188,000 placed cells. Yosys maps a partition to
13,479 cells (2,172 flip-flops and 8 SRAMs) and the top's own logic to 26,149
cells. The first count, 11,358 cells a partition, came from a synthesis that
lost its inverters (run P5 in the run records), and the choice below holds
for both counts.

.. list-table::
   :header-rows: 1

   * - ``ATU_PARTITIONS``
     - Cells after synthesis
     - SRAMs
   * - 8
     - 8 x 13,479 + 26,149 = 133,981
     - 64
   * - 7
     - 7 x 13,479 + 26,149 = 120,502
     - 56
   * - 6
     - 6 x 13,479 + 26,149 = 107,023
     - 48

Every setting lands below 188,000, and 8 is nearest, so the unit has 8
partitions, 16 banks and 64 SRAMs, the largest the architecture accepts. The
estimate of 21,000 cells a partition assumed about 2,300 um2 of logic; the
placed partition has about 2,100 um2 of standard cells, so the unit is smaller
than estimated. No logic was added to reach a size.

Partition floorplan
-------------------

The partition's spine edge is east in its own orientation. Two banks stand
side by side, bank 1 (the far bank) west and bank 0 east. Each bank is two
columns of two SRAMs (8.36 by 33.6 um), the west column mirrored (MY) so that
both columns' pins, all on one edge on M4, face the bank's own logic channel
between them. The SRAMs are flush with the core's top and bottom edges, which
keeps every row segment beside them either empty or at least 14 um long, so
it gets taps. The port region (input and output registers, ring node,
counters and clock multiplexers) runs along the east edge, and every signal
pin is on that edge on M4.

The outline is derived from the placed area. Placement from the corrected
synthesis (run P6) has 4,282 um2 of cells, taps and SRAMs (the SRAMs alone
2,201 um2 by their Liberty area). At 53% that needs 8,080 um2 of core. With
0.27 um rows and aspect 1.40, 281 rows give a core of 106.65 by 75.87 um
(8,092 um2) inside a die of 107.73 by 76.95 um, with 0.54 um between die and
core so the edge rails keep their vias. The space left between the upper and
lower SRAMs is 75.87 - 2 x 33.6 = 8.7 um, a little less than the 9 um first
planned because the logic is smaller than estimated. That corridor carries
the far bank's buses to the port region on M2 and M4. Across the width, the
four SRAM columns take 33.4 um and the port region 14.7 um, leaving about
29.3 um for each bank channel.

M6 is blocked over the middle third of the height (the cluster's L1 fill bus
crosses there), so the power straps on M5 and M6 and every M6 wire stay out of
that band. The partition routes to M6, and its supply pins are on M6.

Each bank's logic is steered into its own channel during global placement:
cells named after a bank seed it, and every other cell joins the bank that
most of its neighbours belong to. These fences are removed before
legalization, because hard fences packed the logic against their edges and
cost 36 ps (run P2).

Partition budgets
~~~~~~~~~~~~~~~~~

The request ports are driven by the top-side port registers placed beside
each partition, and the response ports go to the top's response registers,
so each boundary path crosses only the spine edge. Each side of such a path
gets 30% of the period: 333 ps of input delay on ``req_*`` and 333 ps of
output delay on ``rsp_*``, counted from the mean clock arrival. The ring and
``part_id`` ports get 3 ns of the 10 ns ring period, and the scan ports 1.5 ns
of the 5 ns shift period. These budgets are held by the partition's sign-off
configuration, not by the specification's locked limits.

Top floorplan
-------------

The top has a vertical spine of 64 um in the middle, four partitions stacked
on each side (west in N, east mirrored MY so both spine edges face the
spine), plain channels of 5 um between partitions, and a south band of 20 um
across the full width. With the partition of run P7 that gives a die of
279.45 by 343.17 um (floorplan of run T7). The partitions close M1 to M6 over their area, so every
vertical top wire (the request broadcast, the bank response buses, the
response crossbar and the ring stages, about 1,300 wires at the south end)
runs in the spine on M3, M5 and M7. A spine of 40 um, as first planned,
overflowed global routing by 53,000 track crossings (run T3); at 64 um it
routes with none. The request stage sits at the south end of the spine, the core
clock pin at the south edge centre, and the ring ports on the west edge in the
south band. The top-side port registers of each partition are fenced into a
strip 6 um wide along that partition's spine edge. The channels beside the
spine have no rows, so that no cell crowds the mouths where the spine's wires
turn to the partitions' pins (run T6). The M6 band of every partition is
continued across the die, and the top's global route gives M7 no room over
the spine in the band rows, since a change between M5 and M7 there would
need an M6 landing in the band (run T6). The south pins, on M5, keep clear
of the M5 straps that reach the die edge. The top routes to M7; M8 and M9 carry
power from bumps at a 50 um pitch, VSS offset by 25 um, fed to the IR check at
the points of each 16 um pad on the M9 straps.

Top clock tree
~~~~~~~~~~~~~~

The core clock enters at the south edge centre and passes the top's clock
mux, and the tree builder balances the partitions' ``clk`` pins, with the
insertion delay of their timing models, against the mux's subtree. That
subtree's sink clusters are held to 20 um across. Two thirds of the top's
flops sit in the south 120 um of the spine. With the tree builder's own
clusters (up to 50 um) the leaves beside the upper partitions hung from
branch points in the south band, so that the partition-side registers of
levels 2 and 3 were clocked about 90 ps after the request stage, and every
crossbar path into them needed hold delay. Without clustering a leaf drove
the fences on both sides of the spine at 161 ps of clock slew at TT
against 60 (run T21).

The builder's topology still moves with small changes of the placement. On
one placement both level 2 branch points fell in the south half, and the
fences beside the upper partitions hung from a level 4 buffer 130 um away
through the repeaters that ``repair_clock_nets`` adds, up to 160 ps after
the port registers (run T25). After the tree is built, each repeater chain
whose flops come more than 30 ps after the port registers' median is moved
to the ancestor of its driver that brings them nearest that median, as
long as none of them comes more than 30 ps before it.

The port registers, the 1,972 flops on a path from or to a data port of
``clk``, are then balanced as a group, together with the request stage's
issue registers, which take the entry registers through one mux. Each one that lies more than 15 ps
from the group's median arrival at SS is moved to the nearest leaf whose
port registers all lie within 7.5 ps of it, at most six to a leaf. The
moved registers hang from a copy of that leaf's buffer on the same input
net, placed at their centroid, so that the leaf's own load and slew stay
as the tree builder left them. The tree builder sizes its buffers against
the Liberty limit of 320 ps, while the sign-off holds every clock pin to
60 ps at TT, so every clock buffer whose loads see more than 45 ps at SS
with placement parasitics is made an x24, before the balance and once
more after it. The
sign-off bound on their spread is 5% of the period (55.6 ps). The balance
leaves about 15 ps at the tree, and routing and extraction add about 10.

The top's two chains are stitched by placement and stitched again once the
tree exists, in the order of a walk down the tree: the flops of one leaf
follow each other, and then those of its siblings, the later subtree first.
Each link then shares all or most of its clock path, which the timer's
on-chip variation derates would otherwise turn into a hold miss, and runs
from a later clock into an earlier one.

The lane request ports have a minimum input delay of 0 at the clock's mean
arrival, the reference and the capturing register get opposite derates
with no common path credit, and the port's input buffer and the entry
register's load mux give less than that. So hundreds of lane inputs need
hold delay at FF however well the tree is balanced. The clock step's hold
repair may therefore use the kit's HB delay cells, which the ``*xp*``
pattern of the dont-use list otherwise bars, and our shift and
partition-input delay chains are built of HB4xp67. At FF an HB4xp67 gives
29 ps for 0.102 um2 and a BUFx2 11 ps for 0.073 um2. The top's hold buffers
fell from 4.98% of its cell area (run T28) to 2.72% (run T30).

Power and IR load
-----------------

The specification asks for the static drop at 1.25 times the power of each
mode's heaviest load, shared out as 0.8% to a partition and 1.6% to the top.
In func the heaviest load is eight conflict-free FP32 adds a cycle. A bank
takes at most one op a cycle, so a partition is at its heaviest with an add
in each of its two banks every cycle. The bench's ``workload`` run gives
exactly that to the banks of partitions 0 to 3 (eight lanes over banks 0 to
7, one SRAM a bank, rotating over four rows), and the partition's sign-off
takes its power from partition 0 in that run (19.47 mW in run P7).

At the top, ``signoff`` charges every copy of ``atu_part`` with the power of
the partition run that the configuration names (``report`` under the
partition's ``[[macro]]``): the func run for ``atu_top`` and the shift run for
``atu_top-shift``. All eight partitions then draw the loaded partition's
power at once. The top's own cells take their power from the same workload
run. That load bounds every legal one. The grid is a linear resistive
network fed at the bumps, and the drop at any node is a sum of the sink
currents, each weighted by a transfer resistance that is never negative. A
larger current at any sink therefore never lowers the drop anywhere. Any
legal placement of eight adds a cycle loads each partition at most as
heavily as two adds a cycle, which is what every copy draws in the run. The
workload's own grouping (partitions 0 to 3, the west column), the four
northern partitions (2, 3, 6 and 7, farthest from the request stage) and any
other grouping are all covered. In shift every chain shifts in every
partition at once, which is already the heaviest shift load.

Note that the command draws each partition's whole current from one point
near the partition's centre, where the partition's own grid really spreads
it over twelve M6 straps a rail. The top's figure is therefore pessimistic,
and the top's grid carries a second M7 pair over each column of partitions
so that it meets the share even so (run record, Top closure).

RTL freeze
----------

The RTL is frozen from this pass on, declared at commit 009331b with the RTL
as last changed at commit aea89fc. The runs
of the pass (partition P7 and its rebuild from a clean checkout, top T3 to
T7) called for no RTL change: the partition passes every ``signoff`` check in
both modes, including ``equiv``, ``rtl``, ``gatesim`` and ``crossings``; the
top met setup after global routing; its hold misses were mended in the flow
(hold buffers, delay chains on the shift paths), and on its globally routed
netlist every chain shifts and no control output is unknown after reset in
the own simulations (run T7). The top's ``signoff`` runs
on its final netlist had not finished when the freeze was declared; a miss
there that needs RTL is a reason from a report, as any RTL change after the
freeze needs a reason from a report, a review or a failing test.

One RTL change has been made since, at commit d46099f, for a failing test.
The hand-off's check of the top's Liberty model failed on ``ring_out_valid``
hold in run T17, because that output was the AND of the last partition's
ring output and the top's synchronized ring reset, a short and a long path
that the model writes as one delay. The mask now gates the last partition's
ring input, so ``ring_out_valid`` comes straight from a register and turns
low one ring cycle later in a ring reset (doc/interface.rst, Resets in
operation). The bench, coverage and mutants were run again on it.

A second change comes from the top's timing reports. The top's worst setup
path at SS ran from ``lsu_req_valid`` into the load enable of the request
stage's entry registers, whose buffer tree reaches 1,696 flops from a
port that arrives 450 ps into the cycle (+8.6 ps at ``u_req.entry_addr_q[161]``
in run T23, and the worst path of runs T11 to T19). The entry registers now
load whenever ``lsu_req_ready`` is high, into the free entry, and only the
valid bits take ``lsu_req_valid``. A load without a beat lands in an entry
that is written again before it is read. The one field that is read from a
free entry is its address, compared as the beat two ahead of the next beat,
and that beat has retired at least three cycles before the next one can
issue, so its FP hold mask is zero by then. The ports' behaviour is
unchanged. The bench, coverage, mutants and the four-state run passed again
on it, and ``equiv`` and ``gatesim`` run on the netlists of the next clean
``make signoff``.

Two more changes, at commit dfdec3c, come from bench cases that failed on
the frozen RTL. In the first, a ``MODE`` write to the top's ring node sent
two ring cycles after ``ring_rst_n`` rose was performed at the top and then
dropped by partition 0, which was still in reset, so ``MODE`` changed while
the flit never left ``ring_out``. The top's node now takes the ring reset
from the register that also feeds the partitions, and leaves the reset one
ring cycle ahead of them, as the flit reaches partition 0 a ring cycle after
the top's node. In the second, a ``MODE`` transfer launched just before the
node saw a core reset was kept open through the reset and taken when it
ended, so the first beats ran under the issue limit from before the reset.
The core side now acknowledges a transfer without loading it while it is in
reset, and takes the copy that the node sends again. Both cases pass on the
new RTL, with the other bench runs, and the coverage, mutants, ``equiv`` and
``gatesim`` checks run in the next clean ``make signoff``.

Releases
--------

Release 1.5 is run T35, a clean and uninterrupted ``make signoff`` of
commit 8d8063c. Its views are built by ``make handoff`` into
``build/handoff/`` with a manifest, and doc/integration.rst gives its
results. The partition passes sign-off in both configurations, also with
``signoff run --release``. The top is not signed off. Both its
configurations end with the command's M4.W.3 DRC markers at the SRAM pins
as their one open item, a ``tool:`` row of ``signoff/pending``, which a
release run does not set aside. Every other item passes, and so do the
project's own scripts, flat timing and the hand-off's checks included. The
top's hold buffers take 2.72% of its cell area, its ``clk`` port skew is
within 28 ps at every corner, and its func setup at SS is +23.8 ps, since
the timing ECO now repairs setup to 25 ps. All of this is on partition
layout B, which the flow builds. On layout A, the partition's other
outcome before the build was made repeatable, the top now routes clean
with the same flow, but its ``scan_clk_g0`` port skew fails sign-off
timing (277.7 ps against 250 ps). The README lists the
release runs' verdicts.

Release 1.4 was run T30 of commit 7303bf5. It had the same verdicts, but
its func setup at SS was +6.4 ps, under the +20 ps we meant to keep,
because four lane address ports carry a hold delay cell ahead of their
fanout (README, Open items).

Release 1.3 was run T19, a clean ``make signoff`` of commit 929c3e6, with
its records at a01eca2. It did not rebuild at its figures. A clean ``make
signoff`` of a01eca2 on a fresh clone gave a partition layout other than
T19's, which still passes, and both top configurations then failed
``clocks`` on the ``clk`` port skew (72.0 ps at SS against 55.6 ps), with
the top's hold buffers at 8.31% of its cell area and setup at +5.4 ps. The
partition's ``optimize_mirroring`` step visited cells in an order that
changed between runs, so the build had two outcomes, and the top's tree and
scan chains did not hold their targets on both. The partition now repeats
byte for byte, and the top's tree, chains and hold cells were reworked
(runs T20 to T31). T26, a clean run of 775f77f, failed the clock pins'
slew at TT. T28, of 41841ee, stopped in the top's timing ECO on a fault of
the slew split, and taken on from there it had hold buffers at 4.98%.

Release 1.2 was run T17 of commit ab4beb4. Its top failed the hand-off's
model check on the ring output hold, and flat timing showed the partitions'
input slew that no check then judged, both closed in T19.

Release 1.1 was run T16 of commit 8001688. Its top failed on func setup at
SS (-3.0 ps), closed in T17.

Release 1.0 was run T15 of commit 5b090a1. Its top failed on func hold at FF
(-1.8 ps) and on slew (28 pins of one net), both closed in T16.
