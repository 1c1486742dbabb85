Arrowtown-ATU integration notes
===============================

Arrowtown-ATU reaches the chip as one hard block, ``atu_top``, of 279.45 by
343.17 um in ASAP7. The block holds eight copies of the hardened partition
``atu_part`` in two columns of four, a spine of 64 um between the columns and
a band of 20 um along the south edge. The spine carries the request broadcast,
both crossbars and the register ring, and the request stage sits at its south
end. The block runs at 900 MHz at SS (0.63 V, 100 C) and is signed off in
functional and scan shift modes.

Every figure below comes from run T35, a clean ``make signoff`` at commit
8d8063c that laid out both levels, signed them off and collected the
hand-off views (the run table, row T35). It is release 1.5 (see the
README, section Releases). The partition, layout B in the project's
records, passes sign-off in both modes, also in T35's release runs
(``--release``). It is the same partition, byte for byte, as in runs T28
and T30.
The top passes every timing, electrical, IR and power item and is open on
one DRC item, listed under `Not signed off`_.

Run T40 laid out the RTL of commit dfdec3c, which mends two register ring
faults (doc/plan.rst, RTL freeze), with the bumps on one 50 um array and the
partition's hold ECO (the run table, row T40). Run T42 signed T40's top off
with the partition's models of the current writer (row T42). Its partition
passes sign-off in both modes, and its top is open on the same DRC item
alone. The sections Layers and power, `IR drop`_ and `Views handed over`_
give the figures of T40's layout, and the other sections still give release
1.5's. Runs T43 and T45, clean ``make signoff`` runs of the same RTL, and
T46, which restarts T45 at the top's timing ECO, laid the top out again and
are not used here, since their tops miss a target (the README, Open
items).

Placement and outline
---------------------

.. list-table:: Outline
   :header-rows: 1

   * - Item
     - Partition (run T35)
     - Top (run T35)
   * - Die
     - 107.73 by 76.95 um
     - 279.45 by 343.17 um
   * - Core
     - 106.65 by 75.87 um
     - the whole die
   * - Placed cells
     - 15,747
     - 32,654
   * - Standard-cell area, taps included, SRAMs and partitions excluded
     - 2,143.0 um2
     - 4,744.8 um2
   * - Floorplan
     - two banks side by side, four SRAM columns, port region along the east
       (spine) edge
     - spine 63.99 um, channels 5.034 um, south band 20.016 um, north margin
       0.252 um

The partitions are placed as below in the top's final database. The west
column keeps the partition's orientation, with its spine edge east, and
the east column is mirrored so that both spine edges face the spine.
Partition ``p`` sits at level ``p mod 4``, counted from the south.

.. list-table:: Partition placement (run T35)
   :header-rows: 1

   * - Instance
     - Column
     - Level
     - Origin (um)
     - Orientation
   * - ``gen_part[0].u_part``
     - west
     - 0
     - 0, 20.016
     - R0
   * - ``gen_part[1].u_part``
     - west
     - 1
     - 0, 102.000
     - R0
   * - ``gen_part[2].u_part``
     - west
     - 2
     - 0, 183.984
     - R0
   * - ``gen_part[3].u_part``
     - west
     - 3
     - 0, 265.968
     - R0
   * - ``gen_part[4].u_part`` to ``gen_part[7].u_part``
     - east
     - 0 to 3
     - 171.720, same heights as the west column
     - MY

The cluster's L1 fill bus crosses the unit on M6. Each partition keeps M6
free over the middle third of its height, and the top continues each of these
bands across the whole die. The chip can run the fill bus from west to east
over the block at the four heights below, where the block keeps M6 free.

.. list-table:: M6 bands left to the fill bus (run T35)
   :header-rows: 1

   * - Level
     - y from (um)
     - y to (um)
   * - 0
     - 45.666
     - 71.316
   * - 1
     - 127.650
     - 153.300
   * - 2
     - 209.634
     - 235.284
   * - 3
     - 291.618
     - 317.268

The lane ports are on the south edge, and their budgets assume the
load-store pipe just beside that edge. The response budget is larger because
the register-file writeback lies across the cluster. The ring ports are on the
west edge within the south band, beside the top's ring node.

Pins
~~~~

The flow's pin placer chooses the positions inside the edge ranges that the
floorplan sets. Positions can move from run to run, while the edges and
layers stay fixed. The south pins are 24 by 84 nm on M5, placed clear of the
M5 straps that reach the die edge, and the west pins are 84 by 24 nm on M4.

