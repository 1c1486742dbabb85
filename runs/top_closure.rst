Top closure
===========

Run T14 left the top with three classes of miss: shift-mode hold at partition
inputs, slew on 31 pins, and the command's M4.W.3 markers at the SRAM pins.
Before the next clean run we read T14's database for the cause of each, and
tried each fix on it. Reading the top's power run for that work showed a
fourth fault, in the configuration: the top's IR had been run with the
partitions at their shift power.

Trials on T14's database
------------------------

Slew: estimate against extraction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

T14's global database was routed again by the global router with the
settings of the route step, and every pin's slew at SS was read from the
global route's estimate and from sign-off's extracted parasitics on T14's
final database (table in Top routing, Slew estimate against extraction).
Extracted over estimated slew was 1.32 at the median and 1.49 at the 90th
percentile for pins between 250 and 300 ps, and 1.64 at the 90th percentile
above 300 ps.

The estimate also showed that the global step had not held its own
target: six of the 31 pins that sign-off failed read 402 to 405 ps at the
estimate (net ``_04684_``, a scan flip-flop's QN driving seven loads across
the spine), against the 224 ps that the step's ``repair_design -slew_margin
30`` aims at. Its log had found 58 violations and left none, so the nets
went over after that repair. Setup repair found nothing to do, so the
later hold repair and legalization are the likely cause; we did not pin it
down.

Fix: the global step repairs slew with a 40% margin (192 ps), which keeps a
ratio of 1.6 under the 320 ps limit, and repairs again after setup repair.
On T14's database the step then read:

.. list-table:: Global step on T14's database, pins at the estimate
   :header-rows: 1

   * - 
     - T14 as run
     - 40% margin, repaired twice
   * - Buffers from electrical repair
     - 70 in 58 nets
     - 392 in 258 nets, then 14 in 14
   * - Pins over 192 ps
     - 2,207
     - 476
   * - Pins over 224 ps
     - 137
     - 16
   * - Pins over 320 ps
     - 7
     - 2 (``_28148_/A`` 417 ps behind ``_28147_``)
   * - The 31 pins that sign-off failed
     - 213 to 405 ps
     - at most 190 ps

scan_en had been buffered by the resizer during timing-driven placement,
in a chain of large buffers each driving loads along the spine (a BUFx24 for
37 enable pins at up to 351 ps after extraction). Placement now builds a tree
of its own right after the first global placement, from the port down. On
T14's floorplan it cut the 4,591 enable pins into 303 regions of at most 24
pins and 30 um on BUFx4f, then 64 and 8 regions on BUFx12f.

Shift hold in the ECO stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO stage now runs a second session in shift mode on the functional
session's result, with every cell that its repair leaves alone locked while
the new buffers are legalized, and then routes the last router violations
again in up to three rounds. On T14's ECO database (six threads):

.. list-table:: ECO stage on T14's database
   :header-rows: 1

   * - Session
     - Before (ps)
     - After (ps)
     - Nets rerouted
     - Router violations left
   * - func
     - as in T14
     - as in T14
     - 25
     - 0
   * - shift, hold at SS and FF
     - -28.61
     - +5.34
     - 64
     - 1 after 20 iterations
   * - route repair, round 1
     - 
     - 
     - 11
     - 1
   * - shift again, with the band rule below
     - -28.61
     - +5.34
     - 64
     - 0 after 4 iterations

The violation left was an M6 short between net ``_02907_`` and the fill-bus
band's obstruction at (114.81, 66.30) um, in the spine, the same as in the
trial by hand on T14. The router step tells the global router that M7 has no
room over the spine in the band rows, since a change between M5 and M7 there
needs an M6 landing in the band, but the ECO sessions routed incrementally
without that setting. Both ECO scripts now set the same room as the router
step, and the shift session then routed clean.

IR at the partitions' own power
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

T14's power reports read "each atu_part counts with the 5.021 mW of its own
run" in both top configurations. That is the partition's shift run, which
``make signoff`` records last, so the top's func power (60.1 mW) and IR
(0.75%) had the partitions at a quarter of their func power. Each top
configuration now names its partition run. With the func run (19.47 mW a
copy) on T14's layout:

