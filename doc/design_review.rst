Design review
=============

The plan was reviewed against the requirements before design work, by working
concrete cases through it. Each row is a fault that a case showed, the fix, and
the test or run that covers it. A row stays open until that test or run exists
and passes; the status column says where it stands.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 20 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covering test or run
     - Status
   * - DR-1
     - A write to word 0x0000 and a read of word 0x0010 in bank 0 hit SRAM 0
       row 0, in opposite halves, on one edge when the read issues five
       cycles after the write. The word compare sees two addresses, nothing is
       forwarded, and the read returns the data of a read-write collision.
     - serious
     - The SRAM write port is clocked on the falling edge, so no read shares an
       edge with a write. Forwarding covers E2, E3, W and WB1 only.
     - Bench run ``same_address`` (half-row pairs and same-word pairs at issue
       distances 1 to 6, every op as the second); the bank pipeline model.
     - closed: ``same_address`` and ``model_cases`` pass; the model passes
   * - DR-2
     - Free-running SRAM clocks give 4.84 mW a macro in func and 1.08 mW in
       shift, against 2.5 mW an access.
     - serious
     - Each SRAM port clock has its own ICG, enabled by that port's access.
     - Sign-off power at each level in both modes, SRAM instance power
       against 2.5 mW times the access rate.
     - closed: in the partition's func run the SRAMs draw 4.36 mW at 1.80 accesses a cycle, 3.1% under 2.5 mW an access (``make check-sram-power-part``), and in its shift run, where no SRAM is accessed, the eight draw 1.04 mW in all (runs T15, T16, T17 and T19). The top's SRAMs sit in the partitions, whose power the top takes from the partition's own run of the same mode (19.47 mW a copy in func since T15; up to T14 the shift run's 5.02 mW was taken in both modes)
   * - DR-3
     - With toggle handshakes, an even number of mode writes and then a reset
       of one side leave core and ring disagreeing.
     - serious
     - Two-phase handshakes whose acknowledges are cleared only with the
       requests, by the ring reset, so both sides restart in step after a
       reset of either side; the
       ring node sends ``MODE`` again after either reset; ``lsu_req_ready``
       waits for the copy after a core reset; a snapshot that meets a core
       reset completes with zeros.
     - Bench runs ``reset_core``, ``reset_ring`` and ``reset_both``.
     - closed: the three reset runs pass
   * - DR-4
     - At 6 partitions, grouping by level leaves ``scan_clk_g3`` clocking
       nothing.
     - serious at 6
     - Group table in ``atu_pkg`` with four non-empty groups at every setting.
     - Scan shift simulation of the final netlists; elaboration at 6, 7 and 8.
     - closed: the group table is checked at 6, 7 and 8 by ``directed`` (``scripts/sim_sizes.sh``), and the scan shift simulation of the final netlists with the four staggered group clocks passes on every chain: 8 of 2,172 flops through the partitions, the top's own 2,290 and 2,289, and the partition's 2 of 1,086 (runs T15, T16, T17 and T19, ``make scan-sim-part scan-sim-top``)
   * - DR-5
     - The core reset reaches level-3 partitions four cycles after the top, so
       an op issued shortly before the reset still writes while its response
       is dropped.
     - minor
     - The interface document states which ops may or may not have written.
     - Bench run ``reset_core``.
     - closed: ``reset_core`` passes
   * - DR-6
     - At 6 or 7 partitions an address at or above the capacity truncates onto
       a real word.
     - minor
     - ``req_oor`` goes with each bank request; the bank returns 0 and writes
       nothing.
     - Short directed run at 6 and 7 partitions.
     - closed: ``directed`` at 6 and 7 partitions passes (``scripts/sim_sizes.sh``)
   * - DR-7
     - A flip-flop behind a clock gate that is off during a synchronous reset
       keeps an unknown value.
     - minor
     - Logic clock gates are not used: the only gates are the SRAM port
       gates, which clock no flip-flop. Every control flip-flop resets
       synchronously.
     - Four-state Icarus run from an all-X start.
     - closed: ``make xprop-rtl`` passes on the RTL and ``make xprop-netlist`` on the final top with the final partition netlist (no X on a control output, 180 responses, 81 ring reads, run T19), as on the final tops of T8, T12, T14, T15, T16 and T17
   * - DR-8
     - A fourth FP stage needs five bypass sources and a three-cycle hold.
     - minor
     - Not taken: the FP adders have three stages.
     - Bank pipeline model, run at both depths.
     - closed: the model passes at both depths; three stages are built
   * - DR-9
     - Every SRAM input from a same-edge register misses 50 ps of hold at FF,
       costing more hold buffers than the budget.
     - minor
     - Falling-edge write port; SRAM read clocks on the register tree;
       hold-buffer budget by source.
     - Hold-buffer area script at every placement and routing run.
     - closed: the partition uses 3.29% of its cell area for hold buffers over both modes (752 buffers) and the final top 5.71% (3,623 buffers, the partitions' input delay chains included), against 8% (run T19, ``make check-cells-part check-cells-top``); the top used 7.41% in T8, 5.26% in T14, 2.79% in T15, 3.30% in T16 and 3.93% in T17
   * - DR-10
     - At 24,000 cells a partition the sizing rule picks 7 partitions, for
       which the 8-partition floorplan does not hold.
     - minor
     - Floorplan, groups and chains derive from ``ATU_PARTITIONS``.
     - Floorplan script at the chosen setting.
     - closed: 8 partitions (64 SRAMs) chosen after synthesis; floorplan runs P4 and P7
   * - DR-11
     - An IR workload that sweeps addresses loads each partition at half and
       each SRAM at a quarter access a cycle; strided code can put two adds a
       cycle in four partitions and one read and one write a cycle in one
       SRAM a bank.
     - serious
     - The power workload is eight conflict-free FP32 adds a cycle confined to
       the eight banks of partitions 0 to 3, one SRAM a bank, rotating over
       four rows.
     - Bench run ``workload``; sign-off power and IR at both levels.
     - closed: the partition passes power and IR with the ``workload`` run (19.47 mW, 0.64% against its 0.8%) and the top with every partition charged at that power (1.50% against its 1.6%, runs T15, T16, T17 and T19). doc/plan.rst (Power and IR load) shows that this load bounds any legal grouping of the loaded partitions, the west column and the northern four included. The top's grid has a second M7 pair over each column of partitions since T15, because at the partitions' func power T14's grid read 1.77%
   * - DR-12
     - A counter read on a ring without back-pressure cannot wait for data
       that must first cross from the core clock.
     - serious
     - Counters are read from a snapshot: a write to ``SNAP`` starts it, a
       busy bit shows it, and reads return the last completed snapshot in the
       passing flit.
     - Bench run ``ring``.
     - closed: ``ring`` passes
   * - DR-13
     - Scan ports had no stated launch or sampling clock, so a chip that
       drives all chains on one edge loads the staggered groups one bit apart.
     - minor
     - The interface document gives each scan port's group clock edge and a
       2.0 ns budget; the top's shift SDC uses the same edges.
     - Shift-mode timing at the top; scan shift simulation.
     - closed: the top's shift-mode hold passes sign-off at SS, TT and FF (+5.4 ps worst, at FF, run T19; +6.8 ps in T15, +5.0 ps in T16, +6.9 ps in T17), with the scan ports timed against their group clock edges, and the scan shift simulation launches each chain on its group clock and passes on the final netlists (runs T15, T16, T17 and T19)