.. list-table:: Top ports (run T35, final DEF)
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Position along the edge (um)
   * - ``lsu_req_valid``, ``lsu_req_ready``
     - south
     - M5
     - x 189.18 and 93.66
   * - ``lsu_req_op``
     - south
     - M5
     - x 93.76 to 97.60
   * - ``lsu_req_addr``
     - south
     - M5
     - x 136.76 to 155.58
   * - ``lsu_req_lane``, ``lsu_req_data``, ``lsu_req_cmp``
     - south
     - M5
     - x 91.84 to 174.78
   * - ``lsu_acc_valid``, ``lsu_acc_mask``
     - south
     - M5
     - x 146.46 to 173.72
   * - ``lsu_rsp_valid``, ``lsu_rsp_data``
     - south
     - M5
     - x 174.88 to 207.52
   * - ``clk``
     - south
     - M5
     - x 140.076, on an M5 track, 0.5 um tall
   * - ``rst_n``
     - south
     - M5
     - x 202.14
   * - ``scan_en``, ``scan_clk_g0`` to ``scan_clk_g3``
     - south
     - M5
     - x 93.18 to 93.56
   * - ``scan_in[0]`` to ``scan_in[7]``
     - south
     - M5
     - x 91.93 to 93.08
   * - ``scan_in[8]``, ``scan_in[9]``
     - south
     - M5
     - x 2.08 and 2.17
   * - ``scan_out[0]`` to ``scan_out[7]``
     - south
     - M5
     - x 195.13 to 205.40
   * - ``scan_out[8]``, ``scan_out[9]``
     - south
     - M5
     - x 117.37 and 117.28
   * - ``ring_in_*``, ``ring_out_*``
     - west
     - M4
     - y 10.72 to 18.97
   * - ``ring_clk``, ``ring_rst_n``
     - west
     - M4
     - y 10.62 and 14.84
   * - ``VDD``, ``VSS``
     - top face
     - M9
     - vertical straps 1.4 um wide at a 5 um pitch a rail, 55 on VDD and
       56 on VSS

A partition has all its signal pins on its spine edge on M4 and its supply
pins on M6, 12 straps a rail, none of them in the fill-bus band.

Layers and power
~~~~~~~~~~~~~~~~

.. list-table:: Layer use
   :header-rows: 1

   * - Layer
     - Partition
     - Top
   * - M1
     - rails
     - rails in the top's rows
   * - M2
     - rails and signals
     - rails in the top's rows, signals
   * - M3, M4
     - signals, pins on M4
     - signals, ring pins on M4
   * - M5
     - straps and signals
     - straps (0.12 um wide, 2.16 um pitch), signals, south pins
   * - M6
     - straps, signals and supply pins outside the fill-bus band
     - straps and signals outside the bands, the vias onto the partitions'
       M6 pins
   * - M7
     - not used
     - signals (the top's highest signal layer), straps (0.544 um wide,
       5.44 um pitch over the spine, 2.72 um over the partitions)
   * - M8, M9
     - not used
     - power only, straps 1.4 um wide at a 5 um pitch a rail

Over each column of partitions the M7 grid carries a second pair of straps
midway between the top's pairs, while the spine keeps the 5.44 um pitch for
its vertical wires. The extra pairs are there because the sign-off IR run
draws each partition's whole current at one point near its centre (see
`IR drop`_).

The bumps sit on one 50 um array from (25, 25) um, with VDD and VSS
alternating along each row and each column, which puts 21 VDD and 21 VSS
bumps over the die. A point of the die is then up to 50 um from a bump of
its rail, so the M8 and M9 meshes have a pair of 1.4 um straps every 5 um.
A 16 um pad covers three M9 straps of VDD or four of VSS. The sign-off IR run
feeds each rail at points one micron apart along those straps inside each
pad of its rail, 960 points on VDD and 1,280 on VSS (run T39 floorplan
log).

Clocks and modes
----------------

.. list-table:: Clocks
   :header-rows: 1

   * - Port (SDC clock)
     - Period
     - Rising edge in the period
     - Mode
     - Clocks
   * - ``clk``
     - 1,111 ps (900 MHz)
     - 0 ns
     - func and capture
     - the core registers, banks and SRAM ports
   * - ``ring_clk``
     - 10,000 ps (100 MHz), asynchronous to ``clk``
     - 0 ns
     - func and capture
     - the ring nodes
   * - ``scan_clk_g0``
     - 5,000 ps (200 MHz), high for half the period
     - 0 ns
     - shift
     - the top's flip-flops, partitions 0 and 4
   * - ``scan_clk_g1``
     - 5,000 ps
     - 1.25 ns
     - shift
     - partitions 1 and 5
   * - ``scan_clk_g2``
     - 5,000 ps
     - 2.5 ns
     - shift
     - partitions 2 and 6
   * - ``scan_clk_g3``
     - 5,000 ps
     - 3.75 ns
     - shift
     - partitions 3 and 7

The port budgets count from the mean arrival of the clock at the block's
registers, which the sign-off runs measure at each corner. The ports of the
group clocks 1 to 3, which reach no register of the top, count from the
clock edge at the pin.

