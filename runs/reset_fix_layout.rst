Reset fixes laid out
====================

The ring reset and core reset fixes of commit dfdec3c changed both levels'
netlists, and the top's bumps moved to one 50 um array with VDD and VSS
alternating (21 each) with the M8 and M9 meshes at a 5 um pair pitch
(e477d95). Both need a new layout and sign-off at both levels.

T39: make signoff of 5a87824, stopped
-------------------------------------

A clean checkout of 5a87824 with the bump feed points of f854a87, which
``make bumps-top`` wrote from the run's own top floorplan while the
partition was being laid out. ``make signoff`` with ``TOP_THREADS=10
TOP_CPUS=5-14 SIGNOFF_PART_CPUS=0-4``.

The partition came out with the same setup slack as before the fix, but
sign-off failed it on hold in shift mode in both configurations:

.. code-block:: text

   FAIL  slack        30 of 33 items passed
     fail hold/shift/SS: -0.005267 ns, req_data[12] to u_bank0.r0_data[12]$_DFF_P_/D; 2 of 4344 endpoints miss
     fail hold/shift/TT: -0.002485 ns, u_ring_node.shadow_q[4]$_SDFFE_PP0P_/QN to u_ring_node.count_q[67]$_SDFFE_PP0P_/SI
     fail hold/shift/FF: -0.010843 ns, u_ring_node.shadow_q[4]$_SDFFE_PP0P_/QN to u_ring_node.count_q[67]$_SDFFE_PP0P_/SI

Every other check of both partition configurations passed: IR 0.65% in
func and 0.22% in shift, 27 of 30 and 18 of 20 mutants, 100% of lines and
branches, DRC and LVS clean, func setup +22.0 ps.

The partition's shift-mode hold repair runs at the global step with a 10 ps
margin, and detailed routing then took a chain link and a ``req_data``
input under zero. The flow had no repair after routing at the partition
level. We added one (``tune-part``, 7f4b235 and 600ece6): shift-mode hold
repair at SS and FF against the extracted parasitics with a 5 ps margin,
every untouched cell locked, and only the changed nets routed again, with
the top's handling of the router's pin access stops. On T39's routed
partition it read -10.84 ps before the repair, as sign-off did, and
+5.06 ps after it, with 11 hold buffers.

The top had reached detailed routing when the run was stopped, to start
again on the repaired partition, whose timing views the top's stages read.
Global routing had no overflow, and the global step's estimate was setup
+20.0 ps and hold +3.8 ps. Detailed routing was at its third iteration
(29,303 violations at the first, 10,400 at the second).

T40: make signoff of 600ece6
----------------------------

A clean checkout of 600ece6, whose build folder started with T39's
partition stages up to routing and the top's synthesis and floorplan, the
stages whose inputs had not changed (each stage hashes its inputs, and the
partition repeats byte for byte at 8 threads). ``make signoff`` with
``TOP_THREADS=10 TOP_CPUS=5-14 SIGNOFF_PART_CPUS=0-4``.

The hold ECO's first attempt stopped on a pin without access
(``u_bank1.e3_row[9]$_DFF_P_/SE``), and the second routed its 23 nets
clean. Both partition configurations then gave SIGNOFF PASS:

.. list-table::
   :header-rows: 1

   * - Partition
     - T39
     - T40
   * - Func setup (SS)
     - +22.0 ps
     - +22.0 ps
   * - Hold, worst of modes and corners
     - -10.8 ps (shift, FF)
     - +5.0 ps
   * - Cell area
     - 2,148.9 um2
     - 2,150.0 um2
   * - Power, func and shift
     - 19.60 and 5.05 mW
     - 19.60 and 5.05 mW
   * - IR drop, func and shift
     - 0.65% and 0.22%
     - 0.65% and 0.22%

Hand-off models against sign-off
--------------------------------

