Repeatable build
================

Release 1.3 (run T19 of 929c3e6) did not rebuild at its figures. A clean
``make signoff`` of a01eca2 on a fresh clone gave a partition layout other
than T19's. The partition still passed in both configurations (setup
+22.0 ps, hold +1.8 ps, 2,142.98 um2 of cells, 90,368.4 um of wire, which
are T13's and T18's figures). Both top configurations then failed
``clocks``, and the top's hold buffers failed the cell check:

.. code-block:: text

   port_skew/func/SS/clk   72.0 ps > 55.6 ps   62 of 1,972 port registers
                           worst u_req.entry_data_q[187] 573.3 ps, mean 501.2 ps
   port_skew/func/TT/clk   67.3 ps       port_skew/func/FF/clk   65.1 ps
   check-cells-top         hold buffers 8.31% (5,495, 419.36 of 5,048.72 um2) >= 8%
   setup/func/SS           +5.4 ps (T19: +27.3 ps)

The top's figures moved by 22 ps of setup, 2.6 points of hold-buffer area
and 42 ps of port skew between two partition layouts that differ by 0.3 um2
of cells. We made the partition build repeat, and then fixed the top's tree
and chains so that both layouts meet their targets. Here, layout A is T19's
partition (T15 to T17 and T19 gave the same one) and layout B is T18's (T13
and the rebuild gave the same one).

T20: two partition builds
-------------------------

The partitions of T18 and T19 first differ after ``optimize_mirroring``. That
command collects its candidates by walking a hash table keyed by the nets'
memory addresses and then sorts them by wire length with an unstable sort,
so among nets of equal length the order, and with it which cells the greedy
pass flips, follows where the allocator put the nets. Both layouts flip 6,821
cells, and the wire lengths after it differ by 0.4 um (72,793.8 against
72,794.2 um).

The flow now runs its own pass, ``flow_mirror_cells`` (flow/lib/common.tcl),
with the same rule: a cell on the edge of one of its nets' boxes is flipped
about its y axis when that makes none of its nets longer in sum. It visits
the nets longest first and equal ones by name. On the partition it flips
6,821 of 14,162 candidates, from 74,524.5 to 72,794.2 um, which is layout B
byte for byte, so the step costs nothing at placement. The top uses the
same pass.

Two more outputs did not repeat. ``write_timing_model`` listed ``scan_en``'s
four checks against ``scan_clk`` in a changing order in the FF model, so
``flow/atu_part/order_arcs.py`` now sorts each pin's timing groups by
related pin, timing type and text (the sorted lines of the two files were
already equal). KLayout wrote time stamps into the GDS, which it now leaves
out.

T20 built the partition twice from clean clones of dd96c7f, ``make
final-part THREADS=8``, one under ``taskset -c 0-3`` and one under
``taskset -c 4-7``. The outputs are equal byte for byte, and the DEF and
netlist are also equal to T18's:

.. code-block:: text

   8f717919520870a503516e97610d77476bf9e4653dd724feef01900711937253  atu_part.def
   99a2b503e78b9cdc1950b42a958608b36c1da799b513032367bf5f9839a8cb25  atu_part.v
   419b139b542476998b211ea3b2885b05d0f6ed7e5179278fb5a3c3b7ea4b3b03  atu_part.lef
   603c6d3e0ed2c8c9b4bdcd7f47029d3953e685ecd9515cf491ab497bc3a37600  atu_part_SS.lib
   6d45a58ba26bd351ee02553bf83fd32c66e5a6c76766cec708c4eee51fb445d4  atu_part_TT.lib
   c5a93d9b18d9d2091623707fdcf662a8e3af89acb87440bbe6245ef2b0fa915d  atu_part_FF.lib
   11e170f739bc768fa2e844328adaa7b67192482cabcc616ce5a54b6f11883d8b  atu_part.gds
   c88b63d2c080cd0cd6ca532144a7acd53dd280d92f82389efae0f210f82982d5  atu_part_pg.v

The SPEF differs only in its ``*DATE`` line. The thread count is part of
the result: every run here used 8 threads for the partition.

T21: the top on both partition layouts
--------------------------------------

T21 ran the top's clock stage, the shift step and the global step on both
layouts, from T19's and T18's top placements, with four threads each. The
figures of the clock stage below are the flow's own at SS with placement
parasitics and the slow corner alone loaded. With two corners loaded, the
timer's arrival at a pin is the slow corner's late one and the fast
corner's early one, which is why the clock stage now reads its arrivals in
a session of its own (``CLOCK_STEP=tree``). The port skew there is the
largest distance from the mean over the 1,972 registers of ``clk`` on a path
from or to a data port, with each arrival the mean of the early and late
ones, as the sign-off takes it. On T19's final database this estimate read
25.2 ps against the sign-off's 30.4 ps, and the tree estimate of the two
layouts, 20.3 and 68.7 ps, matches the order of the sign-off's 30.4 and
72.0 ps.

Port skew
~~~~~~~~~

In layout B the worst port register, ``u_req.entry_data_q[440]``, was
clocked at 642.8 ps. Its leaf, ``clkbuf_leaf_278_clk_core``, hung from a
level 5 buffer 100 um away (clkbuf_5_22_0 at y = 165 um, the leaf at
y = 70 um), and the stage took 156.7 ps. The tree builder balances the
spine as a whole and knows nothing of the port registers as a group.

A branch of their own was tried first: a buffer on ``clk_core`` at the
port registers' centroid (140.5, 48.6 um) driving all 1,972 of them, for
the tree builder to build under. It built nothing below or above that
buffer, since it skips a net that already has a clock buffer (CTS-0105,
also with ``-clk_nets``), and the unbuffered registers read 116.1 ps of
skew and -706 ps of setup. The clock stage now balances them instead.
After the tree is built, a port register
further than 15 ps from the group's median moves to the nearest leaf whose
port registers all lie within 7.5 ps of it, at most six more to a leaf. Two
rounds took layout B from 79.9 to 16.4 ps (146 and 23 registers moved) and
layout A from 20.3 to 14.7 ps.

Hold buffers
~~~~~~~~~~~~

The balance alone (T21 r1) left the hold buffers where they were. Reading
the delay chains and the repair's buffers by endpoint showed three pools.

* D pins of the partition-side registers (``req_data``, ``req_cmp``,
  ``req_addr``) beside the level 2 and 3 partitions. Their flops were
  clocked about 90 ps after the request stage's (582 against 490 ps at SS
  in layout A). The leaves there hung from level 5 buffers in the south
  band, 92 um away on average and up to 142 um, behind ``repair_clock_nets``
  wire buffers: with sink clustering, the clusters are matched to the
  H-tree's branch points by capacity, and two thirds of the top's flops sit
  in the south 120 um of the spine. Every crossbar path into those flops
  needed hold delay, in both modes.
