# Arrowtown-ATU

Arrowtown-ATU is the shared-memory atomic unit of one shader cluster. The
load-store pipe hands it up to eight lanes a cycle. Each lane reads one 32-bit
word, changes it by one of 15 ops (load, store, exchange, compare-and-swap,
integer add, min and max, logic, FP32 add and packed FP16 add), writes it back
and gets the old value returned nine cycles after the request. The unit holds
16 banks of 1,024 words in 64 two-port SRAMs, two banks in each of eight
hardened partitions, and a top with the request stage, both crossbars and a
register ring. It is built in ASAP7 for 900 MHz at SS (0.63 V, 100 C) with
staggered-clock scan.

![Routed partition](runs/atu_part_route.png)

The routed partition (run P7): the two bank channels between their SRAM
columns, the port region along the spine edge on the right, and the M6
fill-bus band in the middle third, where no partition strap or wire runs.

The design has 8 partitions, so 16 banks and 64 SRAMs (doc/plan.rst, Size and
partition count).

**Status: not signed off; RTL frozen.** The partition, rebuilt from a clean
checkout, passes the full `signoff` run in both modes (run T7's rebuild of
P7). The top is routed with no router violation and has its first full
`signoff` runs in both modes (run T8). Grid, routing, LVS, IR, power,
clocks, crossings, equivalence and the bench on the final netlist pass, and
four checks miss. Setup misses by 35.0 ps in func at SS (35 endpoints), one
scan chain input misses shift hold by 24.5 ps at FF, 211 pins exceed the
slew limit, and the DRC deck finds two rules that stock blocks do not break
(M4.W.3 and M5.S.1). The timing misses want an ECO on the routed database,
which is not written yet (signoff/pending). The RTL is frozen from this pass
(doc/plan.rst, RTL freeze), declared at commit 009331b with the RTL as last
changed at aea89fc. No run since then has called for an RTL change.

## Targets and results