``scripts/check_handoff.py`` now allows a model 3 ps of optimism (model
slack above sign-off's) and keeps the old pessimism bound (08926d6). Run on
T40's partition models and partition sign-off, 20 of the 24 rows fail.
Only output setup at TT and FF comes within the bound. The differences, in
ps, with optimism above zero:

.. list-table::
   :header-rows: 1

   * - Clock, ports, check
     - SS
     - TT
     - FF
   * - ``clk`` inputs hold
     - +20.4
     - +13.1
     - +9.3
   * - ``clk`` inputs setup
     - +13.6
     - +11.4
     - +9.9
   * - ``clk`` outputs hold
     - +11.7
     - +8.9
     - +7.2
   * - ``clk`` outputs setup
     - +4.3
     - +1.4
     - -0.1
   * - ``ring_clk`` inputs hold
     - +12.0
     - +8.4
     - +6.3
   * - ``ring_clk`` inputs setup
     - +23.4
     - +16.8
     - +13.1
   * - ``ring_clk`` outputs hold
     - +17.5
     - +11.0
     - +7.7
   * - ``ring_clk`` outputs setup
     - +3.4
     - +2.2
     - +1.6

The models written with and without the SDC's derates came out the same
on T39's partition: ``write_timing_model`` sets the derates aside, and the
timer that reads a model derates its delay arcs but not its setup and hold
checks. Two smaller causes add to it. The model is written with an ideal
edge at ``clk``, where sign-off's driving cell gives 46 ps of slew at SS
(4.9 ps of the input hold optimism), and the SDC's 4 fF output load stays in
the cached parasitics of the session, which adds about 11.7 ps to every
clock-to-output arc (``rsp_data[30]``, SS).

A trial writer on T39's partition, not in the flow, wrote each model twice
in one session: once with nominal delays for the delay arcs, and once with
every delay of the timing graph set to its derated value for the checks,
with the clock ports given the driving cell's slew and the output loads
cleared. Its input checks came within 3.0 ps pessimistic and 1.9 ps
optimistic of sign-off, and its output setup within 1.4 and 0.7 ps, at SS,
TT and FF, on T39's and T40's partitions. Output hold stayed 8.4 to 19.9 ps
optimistic: ``write_timing_model`` gives each output one clock-to-output
delay, from its slowest path, the timer takes the hold side from that delay
too, and OpenSTA reads no second arc or ``min_delay_flag`` for it.

The top's global step on the repaired partition's views read setup
+44.4 ps and hold +5.3 ps (estimates), with no overflow. Detailed routing
went from 28,669 violations at the first iteration to 1,045 at the fourth
and 0 at the tenth, and route repair found nothing. The timing ECO's
functional session read setup +23.7 ps and hold -3.1 ps before its repair
and +27.1 and +7.5 ps after it (12 nets routed again), and its shift
session found nothing to repair (hold +10.2 ps). The final top read setup
+26.5 ps and hold +15.2 ps in func.

In both top configurations sign-off passed slack, clocks, electrical,
routing, LVS, power and IR, among the rest. The IR drop at the bump array
of the requirements, fed at 960 VDD and 1,280 VSS points:

.. list-table::
   :header-rows: 1

   * - Mode
     - VDD worst
     - VSS worst
     - Share
   * - func (T40)
     - 7.66 mV (1.09%)
     - 8.32 mV (1.19%)
     - 1.6%
   * - shift (T40)
     - 3.35 mV (0.48%)
     - 3.04 mV (0.43%)
     - 1.6%
   * - func (T35, bumps 25 um apart, M8/M9 1.6 um at 10 um)
     - 8.33 mV (1.19%)
     - 10.48 mV (1.50%)
     - 1.6%

With half the bumps, the denser M8 and M9 meshes more than made up for the
longer path to a bump of each rail.

Of the project's own scripts, the floorplan, cell, SRAM power, SRAM pin via
and top floorplan checks, both four-state runs, flat timing of the
hierarchy (func setup +22.0 ps at SS, hold +15.2 ps at SS and +7.5 ps at
FF; shift hold +30.1 and +7.2 ps) and the scan shift of every chain at both
levels passed. The top's hold buffers take 2.67% of its cell area and its
SLVT cells 0.10%.

``make test-scan-sim`` failed in T40. It rejected the bad netlist whose
700th flop on chain 1 has its scan enable tied low, but with ``chain 1:
the marker did not come out within 2236 cycles`` where the case expected a
``chain 1: ... fail`` line: on this netlist that flop's functional input
holds still, so the marker never passes. The case now expects either
message, and ``make test-scan-sim`` on T40's build then passed both cases.

``make handoff`` in T40 ran the checkout's check with the old symmetric
bound, and failed there too, on ``ring_clk`` input setup at SS (+23.4 ps
against 23.1 ps). With the check of 08926d6 (``make check-handoff
test-handoff`` on T40's build), 20 of the partition's 24 rows and 18 of the
top's 24 fail, the top's by up to +42.3 ps (``clk`` inputs setup at SS,
``lsu_req_addr[76]``), and the three bad cases are rejected as they should
be.

Hand-off models at their cause
------------------------------

``flow/lib/timing_model.tcl`` now writes each level's models (c87a736,
6e77511, 23c3e63). In one session a corner it writes the model three
times: with nominal delays for the delay arcs, with every delay of the
timing graph set to its derated value for the setup and hold checks, and
with every max delay set to the min one for an early model, whose
clock-to-output arcs come from the fastest paths. The early model
(``NAME_CORNER_early.lib``) is read for min analysis (``read_liberty
-min``) by the hand-off's model check and by the top's model writer.
Sign-off and the top's stages read one Liberty a corner, the first. Before any delay is
found the output loads are cleared, and every input, the clock ports
included, is driven by the SDC's driving cell through its net's RC, with
the net's delays lowered by the drive delay into the pin's lumped load. A
timer that reads the model adds that drive itself at the model's pin.

Each step was measured on T40's layouts and sign-off before the next. The
worst optimism of each level (model slack above sign-off's) over the eight
rows of a corner, in ps:

.. list-table::
   :header-rows: 1

   * - Writer
     - Partition SS, TT, FF
     - Top
     - Cause of the worst row
   * - ``write_timing_model`` alone (T40's models)
     - +23.4, +16.8, +13.1
     - +42.3 (SS)
     - checks without the derates
   * - derated checks, early model (c87a736)
     - +1.9, +1.4, +1.4
     - +5.2 (FF)
     - the top's clock port left undriven, 101 um of net behind it
   * - clock ports driven, less the lumped drive (6e77511)
     - +1.8, +1.3, +1.0
     - +0.9 (FF), +10.3 (SS)
     - ``ring_in_reg[3]``: its 27.0 ps of drive through a long net counted
       by the model and again by the timer
   * - every input so (23c3e63)
     - +0.6, +0.6, +0.6
     - +0.2 (SS)
     - within the 3 ps bound (TT and FF of the top not run)

With c87a736's partition models in place of T40's, ``signoff run --only
timing`` on T40's top passed in both modes: the hold at the partitions'
inputs fell from +28.3 to +17.9 ps at FF, and the top's worst slacks stayed
(setup +26.5 ps at SS, hold +7.5 ps at FF). The new models did not need
another top layout for their checks, but the top's stages of 23c3e63 read
them, and the early models, so the top was laid out again (T41).

T41: make signoff of 23c3e63, stopped
-------------------------------------

A clean checkout of 23c3e63, whose build folder started with T40's
partition stages and the top's synthesis, the stages whose inputs had not
changed. The checkout's files were dated back, and the partition's models
removed so that they were written again. ``make signoff`` with
``TOP_THREADS=10 TOP_CPUS=5-14 SIGNOFF_PART_CPUS=0-4``. Starts at c87a736
and 6e77511 had been stopped after 41 and 18 minutes, each time the model
writer was mended (see above).

The partition's models came out byte for byte as the writer had given them
on T40's partition, and both partition configurations gave SIGNOFF PASS
with T40's figures (func setup +22.0 ps at SS, hold +5.0 ps, IR 0.65% and
0.22%), now with the bench of 78d885e: 27 of 30 mutants and 19 of 20 in
control, 100% of lines and branches.

At that commit every top stage read the partition's early models for min
analysis. The clock step's hold repair found 1,211 endpoints (T40 1,123)
and added 45 buffers (T40 17), and the shift step's delay chains grew from
251 buffers on 164 endpoints to 630 on 396, among them 220 on the issue
registers' D pins and 53 on ``lsu_rsp_data``. They took 104 ps of setup in
shift mode (+155.3 to +50.9 ps, T40 +133.2 to +124.1), and the global
step read func setup -59.8 ps and hold -76.0 ps before its repair (T40
+46.5 and -8.0 ps). Its hold repair then ran for over 30 minutes on one
thread on 541 endpoints without a line of progress, and the run was
stopped.

.. list-table::
   :header-rows: 1

   * - Top, estimate
     - T40
     - T41
   * - After the clock step, setup and hold
     - +75.2 and +10.1 ps
     - +65.9 and +10.1 ps
   * - Shift step's delay chains
     - 251 buffers, 164 endpoints
     - 630 buffers, 396 endpoints
   * - Global step before repair, setup and hold
     - +46.5 and -8.0 ps
     - -59.8 and -76.0 ps

We did not find why the chains grew on registers that no partition path
reaches, and the issue registers' chains are what cost the setup. The top's
stages read one model a corner again (2f90ea4), as in T40, and only the
top's model writer reads the partition's early model.

T42: sign-off of T40's layout with the new models
-------------------------------------------------

A clean checkout of 2f90ea4 (later 51804ff for the hand-off), whose build
folder held T40's top stages, whose hashed inputs were unchanged with the
top's stages back on one model a corner, and T41's partition with its
models and sign-off runs. The sign-off steps of ``make signoff`` were run
in turn: both top configurations with ``--record``, the own scripts,
``make handoff`` and ``make test-handoff``.

Both top configurations end in SIGNOFF OPEN on the M4.W.3 row alone (3,822
markers, tried again), with T40's figures: func setup +26.5 ps at SS, hold
+15.2, +14.1 and +7.5 ps in func and +30.4, +19.5 and +10.2 ps in shift at
SS, TT and FF, IR 1.19% (func) and 0.48% (shift), 28 of 30 mutants and 19
of 20 in control with the bench of 78d885e. Against the new partition
models the top's hold at the partitions' inputs fell as the writer's
derated checks ask:

.. list-table::
   :header-rows: 1

   * - Worst hold at a partition input
     - SS
     - TT
     - FF
   * - T40, the old writer's models
     - +73.9 ps
     - +47.7 ps
     - +28.3 ps
   * - T42, 23c3e63's models
     - +53.3 ps
     - +34.4 ps
     - +18.9 ps

Every own script passed, with T40's figures: flat timing func setup
+22.0 ps at SS, hold +15.2 and +7.5 ps, shift hold +30.1 and +7.2 ps; scan
shift of every chain at both levels; both four-state runs; the cell checks
(hold buffers 3.03% in the partition and 2.67% in the top), and the bad
cases of every check.

``make handoff`` first stopped at its manifest, which knew no early model
(51804ff). Run again, its views check found all 16 files the same, and the
timing check passed at both levels and all three corners:

.. list-table::
   :header-rows: 1

   * - Level
     - Most optimistic, SS, TT, FF
     - Most pessimistic, SS, TT, FF
   * - partition
     - +0.6, +0.6, +0.6 ps (``ring_clk`` output setup)
     - -1.0, -0.8, -0.8 ps (``clk`` input setup)
   * - top
     - +0.2, +0.2, +0.2 ps (``clk`` output setup)
     - -17.2, -11.2, -7.8 ps (``ring_clk`` output hold)

The top's ring outputs start at the last partition's ring register
(``gen_part[4].u_part/ring_out_data``). The top's early model takes their
hold from the partition's early model, and the top's sign-off from the
partition's max model alone, so the 7.8 to 17.2 ps are sign-off's
optimism there, not the model's. ``make test-handoff`` rejected all four
bad cases (``part_lef``, ``part_arc``, ``part_hold``, ``part_early``).
