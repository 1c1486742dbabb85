Clean sign-off of the current design
====================================

Run T43 is a clean and uninterrupted ``make signoff`` of commit 8650461,
from a fresh clone with an empty build folder, with ``TOP_THREADS=10
TOP_CPUS=5-14 SIGNOFF_PART_CPUS=0-4 HANDOFF_CPUS=0-14 HANDOFF_JOBS=12``.
It is the first run of the whole flow since the partition's models became
pairs (23c3e63) and the top's stages went back to reading one model a
corner (2f90ea4).

Partition
---------

The partition repeats byte for byte: its synthesized netlist, its placed,
clocked and routed databases, its GDS and its FF model are those of runs
T40 and T41. The hold ECO stopped once on a pin without access, as in T40,
and routed its 23 nets clean at the second attempt (-10.84 ps before it,
+5.06 ps after it, shift hold at the flow's estimate). Both configurations
give SIGNOFF PASS, and so do their ``--release`` runs (29 passed each).

Top layout
----------

The top's synthesis and floorplan equal T40's. Its placement does not,
since the placer's timing reads the partition's models and these now come
from the new writer. On that placement the clock tree came out slower and
less even before the port register balance:

.. list-table::
   :header-rows: 1

   * - Clock step
     - T40
     - T43
   * - Port registers before the balance: mean, skew
     - 479.1 ps, 15.7 ps
     - 509.8 ps, 57.2 ps (200 over 40 ps)
   * - Registers moved by the balance
     - 32
     - 656
   * - Port registers after the balance: mean, skew
     - 479.4 ps, 20.6 ps
     - 516.2 ps, 34.2 ps
   * - Hold buffers of the clock step's repair
     - 17
     - 45

The shift step then put 617 delay cells on 393 endpoints (T40: 251 on
164), 135 of them on ``issue_select`` and 83 on 50 ``lsu_rsp_data``
registers. The global step read setup -64.9 ps and hold -21.2 ps before
its repair and +46.5 ps of setup after it, with 35 hold buffers and 455
delay cells at the partitions' inputs (T40: 269). Detailed routing was
clean at its fourteenth pass (31,688 violations at the first), and the
route repair found nothing to do. The timing ECO's func session took
setup from +20.9 to +31.8 ps and hold from -8.2 to +6.7 ps; its shift
session read shift setup at -56.7 ps and repairs hold alone.

Top sign-off
------------

Both top configurations fail on one slack item:

.. code-block:: text

   FAIL  slack        29 of 30 items passed
     fail setup/shift/SS: -0.056671 ns (at least 0), gen_part[7].u_part/rsp_lane[5] to lsu_rsp_data[100]$_DFF_P_/D; 3 of 10852 endpoints miss, by 0.07251 ns in all

The path starts in partition 7, which is in scan group 3, and ends in a
response register of group 0, so in shift it has the 1.25 ns between the
two groups' edges. It carries three HB4xp67 delay cells of the shift step
(240 ps at SS) ahead of the register's D pin. They were put there for the
hold of the path from partition 0 (group 0), which the shift step read at
-41.2 ps at FF. The partition's ``scan_clk`` pin is reached through three
buffers from the port, while the register's clock passes the clock mux
and the whole core tree, so this path is a real hold path in shift. But
the shift step timed it on the placement estimate with the platform's
clock wire resistance (51 ohm/um), and read the register's capture at
487.8 ps at SS where sign-off reads 411.5 ps. The clock step, which built
the tree, uses the M5 figure (19 ohm/um). The error grows with a clock
net's length, and in that estimate the wire to this register's leaf
buffer alone took 95.8 ps at FF. So the shift step saw hold misses that
are mostly not there at sign-off (the hold of these paths without the
chains was not timed at sign-off), and repaired them on endpoints whose
other paths have little setup to give.

Fix (c40b5e7): the route steps estimate clock wires as the clock step
does, and the shift step leaves an endpoint alone when its shift setup is
under 80 ps, since a chain's endpoint can end a cross-group path too.

The rest of the top's sign-off passes in both configurations. Against the
same RTL on T40's layout (run T42):

.. list-table::
   :header-rows: 1

   * - Top
     - T42 (T40's layout)
     - T43
   * - Func setup at SS
     - +26.5 ps
     - +33.8 ps
   * - Shift setup at SS
     - +127.5 ps
     - -56.7 ps
   * - Func hold at FF, shift hold at FF
     - +7.5 ps, +10.2 ps
     - +6.5 ps, +7.0 ps
   * - ``clk`` port skew at SS, TT and FF (bound 55.6 ps)
     - 32.2, 26.7 and 23.4 ps
     - 54.2, 49.2 and 47.1 ps
   * - ``scan_clk_g0`` port skew at SS (bound 250 ps)
     - 211.4 ps
     - 179.7 ps
   * - Worst clock pin slew at TT (bound 60 ps)
     - 47.8 ps
     - 49.6 ps
   * - Hold buffers over both modes
     - 2.67% (1,242)
     - 4.44% (2,108)
   * - SLVT cells
     - 32
     - 84
   * - IR drop, func and shift
     - 1.19%, 0.48%
     - 1.19%, 0.50%
   * - Power, func and shift
     - 175.3 mW, 51.0 mW
     - 176.4 mW, 51.3 mW
   * - DRC
     - 3,822 M4.W.3 (tool)
     - 3,822 M4.W.3 (tool)

Every own script passed: the floorplan and cell checks (partition hold
buffers 3.03%, top 4.44%, SLVT 0 and 84 cells), the SRAM power check (3.1%
under 2.5 mW an access), the grid vias on the SRAM pins, both four-state
runs, the scan shift runs (partition 2 x 1,086 flops, top 8 x 2,172,
2,289 and 2,290 flops with the four staggered clocks) and flat timing
(func setup +22.0 ps at SS, hold +6.5 ps at FF in func and +6.9 ps in
shift). Flat timing does not time the shift miss, since in shift it treats
a scan flop's D pin as false once its SE is held at 1. Every bad case was
rejected. ``make handoff`` passed its views check and its timing check at
all three corners, the partition's models at most 0.6 ps and the top's at
most 0.4 ps optimistic, and ``make test-handoff`` rejected its four bad
cases. ``make signoff`` ended with an error for the top's sign-off after 4
h 56 min, beside run T44 and, for the last half hour, the top's release
runs.

The top's ``--release`` runs, each with its own ``--out`` from T43's
build, gave SIGNOFF FAIL in both configurations (28 passed) on slack and
drc: the shift setup miss, and the M4.W.3 row, which a release counts.

T44: the fix judged at the global step
--------------------------------------

T44 took T43's build up to the clock stage and ran the top's route stage
with c40b5e7's script (``TOP_THREADS=10``). The clock stage is unchanged, so
the figures below are the fix alone:

.. list-table::
   :header-rows: 1

   * - Route stage
     - T43
     - T44
   * - Shift chains
     - 617 cells on 393 endpoints
     - 148 cells on 98 endpoints
   * - Of these on ``issue_*`` and ``lsu_rsp_data``
     - 437 cells on 296 endpoints
     - none
   * - Endpoints left alone for shift setup
     - (no guard)
     - none
   * - Global step before repair: setup, hold
     - -64.9 ps, -21.2 ps
     - +56.4 ps, -38.7 ps
   * - Hold buffers of the global step's repair
     - 35
     - 67
   * - Delay cells at the partitions' inputs
     - 455
     - 7
   * - Estimate before detailed routing: setup, hold
     - +34.2 ps, +9.8 ps
     - +24.2 ps, -3.6 ps

The partition input chains fall because they are timed with the same
estimate. They exist for the hold that the partition's model asks less of
than its netlist (flat timing read up to 10.4 ps worse in run T16), and
with the corrected estimate their 25 ps margin is met almost everywhere
without them, so the next run's flat timing at FF will show whether that
margin still covers the model. T44 was stopped at the first detailed
routing iteration (31,213 violations) to give the cores to T43's release
runs, so the fix has no sign-off result yet.
