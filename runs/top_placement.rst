Top placement
=============

These runs placed ``atu_top`` with its eight partitions as hardened blocks,
on a stand-in abstract of the partition: its outline and pins, with
registered boundaries (70 ps setup, 200 ps clock-to-output). Timing is at SS
with derates and ideal clocks.

T1: first placement
-------------------

Synthesis gave 24,224 cells of the top's own, 4,354 of them flip-flops.
After timing repair func setup still missed::

   func   WNS -132.2 ps   TNS -5,889 ps   hold +14.8 ps
   shift  WNS +1,922.3 ps TNS 0           hold +14.8 ps

All 88 failing endpoints were in the request stage's issue cycle: from the
queue head through the head-entry select, the bank and FP-hazard compares,
lane priority and the issue limit into ``limit_allow_q``, ``count_beat``,
``issue_replay``, ``lsu_req_ready`` and ``issue_select``, about 25 levels and
1.2 ns before repair.

Fix: the lane compares moved to the cycle in which a beat enters the queue.
Each queue entry keeps its lanes' bank and word matches and its word matches
against the two beats taken before it, so the FP hazard needs no address
compare in the issue cycle, only registered masks. Both entries are evaluated
and the head's result chosen last, retire no longer waits for the issue
result, and the issue limit is a thermometer count. The request stage grew by
18% in area. The top bench, the request stage's own bench at 6, 7 and 8
partitions, and a lockstep comparison with the earlier request stage over
200,000 cycles at each setting passed.

T2: after the fix
-----------------

Synthesis gave 26,348 cells of the top's own. Placement gave 29,242 cells
besides 3,640 taps, all LVT::

   func   worst slack max 123.1   worst slack min 13.7   tns max 0.0
   shift  worst slack max 2385.5  worst slack min 7.7    tns max 0.0

The issue cycle's worst path is now +138.8 ps (``retire1_q`` through the FP
mask, hold, eligibility, limit and issue into ``issue_select``, about 24
cells). The worst paths of the top are the response output
``lsu_rsp_data[158]`` (+123.1 ps) and ``lsu_req_valid`` into the queue
entries (+131.6 ps).

What was not judged
-------------------

A placement with the partition's own views (written from the placed
partition, run P4) failed by about 4 ns: those views carry the partition's
unbuilt clock network, 1,762 ps of insertion through one unbuffered net to
2,172 flip-flops, against ideal clocks at the top. The views must be written
again after the partition's clock tree is built. Until then the top's
boundary paths rest on the stand-in abstract and are estimates. The
``scan_en`` net of 4,354 loads is buffered only by the resizer's chain, which
must become a designed fan-out tree, and the placed top has no layout picture
yet that shows its cells.
