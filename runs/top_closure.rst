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

Trials on T15's database
------------------------

Func hold at FF
~~~~~~~~~~~~~~~

The input buffer of the failing path, ``input10122``, sits at (163.458,
0.810) um in the route-repaired database and at (163.566, 0.540) um after the
ECO's func session: its legalization had moved it by one row. Its net was
then timed on the placement estimate and routed again, and the 982 nets
routed again in that session were mostly such moved cells' nets. On the
estimate the AO21 behind the buffer took 39.5 ps at FF, against 30.9 ps on
sign-off's extraction, which is the session's +5.0 ps against sign-off's
-1.8 ps. The reference register that the port budget counts from was not
the cause: the session and sign-off both clock it at 341.3 ps at FF.

Fix: the func session locks every cell that its repair left alone while the
new and resized cells are legalized, as the shift session already did. On
T15's route-repaired database the session then changed one existing cell
(a Vt swap) and added 18 hold buffers, with no cell moved.

Slew on net6947
~~~~~~~~~~~~~~~

``repair_design`` in the ECO session, on the extracted parasitics, reported
two slew violations and inserted one buffer, but net6947 stayed at 0.362 ns
at FF: the resizer sizes a net by its own wire estimate, which passes this
net. Fix: after ``repair_design``, each net still over the limit on the
extracted parasitics has its loads split in two halves along the longer
side of their box, each half behind a new BUFx4 at its centre. On T15's
database this split net6947 into two nets of 41 and 42 loads, and no pin
was left over the limit on the estimate. The router has yet to see it: the
ECO-stage split tried on T12 had ended on 30 and 13 router violations,
with the neighbours free to move.

Flat timing's port budgets
~~~~~~~~~~~~~~~~~~~~~~~~~~

The flat session had counted the input budgets from the register nearest
the mean clock arrival over the whole hierarchy, which at SS was
``gen_part[5].u_part/u_ring_node.count_q[75]`` at 510.4 ps, 55.6 ps before
the mean over the top's own registers that sign-off and the hand-off SDC
use. The flat run now takes each clock's reference register from the top's
sign-off run at the same mode and corner (its effective SDC). On T15's
outputs:

.. list-table:: Flat timing of T15, port budgets from the hierarchy's mean and from the top's reference registers
   :header-rows: 1

   * - Mode and corner
     - Hierarchy's mean
     - Top's reference
   * - func SS hold
     - -13.3 ps (TNS -30.5)
     - +5.6 ps
   * - func FF hold
     - -9.4 ps (TNS -66.0)
     - -1.8 ps, the endpoint that misses the top's sign-off
   * - shift SS hold
     - +26.0 ps
     - +26.0 ps
   * - shift FF hold
     - +6.8 ps
     - +6.8 ps

Run on T16's outputs with the top's timing folder left out, the session
stops as it should::

    FLAT FAIL func_SS: missing the top's sign-off constraints .../atu_top/timing/func/SS/effective.sdc

T16: make signoff from a clean checkout with the ECO fixes
----------------------------------------------------------

Commit 8001688, cloned fresh with an empty build folder, and ``make signoff
HANDOFF_RUN=T16 TOP_THREADS=12 TOP_CPUS=3-14``, from 14:10 to 17:50. The
partition came out identical to T15's (the same DEF and netlist) and passed
sign-off in both configurations, and again with ``--release``.

The top's layout did not repeat T15's. The floorplan adds each port register
fence's members after ``lsort -unique`` on their database handles, whose
text is an address, so the members go in a different order in every run. The
placement log shows one divergent region, and the global step then read setup
-1.3 ps where T15 had +15.8 ps.