.. list-table:: Clock arrival at the top's port registers (run T35)
   :header-rows: 1

   * - Clock
     - Mean arrival SS (ps)
     - TT (ps)
     - FF (ps)
     - Skew at SS over the port registers
   * - ``clk``
     - 515.8
     - 393.5
     - 324.5
     - 26.2 ps over 1,972 registers (limit 55.6 ps)
   * - ``ring_clk``
     - 393.7
     - 315.5
     - 269.5
     - 5.4 ps over 51 registers
   * - ``scan_clk_g0``
     - 411.9
     - 324.8
     - 274.3
     - 233.5 ps over 4 registers (limit 250 ps)

.. list-table:: Port budgets outside the block
   :header-rows: 1

   * - Ports
     - Mode
     - Against
     - Max (ps)
     - Min (ps)
   * - ``lsu_req_*`` inputs
     - func
     - ``clk``
     - 450
     - 0
   * - ``lsu_req_ready``, ``lsu_acc_*``
     - func
     - ``clk``
     - 450
     - 0
   * - ``lsu_rsp_*``
     - func
     - ``clk``
     - 550
     - 0
   * - ``ring_in_*``, ``ring_out_*``
     - func
     - ``ring_clk``
     - 4,000
     - 0
   * - ``scan_in[c]``, ``scan_out[c]``
     - shift
     - the group clock of chain ``c``
     - 2,000
     - 0
   * - ``rst_n``, ``ring_rst_n``
     - both
     - asynchronous
     - 1,111 in func and 5,000 in shift to the first synchronizer flip-flop
     - no hold check

All inputs are driven through a ``BUFx4_ASAP7_75t_L`` and all outputs
drive 4 fF in the sign-off runs. In shift the functional ports are false
paths, and in func the scan ports are, because in each mode no flip-flop
behind them samples them. Each keeps a loose bound in the mode where it is
false, only so that no port is left unconstrained.

Scan edges
~~~~~~~~~~

The chip launches ``scan_in[c]`` on a rising edge of the group clock of
chain ``c`` and samples ``scan_out[c]`` on the next rising edge of the same
clock, with the 2.0 ns budgets above. The first flip-flop of a chain therefore
captures the bit launched one group period earlier. A chip that drove all
chains on one edge would load the staggered groups one bit apart. The tester
connection must use the group edges of the chain map under `Scan`_.

Changing modes
~~~~~~~~~~~~~~

The modes are func (``scan_en`` low, also the capture mode) and shift
(``scan_en`` high). Each clock multiplexer that ``scan_en`` selects is an
AO22 cell with an inverter on the select, not a glitch-free multiplexer, and
the timing of each mode holds ``scan_en`` at a constant. The test clock
controller must therefore hold the following:

- In shift, ``clk`` and ``ring_clk`` are held low and only the group clocks
  run.
- In func and capture, the four group clocks are held low.
- At the change from shift to capture and again from capture to shift, all
  clocks (``clk``, ``ring_clk`` and the four group clocks) are stopped low
  before ``scan_en`` changes, and no clock starts again until ``scan_en``
  has settled at the SE pins of the flip-flops, at the clock multiplexers and
  at the SRAM clock gates.

``scan_en`` is a static signal. All four constraint sets hold it by case
analysis. No run times a path from it, and none gives a settling time for
it, so the chip must allow for its slowest pin. Inside the top, ``scan_en``
drives a buffer tree that the placement step builds once the flip-flops are
placed. The 4,591 loads of the port's net are cut into 300 regions of at
most 24 pins and 30 um, each driven by a ``BUFx4f_ASAP7_75t_L``, and these
buffers are grouped by eight onto 64 and then 8 ``BUFx12f_ASAP7_75t_L``,
which the port drives. No pin of the tree is over the 0.32 ns slew limit
(run T35). While ``scan_en`` is high the SRAM port clocks are held off. When
the functional clocks restart, the bank pipelines can write SRAM words with
shifted data before the core reset reaches them, so the SRAM contents are not
kept across a shift.

Timing results
--------------

Each sign-off configuration times both modes at SS, TT and FF with 5%
derates, 33 ps setup and 8 ps hold uncertainty, and the func and shift
configurations of a level report the same slack. The top is timed with the
partition's Liberty views. Slack is the worst over the register
endpoints, and a positive worst slack means no violating endpoint and no
negative slack in total.

