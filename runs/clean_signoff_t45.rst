Clean sign-off of b7d5cb1 and the timing ECO restarted
======================================================

Run T45 is a clean ``make signoff`` of commit b7d5cb1, from a fresh clone
with an empty build folder, with ``TOP_THREADS=10 TOP_CPUS=5-14
SIGNOFF_PART_CPUS=0-4``, and nothing else running beside it. It is the
first full run of the route script of c40b5e7. It stopped in the top's
timing ECO. Run T46 took T45's build from the route repair stage with the
ECO mended (4e4b690) and ran the top's sign-off, the own scripts and the
hand-off on it.

Partition
---------

The partition repeats T43's byte for byte (GDS compared). Both
configurations give SIGNOFF PASS, and so do their ``--release`` runs
(29 passed each), made from T45's build during the top's layout.

Top layout
----------

Synthesis, floorplan, placement and clock tree equal T43's, and the route
stage repeats T44's: the shift step put 148 delay cells on 98 endpoints,
none on issue or response registers, and the global step 7 on the
partitions' inputs. The estimate before detailed routing read setup
+24.2 ps and hold -3.6 ps. Detailed routing was clean at the twelfth pass
(31,213 violations at the first, 54 min), and the route repair found
nothing to do.

The timing ECO's functional session then stopped:

.. code-block:: text

      0* |  0 |  0 |  0 |  0 |  0 | +0.0% | -3.240 | -3.2 | -3.2 | 2 | u_req.entry_data_q\[485\]$_DFFE_PP_/D
   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

The error came at the setup repair's first move, and the repair's
sequence starts with buffer removal. Removing a buffer joins its two nets
into one, and GRT-0703 is the incremental global router, which follows the
netlist in this session, finding no segment of a route at a pin. In T43
the same repair mended its one setup miss with a VT swap and removed no
buffer. ``make signoff`` went on to sign off a top that had no final
database, so T45 was stopped there, after 2 h 20 min.

Fix (4e4b690): the session's setup repair skips buffer removal. Most of
the top's buffers at this stage are hold delay cells, so removing one only
trades setup for a hold miss that the next repair puts back. With it, the
session ran through on the same database (below), which bears out the
cause, though the net that the router stopped on was not identified.

T46: the ECO mended
-------------------

On T45's route repair database, the functional session took setup from
-3.2 to +25.9 ps with two VT swaps and hold from -11.8 to +5.1 ps with 17
buffers. The shift session read shift setup at +140.9 ps and repaired hold
from -13.8 to +5.5 ps with 6 buffers.

Both top configurations gave SIGNOFF FAIL (26 passed) on two items beside
the M4.W.3 row, which stays a fault of the command (3,822 markers, tried
again):

.. code-block:: text

   FAIL  slack        30 of 31 items passed
     fail pending/setup/shift/SS: nothing fails under the pending row atu_top:slack:setup/shift/SS: remove the row
   FAIL  clocks       10 of 13 items passed
     fail port_skew/func/SS/clk: 0.065413 ns (at most 0.05555), u_req.entry_data_q[509]$_DFFE_PP_/CLK at 0.6135, mean 0.5481; 48 of 1972 port registers over
     fail port_skew/func/TT/clk: 0.061212 ns (at most 0.05555), ...; 9 of 1972 port registers over
     fail port_skew/func/FF/clk: 0.059965 ns (at most 0.05555), ...; 7 of 1972 port registers over

The slack item fails only on the stale row: shift setup at SS reads
+140.9 ps, so T43's miss is mended at its cause. The rows went in
bd265bb. The port register skew of ``clk`` misses its bound at all three
corners.

