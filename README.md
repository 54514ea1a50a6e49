# Cerise-RDOQ

Cerise-RDOQ is the rate-distortion optimized residual quantizer of an LCEVC
enhancement encoder for 8K video. It takes one 2x2 transform unit of level-2
residuals per clock, quantizes each of its four coefficient layers with a
dead-zone quantizer and a three-node trellis over run-length states priced by
the prefix coder's own code lengths, and writes the levels of each tile into
ping-pong SRAM banks that the coder reads. The block, `cerise_rdoq`, is
hardened flat in ASAP7 at 891 MHz with eight 256x64 SRAM macros, in a base
revision and a final revision that adds activity-adaptive distortion
weighting. Both revisions share one frozen outline, pin placement, macro
placement and power grid.

![Routed final revision, M1 to M4 and the macro outlines (run release_1_0, commit a0fd382)](runs/cerise_rdoq_final_routed.png)

## Status of release 1.0

Release 1.0 is the run release_1_0: one `make signoff` on a clean checkout of
commit a0fd382 with an empty build folder, which rebuilt both revisions from
their RTL to GDS and hand-off views, followed by `make release`. Its record is
runs/release_1_0.rst, and every figure below comes from it unless its row
names another run.

Both revisions gave SIGNOFF PASS in the whole `signoff run`, in both modes at
every corner: the base with 28 checks passed, and the final with 29, among them
the `[frozen]` check of its pins, pin order and outline against the base's
frozen floorplan database and the goals of the drop. The DEF comparison found
every pin, macro and grid wire of the two routed layouts identical.
`signoff run --release` then passed every release bar in both revisions, with
nothing open (base 29 checks, final 30, the record compared in each).

Release 1.0 is not signed off all the same. The project counts a design as
signed off when one `make signoff` gives SIGNOFF PASS for both revisions and
every one of its own checks passes, and two of them fail:

- The floorplan check on the final revision's routed layout. Its cells fill
  61.2% of the free core, over the project's own ceiling of 60%.
- The timing read-back of the Liberty views, in both revisions. Under a top
  with the specification's budgets the views give more slack at the block's
  edge than the routed block: they carry nominal delays without the 5%
  derates, and each clock-to-output arc holds only its longest path, which
  hides output hold. Port paths at the chip must be timed flat with the
  netlist and SPEF views (doc/integration.rst). The read-backs were written
  after a0fd382, so they ran on the release's views with the scripts of
  427a5e6 (runs/readback.rst).

The GDS and pin-order read-backs pass, and so do the project's other checks on
both layouts. Both misses stand in `signoff/pending` with their figures.

## Targets and results

| Target | Specification | Base | Final |
|---|---|---|---|
| `clk` period, SS 0.63 V 100 C | 1122 ps, setup uncertainty 34 ps | setup slack +20.4 ps at SS with extracted parasitics (+274.5 TT, +368.1 FF) | +9.1 ps at SS (+261.1 TT, +353.4 FF) |
| `hclk` period | 2000 ps, setup uncertainty 60 ps | +395.3 ps at SS (flow report, extracted) | +404.7 ps at SS (flow report, extracted) |
| Hold | 8 ps uncertainty | +6.2 ps at FF, +26.1 ps at SS | +6.0 ps at FF, +16.9 ps at SS |
| Scan shift, 100 MHz | met in the `shift` mode | setup slack +927 ps; all 17 chains flushed on the routed netlist (2,475 bits) | +964 ps; all 17 chains flushed (2,887 bits) |
| Throughput | 1000 units per kcycle, no gap between tiles | 1000 (bench `workload`) | 1000 |
| Latency, port to bank write | at most 56 cycles | 43 gap-free, 49 at 84% spread load, 15 from a tile's last unit to its full bank | 44, 50, 16 |
| Weighting | every level against the model with `CONTROL.WEIGHT_EN` set | not in the base | 6,832 beats of the six weighting cases and 9,232 of the configuration run read with the weighting on, all matching |
| Size | about 50,000 instances (base), 54,000 (final) | 60,452 cells synthesized; 65,868 cells and 4,443 taps routed, at `RATE_ENTRIES` 16, the smallest accepted (miss) | 64,210 synthesized (+6.2%, goal 4 to 12%); 70,499 and 4,443 taps routed, 10,534 um2 (goal at most 11,128) |
| Outline | frozen at base hand-off, about 2.2:1 | die 237.168 x 110.160 um = 26,126 um2 (core 232.848 x 105.840 um) | the same; `[frozen]` outline passed |
| Utilization, plan's basis | final at 55%, base about 51% | 52.1% placed, 57.7% routed | 55.3% placed, 61.2% routed, over the project's ceiling of 60% (floorplan check FAIL) |
| Pins, macros and grid | identical in both revisions | the frozen floorplan database | `[frozen]` pins and pin order passed; DEF comparison: 302 pins, 8 macros, 60,502 grid segments and 12 vias identical; pin-order views identical |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, pin order, read back as an integrator would | GDS against LEF and pin order pass; Liberty timing read-back FAIL (views optimistic, see Open items) | the same |
| SLVT share | at most 28% of cells | 0.0% (LVT 18,027, RVT 47,841) | 0.0% (LVT 19,650, RVT 50,849) |
| Static IR drop | within 2% per rail at 3 mW a macro | 0.68% (4.8 mV), estimate | 0.80% (5.6 mV), estimate |
| Power | no target | 61.4 mW at the workload, typical corner (estimate) | 62.8 mW (estimate) |
| Clock-pin slew, typical | at most 60 ps | 26.2 ps worst | 33.5 ps worst |
| Port-register skew | 5% of the period | 45.6 ps worst (slow corner, window 56.1 ps) | 39.5 ps worst |
| Mutants | 26 of 30, and 14 of 20 in control | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 |
| Coverage | 90% of lines and branches | 100% of lines, 100% of branches | 100%, 100% |
| DRC, LVS, routing | clean | 0 router violations; DRC 0 in the judged rules (58 of 288 windows); LVS by tracing, no device deck in ASAP7 | the same |
| Sign-off | SIGNOFF PASS in both revisions | SIGNOFF PASS, 28 checks passed | SIGNOFF PASS, 29 checks passed |

