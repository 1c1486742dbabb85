Top routing
===========

These runs took ``atu_top`` from placement on the routed partition's own views
(run P7: abstract, and a Liberty model for each corner written in a session
of its own) through the clock trees and routing. Each row T3 onwards of the
runs table is one of them.

T3: first global route at a 40 um spine
---------------------------------------

The top placed at +103.5 ps with ideal clocks. The first global route
stopped with a crash inside the router's obstruction adjustments::

   grt::GlobalRouter::adjustTransitionLayers(...)
   grt::GlobalRouter::computeObstructionsAdjustments()
   Segmentation fault

It ran once ``set_macro_extension`` was left out, and then showed that the
spine could not carry the top's vertical wiring::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M3              659995        338330           51.26%             1 /  6 / 34394
   M5              574533        254290           44.26%             1 /  6 / 13101
   M7              366058        127371           34.80%             0 /  6 / 3706
   Total          3011236       1050139           34.87%            14 / 22 / 53092

Almost all of the overflow was vertical, from the south band up to the
level-2 partitions, and most of it on the bank response buses (``rsp_data``,
9,872), the response crossbar's lane data (6,310), the request crossbar's
bank data and compare buses (4,976 and 3,787) and the ring stages (4,693).
The partitions close M1 to M6 over their area, so every vertical top wire
runs in the spine or on M7 above it. With the layer adjustments of the
partition (0.4 on M2, 0.3 on M3) the spine kept about 1,700 usable vertical
tracks for about 1,300 bus wires plus the local wiring of 30,000 cells.

Fix: the spine is 64 um wide (die 279.5 by 338.6 um), and the top's global
route reserves 0.25 on M2, 0.2 on M3 and 0.1 above. Placement then met
+113.1 ps at 74% of the die, and global routing had no overflow::

   Total          4561097        978823           21.46%             0 /  0 /  0

T4: clock trees and shift-mode hold
-----------------------------------

The tree builder took the partitions' own insertion delay from their
models (``min_clock_tree_path`` 230 ps, ``max_clock_tree_path`` 263 ps) and
reached their ``clk`` pins at about 232 ps, while the top's own flip-flops
reached up to 606 ps. Setup after the tree read +44.5 ps; the functional
hold repair inserted 2,942 buffers.

In shift mode 211 endpoints missed hold before repair, in two groups::

   -344.1  scan_in[] -> gen_part[].u_part/scan_in[]
   -170.8  stage_data[]$_DFF_P_/QN -> req_lane[]$_SDFF_PP1_/SI
   -169.1  u_ring_node.shadow_q[]$_SDFFE_PP0P_/QN -> u_ring_node.count_q[]$_SDFFE_PP0P_/SI

The first are the eight chain inputs of the west partitions, whose
flip-flops capture about 250 ps after the partition's ``scan_clk`` pin while
the tester may change ``scan_in`` at the group clock edge. The others are
chain links from flip-flops on the ring tree into flip-flops on the core
tree: in shift both clock muxes pass ``scan_clk_g0``, and the ring tree is
about 200 ps shorter. The hold repair worked on these for over 30 minutes on
one thread and was stopped.

Fix: the top's chains now take the core-clock flip-flops first and the
ring-clock flip-flops last, so the single link between the trees runs from
the late tree to the early one, which is safe for hold. The chain inputs are
left to hold repair.

T5: chains ordered by clock tree, shift hold left open
------------------------------------------------------

With the chains ordered, 119 endpoints missed hold in shift mode before
repair, in three groups (worst first, with their count)::

   -344.1   6  scan_in[] -> gen_part[].u_part/scan_in[]
   -135.8   1  u_ring_node.ring_rst_q$_DFF_P_/QN -> u_ring_node.u_sync_ring_rst.sync_meta_q$_DFF_P_/D
   -126.0   6  u_ring_node.mode_xfer_q[]$_DFFE_PP_/QN -> mode[]$_SDFFE_PN1P_/D
   -119.9   2  u_ring_node.mode_req_q / snap_req_q -> their synchronizers' first stage
    -15.9 ...  short paths inside the core tree's own skew

The ring-to-core links left are the clock crossings themselves. In shift
mode both clocks are ``scan_clk_g0`` and every flip-flop loads SI, but the
timer still checks hold at D. The hold repair again ran for over 30 minutes
on one thread without finishing and was stopped. The top's routing now
reports shift-mode hold without repairing it, and the misses stand in the
sign-off run of this pass.

Global routing of T5 had no overflow. The functional repair at global route
left +18.2 ps of setup and +4.5 ps of hold (SS and FF), after 98 more hold
buffers. ``make check-cells-top`` on the clock-tree database counts 2,692 hold
buffers, 196.3 um2 or 4.07% of the top's standard-cell area, and no SLVT
cell; ``make check-top-floorplan`` passes (spine 64.0 um, plain channels
5.0 um, lane ports south, ring ports west, mirrored east column). The scan
shift simulation of the placed top with the final partition passes every
chain (8 of 2,172 flip-flops, 2,290 and 2,289).

Detailed routing took 6 to 7 minutes an iteration at first on 8 threads::

   [INFO DRT-0199]   Number of violations = 29978.
   [INFO DRT-0199]   Number of violations = 11333.
   ...
   [INFO DRT-0199]   Number of violations = 159.