.. list-table::
   :header-rows: 1

   * - Top
     - T43
     - T46
   * - Func setup at SS
     - +33.8 ps
     - +27.1 ps
   * - Shift setup at SS
     - -56.7 ps
     - +140.9 ps
   * - Func hold at FF, shift hold at FF
     - +6.5 ps, +7.0 ps
     - +5.5 ps, +5.5 ps
   * - ``clk`` port skew at SS, TT and FF (bound 55.6 ps)
     - 54.2, 49.2 and 47.1 ps
     - 65.4, 61.2 and 60.0 ps
   * - ``scan_clk_g0`` port skew at SS (bound 250 ps)
     - 179.7 ps
     - 171.2 ps
   * - Worst clock pin slew at TT (bound 60 ps)
     - 49.6 ps
     - 47.9 ps
   * - Hold buffers over both modes, SLVT cells
     - 4.44% (2,108), 84
     - 2.97% (1,388), 16
   * - Worst slew at SS (bound 320 ps)
     - 280 ps
     - 293 ps
   * - IR drop, func and shift
     - 1.19%, 0.50%
     - 1.19%, 0.49%
   * - Power, func and shift
     - 176.4 mW, 51.3 mW
     - 176.3 mW, 51.2 mW
   * - Top cell area
     - 4,847.3 um2
     - 4,772.7 um2
   * - DRC
     - 3,822 M4.W.3 (tool)
     - 3,822 M4.W.3 (tool)

The port register skew
----------------------

The tree is T43's, so its cause was looked for on T43's placement, by
running the clock step to the point before the port register balance and
reading each leaf's driver. The late port registers (200 over 40 ps, all
of them entry registers of the request stage) hang from leaves whose
driver is a level 4 branch buffer in the middle of the spine. Two such
buffers drive 15 leaves 85 to 108 um south of them (``clkbuf_4_8__f``, at
y = 175 um, drives ``clkbuf_leaf_118`` at y = 72 um), and those leaves'
flops come up to 57 ps after the port registers' mean (509.8 ps), while
``clkbuf_leaf_84``, 1 um from its branch buffer, ends at 509.1 ps. The retap of late branches only
looks at the repeaters that the tree's repair adds, so it leaves these
wires alone. The balance then moves 656 registers and reads 34.2 ps on the
placement estimate, but sign-off reads 54.2 ps in T43 and 65.4 ps in T46,
whose routing differs from T43's around the changed delay chains.

A trial drove each late leaf from one of the four branch buffers nearer
to it than its own, under the rule of the late branch retap. It moved 12
leaves and took the skew before the balance from 57.2 to 38.1 ps, with
none over 40 ps, but several leaves landed 30 ps early, and after the
balance the skew read 52.1 ps (15 over 40) against 34.2 ps. With the
early bound halved to 15 ps, 6 leaves moved, and the skew read 53.9 ps
before the balance and 33.3 ps after it. Neither trial was taken, since
the estimate after the balance hardly moves and most of the skew at
sign-off is added later. Where the routed tree adds it (the clock step
estimates every clock wire as M5, and the route steps let clock nets use
M4 to M7) is the next thing to trace, by comparing each port register's
arrival at the clock step with its arrival at sign-off. The miss stands in
``signoff/pending`` with these figures.

Own scripts and hand-off
------------------------

Every own script passed on T45's partition and T46's top: the floorplan
and cell checks (partition hold buffers 3.03%, top 2.97% with 1,388
buffers, SLVT 0 and 16 cells), the SRAM power check (8.73 mW for the
partition's 8 macros in func), the grid vias on the SRAM pins (2,112),
both four-state runs, the scan shift runs (partition 2 x 1,086 flops, top
8 x 2,172, 2,289 and 2,290 flops with the four staggered clocks) and flat
timing (func setup +22.0 ps at SS, hold +5.5 ps at FF in func and in
shift). With 7 delay cells on the partitions' inputs instead of T43's
455, flat hold at FF still reads +5.5 ps, as the top's sign-off does, so
no path into a partition misses hold when the partitions are timed from
their netlists. Every bad case was rejected. ``make handoff`` passed its views check
and its timing check at all three corners, with no model pair more than
0.6 ps optimistic at either level, and ``make test-handoff`` rejected its
four bad cases. T46 took 2 h 45 min from the timing ECO to the end of
the hand-off.

Not run
-------

No ``--release`` run was made of the top: T46 restarts from a stage and is
not a clean run, and its sign-off already fails on the port skew. The
clean run of the current flow, with its release runs, is still to come.