.. list-table:: Sign-off slack by level, mode and corner
   :header-rows: 1

   * - Level (run)
     - Mode
     - Corner
     - Setup WNS (ps)
     - Setup TNS (ps), violating endpoints
     - Hold WNS (ps)
     - Hold TNS (ps), violating endpoints
   * - partition (T35)
     - func
     - SS
     - +22.0
     - 0, 0
     - +15.5
     - 0, 0
   * - partition (T35)
     - func
     - TT
     - +236.7
     - 0, 0
     - +13.8
     - 0, 0
   * - partition (T35)
     - func
     - FF
     - +274.3
     - 0, 0
     - +8.4
     - 0, 0
   * - partition (T35)
     - shift
     - SS
     - +2,828.1
     - 0, 0
     - +1.8
     - 0, 0
   * - partition (T35)
     - shift
     - TT
     - +3,017.3
     - 0, 0
     - +5.4
     - 0, 0
   * - partition (T35)
     - shift
     - FF
     - +3,120.7
     - 0, 0
     - +2.5
     - 0, 0
   * - top (T35)
     - func
     - SS
     - +23.8
     - 0, 0
     - +15.0
     - 0, 0
   * - top (T35)
     - func
     - TT
     - +192.3
     - 0, 0
     - +12.9
     - 0, 0
   * - top (T35)
     - func
     - FF
     - +280.9
     - 0, 0
     - +6.7
     - 0, 0
   * - top (T35)
     - shift
     - SS
     - +117.4
     - 0, 0
     - +36.7
     - 0, 0
   * - top (T35)
     - shift
     - TT
     - +402.4
     - 0, 0
     - +17.2
     - 0, 0
   * - top (T35)
     - shift
     - FF
     - +554.9
     - 0, 0
     - +6.7
     - 0, 0

The top's worst setup path at SS runs from the lane address input
``lsu_req_addr[106]`` into the request stage's entry register
``u_req.entry_ahead1_word_q[60]`` (+23.8 ps). Behind its input buffer and
fanout buffer the address passes the compare logic and then an
``HB4xp67_ASAP7_75t_L`` hold buffer (79 ps at SS) in front of the register.
The input paths are timed against an input delay of 450 ps. Hold passes in
both modes at every corner, worst +6.7 ps at FF, from the entry register
``u_req.entry_cmp_q[85]`` into ``issue_cmp[85]``, a path of the top's own
that both modes time. The partitions' input pins carry 25 ps of hold at the
estimate from the top's own delay chains of ``HB4xp67_ASAP7_75t_L`` cells,
because the partition's Liberty model asks up to 10.4 ps less hold there
than its netlist needs (see `Flat timing`_).

Flat timing
~~~~~~~~~~~

``make flat-timing`` times the whole hierarchy in one OpenSTA session, with
the partitions' netlists and parasitics stitched into the top's, at SS and FF.
It was not run at TT. In shift it treats the D pins of the 21,955 scan
flip-flops as false endpoints after checking that the case analysis holds
their SE pins at 1. All drivers were annotated with parasitics.

.. list-table:: Flat timing of the hierarchy (run T35)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ps)
     - Hold WNS (ps)
     - TNS setup and hold (ps)
     - Result
   * - func
     - SS
     - +22.0
     - +15.0
     - 0 and 0
     - pass
   * - func
     - FF
     - +280.9
     - +6.7
     - 0 and 0
     - pass
   * - shift
     - SS
     - +1,809.7
     - +26.1
     - 0 and 0
     - pass
   * - shift
     - FF
     - +2,249.2
     - +8.4
     - 0 and 0
     - pass

The port budgets in the flat run count from the same reference registers as
the top's sign-off at each mode and corner, read from its effective SDC.
The worst func setup path at SS lies inside the partitions. It runs
from ``u_bank1.e1_from_e2`` into ``u_bank1.e2_result[28]`` in all eight
copies (+22.0 ps), the path and slack of the partition's own sign-off, and
the top's lane address path above follows at +23.8 ps. The worst func hold
paths are the top's own, each with the path and slack of the top's
sign-off: at SS from ``ring_in_reg[0]`` into ``stage_reg[0]`` (+15.0 ps) and
at FF from ``u_req.entry_cmp_q[85]`` into ``issue_cmp[85]`` (+6.7 ps). In
shift the worst hold paths lie inside the partitions, +26.1 ps at SS and
+8.4 ps at FF. The one at FF runs from ``rsp_data[10]`` into
``u_bank0.r1_data[26]``, the path that also sets the partition's own func
hold at FF. No path from a ``scan_in`` port is among the 20 worst hold
endpoints that the report lists for each group clock, which reach +10.0 ps
at FF. In run T16 flat timing failed func hold at FF
by 5.4 ps on paths from the top's request registers into the partitions'
first registers (``req_replay[8]`` into ``gen_part[4].u_part/count_event[2]``),
which the top's sign-off passed against the partition's Liberty model with
+5.0 ps, so at those pins the model asks at least 10.4 ps less hold than the
flat netlist needs. Since T17 the top gives those pins 25 ps of hold at the
estimate. In run T35 the worst flat hold path into a partition's input
reads +7.4 ps at FF (``req_cmp[458]`` into
``gen_part[7].u_part/u_bank0.r0_cmp[10]``). A chip-level run with the
partition as a Liberty model alone should keep a similar margin at the
partition's inputs.