and fell to 151 by iteration 15, then rose again to 684 at iteration 17 as
the router widened its rip-up. It had not converged when this pass ended,
so the top has no final database, GDS or sign-off run yet. The next pass
judges the top's routability at global route with more margin on M2 and M3
in the spine before it starts detailed routing again.

T6: what held detailed routing back, and the fixes
--------------------------------------------------

A six-iteration detailed route of the T5 database, with a violation report
after each iteration, showed two groups that the router could not remove,
each at a fixed place (after iteration 6, of 379 left)::

   Short          M6   197   net against the fill-bus band obstruction, 0.07 x 0.03 um
   Metal Spacing  M5    64   south pins (lsu_req_*) beside the M5 straps, y < 0.25 um

The M6 shorts are the landings of M5-to-M7 vias in the spine's band rows,
where the top keeps M6 free for the fill bus. The global router counts no via
against a layer's room, so it changed layers there; 197 of them sat in the
spine between x 100 and 170 um in the bands of levels 0 and 1. The M5 spacing
errors are south pins placed against the straps, which reach the die edge:
the pins were placed before the power grid.

Fixes:

- M7 gets no global-routing room over the spine in the band rows, one micron
  more on every side (``spine_band_adjustments`` in the top's routing
  script). Over the T5 placement the global route then still had no overflow,
  and the M6 guides left in the band core fell from 385 to 157, nearly all in
  the gcells that straddle a band edge.