| Target | Specification | Measured | Where |
|---|---|---|---|
| Lane ops a cycle | 8 | 8.00 | bench `workload` run |
| Response latency | at most 10 cycles | 9 | every bench run with uncontended ops |
| Bench coverage | 90% of lines and branches | 100% (522 lines, 207 branches; partition 332 and 172) | `signoff --only coverage`, in CI |
| Mutants caught | 26 of 30, 14 of 20 in control | top 28 of 30 and 19 of 20; partition 26 of 30 and 18 of 20 | `signoff --only mutants`, in CI |
| Partition sign-off, func and shift | SIGNOFF PASS | SIGNOFF PASS in both configurations | run P7; again from a clean checkout (run T7) |
| Partition setup and hold, SS and FF, both modes | met | setup +22.0 ps, hold +1.8 ps (worst of both modes and corners); +21.3 and +2.1 ps in the clean rebuild | runs P7, T7 |
| Partition outline | 53%, aspect 1.4:1 | 53.1% after placement, 1.400 (107.73 x 76.95 um) | run P7 |
| Partition static IR drop | 0.8% (share of the 3% at 1.25x load) | 0.64% in func, 0.21% in shift | run P7 |
| Partition power, func and shift | | 19.47 mW (FP32 workload), 5.02 mW (shift) | run P7 |
| SRAM power | within 5% of 2.5 mW an access | 4.36 mW at 1.80 accesses a cycle (3.1% under) | `make check-sram-power-part`, run P7 |
| SLVT share | at most 32% of cells | 0% in the partition (run P7); 0.40% in the final top (146 of 36,604 cells) | `make check-cells-part check-cells-top` |
| Hold buffers | under 8% of cell area, both modes | partition 3.28% (751 buffers, run P7); final top 7.41% over both modes (5,084 buffers, 1,966 of them the shift delay chains, run T8) | `make check-cells-part check-cells-top` |
| Top setup and hold, SS and FF, both modes | met | sign-off: setup -35.0 ps in func at SS (35 of 10,852 endpoints, TNS -273.8 ps); shift hold -24.5 ps at FF on one chain input, every other hold met | run T8 (`signoff`, timed with the partition's Liberty views) |
| Channels between partitions | at most 10 um | 5.0 um | `make check-top-floorplan` |
| Top static IR drop | 1.6% | func 0.75% (VDD) and 0.74% (VSS); shift 0.43% and 0.46% | run T8 (`signoff` ir) |
| DRC and LVS | clean | partition clean (runs P7, T7); top LVS passes in both configurations; top DRC misses on two rules that stock blocks do not break (3,770 M4.W.3 markers, 2 M5.S.1 at the clk pin) | run T8 |
| Scan shift through every chain | every chain flushes | partition 2 x 1,086 flops (final netlist); final top with the final partition, four staggered groups: 8 x 2,172, 2,290 and 2,289 | `make scan-sim-part scan-sim-top`, run T8 |
| Four-state run after reset | no control output unknown | passes on the RTL and on the final top with the final partition netlist (no X on a control output, 180 responses, 81 ring reads) | `make xprop-rtl xprop-netlist`, run T8 |

Figures come from the runs listed in `runs/runs.rst`, made at the commit that
carries them; sign-off figures per run are in `runs/signoff.csv`. Paths that
touch the SRAM are estimates, since its timing view is typical only.

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `atu_pkg` sets `ATU_PARTITIONS` |
| `tb/` | the top testbench (`atu_tb`), the scan shift and four-state benches, and simulation models of the kit cells they need |
| `model/` | Python reference model, FP test vector generator, Murphi models |
| `constraints/` | SDC for each level and mode |
| `syn/`, `flow/` | Yosys synthesis and the Tcl flow: shared procedures in `flow/lib`, one folder for each level |
| `scripts/` | own checks (floorplan, cells, SRAM power, top floorplan), scan shift and four-state runs, flat timing, GDS and pictures |
| `signoff/` | sign-off configurations, the shift-mode variants, the bump feed points, and `pending` |
| `doc/` | plan, interface, design review, testbench and models |
| `runs/` | run table, records and `signoff.csv` |

## Tools

The project needs the installed `signoff` command (the project's sign-off),
Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog,
KLayout with its Python module, and the ASAP7 platform of OpenROAD-flow-scripts
under `$FLOW_HOME`. `make model` also needs Debian's `rumur`.

## Building and testing

The test command, which CI runs:

    make ci

It runs `signoff run --only lock,design,bench,mutants,coverage` on both
levels, the partition's flow from synthesis through global placement with
its floorplan checks (`make ci-flow`), the four-state run on the RTL, the own
checks against their bad cases, and `signoff run --early` on the placed
partition and on the synthesized top.

`make signoff` builds both levels from this checkout to GDS, runs `signoff
run` on `signoff/atu_part.toml`, `signoff/atu_part_shift.toml`,
`signoff/atu_top.toml` and `signoff/atu_top_shift.toml`, and then the own
checks: floorplan and cell targets, SRAM power, scan shift simulation through
every chain, the four-state run on the final netlists and flat timing of the
whole hierarchy at SS and FF in both modes. It takes a few hours.

Stage targets: `make synth-part floorplan-part place-part clock-part
route-part final-part` and `make synth-top floorplan-top place-top clock-top
route-top eco-top final-top` (`eco-top` is the top's route repair); `make bench`, `make model` (the Murphi models, outside
CI) and `scripts/sim_sizes.sh` (the bench at 6 and 7 partitions). Build
outputs go to `build/`.

## Open items

`signoff/pending` lists every check that still fails or has not run, with
its figure and cause. Beyond it:

- The top's timing ECO on the routed database (setup, one shift hold
  endpoint and slew, run T8), and a clean rebuild of the top with the
  south-edge rail vias placed at the floorplan rather than by route repair.
- Flat timing of the whole hierarchy did not give a figure on run T8: its
  annotation gate counted the clock tree's dummy loads (2,144 `clkload`
  cells with no load on their outputs) and the nets that cross into a
  partition (2,343, each half annotated from its own level's SPEF) as
  unannotated, and failed. The gate must tell these apart before the run
  can pass.
- The top's hold buffers take 7.41% of its cell area over both modes, close
  to the 8% target: the top's tree reached its own flip-flops at up to
  606 ps against about 232 ps at the partitions' pins (run T5), and the shift
  delay chains add 1,966 buffers.
- The partition rebuilt from a clean checkout came out slightly apart from
  run P7 (about 0.3 um2 of cell area and 0.7 ps of setup); the cause is not
  known.
