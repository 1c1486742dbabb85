Partition placement
===================

These runs took ``atu_part`` from synthesis through detailed placement at
full size, and judged the floorplan and the RTL by setup slack at SS with
ideal clocks. Each row of the runs table (P1 to P4) is one of them.

P1: first placement
-------------------

The first placement used 272 rows (die 104.33 x 74.52 um, 53.1%, aspect
1.400) and the RTL as first written. Synthesis gave 10,568 cells, of which
2,146 flip-flops and 8 SRAMs. Placement added 969 buffers and 1,620 taps::

   worst slack max -14.14
   tns max -295.17
   Design area 3996 um^2 53% utilization.

Timing at SS with derates (``make timing-part``) read -22.3 ps and a TNS of
-319.5 ps. All 25 failing endpoints had one cause: FP stage 3 (normalize and
round) of ``u_bank1.u_fadd32`` into the W register, 40 cells deep, with the
rounding increment mapped as a ripple chain. The picture also showed bank 1's
logic pulled east into bank 0's channel and the port region.

Fix: FP stage 2 now computes the leading-zero count with an anticipator beside
the add, and stage 3 forms the incremented and plain significands in parallel.
Bit-exact tests of both adders (250,000 random and targeted vectors each)
and the bank's own bench passed afterwards.

P2: bank fences through legalization
------------------------------------

Each bank's logic was fenced into its own channel between its SRAM columns.
Flat synthesis keeps a bank's name only on its registers and wrapper cells,
so those seed each bank and every other cell joins the bank that most of its
neighbours (over nets of 16 pins or fewer) belong to. Kept as hard fences
through detailed placement, the fences packed bank 0 against the region
edges and the wirelength grew::

   fences kept (first RTL)    WNS  -58.3 ps   TNS  -1,655 ps   HPWL 64,163 um

Fix: the fences steer global placement only and are removed before
legalization.

P3 and P4: new FP stage 3, fences in global placement
-----------------------------------------------------

With both changes the partition met timing at placement (P3, +8.7 ps, TNS 0),
but the larger FP units and the scan flip-flops took utilization to 55%,
outside the floorplan target. The outline was derived again from the
measured area: 4,160 um2 of cells and SRAMs at 53% needs 7,849 um2 of core,
so 277 rows of 0.27 um (core 105.14 x 74.79 um, die 106.22 x 75.87 um with
0.54 um margins, aspect 1.400). P4 is that outline::

   ok   aspect 1.400 (106.218 x 75.870 um), target 1.40 within 1%
   ok   utilization 53.0% (4166 of 7863 um2), target 53% within a point
   func setup WNS -21.6 TNS -59.5
   func hold WNS 11.9 TNS 0.0
   shift setup WNS 3085.4 TNS 0.0

The three failing endpoints are ``u_bank1.u_fadd32.s2_shift[2:0]``: FP stage 1
of the far bank, from its W register through the bypass select and the
exponent compare. P3 and P4 differ only in the outline, so about 30 ps of
the slack moves with the placement of the far bank. This is inside the 5% of
the period set for placement. The clock tree, hold repair and routing were not
run on this outline.

.. image:: atu_part_place.png
   :width: 600

Bank 1 (orange) sits in the west channel, bank 0 (blue) in the east one, and
the port region along the spine edge. The shaded band is the M6 fill-bus
blockage. The far bank's buses cross to the port region through the corridor
between the upper and lower SRAMs.
