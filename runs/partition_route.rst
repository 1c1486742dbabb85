Partition routing
=================

These runs took ``atu_part`` from placement through the clock tree, routing
and the final views, and then through the full sign-off run. Each row P5 to
P7 of the runs table is one of them. Timing in the flow is at SS with the
built tree and global-route or extracted parasitics; sign-off figures come
from ``signoff run signoff/atu_part.toml``.

P5: first routed partition
--------------------------

The clock tree came out at 215 to 270 ps of insertion on ``clk`` with 55 ps
of skew, and 110 to 131 ps on ``ring_clk``. The first routing script repaired
functional setup and hold at global route and then shift-mode hold in the
same database. The shift repair inserted 609 buffers and resized 83 cells,
and functional setup fell from +3.1 ps to -179.7 ps::

   shift_before   worst slack min -109.52
   global_after   worst slack max -179.70   tns max -13972.94

Two causes showed in the hold paths. In shift the core clock is stopped, so
the shift repair cannot see what it costs the functional paths. Most of the
706 shift violations were at the SRAM data pins, timed against an SRAM clock
that never pulses in shift: the gate's enable is held low only through case
analysis, which the timer does not carry through an ICG. The rest were
chain links from ring-clock flops (110 ps) into core-clock flops (270 ps).

Fixes: the shift SDC holds the gated SRAM clocks low, the shift-mode hold
repair runs first in a session of its own, the functional repair follows and
wins back what it cost, and both repairs load the SS and FF corners. After
that, detailed routing converged to no violations in 6.5 minutes on 8
threads, and the extracted result read +19.3 ps of setup at SS.

The sign-off run on P5 then failed on function::

   FAIL  rtl       fail outputs: 115 of 115 outputs differ from the RTL
   FAIL  gatesim   0 of 22 items passed
   FAIL  slack     fail hold/func/SS: -0.095447 ns, u_bank1.u_sram0.write_data[3]$_DFF_P_/QN
                   to u_bank1.u_sram1.u_mem/wdata_in[35]

The hold path showed the SRAM write clock rising with ``clk``: the inverter
in ``atu_sram`` was missing from the synthesized netlist. Yosys passed ABC the
five Liberty files as separate libraries, and ABC then found no inverter::

   ABC: Warnings: genlib library reader cannot detect the invertor gate.

and dropped inversions wherever it could not fold them into a gate. The
``equiv`` check passed because it compares the final netlist with the
synthesized one, which had the same fault. The netlists of P1 to P4 came from
the same synthesis, so their cell counts and slack describe a netlist that
was not equal to the RTL.

Fix: ABC gets the cells as one merged Liberty file, as the top's synthesis
already did. The partition then synthesized to 13,536 cells (2,320
inverters) and 3,853 um2, against 11,358 cells and 3,744 um2 before. The
same run also showed missing crossing entries, 99 ports without a buffer, 4
pins over the 320 ps slew limit and one over the capacitance limit at FF.
The placement now buffers every port and repairs with 10% slew and
capacitance margins, and the configuration lists the ring node's crossings.

P6: partition from the corrected synthesis
------------------------------------------

From synthesis to the three timing views took 11 minutes 48 seconds on 8
threads. Placement met +12.0 ps with ideal clocks and 4,282 um2 (54%). The
clock tree and its hold repair at SS and FF inserted 225 buffers (WNS -8.5
ps after the tree). Shift-mode hold repair inserted 490 buffers, and the
functional repair brought setup back to -3.1 ps at global route. Detailed
routing ended with no violations, and the final database read::

   worst slack max 30.84
   worst slack min 15.66
   tns max 0.00

+30.8 ps of setup and +15.7 ps of hold at SS, extracted, both modes' hold
repaired. The timing views were written from it, one corner a session,
without a driving cell on the clock ports and with the shift clock defined
beside ``clk``, so that the top sees the chain pins in shift.

.. image:: atu_part_route.png
   :width: 600

The picture shows the two bank channels between their SRAM columns (outlined),
the port region along the spine edge (east), the corridors carrying bank 1's
buses, and the M6 band in the middle third where no partition strap or wire
runs.

P7: outline at 281 rows, one clock inverter a wrapper
-----------------------------------------------------

The sign-off run on P6 passed setup and hold at every corner in both modes,
and the ``rtl`` check now found the final netlist equal to the RTL. It left
three layout misses::

   FAIL  electrical   fail slew/func/SS: 10 pins over; worst
                      u_bank1.u_sram2.u_write_gate.u_icg/CLK 0.5003 ns (at most 0.32)
                      fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_clk
   FAIL  ir           fail drop/VSS: 0.81014 % (at most 0.8), 5.67 mV at load_slew3053 (57.078, 31.86)

Synthesis had merged the eight write-clock inverters into one, and the tree
builder left that inverter's net to eight clock gates in two banks
unbuffered. ``atu_sram`` now instantiates the inverter as a kit cell, so each
SRAM has its own beside its gate. ``buffer_ports`` skips ``scan_clk``, which
the functional SDC holds low, so the placement script buffers it by hand. The
drop peaked inside the fill-bus band, where no M6 strap runs and the M5
straps alone carry the current; they are now 0.216 um wide every 2.88 um (a
third more conductance than 0.12 um every 2.16 um).

The corrected synthesis also placed at 4,282 um2 in the 277-row outline, 54.5%
against the 53% target, so the outline was derived again at 281 rows (die
107.73 by 76.95 um). Placement then met +12.6 ps at 53.1%, and every
floorplan check passed (``make check-floorplan``). From synthesis to the views
took 10 minutes on 8 threads::

   worst slack max 22.00
   worst slack min 14.25
   tns max 0.00

The tree has 131 to 319 ps of insertion. Hold repair inserted 217 buffers
after the tree (SS and FF), 534 in shift mode and none more in the functional
repair at global route; ``make check-cells-part`` counts 751 hold buffers,
70.3 um2 or 3.28% of the standard-cell area, and no SLVT cell.
