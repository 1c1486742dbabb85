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

**Status: not signed off; RTL frozen.** The latest clean-checkout `make
signoff` (run T13, commit e4717a9) built the partition to GDS, which passes
sign-off in both modes (setup +22.0 ps, hold +1.8 ps). Its top stopped in
the timing ECO on a router stop that the stage could not read, a fault now
fixed. Run T14 laid out the top again on T13's partition with the clk pin
on an M5 track and ran both top sign-off runs and every own script at
659804a. They pass every item but three. Shift hold misses by up to
28.6 ps at FF on a chain input of one partition and the ring inputs of
another, slew is over the limit on 31 pins, and DRC keeps the command's M4.W.3 at
the SRAMs' pins. Setup is +9.2 ps and functional hold +5.9 ps, M5.S.1 is
gone, and flat timing of the whole hierarchy now meets both modes. A
shift-mode session of the ECO stage, tried on T14's routed top by hand,
passes sign-off's slack items but left one router violation, so it is not
in the flow yet (runs/top_route.rst). The RTL is frozen from this pass
(doc/plan.rst, RTL freeze), declared at commit 009331b with the RTL as last
changed at aea89fc. No run since then has called for an RTL change.

## Targets and results

| Target | Specification | Measured | Where |
|---|---|---|---|
| Lane ops a cycle | 8 | 8.00 | bench `workload` run |
| Response latency | at most 10 cycles | 9 | every bench run with uncontended ops |
| Bench coverage | 90% of lines and branches | 100% (522 lines, 207 branches; partition 332 and 172) | `signoff --only coverage`, in CI |
| Mutants caught | 26 of 30, 14 of 20 in control | top 28 of 30 and 19 of 20; partition 28 of 30 and 19 of 20 (the six survivors left are explained in doc/testbench.rst, Mutants) | `signoff --only mutants`, in CI |
| Partition sign-off, func and shift | SIGNOFF PASS | SIGNOFF PASS in both configurations | run P7; again from a clean checkout (runs T7, T10, T12, T13) |
| Partition setup and hold, SS and FF, both modes | met | setup +22.0 ps, hold +1.8 ps (worst of both modes and corners); the same in each clean rebuild | runs P7, T10, T12, T13 |
| Partition outline | 53%, aspect 1.4:1 | 53.1% after placement, 1.400 (107.73 x 76.95 um) | run P7 |
| Partition static IR drop | 0.8% (share of the 3% at 1.25x load) | 0.64% in func, 0.21% in shift | run P7 |
| Partition power, func and shift | | 19.47 mW (FP32 workload), 5.02 mW (shift) | run P7 |
| SRAM power | within 5% of 2.5 mW an access | 4.36 mW at 1.80 accesses a cycle (3.1% under) | `make check-sram-power-part`, run P7 |
| SLVT share | at most 32% of cells | 0% in the partition (run P7); 0.40% in the final top (140 of 35,043 cells) | `make check-cells-part check-cells-top`, run T14 |
| Hold buffers | under 8% of cell area, both modes | partition 3.28% (751 buffers, run P7); final top 5.26% over both modes (3,372 buffers, 475 of them shift delay chains) | `make check-cells-part check-cells-top`, run T14 |
| Top setup and hold, SS and FF, both modes | met | setup +9.2 ps (func SS), func hold +5.9 ps (FF); shift hold -12.0 ps at SS and -28.6 ps at FF (6 endpoints, a chain input and ring inputs into partitions) | run T14 (`signoff`, timed with the partition's Liberty views) |
| Flat timing of the hierarchy, SS and FF, both modes | met | met: func SS setup +15.9 ps, hold +21.2 ps, FF hold +2.6 ps; shift hold +26.1 ps at SS and +5.9 ps at FF, with scan flops' D pins false once their SE is seen held at 1 | run T14, `make flat-timing` (stitched SPEF) |
| Skew at port registers | `signoff` clocks bounds (55.6 ps on clk) | partition: clk 11.7 ps over 245 port registers (mean insertion 266 ps at SS), ring 1.7 ps, scan 119 ps; top: clk 24.8 ps over 1,972 (537 ps), ring 2.7 ps, scan_clk_g0 175 ps | runs T10 (partition), T8 (top), `signoff` clocks |
| Channels between partitions | at most 10 um | 5.0 um | `make check-top-floorplan` |
| Top static IR drop | 1.6% | func 0.75%, shift 0.46% (worst rail) | run T14 (`signoff` ir) |
| DRC and LVS | clean | partition clean (runs P7, T7, T10, T12, T13); top LVS passes in both configurations; top DRC misses only on M4.W.3 (3,770 markers, all on the grid's vias onto the SRAM pins, a fault of the command; `make check-sram-pin-vias` stands in and passes); M5.S.1 at the clk pin is gone since the pin sits on a track (the deck's windows over it were run) | runs T8, T12, T14 |
| Scan shift through every chain | every chain flushes | partition 2 x 1,086 flops (final netlist); final top with the final partition, four staggered groups: 8 x 2,172, 2,290 and 2,289 | `make scan-sim-part scan-sim-top`, runs T8, T12, T14 |
| Four-state run after reset | no control output unknown | passes on the RTL and on the final top with the final partition netlist (no X on a control output, 180 responses, 81 ring reads) | `make xprop-rtl xprop-netlist`, runs T8, T12, T14 |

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
checks: floorplan and cell targets, SRAM power, the grid vias on the SRAM pins, scan shift simulation through
every chain, the four-state run on the final netlists and flat timing of the
whole hierarchy at SS and FF in both modes. It takes a few hours.

Stage targets: `make synth-part floorplan-part place-part clock-part
route-part final-part` and `make synth-top floorplan-top place-top clock-top
route-top eco-top tune-top final-top` (`eco-top` is the top's route repair, `tune-top` its timing ECO); `make bench`, `make model` (the Murphi models, outside
CI) and `scripts/sim_sizes.sh` (the bench at 6 and 7 partitions). Build
outputs go to `build/`.

## Open items

`signoff/pending` lists every check that still fails or has not run, with
its figure and cause. Beyond it:

- Shift hold at the top: -28.6 ps at FF on 6 endpoints (run T14), which
  the timing ECO, repairing func only, does not see. A shift-mode session
  of the ECO with every unchanged cell locked was tried on T14's routed top
  by hand: 32 hold buffers, `signoff run --only slack` passes (hold
  +5.4 ps), but the router ended on one M6 short, so it is not in the flow.
- Slew: 31 pins over the limit at SS after extraction (run T14), logic
  inputs on long nets of many loads at up to 474 ps and scan enable pins at
  up to 351 ps. The global route's estimate puts such far loads up to 80%
  under their extracted slew. Two slew repairs in the ECO stage were tried
  on T12's routed top and stopped with 30 and 13 router violations left;
  the fix belongs before detailed routing.
- The lane request ports' setup is the top's critical timing: the load
  enable of over 500 entry registers fans out from `lsu_req_valid` through
  four buffer levels, against registers clocked about 78 ps before the mean
  arrival that the port budget counts from (runs T11, T12).
- The top's DRC finds M4.W.3 at the grid's vias onto the SRAMs' 96 nm M4
  supply pins. The partition's own sign-off run draws its black-box SRAMs as
  their pins and passes on the same shapes, but the top's run does not draw
  the SRAMs nested in the partition, so the via shapes stand alone there. This
  is listed as a fault of the command (again in runs T12 and T14 with
  signoff 1.6d), and `make check-sram-pin-vias` (every one of the 2,112 vias
  lies on an SRAM pin) stands in for it.