.. list-table:: Top stages of run T16
   :header-rows: 1

   * - Stage
     - Figures
   * - placement
     - setup +104.8 ps, hold +40.2 ps (estimate), as in T15
   * - global step
     - electrical repair 327 buffers in 208 nets, then 1 in 2 nets; 118 hold
       buffers; at the global route setup -1.3 ps, hold +0.1 ps
   * - detailed route
     - 0 violations
   * - route repair
     - nothing to repair
   * - timing ECO, func
     - slew 1 net repaired by ``repair_design``, none left to split; setup
       -26.8 to +5.1 ps, hold -6.4 to +5.0 ps; 16 hold buffers, 9 cells
       resized, 2 buffers removed, 52 nets routed again, 0 violations
   * - timing ECO, shift
     - hold -40.5 to +5.0 ps, 16 nets routed again, 0 violations
   * - final
     - setup -3.0 ps, hold +22.3 ps (SS, the flow's own extraction)

.. list-table:: Top sign-off by class, runs T15 and T16
   :header-rows: 1

   * - Class
     - T15
     - T16
   * - Slew over 0.32 ns
     - 28 pins on one net at SS, worst 0.347 ns (0.361 ns at FF)
     - none
   * - Func hold (worst of SS, TT, FF)
     - -1.8 ps at FF, one endpoint
     - +5.0 ps (FF)
   * - Shift hold (worst of SS, TT, FF)
     - +6.8 ps (FF)
     - +5.0 ps (FF)
   * - Func setup (SS)
     - +10.8 ps
     - **-3.0 ps**, 3 endpoints, TNS -8.2 ps
   * - DRC
     - M4.W.3 3,770 (tool)
     - M4.W.3 3,770 (tool)
   * - Top IR, func and shift
     - 1.50% and 0.43%
     - 1.50% and 0.43%
   * - Hold buffers, top
     - 2.79% (1,700)
     - 3.30% (1,949)

Both classes that T15 left are closed: no pin is over the slew limit at any
corner, and func hold passes at FF with the ECO's own margin of +5.0 ps.

The new miss is setup at SS on three lane request inputs into the request
stage, from the same-word compare logic::

    lsu_req_addr[51] (in)            1.0260
    hold12775/Y (HB4xp67_ASAP7_75t_L) 1.1123
    hold11484/Y (BUFx2_ASAP7_75t_L)   1.1441
    input9580/Y (BUFx3_ASAP7_75t_L)   1.2090   fanout 31
    ...
    u_req.entry_ahead1_word_q[92]/D  1.5655   slack -0.0030

Two hold buffers sit on the port's net ahead of its input buffer, which fans
out to both the entry registers that needed the hold delay and the compare
logic that has no time to spare. ``hold11484`` comes from the clock stage's
hold repair and ``hold12775`` from the global step's. The timing ECO's setup
repair reached only +5.1 ps on its own figures, and 8.2 ps were lost when
its nets were routed (6.6 ps in T15). The fix for the next run is to keep
hold delay off the shared part of such nets, for example by repairing hold
at the load pins of the entry registers, or by giving the hold repairs a
setup margin, and to make the fence members' order fixed.

Flat timing, now with the top's reference registers, failed func setup at
SS on the same endpoint (-3.0 ps) and func hold at FF by -5.4 ps on a path
from the top's ``req_replay[8]`` into ``gen_part[4].u_part/count_event[2]``.
The top's sign-off times that path against the partition's Liberty model
and passes it (func hold is at least +5.0 ps there), so at that pin the
model asks at least 10.4 ps less hold than the flat netlist needs.

A trial on T16's route-repaired database ran the ECO's func session with a
setup margin of 15 ps in place of 5 ps, to cover the 6.6 and 8.2 ps that
routing the session's changes cost in T15 and T16. The resizer counted 51
endpoints under the margin and stopped on its first move::

    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

The cause was not read. The margin was not changed in the flow.

Release runs on T16's build
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run --release`` ran once on each configuration, the partition's
from a checkout of 8001688 and the top's from one of 93dec93, which carries
T16's pending rows (a first pair of top runs, started with T15's pending
rows, was stopped after 31 minutes, since those rows no longer matched).

.. list-table:: Release runs on T16's build
   :header-rows: 1

   * - Configuration
     - Verdict
     - Failing items
   * - ``atu_part``
     - SIGNOFF PASS, 29 passed
     - none
   * - ``atu_part-shift``
     - SIGNOFF PASS, 29 passed
     - none
   * - ``atu_top``
     - SIGNOFF FAIL, 28 passed
     - drc (M4.W.3, 3,770 markers on 196 of 980 windows), slack
       (setup/func/SS, -3.0 ps)
   * - ``atu_top-shift``
     - SIGNOFF FAIL, 28 passed
     - drc (M4.W.3, 3,770 markers), slack (setup/func/SS, -3.0 ps)

Trials on T16's placement
-------------------------

