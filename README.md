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

![Placed partition](runs/atu_part_place.png)

The partition after placement (run P4): bank 1 in orange, bank 0 in blue, the
port region along the spine edge on the right, and the M6 fill-bus band shaded.

The design has 8 partitions, so 16 banks and 64 SRAMs (doc/plan.rst, Size and
partition count).

**Status: not signed off.** Both levels are synthesized and placed at full
size. Clock trees, routing, GDS and the full `signoff` run are not done yet,
so only the function checks and early sign-off of the constraints have run.

## Targets and results

| Target | Specification | Measured | Where |
|---|---|---|---|
| Lane ops a cycle | 8 | 8.00 | bench `workload` run |
| Bench coverage | 90% of lines and branches | 100% (522 lines, 207 branches) | `signoff --only coverage`, commit a4da13b |
| Mutants caught | 85% of 30, 70% of 20 in control | top 28 of 30 and 19 of 20; partition 26 of 30 and 18 of 20 | `signoff --only mutants`, commit a4da13b |
| Response latency | at most 10 cycles | 9 | every bench run with uncontended ops |
| Core clock, partition | 900 MHz at SS with OCV | -21.6 ps WNS after placement (ideal clocks) | run P4 |
| Core clock, top | 900 MHz at SS with OCV | +123.1 ps WNS after placement, on a stand-in partition abstract (estimate) | run T2 |
| Partition outline | 53%, aspect 1.4:1 | 53.0%, 1.400 (106.22 x 75.87 um) | run P4 |
| Channels between partitions | at most 10 um | 5.0 um | top floorplan, run T2 |
| SLVT share | at most 32% of cells | 0% at both levels | runs P4, T2 |
| Hold buffers | under 8% of cell area | not measured (no clock tree yet) | |
| Static IR drop | 0.8% partition, 1.6% top | not run | |
| Setup and hold, both modes, SS and FF | met | not run (no routed layout) | |
| DRC and LVS | clean | not run | |

Figures come from the runs listed in `runs/runs.rst`, made at the commit that
carries them.

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `atu_pkg` sets `ATU_PARTITIONS` |
| `tb/` | the top testbench (`atu_tb`) and simulation models of the kit cells it needs |
| `model/` | Python reference model, FP test vector generator, Murphi models |
| `constraints/` | SDC for each level and mode |
| `syn/`, `flow/` | Yosys synthesis and the Tcl flow: shared procedures in `flow/lib`, one folder for each level |
| `scripts/` | floorplan and scan checks, layout pictures, runs at other partition counts |
| `signoff/` | sign-off configurations; the `*.limits.toml` files are the specification's limits |
| `doc/` | plan, interface, design review, testbench and models |
| `runs/` | run table and records |

## Tools

The project needs the installed `signoff` command (the project's sign-off),
Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog,
KLayout with its Python module, and the ASAP7 platform of OpenROAD-flow-scripts
under `$FLOW_HOME`. `make model` also needs Debian's `rumur`.

## Building and testing

The test command, which CI runs:

    make ci

It runs `signoff run --only lock,design,bench,mutants` on both levels, the
partition's flow from synthesis through global placement with its floorplan
checks (`make ci-flow`), and `signoff run --early` on the placed partition and
on the synthesized top.

Other targets: `make synth-part floorplan-part place-part timing-part`,
`make views-part` (the partition's abstract and timing views),
`make synth-top floorplan-top place-top timing-top`, `make bench`,
`make model` (the Murphi models, outside CI) and `scripts/sim_sizes.sh` (the
bench at 6 and 7 partitions). Build outputs go to `build/`.

## Open items

- Clock trees, routing, GDS and the full sign-off of both levels.
- Top-level timing with the partition's own views: the views written from
  the placed partition carry its unbuilt clock network and must be written
  again after its clock tree.
- Scan shift simulation, four-state reset simulation, hold-buffer, SRAM power
  and flat timing scripts.