The flat run also checks slew, capacitance and fanout over the whole
hierarchy, and fails on any violation. It found none in T35 at either
corner. In T17 it had listed 11 input buffers inside the partitions over
the 0.32 ns slew limit, on ``ring_rst_n`` (up to 1,043.6 ps) and on inputs
that the top ties to a constant, because the partition's Liberty model
gives its pins no maximum transition. The top's SDCs now set the kit's
320 ps on the whole design, so the top's repair and sign-off judge those
pins too, and every constant pin gets a tie cell of its own.

IR drop
-------

The sign-off IR run is static. It takes the power of its configuration's
workload at the typical corner, and the drop and its percentage are at the
typical supply of 0.70 V. No IR run at SS (0.63 V) exists. Each level holds a
share of the 3% budget. That budget applies at 1.25 times the load, and the
shares at the load add up to 2.4%. The partition is fed at its M6 pins, the
top at its bump points. The top's runs count each partition as one load at
its centre, with the power of the partition's run in the same mode, 19.60 mW
a copy in func and 5.05 mW in shift (sign-off's note on the power check). Up
to run T14 the top took the shift run's power in both modes. With all eight
copies at the loaded partition's power, the top's load bounds every legal
placement of the workload (Arrowtown-ATU plan, section Power and IR load).

.. list-table:: Static drop by level, mode and rail
   :header-rows: 1

   * - Level (run)
     - Mode and load (TT)
     - VDD worst
     - VSS worst
     - Share of the 3%
   * - partition (T40)
     - func, ``test=workload``, 19.60 mW
     - 4.37 mV (0.62%)
     - 4.52 mV (0.65%)
     - 0.8%
   * - partition (T40)
     - shift, ``test=shift``, 5.05 mW
     - 1.46 mV (0.21%)
     - 1.53 mV (0.22%)
     - 0.8%
   * - top (T40)
     - func, ``test=workload``, 175.34 mW
     - 7.66 mV (1.09%)
     - 8.32 mV (1.19%)
     - 1.6%
   * - top (T40)
     - shift, ``test=shift``, 51.00 mW
     - 3.35 mV (0.48%)
     - 3.04 mV (0.43%)
     - 1.6%

The func workload is eight conflict-free FP32 adds a cycle in the banks of
partitions 0 to 3 (design review, DR-11). The shift load is the last 400
cycles of the alternating pattern with all chains full, from 26,255.2 to
28,255.2 ns of the shift bench. Stacked, the worst rails of both levels take
1.84% in func and 0.70% in shift of the 2.4%. Release 1.5 (run T35) read
1.50% at the top in func, on bumps 25 um apart and M8/M9 straps of 1.6 um
at a 10 um pitch; T40 has the bump array of the requirements and the
denser meshes (see `Layers and power`_).

The maps below show the worst rail of each level and mode. The maps are drawn by
``scripts/ir_map.py`` from the sign-off outputs (``make ir-maps`` for all
eight, ``make ir-maps-doc`` to copy these four into this folder), and each one
names its run in its title. The colour scale is in mV, grey marks places
without a supply pin, and the red circle is the worst pin.

.. image:: ir_atu_part_func_VSS.png
   :width: 560

The partition's VSS in func (run T40). The grey columns are the SRAMs, whose
load the IR run puts at one point each. The drop peaks in the middle third,
where the fill-bus band keeps the M5 and M6 straps out, and is worst at a
cell on the east edge of the west bank.

.. image:: ir_atu_part_shift_VSS.png
   :width: 560

The partition's VSS in shift (run T40), with the same shape at a third of the
drop.

.. image:: ir_atu_top_func_VSS.png
   :width: 500

The top's VSS in func (run T40). Each partition shows as one square at its
centre. The partitions' loads dominate, and the worst point is the centre of
``gen_part[3].u_part`` at the north end of the west column. In the spine the
drop peaks at level 0, inside that level's fill-bus band.

.. image:: ir_atu_top_shift_VDD.png
   :width: 500

The top's VDD in shift (run T40). At their shift power the partitions' loads
no longer dominate, and the worst pin is a clock buffer in the spine at
level 0, inside that level's fill-bus band.

Power
-----

Power is the sign-off figure at TT with the activity of the workload on the
final netlist. Glitch power is not counted.

.. list-table:: Power by level and mode
   :header-rows: 1

   * - Level (run)
     - Mode, workload
     - Total (mW)
     - Macros (mW)
     - Clock network (mW)
     - Leakage (mW)
   * - partition (T35)
     - func, ``test=workload``
     - 19.47
     - 9.76, the 8 SRAMs
     - 2.24
     - 1.05
   * - partition (T35)
     - shift, ``test=shift``
     - 5.02
     - 1.04, the 8 SRAMs
     - 0.55
     - 1.05
   * - top (T35)
     - func, ``test=workload``
     - 175.16
     - 155.78, the 8 partitions at 19.47 each
     - 4.04
     - 0.05
   * - top (T35)
     - shift, ``test=shift``
     - 51.02
     - 40.17, the 8 partitions at 5.02 each
     - 0.95
     - 0.04

The top's totals count every partition at the power of the partition's run
in the same mode (see `IR drop`_), so the func total is the unit's power with
all eight partitions loaded as the workload loads partition 0.

Because the SRAMs sit in the partitions, their power is checked on the
partition's run by ``make check-sram-power-part``, against 2.5 mW an access
within 5%. The workload uses one SRAM a bank.

.. list-table:: SRAM power in the partition's func run (run T35)
   :header-rows: 1

   * - Instance
     - Accesses a cycle
     - Power (mW)
     - 2.5 mW an access (mW)
     - Difference
   * - ``u_bank0.u_sram0.u_mem``
     - 1.802
     - 4.364
     - 4.505
     - 3.1% under
   * - ``u_bank1.u_sram0.u_mem``
     - 1.802
     - 4.364
     - 4.505
     - 3.1% under
   * - the other six
     - 0
     - 0
     - 0
     - none

Each macro also leaks 0.129 mW, which the check lists and does not judge. In
the shift run no SRAM port clock pulses, and the eight macros draw 0.005 mW
between them.

Scan
----

Ten chains run through the block. Chain ``2g+k`` enters at ``scan_in[2g+k]``,
passes chain ``k`` of the west and then the east partition of group ``g``, and
leaves at ``scan_out[2g+k]``. Chains 8 and 9 are the top's own, in group 0.

.. list-table:: Chain map (final netlists, run T35)
   :header-rows: 1

   * - Chain
     - Group, clock, rising edge
     - Path
     - Flip-flops
     - Polarity
   * - 0, 1
     - 0, ``scan_clk_g0``, 0 ns
     - ``gen_part[0]`` then ``gen_part[4]``, chain 0 or 1 of each
     - 2,172 each
     - non-inverting
   * - 2, 3
     - 1, ``scan_clk_g1``, 1.25 ns
     - ``gen_part[1]`` then ``gen_part[5]``
     - 2,172 each
     - non-inverting
   * - 4, 5
     - 2, ``scan_clk_g2``, 2.5 ns
     - ``gen_part[2]`` then ``gen_part[6]``
     - 2,172 each
     - non-inverting
   * - 6, 7
     - 3, ``scan_clk_g3``, 3.75 ns
     - ``gen_part[3]`` then ``gen_part[7]``
     - 2,172 each
     - non-inverting
   * - 8
     - 0, ``scan_clk_g0``, 0 ns
     - the top's flip-flops
     - 2,289
     - inverting
   * - 9
     - 0, ``scan_clk_g0``, 0 ns
     - the top's flip-flops
     - 2,290
     - non-inverting

Chain 8 inverts, so its ``scan_out`` carries the complement of the bit
shifted in. A partition's chains hold 1,086 flip-flops each. The chains are
stitched by placement. Which flip-flops they pass, and the polarity of the
top's chains, can change in a later layout.

``make scan-sim-top`` shifts all ten chains of the final netlists in a
Verilator bench, with each chain driven one budget after its group edge and
strobed one budget before the next, all four groups staggered as on the
tester. It fills each chain with zeros, marks its length with a single one,
and then checks that each bit comes out as sent. All chains passed (run T35)::

   chain 6: 2172 flops (netlist 2172), non-inverting (netlist non-inverting), 11257 of 11257 bits out as sent: pass
   chain 7: 2172 flops (netlist 2172), non-inverting (netlist non-inverting), 11257 of 11257 bits out as sent: pass
   chain 8: 2289 flops (netlist 2289), inverting (netlist inverting), 11608 of 11608 bits out as sent: pass
   chain 9: 2290 flops (netlist 2290), non-inverting (netlist non-inverting), 11611 of 11611 bits out as sent: pass
   bench: pass

``make scan-sim-part`` passes the partition's two chains of 1,086 the same
way (run T35).

Resets
------

Both resets are asynchronous at the block's pins and synchronized inside,
and all flip-flops reset synchronously. The interface document gives the
rules the chip must keep, the minimum lengths of ``rst_n`` and ``ring_rst_n``
in its section Minimum reset lengths and what each reset does to requests,
responses and the ring in its section Resets in operation.

What rests on estimates
-----------------------

- The kit's register file (``fakeregfile_128x64``) has only a typical timing
  view. The constraints derate its delays by 10% at all corners, and
  sign-off marks the paths that touch it as estimates.
- The register file's power is only what its Liberty view states, since no
  ``power.macro_mw`` is set. The partition's power and IR drop are estimates
  for that reason, and ``make check-sram-power-part`` holds the figure to
  2.5 mW an access.
- The top's IR runs draw each partition's whole current at one point near
  its centre, where the partition's own grid spreads it over twelve M6
  straps a rail, so the top's drop is pessimistic.
- The SPEF of each level is the same file at SS, TT and FF, since one set of
  RC rules serves all corners.

Not signed off
--------------

Both top configurations end in SIGNOFF OPEN in run T35, with one open item,
DRC rule M4.W.3. It stands in ``signoff/pending`` as a fault of the command
(``tool:``), which reports it as open, and a release run, which sets no row
aside, fails on it (see the README). Every other item and every one of the
project's own scripts passes.

.. list-table:: Open item of the top (run T35)
   :header-rows: 1

   * - Item
     - Configurations
     - Figure
     - Cause
     - Stand-in
   * - DRC rule M4.W.3
     - ``atu_top``, ``atu_top-shift``
     - 3,770 markers, each inside the outline of one of the 64 SRAMs
     - The M4 shapes of the grid's vias onto the SRAMs' 96 nm supply pins.
       The command sets aside markers inside a black box's pins only for
       macros placed in the level's own drawing, and the SRAMs sit in the
       partition's GDS, so at the top the via shapes stand alone.
       The partition's sign-off run passes on the same shapes.
     - ``make check-sram-pin-vias`` stands in. All 2,112 vias onto the 8
       SRAMs of the partition lie on their M4 pins (pass, run T35).

Some margins are thin in run T35. The top's hold at FF is +6.7 ps, and the
``scan_clk_g0`` skew over its four port registers is 233.5 ps against the
limit of 250 ps. The top's worst slew is 0.298 ns against 0.32 ns at a cell
of its own, and flat timing reads +8.4 ps of shift hold at FF (see
`Flat timing`_).

The top's func setup at SS is +23.8 ps on the lane address path (see
`Timing results`_), above the +20 ps that the top is meant to keep. In
release 1.4 it was +6.4 ps, because the earlier hold repairs had put a
delay cell between the input buffer and the fanout of four lane address
ports, and that fanout also drives the compare logic. The timing ECO
(``flow/atu_top/tune.tcl``) now repairs setup to 25 ps and lets its hold
repair take setup no lower than 20 ps. In T35 it resized six cells, five to
a faster threshold voltage and one to a larger size. The delay cells on
those ports are still in place (README, section Open items).