T16's clock and global steps were run again from its placement database,
with 12 threads, to find where the setup margin went. The global step's log
shows it: setup repair found nothing under 5 ps, and the hold repair that
followed (118 buffers) took the worst setup path to -1.3 ps at the global
route. Its buffers went on the lane request port nets ahead of their input
buffers, because the resizer puts a hold buffer at the first driver on the
path whose loads have the setup slack for it, and the entry registers'
input buffers also drive the same-word compare logic. Detailed routing
then took 25.5 ps from that path (22.4 ps in T15).

.. list-table:: Clock and global steps on T16's placement
   :header-rows: 1

   * - 
     - T16 as run
     - Setup margin 30 ps
     - Setup margin 30 ps, hold repairs 80 ps
   * - Hold buffers, clock step
     - 1,046
     - 1,046
     - 1,046
   * - Hold buffers, global step
     - 118
     - 235
     - 17
   * - Setup at the global route
     - -1.3 ps
     - +20.5 ps
     - +69.1 ps
   * - Hold at the global route
     - +0.1 ps
     - +0.7 ps
     - +5.2 ps

The hold repair's own setup margin is a floor on the worst setup slack of
the design: a buffer that lowers it while it is under the margin is taken
out again. At 30 ps an 86 ps HB4xp67 still went on the port net of
``lsu_req_addr[39]``, and the worst path ended at +20.5 ps. At 80 ps the
worst path keeps +69.1 ps, which covers the routing loss seen in T15 and
T16 with 40 ps to spare. The hold repair then leaves 821 endpoints between
+5.2 and +10 ps, which the timing ECO repairs on the extracted parasitics.

Both trials also ran the new delay chains at the partitions' inputs, which
flat timing asked for (T16, func hold at FF, -5.4 ps into ``gen_part[4]``
and ``gen_part[0]``): every input pin of a partition with under 25 ps of
hold got one BUFx2 per pass, up to four. It took 376 buffers on 205 pins,
and no pin was left under 0 ps. The pins' setup slack in T16 was at least
667 ps at SS, so the chains cost no setup. We first tried a 23 ps hold
uncertainty on the partitions' clock pins, so that the resizer would do it,
but sta then timed those checks with no uncertainty at all (+13.0 ps where
sign-off reads +5.0 ps), so the chains are our own.

These changes, and the fence members added by instance name, went into
ab4beb4.

T17: make signoff from a clean checkout with the global step's margins
----------------------------------------------------------------------

Commit ab4beb4, cloned fresh with an empty build folder, and ``make signoff
HANDOFF_RUN=T17 TOP_THREADS=12 TOP_CPUS=3-14``, from 19:34 to 22:00. The
partition came out identical to T16's again and passed sign-off in both
configurations, and again with ``--release``.