- Pins are placed after the power grid, with each strap's span at the south
  edge (widened by 0.15 um) left out, in the floorplan and again after the
  first global placement; ``clk`` sits on the nearest M5 track clear of the
  straps, with its box wholly inside the die (it had reached 0.25 um below the
  south edge, which sign-off's routing check rejects).
- Shift-mode hold is repaired by own delay chains (``shift_hold_chains``):
  one BUFx2 before each endpoint under +5 ps at SS or FF, pass after pass. On
  the T5 clock database this took 535 buffers on 276 endpoints, 27 at most on
  a chain input, and left the worst shift hold at +5.0 ps. The chain inputs of
  groups 1 to 3 need about 300 ps, because those groups' clocks reach no top
  register: their input delay counts from the ideal edge, while the
  partition's flip-flops capture over 300 ps after its pin.

With the pins moved, the timed global placement diverged twice at the same
point (``GPL-0307``), after its first kept repair had added 8.8% of area at
an overflow of 0.32. With ``-max_phi_coef 1.03`` (the stock bound is 1.05), as
the tool advises, it converged: +84.1 ps after placement, +39.2 ps after the
clock tree. The global route of that placement overflowed by 387, all at
x 170 to 180 um and y 80 to 110 um: the placer had put 405 cells in the east
channel between levels 0 and 1 beside the spine (45 in the west one), and the
wires to the partitions' pins met at the channel's mouth. Soft placement
blockages over the channels made the global placer subtract their area from
every fence region (``GPL-0302``: target density adjusted to -0.02) and
diverge in its first pass, so the channels beside the spine now have no rows:
each row that reaches a channel keeps only its spine part (60 rows).

T7: the top from a clean checkout with the fixes
------------------------------------------------

``make signoff`` from a clean checkout (commit 0e9de4b) rebuilt both levels.
The partition came out a little apart from P7 (cell area 2,142.71 um2
against 2,142.98, setup +21.3 ps against +22.0, hold +2.1 ps against +1.8 in
sign-off), though its stage scripts are unchanged since P7; both of its
``signoff`` runs pass (``runs/signoff.csv``). The top:

- Placement: +108.5 ps setup with the pins clear of the straps, no rows in
  the channels and ``-max_phi_coef 1.03``; no divergence.
- Clock trees: +44.7 ps setup, +10.0 ps hold; 3,074 hold buffers.
- Shift step: 271.1 ps of shift hold missing before the chains (a ring-to-core
  link at D); 1,966 chain buffers on 1,065 endpoints, 24 at most on a chain
  input, left +4.7 ps.
- Global route: no overflow (18 extra iterations), then functional repair:
  setup -19.0 ps before (the chains' buffers sit on some D pins), +22.4 ps
  after, hold +5.8 ps.
- Hold buffers over both modes on the globally routed top: 5,084, 371.9 um2,
  7.41% of the top's cell area (``make check-cells-top`` on that database),
  under the 8% target but with little room; no SLVT share problem.

Detailed routing (30 iterations at most, 8 threads)::

   [INFO DRT-0199]   Number of violations = 35763.
   [INFO DRT-0199]   Number of violations = 15383.
   ...
   [INFO DRT-0199]   Number of violations = 430.
   [INFO DRT-0199]   Number of violations = 324.

The two groups that T5 could not clear were gone by iteration 8 (3 shorts
on M6, 4 spacing errors on M5, of 754); what was left is M2 and M3 crowding
(shorts, end-of-line keep-outs) that fell by about a fifth an iteration,
while the iterations grew from 2 to 8 minutes. It stood at 198 at iteration
15 and at 195 at iterations 16 and 17, then fell again (150, 106, 85, 57 and
45 by iteration 26, 16 after the stubborn-tile pass at 28) to 12 at
iterations 29 and 30 (M3 spacing and shorts against the M2-M5 via stacks under
the spine's straps, one M2 and one M4 short), where the router ended after
2 h 38 min. The fill step
after it then stopped::

   [ERROR DPL-0050] No fillers found for SLVTN.

The top holds a few SLVT cells from repair (4 BUFx2 in the globally routed
database), and the step named only LVT fillers. The routed database was not
saved before fill, so it was lost with the step: the top has no final
database, GDS or sign-off run yet (signoff/pending). The routing script now
saves the routed database before fill and names the SLVT fillers too.
The next pass looks for the crowded places in the router's report before it
routes again.

The netlist of the globally routed database (the detailed route adds only
fill) passed the own runs: ``make scan-sim-top`` shifts every chain through
its delay chains (8 of 2,172 flip-flops in four staggered groups, 2,290 and
2,289; 374 s), and ``make xprop-netlist`` with the final partition netlist
leaves no control output unknown after reset (180 responses, 81 ring reads).

T8: detailed route finished, route repair and the first top sign-off
--------------------------------------------------------------------

T8 took T7's databases up to global route (clean checkout 0e9de4b) and ran
the detailed-route step again at commit 7ec6465, which gives the router ten
more iterations (40 at most). At 8 threads the router repeated T7 exactly
through iteration 30 (12 violations), then::

   [INFO DRT-0195] Start 31st guides tiles iteration.
   [INFO DRT-0199]   Number of violations = 10.
   ...
   [INFO DRT-0195] Start 38th guides tiles iteration.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0195] Start 39th stubborn tiles iteration.
   [INFO DRT-0199]   Number of violations = 0.

The whole step took 2 h 56 min, and fill placed 96,253 filler and decap
cells, the SLVT ones included.

A sign-off trial on T7's globally routed database (before this route ended)
had found two faults that the flow did not see. The grid check cut off 417
VSS pins, the whole bottom row: the die's south edge runs along that row's
VSS rail, and pdngen leaves out every via on it (the M1-M2 vias along the
rail and the M2-M5 stacks under all 129 VSS straps). The crossings check
named the two reset ports and the scan chain ends, which had no entry.
``top_edge_rail_vias`` (flow/atu_top/setup.tcl) copies the missing vias from
the next VSS rail up, and the grid check passed on the trial database with
them. The floorplan now calls it after pdngen. On T8's routed database it is
applied by the new route repair stage (flow/atu_top/eco.tcl), which also
takes the router's last violations (none here). It rips up every signal net
with a wire within 50 nm of a new via (72 nets) and routes them again with
the rest of the routing kept::

   route repair: 516 via shapes added on the south edge rail, 72 nets beside them
   route repair: 72 nets routed again
   [INFO DRT-0199]   Number of violations = 230.
   [INFO DRT-0199]   Number of violations = 76.
   ...
   [INFO DRT-0199]   Number of violations = 0.

That took 13 minutes. A clean rebuild places the vias at the floorplan
instead, so its routing will differ from T8's. That rebuild has not been run.

Both top ``signoff`` runs (``runs/signoff.csv``) pass grid, routing, LVS,
IR (func 0.75% on VDD, shift 0.46% on VSS, against 1.6%), power (60.4 mW in
func, 51.5 mW in shift), clocks, crossings, equivalence and the bench on the
final netlist. They miss on::

   fail setup/func/SS: -0.03504 ns (at least 0), lsu_req_valid to u_req.entry_data_q[269]$_DFFE_PP_/D; 35 of 10852 endpoints miss
   fail hold/shift/FF: -0.024466 ns (at least 0), scan_in[7] to gen_part[3].u_part/scan_in[1]; 1 of 10860 endpoints miss
   fail slew/func/SS: 211 pins over; worst u_clk_mux_core.u_ao/B1 0.5008 ns (at most 0.32)
   fail rule/M4.W.3: 3770 of 'M4 vertical width may not be an even integer multiple of its minimum width'
   fail rule/M5.S.1: 2 of 'Min. horizontal spacing between M5 : 24nm' at (140.04, 0.04) in atu_top

The flow repairs timing and slew only at global route, with estimated
parasitics, and the routed top has no repair of its own yet. The M5 spacing
is at the clk pin. At the first M4 marker the top has only its M6-M7 vias to
the partition's straps, so those markers are likely the partition's own
shapes in windows that its run did not sample. That is not yet checked.

Timing from the final stage's own report (SS, functional constraints,
extracted parasitics; a flow figure): setup -28.2 ps (TNS -134.8 ps), hold
+24.4 ps at SS. Global route had given +22.4 ps, so extraction costs the top
about 50 ps on its worst paths. Its sign-off figures are in
``runs/signoff.csv`` and signoff/pending.

T9: a timing ECO on the routed top, and trials at global route
--------------------------------------------------------------

T9 first tried to repair T8's routed top against its extracted parasitics:
size and buffer on the routed database, legalize, rip up every net of a
changed or moved cell, and route those nets again with the rest kept, as
the route repair stage does. Timed there with the SDC read after the
parasitics, the top read -34.92 ps, as sign-off does (-35.04 ps). Read the
other way round, as the final stage did, it read -28.1 ps, because the SDC
sets the port budgets from the clock arrival when it is read. The final
stage now reads the parasitics first and gives -35.04 ps on T8's database.

The repair itself went through (slew on 48 nets with 53 buffers, 16 setup
and 2 hold endpoints; +17.1 ps setup on the repair's own estimate), changed or moved
226 existing cells (by up to 17 um), and left 595 nets to route again. The router did
not finish them, twice::

   [INFO DRT-0199]   Number of violations = 5904.
   [INFO DRT-0199]   Number of violations = 1198.
   [ERROR DRT-1231] Pin req_cmp\[367\]$_DFF_P_/D does not have access point

``req_cmp[367]`` was not touched by the repair. The router computed pin
access for the 2,165 pins of the nets without wires only, and stopped when
its third iteration ripped up an untouched net beside a violation. A run of
``pin_access`` before the router gave the same 2,165 pins and the same stop,
and clearing the stored access points left the router with the same 2,165
pins (that trial was stopped there). A side trial showed that extraction must not run in a
session that routes afterwards: with 75 nets ripped up, the router counted
1,097,222 violations at 20% of its first iteration after extraction, and 62
without it. Extraction now runs in a session of its own
(flow/atu_top/extract.tcl), with the kit's via resistances as sign-off sets
them.

So the repair was tried at the flow's global route step instead, with
margins taken from T8: 60 ps of setup margin (extraction cost T8's worst
paths about 57 ps against the global route's estimate) and 30% slew and
20% capacitance margins. The ECO also showed where the top's slowest clock
edges are. The partitions' clock pins hang at the end of long wires::

   tune clock: gen_part[0].u_part/clk 269 ps, buffer part_clock_buffer0
   tune clock: input10294/Y drives part_clock_buffer2
   tune clock: gen_part[0].u_part/scan_clk 468 ps, buffer part_clock_buffer3
   tune clock: gen_part[3].u_part/scan_clk 317 ps, buffer part_clock_buffer7
   tune clock: gen_part[7].u_part/clk 289 ps, buffer part_clock_buffer11

``scan_clk_g0`` reaches two partitions and the top's two clock muxes from
one BUFx2 port buffer, and the core tree's first level drives four
partitions' ``clk`` pins over the spine. The clock stage now gives every
partition clock pin a BUFx12f of its own beside it, and a net driven by a
weaker buffer an x12 at its driver too (25 buffers). Flat timing (below)
shows the same edges as shift hold misses into ``gen_part[0].u_part``.

Both changes were tried on T7's placement, through the global route step
(flow figures with estimated parasitics; T8's own in brackets):

.. list-table::
   :header-rows: 1

   * - Step
     - T9, both changes
     - T8
   * - clock stage: hold buffers from its repair
     - 2,630 (25 partition clock buffers placed first)
     - 3,074
   * - shift step: delay chain buffers (endpoints)
     - 3,008 (1,218)
     - 1,966 (1,065)
   * - global route: setup after repair
     - +41.1 ps
     - +22.4 ps
   * - global route: hold after repair
     - +5.5 ps
     - +5.8 ps
   * - global route: pins over the slew limit at SS
     - 2 (52 before scan_en was freed for the pass)
     - not read
   * - hold buffers, both modes (``check_cells.py``)
     - 8.19% of cell area (5,687 buffers)
     - 7.41% after routing

Setup gained 19 ps on the estimate, short of the 57 ps that extraction
cost. The scan enable tree is a constant in both modes' SDC, so the
resizer never repaired it: the global step now repairs slew with the
case taken off for that pass, which brought the pins over the limit from
52 to 2 (both at the inputs of the new partition clock buffers). The
delay chains grew by 1,042 buffers, nearly all on the D pins of the request
stage's entry registers (``entry_data_q`` and ``entry_cmp_q``, about 990
endpoints at two buffers each), which took the hold buffers over the 8%
target. Those pins are reached from the lane request ports, whose shift-mode
hold budget (``set_input_delay -min 0``) counts from ``scan_clk_g0``'s mean
register arrival. A second trial with the pin buffers alone, the port buffer
of ``scan_clk_g0`` left at BUFx2, needed even more (3,169 buffers on 1,238
endpoints). Our reading is that the buffers move that mean arrival and with
it the ports' budget; it has not been checked path by path. The partition
clock buffers are therefore left out of the flow until the shift chains are
understood.

The margins were then tried alone, on T8's own shift step: setup +21.4 ps
after the global route repair (T8 +22.4 ps), hold +3.2 ps, hold buffers
7.40%, and 19 pins over the slew limit, the two clock mux inputs on
``scan_clk_g0`` (0.560 ns) among them. The 60 ps setup margin bought
nothing: the repair already stops short of 5 ps on these paths, and the
19 ps of T9's first trial came from the partition clock buffers. The setup
margin goes back to 5 ps. The slew repair with the scan enable tree freed
stays in the flow; it took the scan enable pins off the list.

Flat timing and DRC on T8's outputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Flat timing failed T8 without a figure: STA keeps one parasitic network a
net, keyed by the net's top-level part, so every net that crosses into a
partition (2,343) was timed from one level's SPEF alone, with the other
level's wire missing (a top-driven crossbar net read 0.52 fF, its pin cap
alone). ``scripts/stitch_spef.py`` now joins the top's SPEF and a copy of
the partition's for each instance into one flat SPEF, node for node at the
partition pins. Read that way no driver is left unannotated, apart from the
2,144 clock-tree dummy loads whose outputs connect to nothing::

   FIGURE flat_setup_slack_ps_func_SS -6.0
   FIGURE flat_hold_slack_ps_func_SS 13.8
   FIGURE flat_setup_slack_ps_func_FF 146.6
   FIGURE flat_hold_slack_ps_func_FF 3.3
   FIGURE flat_hold_slack_ps_shift_SS -23.9
   FIGURE flat_hold_slack_ps_shift_FF -31.0

Setup is better than sign-off's -35.0 ps, which times the partitions by
their Liberty models. Shift hold is worse where the models cannot see: the
20 worst paths at each corner are the ring links from the top's ring stage
into ``gen_part[0].u_part``, captured behind the 468 ps edge at its
``scan_clk`` pin, the edge that the clock stage now buffers.

The 3,770 M4.W.3 markers of the top's DRC all lie inside the outlines of
the 64 SRAMs. Each is the M4 shape of one of the grid's vias onto an SRAM's
supply pin, 96 nm tall as the kit's abstract draws the pin. The
partition's own run draws its black-box SRAMs as their pins and sets aside
markers inside them, so it passes on the same shapes (again with
``--seed 7``, on another 36 of its 88 windows). The top's run does not draw
the SRAMs nested in the partition, so the via shapes stand alone there.
That is listed as a fault of the command, and ``make check-sram-pin-vias``
(all 2,112 such vias lie on an SRAM pin) stands in. The two M5.S.1 markers
are a 12 nm notch between the clk pin and the M5 of the router's access
via on the same net beside it.

T10: make signoff from a clean checkout
---------------------------------------

T10 ran ``make signoff`` in a clean clone of 755a428 with ``build/`` empty.
The partition was rebuilt to GDS and both its sign-off runs pass, with run
P7's setup +22.0 ps and hold +1.8 ps (``runs/signoff.csv``; T7's rebuild
had come out 0.7 ps apart). The top went through synthesis, the floorplan
with the south-edge rail vias, placement, clock trees, the shift delay
chains (1,250 buffers on 865 endpoints) and global route (no overflow;
+37.6 ps setup and -32.6 ps hold on the detail step's own estimate, where
T8 had +22.4 and +5.8 ps). Its detailed routing converged more slowly than
T8's (violations after each of the first 16 iterations)::

   T10: 37728 16662 15099 5693 4244 3643 3342 3175 2924 2726 2218 1904 1854 1792 1663 1641
   T8:  35763 15383 15073 4128 2122 1514 1150 1000  823  754  572  531  430  324  209  198

The session stopped it in iteration 17 (1,633 violations).

The cause was found in the next run. T10's top was laid out against the
partition's stand-in views, not the routed partition's own. The make that
``make signoff`` starts for the top inherited ``TOP_PART_VIEW`` from the
first make, which had chosen the stand-in before the partition's views
existed, and ``?=`` kept it. Its floorplan log shows the stand-in's LEF::

   [INFO ODB-0227] LEF file: build/atu_top/standin/atu_part.lef, created 1 library cells

The stand-in is 106.6 x 76.1 um against the routed partition's
107.7 x 77.0 um, with its own pins and a pin timing of its own, so T10's
top figures above (the shift chains, +37.6 and -32.6 ps, the routing) say
nothing about the design. T7 and T8 read the routed partition's views.

T11: the same fault, stopped
----------------------------

T11 was ``make signoff`` in a clean clone of 9815012. Its shift step showed
a hold time of 12.0 ps at ``gen_part[1].u_part/scan_in[0]`` where the
routed partition's SS view gives 236.6 ps, which led to the fault above.
The run was stopped during the top's routing. ``flow/atu_top/top.mk`` now
chooses the views with ``:=`` in every make and never from the
environment; with a stale ``TOP_PART_VIEW=build/atu_top/standin`` in the
environment and the partition's views present, make now picks
``build/atu_part/final``.

Two changes went into the next run with the fix.

* Shift-mode false paths from the functional inputs and to the functional
  outputs. With scan_en high every scan flop loads SI, but the kit's
  SDFHx1 has a hold arc on D with no condition, so the timer checks D in
  shift too. Of the 1,067 pins that T8's shift delay chains drive, 945 are
  D pins, 906 of them on the request stage's entry data and compare
  registers, which load from the lane request ports. T8's worst setup path
  (-35.0 ps, ``lsu_req_valid`` to ``u_req.entry_data_q[269]``) carried
  three hold buffers at that D pin (88 ps), two of them shift chain
  buffers. The functional constraints already treat the chain ports the same
  way with scan_en low.
* The x12 drivers at the partitions' clock pins from run T9, now in
  ``flow/atu_top/clock.tcl``. Their only cost in T9 was the growth of the
  shift chains on those D pins.

Both were tried first on T8's placement, with the routed partition's
views, through global route (25 clock pin buffers). The shift step needed
574 chain buffers on 173 endpoints, where T8 needed 1,966 on 1,065, and
none of them is on an entry register's D pin behind ``lsu_req_valid``
any more. Global route had no overflow. The fresh estimate at the detail
step's start gave setup -4.8 ps (10 endpoints, TNS -28.3 ps), hold
+6.7 ps and 3 slew violators (``u_clk_mux_core.u_ao/B1`` at 370 ps and
two of the new buffers' inputs on the scan clock nets), where T8 had
+22.4 and +5.8 ps.

The worst paths are now all from ``lsu_req_valid`` into the entry
registers' load enables, with no hold buffer on them::

   450.0  993.8 ^ input external delay          (mean arrival 543.8 ps)
    88.1 1169.1 v _34841_/Y (OR3x2_ASAP7_75t_L)
    70.2 1443.8 v load_slew14094/Y (BUFx8_ASAP7_75t_L)
    86.0 1529.8 v _36027_/Y (AO21x1_ASAP7_75t_L)
   465.7 1576.7   clock network delay (propagated, capture)
    -4.8   slack (VIOLATED)

The enable fans out to over 500 registers through four buffer levels, and
those registers are clocked 78 ps before the mean arrival that the port
budget counts from. The probe's setup is worse than T8's at the same
stage although the hold buffers are gone from these paths. It also carries
the scan enable slew repair at global route, and we have not separated the
share of each change.

The remaining mux slew comes from ``scan_clk_g0``: one BUFx16f at the port
drives both clock muxes' scan inputs and two partition clock buffers up to
250 um away, and no repair sees the net, since the functional SDC holds the
port at 0 and the shift SDC makes it a clock. A second probe, again from
T8's placement, repaired the four scan clock nets at the clock step with
the case taken off (4 buffers on 3 nets):

.. list-table::
   :header-rows: 1

   * - Probe on T8's placement
     - Shift chain buffers
     - Setup (ps)
     - TNS (ps)
     - Hold (ps)
     - Slew violators
   * - fixed flow
     - 574 on 173 endpoints
     - -4.8
     - -28.3
     - +6.7
     - 3 (mux scan input 370 ps)
   * - and scan clock repair
     - 470 on 170 endpoints
     - +5.5
     - 0
     - +6.8
     - 19 (none on a clock; 17 on return crossbar nets from partition pins, up to 446 ps)

The scan clock repair went into ``flow/atu_top/clock.tcl`` after run T12
had started, so T12 does not carry it. The new slew violators sit on nets
that the change did not touch. The change is kept for its cause, the mux
slew; one pair of probes does not show that the 10 ps of setup between
them comes from it.

T12: make signoff from a clean checkout, and a timing ECO
---------------------------------------------------------

T12 ran ``make signoff`` in a clean clone of 372b0fe, which chooses the
partition's views in the top's own make and carries the shift-mode false
paths and the partition clock pin buffers. The floorplan log now reads the
routed partition's LEF::

   [INFO ODB-0227] LEF file: build/atu_part/final/atu_part.lef, created 1 library cells

The partition came out as in P7 and passes both sign-off runs (setup
+22.0 ps, hold +1.8 ps). The top's shift step needed 572 chain buffers on
172 endpoints, global route had no overflow, and the detail step's estimate
was +9.3 ps setup and +5.1 ps hold. Detailed routing reached 0 violations at
iteration 31 in 58 minutes, where T8 took 2 h 56 min::

   T12: 34451 15273 14473 3142 1186 666 497 334 228 198 137 51 44 37 28 23
   T8:  35763 15383 15073 4128 2122 1514 1150 1000  823  754  572  531  430  324  209  198

Route repair found nothing to do. The final stage read -28.88 ps, as
sign-off did. Both top sign-off runs failed::

   OPEN  slack   fail setup/func/SS: -0.028875 ns, lsu_req_addr[36] to u_req.entry_ahead2_word_q[16]$_DFFE_PP_/D; 10 of 10852 endpoints miss
                 fail hold/func/FF: -0.004426 ns, req_data[471]$_DFF_P_/QN to req_cmp[473]$_DFF_P_/SI; 5 of 10843 endpoints miss
   OPEN  electrical  fail slew/func/SS: 45 pins over; worst part_clock_buffer2310863/A 0.3877 ns
   FAIL  crossings   fail unlisted/func: stage_data[2] (ring_clk) to scan_out[8] (clk)
   FAIL  gatesim     fail final/test=directed: fails from seed3: ring_out carries valid 1 ... with nothing sent
   OPEN  drc         fail rule/M4.W.3: 3770; fail rule/M5.S.1: 2 at (140.04, 0.04)

Two of these were faults of our own files and are mended.

* crossings: the top's ring-clock chain is stitched by placement, and its
  last register was ``stage_data[2]`` here against ``stage_data[9]`` in T8.
  The entry now names the ring stage registers as a whole.
* gatesim: from the third random start the final netlist put a flit on
  ``ring_out`` in ring cycle 2 of the power-on reset. The ring reset reaches
  the mask on ``ring_out_valid`` through a two-flop synchronizer and the
  top's reset register, so the output is unknown for three ring cycles, as
  the interface says. The bench judged it from cycle 2; it now waits at
  power-on as it already did after shift. The synthesized netlist passed
  from the same start only because its random state differed.

With both mended, ``signoff run --only gatesim,crossings,bench`` on T12's
outputs passes (22 of 22 gatesim runs, 10 of 10 crossing items).

Timing ECO
~~~~~~~~~~

The remaining slack misses are few and small, so a timing ECO stage now
follows route repair (``flow/atu_top/tune.tcl``): it repairs against the
extracted parasitics, with the SDC read after them, keeps the legalizer to
a few rows, and routes again only the nets of new, resized or moved cells.
If the router stops with DRT-1231 on an untouched net, as in T9, that net
loses its wires too and the router starts again. On T12's routed top the
first version repaired 10 setup and 5 hold endpoints, rerouted 16 nets, and
the router went from 58 violations to 0 without stopping. The final stage
then read +12.08 ps setup and +19.31 ps hold at SS.

Sign-off of that top, in both configurations, passes every slack item
(setup +12.1 ps, hold +1.8 ps, worst of both modes and corners), gatesim
and crossings, and fails on slack only because the pending rows for slack
then covered nothing (they are removed)::

   FAIL  slack   30 of 31 items passed
         fail pending/*: nothing fails under the pending row atu_top:slack: remove the row

With the rows removed, ``signoff run --only slack,electrical`` on the same
outputs gives::

   PASS  slack        30 of 30 items passed
   figures: period_ns=1.111 setup_slack_ns=0.012081 hold_slack_ns=0.001831

Flat timing on the ECO's outputs meets func at SS (setup +22.0 ps, hold
+12.7 ps) and FF (hold +6.2 ps; before the ECO -14.0 ps setup at SS and
-4.4 ps hold at FF). Shift hold still misses by 6.9 ps at SS and 9.3 ps at
FF, from the top's request registers into ``gen_part[4].u_part``'s bank
registers. Those paths end on D pins, which shift does not sample, and
the flat run times them through the kit's unconditioned hold arc; the
top's own shift constraints cannot name pins inside the partition, and the
partition's sign-off passes with its own.

Slew stayed at 45 pins over at SS (14 at TT and FF): the two partition
scan clock buffers' inputs at up to 388 ps, a shift chain buffer, and logic
inputs on long nets at up to 354 ps. A second version of the ECO also
repaired slew, with the scan controls' case taken off for that pass. It
found 25 slew violations, inserted 19 buffers and left 106 nets to route
again, and the router converged slowly around the new buffers::

   7290 2063 1612 772 485 421 262 214 163 149

It was stopped after ten iterations, and the stage keeps to timing. Slew
stays open; the scan clock repair at the clock step (already in the flow,
not in T12) takes the two scan clock buffer inputs out of the list.

T13 and T14: the ECO stage in make, the clk pin and slew trials
---------------------------------------------------------------

T13 ran ``make signoff`` in a clean clone of e4717a9. The partition came
out as in T12 and passes both sign-off runs again (setup +22.0 ps, hold
+1.8 ps). The top's shift step needed 458 chain buffers on 157 endpoints,
and detailed routing reached 0 violations at iteration 22 in 73 minutes,
on cores shared with other runs::

   T13: 34555 16066 14708 2971 1477 913 536 432 343 326 87 53 37 37 13 13 1 1 1 1 1 0

The timing ECO then stopped with DRT-1231 five minutes into its router, on
the scan enable pin of a request register next to a rerouted net. The
stage was meant to reroute that net and start the router again, but the
Tcl error carries only the message number, so the pin name was never
found and the make failed. Every top sign-off item then failed on the
missing final database, and flat timing and the four-state netlist run on
the missing netlists. The pin is now read from the router's captured log.
Restarted in the same session, though, the router routed every net anew
(35,142 violations at its first iteration), so that version was stopped.
The stage now writes the net to ``access_nets.txt`` and stops, and make
starts it again with that net unrouted too. On T13's routed top::

   tune: 38 nets to route again
   tune: DRT-1231 at req_data\[316\]$_DFF_P_/SE, net net2957 to be routed again from the start
   tune: 39 nets to route again

The second attempt routed clean, and the whole stage took 17 minutes. It
repaired 14 setup and 9 hold endpoints (-29.7 ps and -8.0 ps before, at
the flow's own extraction), and the final stage read +7.7 ps setup and
+15.4 ps hold at SS. T13's top was not signed off, since T14 carries the
same flow with the clk pin moved.

T14 laid out the top again from the floorplan at 89d6e83, on T13's
partition (its final database, views and sign-off runs copied), and ran
its ECO script, both top sign-off runs and the own scripts at 659804a. The
ECO's router did not stop. The clk pin now sits on an M5 track. In T8 and
T12 it lay between two tracks, and a neighbouring net's M4-M5 via on the
next track west stood 12 nm from it (M5.S.1). Shift
chains took 475 buffers on 174 endpoints. Detailed routing took 111
minutes on shared cores and ended its 40 iterations on one M2 short, which
route repair cleared (23 nets rerouted)::

   T14: 35022 15269 14173 3774 1582 915 640 512 474 442 323 238 214 175 148 99 ... 1

The ECO found 3 setup and 7 hold endpoints (-28.3 ps, -8.2 ps), rerouted 25
nets without a stop, and the final stage read +9.2 ps setup and +19.4 ps
hold at SS.

Both top sign-off runs of T14 pass every item but three::

   FAIL  slack   fail hold/shift/SS: -0.012037 ns, scan_in[6] to gen_part[3].u_part/scan_in[0]; 1 of 10850 endpoints miss
                 fail hold/shift/FF: -0.028609 ns, scan_in[6] to gen_part[3].u_part/scan_in[0]; 6 of 10850 endpoints miss
   OPEN  electrical  fail slew/func/SS: 31 pins over; worst place8715/A 0.4741 ns
   FAIL  drc     fail pending/rule/M5.S.1: nothing fails under the pending row: remove the row
                 fail rule/M4.W.3: 3770 (the command's fault, as before)

Setup is +9.2 ps (func SS) and functional hold +5.9 ps (FF). The clk pin's
M5.S.1 is gone, and the deck's windows over the pin were among those run.
Flat timing of the whole hierarchy now passes in both modes: func at SS
+15.9 ps setup and +21.2 ps hold, +2.6 ps hold at FF, and shift +26.1 ps
hold at SS and +5.9 ps at FF, with 21,955 scan flops' D pins false in
shift. Every other own script passes (cells: SLVT 0.40%, hold buffers
5.26%; scan shift 8 x 2,172, 2,290 and 2,289 flops; four-state run;
channels 5.0 um; the SRAM pin vias).

The shift hold misses are new. The chain input ``scan_in[6]`` reaches
partition 3's chain through 19 delay chain buffers, which the shift step
added until the placement estimate met hold, and the ring stage registers
reach partition 0's ``ring_in_data`` with one or two. The partition's view
asks 138 ps of hold on ``scan_in`` at FF. The timing ECO repairs hold in
func only, so nothing caught them after routing. Flat timing, which times
the partition's own registers, meets the same paths.

A shift-mode session for the ECO stage was tried on T14's routed top by
hand. It reads the shift constraints against the extracted parasitics
(hold -28.6 ps, as sign-off), inserted 32 hold buffers (+5.3 ps by the same
extraction) and rerouted their nets:

.. list-table::
   :header-rows: 1

   * - Legalization
     - Nets rerouted
     - Router violations by iteration
   * - free, within 200 by 40 um
     - 212
     - 760 85 37 16 5 5 2 ... 2 after 20 iterations
   * - unchanged cells locked (32 cells moved, 4.9 um at most)
     - 64
     - 49 15 15 2 2 1 ... 1 after 20 iterations (an M6 short against an obstruction)

The final stage then read +9.4 ps setup and +4.6 ps hold in func at SS,
and ``signoff run --only slack`` on the shift configuration of that top
passes all 30 items (setup +9.2 ps, hold +5.4 ps). Neither version routed
clean, so the session is not in the flow yet, and shift hold stays open.
Route repair after it, as after detailed routing, is the next step.


Slew trials
~~~~~~~~~~~

T12's 45 pins over the slew limit lie on eight nets: the scan clock net
to two partitions' clock pins (repaired at the clock step since a5dde11,
and not touched here), a shift delay chain link, five logic nets of 16 to
33 loads spanning 56 to 95 um, and one AND3 output on an 86 um wire. The
global route's estimate put the far loads well under their extracted
slew, for example 180 to 191 ps against 334 to 345 ps on the 32 loads of
``net7879``. The global step's ``repair_design`` with a 30% margin also
left 243 load pins over 224 ps by its own estimate. Two slew repairs in
the ECO stage were tried on T12's routed top. In both, every unchanged
cell was locked while the new ones were legalized, which kept the moved
cells to 25 (4.5 um at most):

.. list-table::
   :header-rows: 1

   * - Slew repair in the ECO
     - Change
     - Nets rerouted
     - Router violations by iteration
   * - ``repair_design``, margin 10%
     - 19 buffers on 25 nets; the two largest nets still over the limit
     - 49
     - 1929 174 81 68 61 52 43 43 30 30, then 13 minutes an iteration; stopped
   * - loads over 90% of the limit split onto a buffer at their centre
     - 7 buffers, clock nets left out
     - 26
     - 1117 304 256 132 53 45 45 13 13 13 13; stopped

Neither converged in the time the stage has, so neither is in the flow.
Slew stays open. The likely fix is earlier, where the router is still free
to place the wires: splitting such nets at the global step on a margin
that covers the estimate's error.

.. image:: atu_top_route_t14.png
   :width: 500

The routed top of run T14 after its timing ECO, streamed to GDS with the
partitions (``scripts/gds_png.py``).

.. image:: atu_top_route_t12.png
   :width: 500

The routed top of run T12 after its timing ECO, streamed to GDS with the
partitions (``scripts/gds_png.py``).

.. image:: atu_top_route_t8.png
   :width: 500

The routed top of run T8 as streamed to GDS with the partitions
(``scripts/gds_png.py``): the spine's logic and its M2 to M7 wiring between
the two columns, the south band along the bottom, and the gaps in the
partitions' wiring where each one's M6 fill-bus band runs.

.. image:: atu_top_place_t7.png
   :width: 500

The top after placement in run T7 (``flow/atu_top/picture.py``): the
channels beside the spine are empty, and the spine is filled solid from the
south band up through levels 0 and 1, where the request stage and both
crossbars sit. That is where the next pass looks for the router's crowding.

.. image:: atu_top_clock.png
   :width: 500

The top after its clock tree (run T5), streamed with the partition's GDS:
the eight partitions in two columns, the east column mirrored, the 64 um
spine between them and the 20 um south band, with the top's M1 and M2 rails
in the spine and band rows.

Slew estimate against extraction (run T14)
------------------------------------------

T14's global database was routed again by the global router with the
settings of the route step, and every pin's slew at SS read from the global
route's estimate. The same pins were read from sign-off's extracted
parasitics on T14's final database. Of the 30,456 top pins over 120 ps in
both, the extracted slew over the estimate was:

.. list-table:: Extracted over estimated slew, run T14, by extracted slew
   :header-rows: 1

   * - Extracted slew (ps)
     - Pins
     - Median
     - 90th percentile
     - Highest
   * - 120 to 150
     - 5,519
     - 1.07
     - 1.17
     - 1.25
   * - 150 to 200
     - 17,958
     - 1.15
     - 1.28
     - 1.58
   * - 200 to 250
     - 6,100
     - 1.21
     - 1.39
     - 1.73
   * - 250 to 300
     - 812
     - 1.32
     - 1.49
     - 1.80
   * - 300 to 500
     - 67
     - 1.50
     - 1.64
     - 1.65

The ratio grows with the slew, since the slow pins are the far loads of
long nets. The global step's slew margin is set from this table (run
record, Top closure).