Views handed over
-----------------

``make handoff``, which runs at the end of ``make signoff``, copies the
views into ``build/handoff/``, one folder a level, and lists them in
``manifest.txt`` with the size, MD5 and kind of each file, the run and the
commit. Both GDS files hold the SRAMs as empty cells, because the kit ships
no layout for the register file.

.. list-table:: Views in ``build/handoff/`` (run T42)
   :header-rows: 1

   * - View
     - Partition (``atu_part/``)
     - Top (``atu_top/``)
   * - LEF abstract
     - ``atu_part.lef``
     - ``atu_top.lef``
   * - Liberty timing model for max analysis, SS, TT and FF
     - ``atu_part_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - ``atu_top_SS.lib``, ``_TT.lib``, ``_FF.lib``
   * - Liberty timing model for min analysis, SS, TT and FF
     - ``atu_part_SS_early.lib``, ``_TT_early.lib``, ``_FF_early.lib``
     - ``atu_top_SS_early.lib``, ``_TT_early.lib``, ``_FF_early.lib``
   * - GDS
     - ``atu_part.gds``
     - ``atu_top.gds``, with the partitions
   * - Netlist, without and with supply pins
     - ``atu_part.v``, ``atu_part_pg.v``
     - ``atu_top.v``, ``atu_top_pg.v``
   * - Parasitics of the level alone, SS, TT and FF
     - ``atu_part_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - ``atu_top_SS.spef``, ``_TT.spef``, ``_FF.spef``
   * - Parasitics of the whole hierarchy, SS, TT and FF
     - none
     - ``atu_top_flat_SS.spef``, ``_TT.spef``, ``_FF.spef``
   * - Constraints, func and shift
     - none
     - ``atu_top.func.sdc``, ``atu_top.shift.sdc``