.. list-table:: Top stages of run T17
   :header-rows: 1

   * - Stage
     - Figures
   * - placement
     - setup +104.8 ps, hold +40.2 ps (estimate), as in T15 and T16
   * - clock
     - 1,070 hold buffers; setup +69.9 ps, hold +10.0 ps (estimate)
   * - global step
     - electrical repair 381 buffers in 244 nets, then 1 in 2 nets; no
       setup path under 30 ps; 45 hold buffers; delay chains of 373 buffers
       on 206 partition input pins; at the global route setup +62.9 ps, hold
       +2.3 ps
   * - detailed route
     - 0 violations
   * - route repair
     - nothing to repair
   * - timing ECO, func
     - setup +42.6 ps and hold +6.9 ps on the extracted parasitics, nothing
       to repair, no net routed again
   * - timing ECO, shift
     - hold -31.0 to +6.9 ps with 3 hold buffers, 6 nets routed again, 0
       violations
   * - final
     - setup +42.6 ps, hold +17.8 ps (SS, the flow's own extraction)

Detailed routing took 20.3 ps from the worst setup path against the global
route's estimate (+62.9 to +42.6 ps), in line with T15 and T16, and the
timing ECO's func session had nothing left to do.

.. list-table:: Top sign-off by class, runs T16 and T17
   :header-rows: 1

   * - Class
     - T16
     - T17
   * - Func setup (SS)
     - -3.0 ps, 3 endpoints
     - +42.6 ps
   * - Func hold (worst of SS, TT, FF)
     - +5.0 ps (FF)
     - +6.9 ps (FF)
   * - Shift hold (worst of SS, TT, FF)
     - +5.0 ps (FF)
     - +6.9 ps (FF)
   * - Slew over 0.32 ns
     - none (worst 0.287 ns)
     - none (worst 0.293 ns)
   * - DRC
     - M4.W.3 3,770 (tool)
     - M4.W.3 3,770 (tool)
   * - Top IR, func and shift
     - 1.50% and 0.43%
     - 1.50% and 0.43%
   * - Hold buffers, top
     - 3.30% (1,949)
     - 3.93% (2,373)
   * - Flat timing, func hold at FF
     - -5.4 ps
     - +6.9 ps
   * - Flat timing, func setup at SS
     - -3.0 ps
     - +21.3 ps

T17's own top sign-off runs failed slack on one item each: the func setup
rows that T16 had left in ``signoff/pending``, under which nothing failed
any more ("nothing fails under the pending row ... remove the row"). Every
slack item of both runs passed. The rows were removed after the run.

Flat timing passes in both modes at SS and FF. Its electrical report, which
the script writes and does not judge, lists 11 input buffers inside the
partitions over the 0.32 ns slew limit at SS. Six are on ``ring_rst_n``,
which one top register drives to every partition (1,043.6 ps at
``gen_part[7]``'s ``input2760/A``, 527.1 ps at ``gen_part[1]``'s), and five
are on inputs that the top ties to a constant (``req_oor`` and ``part_id``,
up to 418.2 ps). The top's sign-off does not see these nets' slew at the
partition pins: the partition's Liberty model gives its input pins no
maximum transition, and the top's SDC sets none. The same report of T16
held the same 11 pins (up to 941.7 ps). This was found only after T17 had
run, and the flow was not changed for it.

The hand-off's model check fails as in T16, on the top's ring output hold
(``ring_out_valid``, 425.9 ps in the model against 248.9 ps in sign-off at
SS, bound 50.3 ps).

The top's placement is now fixed by the fence members' order, but this run
differs from T16's from the floorplan on, since T16's order was another,
and no second run of ab4beb4 has been made to show that it repeats.

Release runs on T17's build
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run --release`` ran once on each partition configuration from
T17's own checkout of ab4beb4, after the run had recorded its figures. The
top's first pair ran from a checkout of 1da9695, which carries the pending
list without T16's setup rows. Both failed on drc (M4.W.3) and on the
record item, because that checkout's ``runs/signoff.csv`` still held T16's
setup slack (-0.003029 ns against T17's +0.042561 ns). The top's runs were
then made again from a checkout of d81f103, which carries T17's recorded
figures.

.. list-table:: Release runs on T17's build
   :header-rows: 1

   * - Configuration
     - Verdict
     - Failing items
   * - ``atu_part``
     - SIGNOFF PASS, 29 passed
     - none
   * - ``atu_part-shift``
     - SIGNOFF PASS, 29 passed
     - none
   * - ``atu_top``, from 1da9695
     - SIGNOFF FAIL, 28 passed
     - drc (M4.W.3, 3,770 markers), record (setup slack against T16's)
   * - ``atu_top-shift``, from 1da9695
     - SIGNOFF FAIL, 28 passed
     - drc (M4.W.3, 3,770 markers), record (setup slack against T16's)
   * - ``atu_top``, from d81f103
     - SIGNOFF FAIL, 29 passed
     - drc only (M4.W.3, 3,770 markers on 196 of 980 windows)
   * - ``atu_top-shift``, from d81f103
     - SIGNOFF FAIL, 29 passed
     - drc only (M4.W.3, 3,770 markers)

Every item of both top configurations passes a release run on T17's build
except the command's M4.W.3 markers, which a release does not set aside as
a ``tool:`` row.

Fixes after T17
---------------

**Slew at the partitions' inputs.** T17's flat electrical report listed 11
input buffers inside the partitions over 0.32 ns. The top's sign-off never
saw them, because the partition's Liberty model gives its pins no maximum
transition. With ``set_max_transition 320 [current_design]`` in the top's
SDCs, sta on T17's final database and sign-off parasitics finds the same 11
nets at the partition pins (``gen_part[7]/ring_rst_n`` 1,047.2 ps, about as
flat timing reads at the buffer behind it). On T17's clock-stage database
the global step's electrical repair then found 254 slew violations instead
of 253 and buffered ``ring_rst_n``. The tie-driven pins stayed over the
limit (up to 474.4 ps on the placement estimate), since the resizer never
buffers a tie cell's net, and synthesis had left one TIELOx1 for 28
partition pins across the die and one TIEHIx1 for 12. ``repair_tie_fanout``
in the placement step, tried on the same database, put a tie cell beside
each of the 40 pins, and no slew violation was left at the global route
estimate. Flat timing now fails on any slew, capacitance or fanout
violation in its electrical report. It fails on T17's outputs (11 slew
violations at func SS) and on a bad case whose clock net brings 2.5 ns of
slew into the partitions.

**Ring output model.** The hand-off's model check failed because
``ring_out_valid`` was the AND of the last partition's output and the top's
synchronized ring reset: the hold path ran from the reset register to the
port, the setup path from the partition, and write_timing_model writes one
clock-to-output table for each output. The mask now gates the last
partition's ``ring_in_valid`` instead, so ``ring_out_valid`` is the output of
one register, as every other ring output is. It turns low one ring cycle
later than before, in the second cycle of the reset at the top, and the
interface specification and the testbench's ring windows follow. Bench,
coverage and mutants pass with the same three survivors at the top.

T18: make signoff of 2b42d11, stopped in the global step
--------------------------------------------------------

Commit 2b42d11, cloned fresh, ``make signoff HANDOFF_RUN=T18
TOP_THREADS=12 TOP_CPUS=3-14`` from 00:05. The partition passed sign-off in
both configurations. The top's placement put one tie cell beside each of
the 40 constant partition pins, and its placement differs from T17's from
there on: setup +89.4 ps at placement (+104.8 ps in T17), and the clock
stage's hold repair started from -64.3 ps on the scan inputs of the entry
registers (-16.5 ps in T17) and took 2,027 buffers (1,070). The global step
then stopped:

::

   Assertion '__n < this->size()' failed.
    7# sta::Properties::getProperty(sta::PathEnd*, std::basic_string_view<char, ...>)

The delay chains at the partitions' inputs asked each endpoint for its
setup slack while still walking the list of hold paths, and the setup query
invalidated that list. T17 had run the same code without a fault. The
procedure now reads every endpoint off the paths first and asks for setup
slack afterwards. On T18's clock-stage database the global step then ran
through: 750 buffers on 323 partition pins, none left under 0 ps.

The top's placement now repeats. T18's floorplan and placement were made
again from a second clean checkout of 2b42d11 with the same 12 threads and
the same partition views, on three cores instead of twelve, and its
floorplan DEF, placed DEF and placed netlist are byte for byte those of T18.

The partition does not always repeat. T18's partition differs from T15's,
T16's, T17's and T19's, which are identical to each other. The two
placement logs first differ after ``optimize_mirroring``, which mirrored
6,821 cells in both runs but ended at 72,794.2 um of wire length in T18 and
72,793.8 um in the others. From there T18's partition has another
placement and tree, its abstract another obstruction edge (0.373 against
0.245 um) and its Liberty model other pin capacitances, so T18's top was
placed against other views. The cause inside ``optimize_mirroring`` was not
looked into, and the step was left in the flow.

T19: make signoff from a clean checkout with the slew and ring fixes
--------------------------------------------------------------------

Commit 929c3e6, cloned fresh with an empty build folder, and ``make signoff
HANDOFF_RUN=T19 TOP_THREADS=12 TOP_CPUS=3-14``, from 00:56. The partition
came out identical to T17's and passed sign-off in both configurations,
and again with ``--release``. Both top configurations end in SIGNOFF OPEN
with one open item, DRC M4.W.3, the ``tool:`` row of ``signoff/pending``:

::

   OPEN  drc          3 of 4 items passed, 1789 s
   SIGNOFF OPEN atu_top (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table:: Top stages of run T19
   :header-rows: 1

   * - Stage
     - Figures
   * - placement
     - 40 tie cells, one a constant partition pin; setup +89.3 ps, hold
       +40.3 ps (estimate)
   * - clock
     - 1,199 hold buffers, from -64.3 ps on scan inputs of the port
       registers; setup +55.9 ps, hold +10.0 ps (estimate)
   * - shift step
     - delay chains of 1,476 buffers on 604 endpoints (346 on 124 in T17),
       from -355.7 ps to +1.4 ps
   * - global step
     - electrical repair 343 buffers in 218 nets; no setup path under
       30 ps; 133 hold buffers; delay chains of 370 buffers on 190 partition
       input pins; at the global route setup +55.7 ps, hold +0.7 ps
   * - detailed route
     - 0 violations
   * - route repair
     - nothing to repair
   * - timing ECO, func
     - setup +27.5 ps and hold +3.6 ps on the extracted parasitics, 1 hold
       buffer, 2 nets routed again, 0 violations
   * - timing ECO, shift
     - hold +5.4 ps, nothing to repair
   * - final
     - setup +27.3 ps, hold +22.4 ps (SS, the flow's own extraction)

Detailed routing took 28.2 ps from the worst setup path against the global
route's estimate (+55.7 to +27.5 ps). The worst path at sign-off runs from
``lsu_req_valid`` through the entry registers' load enable into
``u_req.entry_cmp_q[52]``.

.. list-table:: Top sign-off by class, runs T17 and T19
   :header-rows: 1

   * - Class
     - T17
     - T19
   * - Func setup (SS)
     - +42.6 ps
     - +27.3 ps
   * - Func hold (worst of SS, TT, FF)
     - +6.9 ps (FF)
     - +5.4 ps (FF)
   * - Shift hold (worst of SS, TT, FF)
     - +6.9 ps (FF)
     - +5.4 ps (FF)
   * - Slew over 0.32 ns, the partitions' pins judged
     - 11 pins, not judged (worst 1,047.2 ps at ``gen_part[7]/ring_rst_n``)
     - none (worst 0.316 ns)
   * - DRC
     - M4.W.3 3,770 (tool)
     - M4.W.3 3,770 (tool)
   * - Top IR, func and shift
     - 1.50% and 0.43%
     - 1.50% and 0.44%
   * - Hold buffers, top
     - 3.93% (2,373)
     - 5.71% (3,623)
   * - Flat timing, func hold at FF
     - +6.9 ps
     - +5.4 ps
   * - Flat timing, shift hold at FF
     - +1.8 ps
     - +0.5 ps
   * - Flat timing, slew, capacitance and fanout
     - 11 slew violations, not judged
     - none
   * - Hand-off model check, ``ring_clk`` output hold at SS
     - fail (425.9 against 248.9 ps, bound 50.3 ps)
     - pass (445.4 against 429.1 ps on ``ring_out_data[0]``, bound 50.1 ps)

The shift step's delay chains grew fourfold. 404 of the 604 endpoints are
the scan inputs of the top's port registers (``req_data``, ``req_cmp``,
``req_addr``), and the clock stage's func hold repair had also started from
-64.3 ps on such pins (-16.5 ps in T17), so the chain links between port
registers now cross larger clock skew. The cause in the tree or the
stitching order was not analysed. The hold buffers stay under the 8% limit.

Every own script run by ``make signoff`` passes on T19's outputs: the
floorplan and cell checks (top hold buffers 5.71%, SLVT 0.40%), SRAM power
and pin vias, the four-state runs on the RTL and the final netlists, scan
shift through all ten chains with the four staggered clocks, flat timing in
both modes at SS and FF with no slew, capacitance or fanout violation, the
hand-off's views and model checks at SS, TT and FF, and every bad case. The
run took 2 h 4 min.

Release runs on T19's build
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run --release`` ran once on each partition configuration from
T19's own checkout of 929c3e6, after the run had recorded its figures, and
on each top configuration from a checkout of cfa862a, which carries T19's
recorded figures and the pending list that the run used.

.. list-table:: Release runs on T19's build
   :header-rows: 1

   * - Configuration
     - Verdict
     - Failing items
   * - ``atu_part``
     - SIGNOFF PASS, 29 passed
     - none
   * - ``atu_part-shift``
     - SIGNOFF PASS, 29 passed
     - none
   * - ``atu_top``
     - SIGNOFF FAIL, 29 passed
     - drc only (M4.W.3, 3,770 markers on 196 of 980 windows)
   * - ``atu_top-shift``
     - SIGNOFF FAIL, 29 passed
     - drc only (M4.W.3, 3,770 markers)

As with T17's build, every item of both top configurations passes a release
run except the command's M4.W.3 markers, which a release does not set aside
as a ``tool:`` row.
