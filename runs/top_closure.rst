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