The manifest marks the three SPEF files of each kind as one and the same
file. The partition's views are copied from its final layout and its
parasitics from sign-off's extraction. The top's models are written from
the top's final database with the partition's models and the top's
sign-off parasitics.

Each corner's models come as a pair, and a chip-level run must read both.
A Liberty timing group holds one delay, so the model for max analysis
carries each output's clock-to-output delay from its slowest path, and the
early model the same from its fastest path. Both have the same setup and
hold checks. In OpenSTA they are read as below; other timers take the early
model as their min library.

.. code-block:: tcl

   read_liberty -max atu_top_SS.lib
   read_liberty -min atu_top_SS_early.lib

The checks in the models include the 5% early and late derates of the
block's sign-off, and the clock-to-output delays are nominal, so the chip's
own derates apply to them once. Every input pin's arcs and checks leave out
the drive into the pin, which the chip's timer adds from its own driver and
the pin capacitance that the model gives. The timing views are written by
``flow/lib/timing_model.tcl``, one session a corner.

Two checks run on the views. The views check compares the partition's LEF,
Liberty and GDS, the top's GDS and both SDC files with the files that the
two top sign-off runs read (``checks/views.txt``). The timing check times
each model pair alone against its level's func SDC and compares its worst
port slacks with sign-off's, once the budgets are counted from sign-off's
reference register. A model may lie 3 ps above sign-off (optimistic), and
10 ps plus 10% of the clock's late arrival at that register below it
(pessimistic).