* SI pins of the top's chains. A link between flops whose clock paths part
  near the root carries the timer's 5% early and late derates on the parted
  stretch, some 400 ps of tree, which is more than a clock-to-Q. Bucketing
  the chain by arrival in 10 ps steps (r1) kept such links and still left
  758 buffers on SI pins at the clock stage in r2.
* The lane request ports. Their minimum input delay is 0 at the port
  registers' mean arrival, and the capture clock's late derate, 5% of some
  490 ps, counts against the short path from the pin. This pool is set by
  the constraints and the derates, and it stayed (341 buffers at the clock
  stage in layout A and 420 in B, on the ports' input buffers).

Two changes went in. The tree is built without sink clustering (r2), which
spread the top's flops from 485 to 511 ps over the height of the spine in
layout A. And the top's chains are stitched again after the tree, in the
order of a walk down it (r3): the flops of a leaf in a row, then its
siblings', the later subtree first, so each link shares all or most of its
clock path and runs from a later clock into an earlier one.

.. list-table:: Top, clock stage to global step (T21; before: T19 and T18)
   :header-rows: 1

   * - Layout, trial
     - Port skew at the tree (ps)
     - Clock-stage hold buffers
     - Shift chains (buffers on endpoints)
     - Partition-input chains
     - Setup before the global repair (ps)
     - Hold buffers after the global step
   * - A, T19
     - 20.3
     - 1,199
     - 1,476 on 604
     - 370 on 190
     - +21.7
     - 3,622, 5.71%
   * - A, r1: balance, chains by arrival steps
     - 20.3 to 14.7
     - 1,154
     - 1,250 on 514
     - 369 on 189
     - +20.8
     - 3,109, 4.85%
   * - A, r2: and no sink clustering
     - 18.1 to 15.3
     - 1,212
     - 475 on 185
     - 349 on 205
     - +23.0
     - 2,520, 4.00%
   * - A, r3: and chains along the tree
     - 18.1 to 15.3
     - 463
     - 361 on 76
     - 344 on 203
     - +22.4
     - 1,259, 1.95%
   * - B, T18
     - 68.7
     - 2,027
     - 2,074 on 535
     - not reached
     - +17.5
     - not reached
   * - B, r1
     - 79.9 to 16.4
     - 691
     - 1,588 on 386
     - 814 on 336
     - -36.7
     - 3,154, 4.77%
   * - B, r2
     - 27.6 to 14.4
     - 1,054
     - 417 on 125
     - 606 on 277
     - +10.0
     - 2,774, 4.48%
   * - B, r3
     - 27.6 to 14.4
     - 748
     - 345 on 60
     - 575 on 265
     - +18.6
     - 2,140, 3.45%

After the global step of r3, with its repair, layout A had 1,259 hold
buffers (94.43 um2, 1.95% of 4,841.87 um2) and layout B 2,140 (169.77 um2,
3.45% of 4,920.33 um2), against 8% in the specification and 4.0% as the
target here. The hold buffers are counted by ``scripts/check_cells.py`` on a
DEF written from the global step's database. In T19 the timing ECO after
routing added one buffer to the global step's 3,622. In B, 419 of the global repair's 472 buffers sit on the lane
request ports, the third pool above. The shift step's remaining chains are
the two kinds that its comment names: the ring-to-core links timed at D
(``mode``, the synchronizers' first stages) and the chain inputs into the
partitions.

Layout A to sign-off
~~~~~~~~~~~~~~~~~~~~

r3 on layout A was taken on through detailed routing, the route repair,
the timing ECO and the final database (6 threads to routing, 3 for the
ECO, on cores shared with other runs), and judged by ``signoff run
--only timing,power``. It failed on four counts:

.. code-block:: text

   slack setup/func/SS     -25.6 ps, lsu_req_addr[44] to u_req.entry_ahead1_word_q[93]/D, 8 endpoints
   clocks slew/func/TT     161.5 ps (at most 60), req_data[356]/CLK; 262 of 4,579 pins over
   electrical slew/func/SS 6 pins over, worst 0.3287 ns (at most 0.32)
   constrained             issue_cmp[17]/SI and req_addr[153]/SI unconstrained

and passed the rest: port skew 22.6, 24.3 and 26.1 ps at SS, TT and FF
over the 1,972 port registers, hold +9.3, +6.3 and +4.7 ps, func power
178.4 mW, and 1,664 hold buffers (2.78% of 4,883.91 um2). The timing ECO
added 405 of them, 392 on the lane request ports.

* The unconstrained SI pins are the first flops of chains 8 and 9. When
  the chains were stitched again, every SI was disconnected and every
  buffer left driving nothing was removed, the ports' input buffers among
  them, and the first SI was joined to the net of a buffer that no longer
  existed. ``scan_in[8]`` and ``scan_in[9]`` reached no flop. The chain step
  now keeps the buffers between each port and its first SI, and walks
  both chains again from their ports once they are stitched, stopping the
  flow if they do not reach every flop. That walk fails on this database
  and passes on T19's.
* Without sink clustering, ``clkbuf_9_511_0_clk_core`` drove 22 sinks over
  58 by 16 um, the fences on both sides of the spine, hence the clock
  slew. A trial (c1) with clusters held to 20 um read 52.6 and 51.3 ps of
  worst clock pin slew at SS at the tree on the two layouts, against 132.8
  ps without clustering, while the spine's latest flops stayed within 50 ps
  of the south's (up to 90 ps with the builder's own clusters). The flow
  now clusters at 20 um. Taken to the global step with the chain fix
  (c1f), it held the port skew at the tree to 15.3 and 13.3 ps, but the
  hold buffers rose again: 1,256 and 1,012 at the clock stage, 392 and 501
  in the shift step's chains, 412 and 344 at the partitions' inputs, and
  2,546 (4.17% of 4,785.19 um2) and 2,187 (3.56% of 4,749.27 um2) after the
  global step on layouts A and B, against 1.95% and 3.45% without
  clustering. The growth is again mostly on the lane request ports (269 of
  the global repair's buffers on layout A), and setup before the global
  repair read +31.8 and +7.3 ps.
* The setup miss is on the same-word compare of the lane address against
  the entries ahead, which shares the lane ports' input buffers with the
  entry registers' load. It is the top's critical input path, as in every
  run since T11.

T22: make signoff of d45102a, stopped by a full disk
----------------------------------------------------

T22 was a clean ``make signoff`` of d45102a (``TOP_THREADS=8
TOP_CPUS=7-14``), started while T21's trials on layout A ran on the other
cores. Its partition was a third build of the same layout: every view
equal byte for byte to T20's, from a run not pinned to any CPU set, and
SIGNOFF PASS in both configurations (setup +22.0 ps, hold +1.8 ps). The
top's clock stage gave the numbers of T21's r3 on layout B to the last
digit (port skew 27.6 to 14.4 ps at the tree, 748 hold buffers, 345 and
575 in the delay chains, setup +28.2 ps after the global step's repair).
The run stopped in the top's detailed routing, in the 32nd iteration with
4 violations left, when the build machine's disk filled with the build
folders of earlier runs. Nothing of the top was judged.

T23: make signoff of d45102a
----------------------------

T23 was the clean ``make signoff`` of d45102a again (``TOP_THREADS=12
TOP_CPUS=3-14``), on layout B, which the partition now always gives: its
views were equal byte for byte to T20's and T22's, and it passed sign-off
in both configurations, and both release runs (29 passed each). The top
repeated T22 up to the global step, then routed with 0 violations after
the stubborn-tile passes. At sign-off it met the targets that this work was
about, and failed on the two faults that T21 found on layout A:

.. list-table:: Top, layout B: the rebuild of a01eca2 against T23
   :header-rows: 1

   * - Item
     - Rebuild of a01eca2
     - T23
   * - ``clk`` port skew at SS, TT, FF (ps)
     - 72.0, 67.3, 65.1
     - 16.7, 17.0, 17.7
   * - Hold buffers, both modes
     - 5,495, 8.31%
     - 2,160, 3.49% (171.81 of 4,922.57 um2)
   * - By stage: clock stage, shift chains, partition inputs
     - 2,027, 2,074 on 535, 750 on 323
     - 748, 345 on 60, 575 on 265
   * - Func setup at SS (ps)
     - +5.4
     - +8.6 (``lsu_req_valid`` to ``u_req.entry_addr_q[161]``)
   * - Func hold at SS, TT, FF (ps)
     - +5.2 (worst)
     - +10.6, +7.5, +5.8
   * - Shift hold at SS, TT, FF (ps)
     - not given
     - +29.8, +14.8, +6.0
   * - Worst slew (ns)
     - not given
     - 0.292
   * - Clock pin slew at TT (ps)
     - not given
     - 130.9, 424 pins over 60
   * - Func power (mW)
     - not given
     - 178.6

The failing items were ``clocks`` (the clock slew above), and the cut
chains: ``constrained`` (the first SI of chains 8 and 9), ``routing`` and
``lvs`` (the same two SI nets open), ``structure`` (``scan_in[8]`` and
``scan_in[9]`` unread), ``gatesim`` (the shift test), and in the shift
configuration ``power`` and ``ir``, whose shift workload fails on the cut
chains. DRC showed 3,822 M4.W.3 markers, the ``tool:`` row. These stand in
``signoff/pending`` until a run of 3944c2c, which fixes both faults, clears
them. Func setup held positive but under the +20 ps aimed at, on the lane
request load enable. The IR drop was 1.50% (VSS) at func power.

T24: make signoff of 6e2d09b, stopped
-------------------------------------

T24 was a clean ``make signoff`` of 6e2d09b, which carries 3944c2c's flow
(``TOP_THREADS=8 TOP_CPUS=7-14``). Its partition views were again equal
byte for byte to T23's (DEF, netlist, LEF, Liberty at SS, TT and FF, GDS),
and the top repeated the c1f trial on layout B to the last digit: port
skew 27.3 to 13.3 ps at the tree, 501 buffers on 98 endpoints in the shift
step's chains, 344 on 188 at the partitions' inputs, setup +7.3 ps before
the global step's repair and hold buffers at 3.56% after it. The top had
run at 4 threads in c1f and at 8 here. The run was stopped in the first
iteration of the top's detailed routing, once T25 below had shown the
request stage's change and the tree fix, so that T26 had the machine to
itself. Nothing of the top was judged.

T25: the request stage's load enable, and the late branches of the tree
-----------------------------------------------------------------------

On every layout of 3944c2c's flow the top's worst setup path was
``lsu_req_valid`` into the load enable of the entry registers (T23 +8.6 ps
at SS, T24 +7.3 ps before the global repair), below the +20 ps aimed at.
The request stage now loads its entry registers whenever
``lsu_req_ready`` is high, and only the valid bits take ``lsu_req_valid``
(c179ca0, doc/plan.rst, RTL freeze). The bench (19 items), coverage,
mutants and the four-state run passed on it. T25 ran the top from
synthesis to the global step on both partition layouts at 4 threads:

.. code-block:: text

   layout B  place: worst slack max 101.54 (84.72 before the change)
             global, after repair: worst slack max 61.70, min -0.74
   layout A  place: worst slack max 93.89 (87.22)
             global, after repair: worst slack max 39.32, min 3.31

Setup was met with room on both, but the hold buffers after the global
step rose to 4.97% (3,178) on layout B and 5.64% (3,653) on layout A. The
functional repairs were as before (1,316 and 1,718 buffers against 1,342
and 1,742 in c1f); the growth was in the shift step's chains, 1,406
buffers on 419 endpoints and 1,600 on 418, against 501 on 98 and 392 on 53.

The clock arrivals at the tree (SS, placement parasitics) showed why. On
layout B, 390 of the fence registers beside partitions 3, 6 and 7
(``req_data``, ``req_cmp``, ``req_addr``) came up to 626 ps against a port
median of 467 ps. Their leaves hung from ``clkbuf_4_14__f_clk_core`` at
(113, 68) um, through two repeaters that ``repair_clock_nets`` added
(``wire10437`` at (139, 134), ``wire10436`` at (164, 197)), up to leaves at
y = 290 um: the tree builder had put both level 2 branch points of
``clk_core`` in the south half, where 6e2d09b's placement had one at
(113, 198). The moved placement of the new RTL was enough to change the
topology. On layout A the tree was sound, but 101 ``issue_select`` flops
came 50 ps after the entry registers that feed them through one mux, and
every such path missed hold. Building the tree with the builder's own
repair (``-repair_clock_nets``) gave the same tree, and buffers every
100 um along its wires (``-distance_between_buffers 100``) the same tail
50 ps later.

Two changes followed (775f77f). After the tree, each repeater chain of
``clk_core`` whose flops come more than 30 ps after the port median is
tried on each ancestor of its driver, and kept on the one that brings its
latest flop nearest the median without taking its earliest under it by
more than 30 ps. The issue registers join the port registers' balance. On
the same placements:

.. code-block:: text

   layout B  tree: wire10437 drove 185 flops up to 598.3 ps, now from clkbuf_2_3_0_clk_core, up to 529.1 ps
             tree: wire10439 drove 180 flops up to 592.0 ps, now from clkbuf_2_3_0_clk_core, up to 518.8 ps
             tree: max_length10435 drove 120 flops up to 539.5 ps, now from clkbuf_2_3_0_clk_core, up to 482.0 ps
   layout A  tree: wire10377 drove 369 flops up to 557.1 ps, now from clkbuf_2_2_0_clk_core, up to 511.5 ps
             tree: wire10379 drove 90 flops up to 532.8 ps, now from clkbuf_3_7_0_clk_core, up to 497.7 ps

.. list-table:: Top to the global step, layouts A and B (T25, estimate)
   :header-rows: 1

   * - Item
     - c1f (3944c2c), A / B
     - new RTL, A / B
     - new RTL and tree fix, A / B
   * - ``clk`` port skew at the tree, SS (ps)
     - 15.3 / 13.3
     - 15.8 / 13.4
     - 15.7 / 14.5
   * - Hold buffers: clock stage
     - 1,256 / 1,012
     - 1,502 / 1,068
     - 405 / 1,225
   * - Shift step's chains
     - 392 on 53 / 501 on 98
     - 1,600 on 418 / 1,406 on 419
     - 936 on 296 / 568 on 155
   * - Partition inputs
     - 412 on 214 / 344 on 188
     - 335 on 172 / 456 on 181
     - 336 on 173 / 263 on 136
   * - After the global step
     - 4.17% / 3.56%
     - 5.64% / 4.97%
     - 3.03% (1,876) / 3.70% (2,304)
   * - Setup after the global repair (ps)
     - not read
     - +39.3 / +61.7
     - +37.9 / +58.0
   * - Hold after the global repair (ps)
     - not read
     - +3.3 / -0.7
     - +1.6 / +0.1

T26: make signoff of 775f77f
----------------------------

T26 was a clean ``make signoff`` of 775f77f (``TOP_THREADS=10
TOP_CPUS=5-14``), which carries the request stage's change and the tree
fix. Its partition was T23's again byte for byte and passed sign-off in
both configurations. The top repeated T25's last trial on layout B through
the global step, routed with 0 violations, and took 5 hold buffers in the
timing ECO. At sign-off it met every target of this work on layout B:

.. list-table:: Top, layout B: T23 against T26
   :header-rows: 1

   * - Item
     - T23 (d45102a)
     - T26 (775f77f)
   * - ``clk`` port skew at SS, TT, FF (ps)
     - 16.7, 17.0, 17.7
     - 23.9, 22.0, 21.4
   * - Hold buffers, both modes
     - 2,160, 3.49%
     - 2,309, 3.71% (175.70 of 4,741.49 um2)
   * - Func setup at SS (ps)
     - +8.6
     - +40.5 (``u_req.retire2_q`` to ``issue_select[46]``)
   * - Func hold at SS, TT, FF (ps)
     - +10.6, +7.5, +5.8
     - +17.4, +14.9, +5.2
   * - Shift hold at SS, TT, FF (ps)
     - +29.8, +14.8, +6.0
     - +25.0, +16.8, +6.0
   * - Worst slew (ns)
     - 0.292
     - 0.304
   * - Clock pin slew at TT (ps)
     - 130.9, 424 pins over 60
     - 74.0, 29 pins over 60
   * - Power, func and shift (mW)
     - 178.6, not read
     - 174.4, 50.9

The chains, the port buffers in front of them and the shift runs all
passed: ``structure``, ``constrained``, ``routing``, ``lvs``, ``gatesim``
and the shift configuration's ``power`` and ``ir``. The top failed on two
counts. ``clocks`` read 74.0 ps of clock slew at TT on
``issue_cmp[113]/CLK`` against 60 (29 pins over), which the pending row
from T23 covered. And each of those seven items failed once more in both
configurations, on its own pending row: the command fails a row that no
longer has anything under it. DRC showed the 3,770 M4.W.3 markers of the
``tool:`` row again.

Every one of the 29 pins hung from a leaf to which the port balance had
moved six more flops, 38 loads, from up to 30 um away. With the issue
registers in the balance, 258 flops moved in the first round, where T24
moved 76. At the tree, with placement parasitics at SS, the worst clock pin
read 59.5 ps on layout B and 76.0 ps on layout A.

T27: the clock pins' slew
-------------------------

T27 ran the top's tree step on T25's placements of both layouts and read
the clock pins' slew at SS with placement parasitics, the worst pin and the
count over 45 ps:

.. list-table:: Top tree, layouts A and B (T27, SS, estimate)
   :header-rows: 1

   * - Tree
     - Worst clock pin, A / B (ps)
     - Pins over 45 ps, A / B
     - ``clk`` port skew, A / B (ps)
   * - 775f77f (T26's flow)
     - 76.0 / 59.5
     - not read / 253
     - 15.7 / 14.5
   * - moved flops on a copy of the leaf's buffer, at the leaf
     - 76.2 / 55.8
     - 183 / 60
     - 14.3 / 19.5
   * - and clock buffers over 45 ps made x24 before the balance
     - 64.0 / 49.1
     - 150 / 35
     - 12.9 / 23.9
   * - and the copies at their flops' centroid, the x24 pass again after the balance
     - 46.9 / 48.4
     - 31 / 30
     - 23.8 / 21.9

On layout A the copies placed at the leaf drove six flops spread over
30 um (64 ps at ``issue_select[41]``), and their inputs hung on level 4
nets that the copies had loaded (53 to 64 ps). The first x24 pass replaced
129 buffers and the second 25. The pins that stay over 45 ps are the
fences' own leaves (``req_addr[62]`` on layout B), whose wires from the
level 4 buffers set their slew. In T26 the same pin read 55.8 ps here and
stayed under 60 ps at TT after extraction, where the balanced leaves rose
from 59.5 to 74.0 ps. This is 41841ee. A run of 775f77f on layout A (the
same checkout with T19's partition views) was stopped in its detailed
routing when the change was made.

T29: 41841ee on layout A, stopped
---------------------------------

T29 laid out the top of 41841ee on T19's partition views (layout A) at 4
threads, beside T28, and was stopped in its detailed routing to free the
cores for T28's release runs. To the global step:

.. code-block:: text

   tree: 122 clock buffers replaced by BUFx24 for slew
   port skew: 1972 registers, mean 504.2 ps, skew 42.2 ps at u_req.entry_data_q[253]$_DFFE_PP_, 24 over 40 ps
   port balance: median 500.5 ps, 359 registers moved to copies of 60 leaves, 67 leaves in the band
   port balance: median 511.7 ps, 129 registers moved to copies of 41 leaves, 95 leaves in the band
   tree: 20 clock buffers replaced by BUFx24 for slew after the balance
   port skew: 1972 registers, mean 509.6 ps, skew 23.8 ps at u_req.entry_cmp_q[151]$_DFFE_PP_, 0 over 40 ps
   shift hold chains: 1483 buffers on 391 endpoints
   part hold chains: 239 buffers on 133 endpoints
   global, after repair: worst slack max 30.14, min 2.20

The hold buffers after the global step came to 6.49% of the top's cell
area (4,274 buffers, 319.33 um2), against 3.03% for T25's last trial of the
same layout: 2,286 at the clock stage, 1,107 of them on the lane request
ports (567 in T25). The x24 passes changed the arrivals that the tree
builder had balanced. The port registers spread over 48 ps at the tree
(``u_req.entry_data_q`` from 521.6 to 569.1 ps at SS), where T25 had held
them within 30, and the lane ports' minimum input delay of 0 at their mean
then asks for delay on every register of the late half. Layout A was not
taken to sign-off with this flow.

T28: make signoff of 41841ee, stopped in the timing ECO and resumed
------------------------------------------------------------------

T28 was a clean ``make signoff`` of 41841ee (``TOP_THREADS=10
TOP_CPUS=5-14``). Its partition was T26's again byte for byte, SIGNOFF PASS
in both configurations and again with ``--release`` (29 passed each). The
top's tree repeated T27's last trial on layout B. The top stopped in the
timing ECO::

   [INFO RSZ-0038] Inserted 2 buffers in 4 nets.
   Error: tune.tcl, 130 invalid command name "NULL"

The slew split looked up each load's instance by the name that
``get_full_name`` returns, without the escapes that the database keeps, and
net ``_02953_`` had flops with brackets in their names among its loads.
The split now takes the instance from the pin's database object (ae87d3c).
With the final database missing, both top sign-off runs of the make failed
on every item that reads it, and flat timing, the hand-off and its bad
cases failed on their inputs.

The same checkout was then taken on from the timing ECO with ae87d3c's
``tune.tcl`` (``make final-top``, both top sign-off runs and ``make
check-cells-top``), so these figures are not from one uninterrupted run.
Scan shift simulation, the four-state run on the netlists, flat timing and
the hand-off were not run on it. Both top configurations ended in SIGNOFF
OPEN, with 28 items passed and only the M4.W.3 ``tool:`` row open (3,770
markers):

.. list-table:: Top, layout B: T26 against T28 (resumed from the timing ECO)
   :header-rows: 1

   * - Item
     - T26 (775f77f)
     - T28 (41841ee, ae87d3c's ECO)
   * - Clock pin slew at TT (ps)
     - 74.0, 29 pins over 60
     - 41.7 (``req_addr[62]``), 0 pins over
   * - ``clk`` port skew at SS, TT, FF (ps)
     - 23.9, 22.0, 21.4
     - 26.9, 23.9, 22.0
   * - Hold buffers, both modes
     - 2,309, 3.71% (175.70 of 4,741.49 um2)
     - 3,159, 4.98% (241.84 of 4,859.32 um2)
   * - By stage: clock stage, shift chains, partition inputs
     - 1,225, 568 on 155, 263 on 136
     - 1,613, 735 on 228, 415 on 202
   * - Func setup at SS (ps)
     - +40.5
     - +33.4 (``lsu_req_addr[106]`` to ``u_req.entry_ahead1_word_q[60]``)
   * - Func hold at SS, TT, FF (ps)
     - +17.4, +14.9, +5.2
     - +12.9, +10.9, +5.4
   * - Shift hold at SS, TT, FF (ps)
     - +25.0, +16.8, +6.0
     - +32.8, +16.1, +5.4
   * - Worst slew (ns)
     - 0.304
     - 0.310
   * - Cell area (um2)
     - 4,741.5
     - 4,859.3
   * - Power, func and shift (mW)
     - 174.4, 50.9
     - 175.5, 51.2
   * - IR, func and shift (worst rail)
     - 1.50%, 0.46%
     - 1.50%, 0.48%

The clock slew is closed, and every other sign-off item holds. The hold
buffers grew by 850 (T29 shows the same on layout A): the x24 passes moved
the arrivals that the tree builder had balanced, the fences' tail at the
tree rose from 62 to 84 ps over the port median (``req_cmp`` up to 603.8
against 519.7 ps at SS), and the port registers spread wider. The 4.0%
aimed at is missed on both layouts with this flow. Sizing every leaf alike,
or splitting only the leaves that the balance loads, would keep the
balanced delays.

T31: the tree against the hold repair
-------------------------------------

T31 ran trials from T28's placement on layout B at 4 threads, each through
the tree, repair, shift and global steps, to find where T28's extra hold
buffers came from. The first three changed the tree:

.. list-table:: Tree trials on layout B, after the global step
   :header-rows: 1

   * - Trial
     - Port skew at the tree (ps)
     - Worst clock pin (ps, SS estimate)
     - Hold buffers
     - Setup, hold (ps)
   * - T28's tree (41841ee)
     - 21.9
     - 48.4
     - 4.98% at sign-off
     - +33.4, +5.4 at sign-off
   * - balance and x24 pass in turn, up to four rounds
     - 21.2
     - 48.4
     - 5.00% (3,192)
     - +43.4, -1.6
   * - the same with a 10 ps tolerance
     - 34.3
     - 54.4
     - 3.91% (2,500)
     - +49.1, -14.3
   * - no x24 pass, three balance rounds
     - 37.1
     - 55.8, 60 pins over 45
     - 4.03% (2,452)
     - +34.3, -12.3

The balance does not settle once it runs more than twice. Rounds three and
four of the first trial each moved 146 registers, and the 10 ps tolerance
moved 300 to 366 a round, since every copy of a leaf loads the leaf's input
net and makes its siblings later. The trials with fewer hold buffers also
left hold misses of 12 and 14 ps at the global estimate, and they have
them for a reason outside the tree.

The lane request ports have a minimum input delay of 0 at the reference
register that ``at_mean_arrival`` picks, the register nearest the mean
arrival at every loaded corner. The clock step's repair loads SS and FF
together, and sign-off loads one corner at a time, so the two can pick
different registers. Counting the lane inputs with less than the repair's
10 ps of hold slack at the clock step's start:

.. code-block:: text

   tree                 repair (SS and FF)            FF alone
   T26                  issue_cmp[109]      532       req_addr[0]       464
   T28                  issue_cmp[86]       572       issue_select[11]  239
   trial 1 (x24, turn)  req_addr[80]        599       req_addr[80]      599
   trial 3 (no x24)     issue_data[252]     290       lsu_rsp_data[0]   592

Hold buffer counts of tree trials therefore measure the reference pick as
much as the tree, which revises T28's reading that its x24 passes caused the
extra buffers: on T28's tree the repair saw 572 lane inputs under its margin
where FF alone sees 239, and on T26's 532 against 464. Trial 3 looks better
than T28 only because its repair saw half the lane input misses that
sign-off would see. With FF alone, about 600 of the 1,696 lane inputs fall under
10 ps on both trials. The minimum input delay of 0 at the mean, the 5%
derates between the reference and the capturing register, which share no
clock path credit, and 8 ps of uncertainty leave less than the input buffer
and the load mux give. Every lane input whose register is not early needs
delay, and the tree can't remove that.

The fix is cheaper delay. The top's dont-use list bars ``*xp*`` cells, and
with them the HB delay cells, so the clock step's repair and our delay
chains used BUFx2. At FF an HB4xp67 gives 29 ps for 0.102 um2 and a BUFx2
11 ps for 0.073 um2. The last two trials kept T28's tree on layout B and
T29's on layout A, freed HB1xp67 to HB4xp67 for the clock step's repair
and built the shift and partition-input chains of HB4xp67 (7303bf5):

.. list-table:: Delay cells for hold, after the global step
   :header-rows: 1

   * - Item
     - B, BUFx2 (T28)
     - B, delay cells
     - A, BUFx2 (T29)
     - A, delay cells
   * - Clock step's repair
     - 1,613
     - 661
     - 2,286
     - 862
   * - Shift chains
     - 735 on 228 endpoints
     - 308 on 214
     - 1,483 on 391
     - 567 on 385
   * - Partition input chains
     - 415 on 202
     - 204 on 201
     - 239 on 133
     - 133 on 133
   * - Hold buffers
     - 4.98% at sign-off
     - 2.71% (1,262, 128.71 um2)
     - 6.49% (4,274)
     - 3.62% (1,694, 172.77 um2)
   * - Setup, hold (ps)
     - +33.4, +5.4 at sign-off
     - +35.8, +2.0
     - +30.1, +2.2
     - +26.8, +4.0

T30: make signoff of 7303bf5
----------------------------

T30 was a clean and uninterrupted ``make signoff`` of 7303bf5 on a fresh
clone with an empty build folder (``TOP_THREADS=10 TOP_CPUS=5-14
SIGNOFF_PART_CPUS=0-4``, 2 h 13 min). Its partition was T28's again byte for
byte (DEF, netlist, LEF, the three Liberty views and GDS) and gave SIGNOFF
PASS in both configurations, and again with ``--release`` (29 passed each).
The top repeated the delay-cell trial of T31 on layout B through the global
step at 10 threads, to the buffer (661 at the clock step, 308 in the shift
chains, 204 at the partitions' inputs, +35.8 ps of setup at the global
estimate). Both top configurations ended in SIGNOFF OPEN with 28 items
passed and only the M4.W.3 ``tool:`` row open (3,770 markers), and with
``--release`` in SIGNOFF FAIL on that item alone (29 passed). Every own
script passed: the cell and floorplan checks, SRAM power, the grid vias,
scan shift through all ten top chains, both four-state runs, flat timing at
SS and FF in both modes, ``make handoff`` and its bad cases.

.. list-table:: Top, layout B: T28 against T30
   :header-rows: 1

   * - Item
     - T28 (41841ee, resumed from its timing ECO)
     - T30 (7303bf5)
   * - Hold buffers, both modes
     - 3,159, 4.98% (241.84 of 4,859.32 um2)
     - 1,264, 2.72% (128.92 of 4,744.83 um2)
   * - By stage: clock stage, shift chains, partition inputs
     - 1,613, 735 on 228, 415 on 202
     - 661, 308 on 214, 204 on 201
   * - ``clk`` port skew at SS, TT, FF (ps)
     - 26.9, 23.9, 22.0
     - 26.2, 25.8, 27.5
   * - Clock pin slew at TT (ps)
     - 41.7
     - 42.5 (``req_addr[62]``)
   * - Func setup at SS (ps)
     - +33.4
     - +6.4 (``lsu_req_addr[109]`` to ``u_req.entry_ahead2_word_q[125]``)
   * - Func hold at SS, TT, FF (ps)
     - +12.9, +10.9, +5.4
     - +15.0, +12.9, +6.7
   * - Shift hold at SS, TT, FF (ps)
     - +32.8, +16.1, +5.4
     - +36.7, +17.2, +6.7
   * - Worst slew (ns)
     - 0.310
     - 0.298
   * - Cell area (um2)
     - 4,859.3
     - 4,744.8
   * - Power, func and shift (mW)
     - 175.5, 51.2
     - 175.2, 51.0
   * - IR, func and shift (worst rail)
     - 1.50%, 0.48%
     - 1.50%, 0.47%

Hold buffers, port skew, clock slew and every slack meet their targets, and
flat timing agrees with the top's sign-off (func setup +6.4 ps at SS, func
hold +6.7 ps and shift hold +8.4 ps at FF). Func setup misses the +20 ps
that the top was meant to keep. The same ten endpoints are under +20.2 ps
in sign-off and in the timing ECO's own extraction, all compare registers
behind four lane address ports:

.. code-block:: text

   lsu_req_addr[109] (in)                         1005.3
   input9227/Y (BUFx2, fanout 12, slew 79.1)       1058.3
   hold12018/Y (HB4xp67)                          1169.4   +111.2
   load_slew10425/Y (BUFx10, fanout 11)           1209.6
   ... XNOR2, AND3, AND5, AND5, AO21
   u_req.entry_ahead2_word_q[125]/D               1520.9   slack +7.1 (flow), +6.4 (sign-off)

The hold buffer sits between the port's input buffer and its fanout, which
drives the entry registers (hold) and the same-word and look-ahead compare
logic (setup). Three of the four came from the global step's repair and one
from the clock step's. Both repairs keep 80 ps of setup margin against
their own estimate. The worst setup slack read +35.8 ps at the global
estimate (T28 +57.7 ps) and +7.1 ps on the routed extraction (T28 +33.8 ps);
we did not read which path was worst at the global estimate. The timing ECO repairs setup to a 5 ps
margin only, so it left them. T26 and T28 had BUFx2 at the clock step and
came out at +40.5 and +33.4 ps. We have not yet run a fix. Keeping hold
delay off the shared part of these nets, or a 25 ps setup margin in the
timing ECO, would be the next trial.

T32: 7303bf5 on layout A, stopped in detailed routing
-----------------------------------------------------

T32 took 7303bf5's top on T19's partition views (layout A) on from the
placement of T29 at 4 threads (``make final-top TOP_THREADS=4``), beside
T30's sign-off and release runs. Its tree, repair, shift and global steps
repeated T31's trial on layout A (862 delay cells at the clock step, 567 in
the shift chains, 133 at the partitions' inputs). The first attempt at
detailed routing was stopped by the kernel's out-of-memory killer while
T30's release runs shared the machine. The second ran 19 iterations and
then stayed at 130 to 133 violations from the fifteenth on, where T30's
routing of layout B was down to one violation by its fifteenth iteration
and to none at its thirtieth:

.. code-block:: text

   iteration        0      1      2     3     4    5    6    7    ...  14   15
   T30 (B, 10 thr)  32247  13508  11991 1901  852  517  310  235  ...  1    1
   T32 (A, 4 thr)   34004  13151  12779 2527  1267 779  534  363  ...  131  130

We stopped it to finish this pass, so layout A has no sign-off figures with
this flow, and we did not read where its last violations lie.

T33: the timing ECO's setup margin, on T30's database
-----------------------------------------------------

T33 ran the top's timing ECO again from T30's route-repaired database
(layout B, 4 threads), with setup repaired to 25 ps in place of 5 and the
hold repair after it held to 20 ps of setup, then the shift session, the
route repair, the final database and GDS (``make final-top`` from the ECO
stage), and ``signoff run --only timing`` on the result. The functional
session resized six cells (one upsized, five to a faster threshold
voltage) that T30's left alone, added the same two hold buffers as T30's
and routed 20 nets again. The shift session changed nothing.

.. code-block:: text

   func setup at SS (sign-off)   T30 +6.4 ps    T33 +23.8 ps (lsu_req_addr[106] to u_req.entry_ahead1_word_q[60])
   func hold at SS, TT, FF       T30 +15.0, +12.9, +6.7     T33 the same
   shift hold at SS, TT, FF      T30 +36.7, +17.2, +6.7     T33 the same
   hold buffers                  T30 1,264, 2.72%           T33 1,264, 2.72%
   SLVT cells                    T30 18                     T33 22 (0.07%)

All eight checks of the timing group passed (``electrical``,
``parasitics``, ``slack``, ``corners``, ``clocks``, ``exceptions``, ``sdc``
and ``constrained``), with T30's port skew (26.2, 25.8 and 27.5 ps), clock
pin slew (42.5 ps at TT) and worst slew (0.298 ns). DRC, LVS, power, IR and
the own scripts were not run on T33. The change is in
``flow/atu_top/tune.tcl`` since 292501d. It has not yet run in a clean ``make signoff``, so
release 1.4 keeps T30's +6.4 ps.

T35: a clean run of 8d8063c (release 1.5)
-----------------------------------------

T35 was a clean and uninterrupted ``make signoff`` of 8d8063c from a fresh
clone with an empty build folder (``TOP_THREADS=10 TOP_CPUS=5-14
SIGNOFF_PART_CPUS=0-4``), 2 h 40 min while the layout A runs below shared
the machine. The partition came out equal byte for byte to T30's (and to
T20's DEF, netlist, LEF and Liberty checksums above), and the top equal to
T30's up to the timing ECO: the same router counts (852 violations after
the fifth iteration, 517 after the sixth), 1,264 hold buffers and the same
port skew. The timing ECO then gave what T33 gave on T30's database.

.. code-block:: text

   setup/func/SS  0.023813 ns (at least 0), lsu_req_addr[106] to u_req.entry_ahead1_word_q[60]$_DFFE_PP_/D
   hold/func/FF   0.00673 ns (at least 0), u_req.entry_cmp_q[85]$_DFFE_PP_/QN to issue_cmp[85]$_DFF_P_/D
   port_skew/func/SS/clk  0.02617 ns (at most 0.05555), 0 of 1972 port registers over
   slew/func/SS   0 pins over; worst _31100_/A2 0.2979 ns (at most 0.32)
   FIGURE hold_area_pct 2.72      FIGURE slvt_cells 22
   FIGURE flat_setup_slack_ps_func_SS 22.0

Both partition configurations gave SIGNOFF PASS, both top configurations
SIGNOFF OPEN on the M4.W.3 row alone (3,770 markers), and every own script,
``make handoff`` and ``make test-handoff`` passed. With ``--release``,
run once on each configuration from T35's build, both partition
configurations gave SIGNOFF PASS (29 passed) and both top configurations
SIGNOFF FAIL (29 passed) on the M4.W.3 item alone, which a release run
does not set aside.

T36: layout A made again, and where its routing stops
------------------------------------------------------

T19's partition views were no longer in any build folder, so we made
layout A again from its cause. In a scratch checkout of 8d8063c the
partition's placement ran the stock ``optimize_mirroring`` in place of
``flow_mirror_cells`` and stopped unless the wire length after it read
72,793.8 um, the figure that told the two layouts apart in T20 (B reads
72,794.2 um). The first attempt gave it, and the rest of the partition
flow is deterministic, so the routed wire length came out at T19's
90,238 um:

.. code-block:: text

   mirror (optimize_mirroring): wire length 74524.5 to 72793.8 um
   320c87d51a8926c5fe6152e693b63d6192afddf74502ee5879a5aa614c32ae53  atu_part.def
   e799e437e3cd5667fa5f44916a4bb002abd077109524f739218a7bcf8afb93d1  atu_part.v
   b1b4f1f8806a34b24d844ab17625876c1bb25db7c45fd2b2456667486de1952f  atu_part.lef
   3c3adfd5e82a3899f675722c8f0c7f979e84429ba0565f87ee5a472b6bacb42f  atu_part_SS.lib
   da582a1ec4ba1ca39f2805f82e755cd9b47ae2588c0ea0c137baa9dfb0e6e0f1  atu_part_TT.lib
   6f0a588dcd82f2fd24844b4d244d11575e91169218c6bed850d08895ad9bb7ad  atu_part_FF.lib

The two layouts' abstracts differ only in the south edge of their
blockage (y 0.245 um in A, 0.373 um in B), which is inside the
partition's outline. The top of 8d8063c was then laid out on these views
at 4 threads with a DRC report after every detailed routing iteration, and
a second time at 10 threads. Both gave the same placement DEF and the same
route guide byte for byte, and the same 34,004 violations after the first
routing iteration, so the thread count does not decide it. The tree and
the global step repeated T31 and T32 (port skew 23.8 ps at the tree,
setup +26.8 ps and hold +4.0 ps after the global step's repair), and the
router repeated T32 count for count, down to 138 violations at the
thirteenth iteration.

The reports show where it stops. After the seventh iteration 317 of the
363 violations lay in one 10 by 20 um area of the spine (x 150 to 160 um,
y 120 to 140 um), and after the thirteenth about 60 of the 138 lay within
3 um of (155, 128). Most are M2 and M3 shorts and end-of-line keep-out
violations on M2 to M4 between the response crossbar's nets
(``rsp_data[104]``, ``rsp_data[330]``, ``rsp_data[430]``) and the buffer
nets around them. The cells there are the crossbars' one-hot muxes:

.. code-block:: text

   5 x 5 um at (155.5, 128.5), after the global step
   layout A  82 cells, 11.2 um2 (45%), 608 pins, 32 AO222x2
   layout B  86 cells, 11.3 um2 (45%), 618 pins, 30 AO222x2

Layout B has the same density at the same place, about 24 pins a square
micron, and its router cleared it by the fifteenth iteration. So the
cause is not something layout A adds. The mux area is at the edge of what
the router clears quickly, and how long it takes depends on the exact
arrangement of cells that the partition's timing gives the top. T32 was
stopped too early. Left to the flow's 40 iterations, the run at 4 threads
went on from 133 violations at the seventeenth iteration to 91 at the
eighteenth, 12 at the twenty-fourth, one from the thirty-second (a short
between ``rsp_data[328]`` and a buffer net at (154.7, 129.1)) and none
after the thirty-seventh. The route repair then found nothing to repair.
The run at 10 threads was stopped once it was seen to repeat the run at 4
threads.

The timing ECO and final stage then ran, and ``signoff run --only
timing`` judged A's final top. It failed ``clocks`` on the shift group
clock, and the ``clk`` port skew came out over the 40 ps target at FF:

.. code-block:: text

   port_skew/shift/SS/scan_clk_g0  fail 0.27769 ns (at most 0.25), stage_data[24]$_DFF_P_/CLK at 0.1775, mean 0.4552
   port_skew/func/SS/clk   0.035403 ns     TT 0.039235 ns     FF 0.041049 ns, worst lsu_rsp_data[8]
   setup/func/SS   0.020138 ns, lsu_req_addr[67] to u_req.entry_ahead2_word_q[32]$_DFFE_PP_/D
   hold/shift/FF   0.00536 ns      slew/func/SS worst 0.304 ns
   FIGURE hold_area_pct 3.72       FIGURE slvt_cells 60

On layout B the same ``scan_clk_g0`` item reads 233.5 ps. We have not yet
read why the group clock's four port registers spread further on A, nor
the ``lsu_rsp_data[8]`` branch. DRC, LVS, power, IR, scan shift and the
other own scripts were not run on A.

.. code-block:: text

   iteration        0      3     7    13   17   18   19  24  32  37
   T36 (A, 4 thr)   34004  2527  363  138  133  91   38  12  1   0

T37: trials on the mux area's density
-------------------------------------

While T36 still looked stuck, we tried three placements of the top on
both layouts (5 threads), judged by the pin density of the spine in 4 um
bins after placement. One free site on each side of every AO222x2 at
detailed placement and routability-driven global placement each left the
mux area as dense as it was (worst 4 um bin within 16 by 22 um of the hot
spot 26.9 and 28.1 pins a square micron on layout A, against 26.9
without), the second because its congestion estimate could not reach its
target and it went back to its first snapshot. A global placement density
of 0.5 in place of 0.6 did spread them (bins over the whole spine):

.. code-block:: text

   4 um bins over 24 pins/um2   A 130 -> 3    B 135 -> 2
   worst bin (pins/um2)         A 29.3 -> 24.6    B 29.2 -> 24.7
   setup at placement (ps)      A +95.3 -> +65.1    B +100.8 -> +71.7
   after the global step (ps)   A setup +27.2, hold +5.3    B setup +47.8, hold -4.8
   first routing iteration      A 34004 -> 29598    B 32247 -> 30002

We stopped these trials when T36 was down to two violations, and it then
routed clean with the flow as it stands, so the flow keeps a density of
0.6. A lower density is the fix to reach
for if the mux area stops the router again, at the cost of about 30 ps of
setup at placement.

Before and after on both layouts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: The top on both partition layouts (sign-off where a run reached it, else after the global step)
   :header-rows: 1

   * - Item
     - Rebuild of a01eca2 (B)
     - T19 (A)
     - 775f77f: T26 (B), T25 (A)
     - 41841ee: T28 (B), T29 (A)
     - 7303bf5: T30 (B), T31 (A)
     - 8d8063c: T35 (B), T36 (A)
   * - Hold buffers
     - 8.31%
     - 5.71%
     - B 3.71%; A 3.03% after the global step
     - B 4.98%; A 6.49% after the global step
     - B 2.72%; A 3.62% after the global step
     - B 2.72%; A 3.72%
   * - ``clk`` port skew at SS, TT, FF (ps)
     - 72.0, 67.3, 65.1
     - 30.4 at SS
     - B 23.9, 22.0, 21.4; A 15.7 at the tree
     - B 26.9, 23.9, 22.0; A 23.8 at the tree
     - B 26.2, 25.8, 27.5; A 23.8 at the tree
     - B 26.2, 25.8, 27.5; A 35.4, 39.2, 41.0
   * - Func setup at SS (ps)
     - +5.4
     - +27.3
     - B +40.5; A +37.9 after the global step
     - B +33.4; A +30.1 after the global step
     - B +6.4; A +26.8 after the global step
     - B +23.8; A +20.1
   * - Hold, worst of modes at FF (ps)
     - +5.2
     - +5.4
     - B +5.2
     - B +5.4
     - B +6.7
     - B +6.7; A +5.4
   * - Clock pin slew at TT (ps)
     - not given
     - not given
     - B 74.0 (fails 60)
     - B 41.7
     - B 42.5
     - B 42.5; A 49.8
   * - Worst slew (ns)
     - not given
     - 0.316
     - B 0.304
     - B 0.310
     - B 0.298
     - B 0.298; A 0.304
   * - Cell area (um2), func and shift power (mW)
     - 5,048.7, not given
     - 4,920.5; 175.6, 51.1
     - B 4,741.5; 174.4, 50.9
     - B 4,859.3; 175.5, 51.2
     - B 4,744.8; 175.2, 51.0
     - B 4,744.8; 175.2, 51.0; A 4,781.4, power not run