.. list-table:: Top power and IR, func, run T14's layout
   :header-rows: 1

   * - Partition power
     - Power (mW)
     - VDD drop
     - VSS drop
   * - 5.02 mW a copy, as signed off
     - 60.1
     - 0.75% on the worse rail
     - 
   * - 19.47 mW a copy
     - 175.7
     - 1.664% (11.6 mV at ``gen_part[2]``)
     - 1.773% (12.4 mV at ``gen_part[6]``)
   * - 19.47 mW, M7 at half the pitch everywhere
     - 175.7
     - 1.190% (8.33 mV)
     - not read, since the trial's rebuilt grid was not in one piece

The command charges each partition's whole current at one point near its
centre, and the drop there is more than twice that at any of the top's own
cells (5.2 mV). The trial rebuilt the grid of T14's final database in place,
and lost VSS vias at the south edge rail that the route repair adds, so only
VDD was read. Fix: a second M7 pair over each column of partitions, midway
between the top's pairs, so that the spine keeps its tracks. On T14's
floorplan that gives 91 M7 straps on VDD for 51, and 5,005 M6 to M7 vias for
2,805.

T15: make signoff from a clean checkout with the fixes
-------------------------------------------------------

Commit 5b090a1, cloned fresh with an empty build folder, and ``make signoff
HANDOFF_RUN=T15 TOP_THREADS=12 TOP_CPUS=3-14``, so that the top's layout had
twelve cores once the partition's sign-off runs were done. Two earlier starts
at fb0eec3 and 5e44196 were stopped within the partition's first hour, when
the trials above showed faults that they would have carried (the top's IR
configuration, and the scan_en tree taken apart by the timed placement).

The partition passed sign-off in both configurations (setup +21.3 ps and
hold +2.1 ps, against +22.0 and +1.8 ps in T13; power 19.47 and 5.02 mW,
drop 0.64% and 0.21%), and again with ``--release``. The top's layout ran without a stop:

.. list-table:: Top stages of run T15
   :header-rows: 1

   * - Stage
     - Figures
   * - placement
     - scan_en tree 303, 64 and 8 regions; setup +104.8 ps, hold +40.2 ps
       (estimate); chain 8 ends on ``stage_data[1]``
   * - global step
     - electrical repair 329 buffers in 213 nets, then 1 in 2 nets; at the
       global route setup +15.8 ps, hold +1.0 ps (T14: +4.8 and -1.6 ps)
   * - detailed route
     - 11,846 violations at the first iteration, 1 after 40 (as in T14)
   * - route repair
     - 24 nets routed again, 0 violations
   * - timing ECO, func
     - setup -6.6 to +17.4 ps, hold -4.7 to +5.0 ps; 18 hold buffers,
       982 nets routed again, 0 violations
   * - timing ECO, shift
     - hold +6.8 ps before any repair, nothing changed
   * - final
     - setup +10.8 ps, hold +5.6 ps (SS, the flow's own extraction)

.. list-table:: Top sign-off by class, runs T14 and T15
   :header-rows: 1

   * - Class
     - T14
     - T15
   * - Shift hold (worst of SS, TT, FF)
     - -28.6 ps, 6 endpoints
     - +6.8 ps (SS +24.0, TT +14.0, FF +6.8)
   * - Slew over 0.32 ns at SS
     - 31 pins on four nets, worst 0.474 ns
     - 28 pins on one net, worst 0.347 ns
   * - Scan enable pins over 0.32 ns
     - 6, up to 0.351 ns
     - none
   * - Func setup
     - +9.2 ps
     - +10.8 ps
   * - Func hold (worst of SS, TT, FF)
     - +5.9 ps
     - -1.8 ps at FF, one endpoint (SS +5.6, TT +0.8)
   * - Top IR, func, partitions at their func power
     - 1.66% VDD, 1.77% VSS (read on T14's layout)
     - 1.19% VDD (8.33 mV), 1.50% VSS (10.5 mV)
   * - Top IR, shift
     - 0.43% and 0.46%
     - 0.43% and 0.42%
   * - Top power, func and shift
     - 60.1 and 51.3 mW (partitions at 5.02 mW in both)
     - 175 and 50.8 mW

The one net left over the slew limit is ``net6947``, a placement buffer
(BUFx10 ``place6947``) that drives 83 ``B`` pins. Why the global step left it
over is not yet read. The hold miss is an input path: ``lsu_req_data[79]``
reaches ``u_req.entry_data_q[335]`` in 49 ps, whose clock arrives 38 ps
after the reference register that the port budget counts from. The ECO's
func session had repaired hold to +5.0 ps at FF on its own extraction, so
its figure and sign-off's differ by 6.8 ps on this path.