In run T42 the views check finds all 16 files the same, and both levels'
model pairs pass the timing check at all three corners
(``checks/timing_CORNER.txt``). Differences are the model's slack less
sign-off's, above zero where the model is optimistic:

.. list-table:: Model pairs against sign-off (run T42)
   :header-rows: 1

   * - Level
     - Corner
     - Most optimistic (ps)
     - Most pessimistic (ps)
   * - partition
     - SS, TT, FF
     - +0.6, ``ring_clk`` output setup
     - -1.0, -0.8, -0.8, ``clk`` input setup
   * - top
     - SS, TT, FF
     - +0.2, ``clk`` output setup
     - -17.2, -11.2, -7.8, ``ring_clk`` output hold

The top's ring outputs come from the last partition's ring register. Its
early model gives their fastest paths, while the top's sign-off reads the
partition's model for max analysis alone and takes their hold from the
slowest, so the top's sign-off reads 7.8 to 17.2 ps more hold there than
the pair does. The pair is the one to trust (README, Open items).

Partition count
---------------

The RTL elaborates at 6, 7 and 8 partitions (``ATU_PARTITIONS`` in
``atu_pkg``), and the testbench passes at 6 and 7 (``scripts/sim_sizes.sh``).
The layout scripts support 8 partitions only. ``flow/atu_top/floorplan.tcl``
places partitions 0 to 3 in the west column and 4 to 7 in the east, and stops
with an error at any other count. The block delivered is the one with 8
partitions, 16 banks and 64 SRAMs.

Where the figures come from
---------------------------

A later run replaces these figures. Each one is read again from the same
place in that run's ``build/``.

.. list-table::
   :header-rows: 1

   * - Figures
     - Place under ``build/``
   * - Outline, cells, slack, power, IR worst drop, clock arrival and skew,
       slew, DRC
     - ``signoff/atu_part/report.json``, ``signoff/atu_part-shift/report.json``,
       ``signoff/atu_top/report.json``, ``signoff/atu_top-shift/report.json``
       (figures and check items)
   * - Violating endpoints and slew pins of the top
     - ``signoff/atu_top/timing/MODE/CORNER/sta.tsv`` (slack rows),
       ``hold.rpt``, ``max_slew.rpt``
   * - ``scan_en`` tree
     - ``atu_top/place/openroad.log``
   * - Spine, channels, south band, bump feed points
     - ``atu_top/floorplan/openroad.log``
   * - Partition placement, M6 bands, top pins, M7 straps
     - ``atu_top/final/atu_top.def``
   * - Partition pins
     - ``atu_part/final/atu_part.lef``
   * - IR supply voltage and maps
     - ``signoff/*/ir/VDD.log``, ``VDD.voltage.csv``, ``VSS.voltage.csv``,
       drawn into ``integration/ir`` by ``make ir-maps``
   * - Flat timing
     - ``flat/MODE_CORNER/sta.log`` (FIGURE lines)
   * - Chain map and scan shift simulation
     - ``scan_sim/top/sim.log``, ``scan_sim/top/chains.txt``,
       ``scan_sim/part/sim.log``
   * - SRAM power
     - output of ``make check-sram-power-part``, which reads
       ``signoff/atu_part/power`` and ``signoff/atu_part-shift/power``
   * - SRAM pin vias
     - output of ``make check-sram-pin-vias``, which reads
       ``atu_part/final/atu_part.def``
   * - Hand-off views and their checks
     - ``handoff/manifest.txt``, ``handoff/checks/views.txt``,
       ``handoff/checks/timing_CORNER.txt`` and ``.log``