Timing, power and IR figures for paths that touch the SRAM macros rest on
their typical-only views and are estimates.

## Open items

- The final revision's routed layout fills 61.2% of the free core, over the
  project's own ceiling of 60% in the floorplan check, which fails on it (the
  other six items pass). Placement starts at the plan's 55%, and the tree and
  repair add about 6 points in both revisions (`signoff/pending`).
- The Liberty views are optimistic at the block's edge: 10 to 37 ps of setup
  and input hold at the slow corner, and up to 249 ps of output hold, against
  the routed block (runs/readback.rst, `signoff/pending`).
- The size targets of the specification (about 50,000 and 54,000 instances)
  are not met at the smallest accepted `RATE_ENTRIES`. The locked cell limit
  is not exceeded.
- Hold at the fast corner is thin in both revisions (+6.2 ps and +6.0 ps).
- The DRC deck judged 58 of the die's 288 windows in each revision.
- Two mutants survive in both revisions (`signoff/pending`).

## Using the repository

The project needs the tools installed on its machine: Yosys (with
`read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3, and the
`signoff` command, which is the project's sign-off. The ASAP7 platform files
are read where they lie under `$FLOW_HOME/platforms/asap7`.

The test command, which CI runs, is

    make ci

On a clean checkout of d206606, `.ci/run`, package step included, took
1,878 s (about 31 minutes) on seven cores of the project's machine, beside
other runs, and on a5f60d6 1,413 s. Most of it is the two revisions' bench,
mutant and coverage runs.

It runs `signoff run signoff/cerise_rdoq.toml --only
lock,design,bench,mutants,coverage` for the final revision (`-D
revision=final`, on the patched copy) and for the base, the four-state check,
the base flow through placement with its checks, `signoff run --early` on the
placed database and the floorplan check. Other targets:

| Target | What it does |
|---|---|
| `make synth`, `floorplan`, `power`, `scan`, `place` | flow stages of the base revision, each saving its database under `build/base/` |
| `make stitch`, `cts`, `groute`, `route`, `eco`, `final` | scan chains, clock trees, global and detailed routing, the ECO round and the final layout with its GDS and picture |
| `make views` | hand-off views: GDS, LEF, an early and a late Liberty view by corner (`flow/liberty.tcl`), netlist, SPEF, SDC by mode, the pin-order file and the scan chain view |
| `make ... REVISION=final` | the same stages for the final revision under `build/final/`, from the patched copy of the RTL; its `power` stage is the base's frozen floorplan database (outline, pins, macros, taps and grid) with the final netlist read into it (`flow/frozen.tcl`) |
| `make signoff` | rebuilds both revisions to GDS and views, runs the whole `signoff run` on each (`-D revision=base` and `final`) with the project's own checks (`make backend-checks`), then `make compare-def`. Once the base's frozen floorplan exists, the two revisions are built side by side on their own cores (`BASE_CPUS`, `FINAL_CPUS`), with logs in `build/signoff_base.log` and `build/signoff_final.log`. Their detailed routes peak near 27 GB each, so they take turns under a lock, each on 14 threads. `make signoff-revision REVISION=...` is one revision's half |
| `make release` | `signoff run ... --release` on both revisions' layouts, after `make signoff` |
| `python3 eco/make_cases.py` | regenerates the weighting cases in `eco/cases/` from the reference model |
| `make compare-def` | compares the two routed DEFs: outline, every pin, every macro and the grid's special wires |
| `make readback`, `readback-timing`, `readback-gds`, `compare-pins` | reads the hand-off views back as chip integration would: the LEF and each corner's Liberty pair (early view for min, late for max) under a top with the specification's budgets against the routed block and its sign-off report, the GDS against the LEF, and the two revisions' pin-order views against each other (`runs/readback.rst`) |
| `make final-rtl` | applies the final revision's patches in `eco/` to a copy of the RTL and bench |
| `make -f tests/xcheck/xcheck.mk xcheck` | four-state Icarus run: no control output unknown after reset |
| `python3 model/gen_cases.py` | regenerates the directed vectors in `tests/cases/` from the reference model |

The block is flat, so there is no flat timing across a hierarchy to check: the
sign-off's own timing is the block's whole timing.

`build/` may be a link to a cache folder. Every stage reruns when the content
of one of its inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking top-level testbench and its macro model |
| `model/` | bit-exact Python reference model and the vector generator |
| `tests/cases/` | directed vectors written by the model |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | Tcl flow library, one file per stage, driven by the Makefile |
| `eco/` | the final revision as a patch on the base RTL |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, RTL structure, design review, integration notes |
| `runs/` | run table, run records and layout pictures |
