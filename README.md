# Cerise-RDOQ

Cerise-RDOQ is the rate-distortion optimized residual quantizer of an LCEVC
enhancement encoder for 8K video. It takes one 2x2 transform unit of level-2
residuals per clock, quantizes each of its four coefficient layers with a
dead-zone quantizer and a three-node trellis over run-length states priced by
the prefix coder's own code lengths, and writes the levels of each tile into
ping-pong SRAM banks that the coder reads. The block, `cerise_rdoq`, is
hardened flat in ASAP7 at 891 MHz with eight 256x64 SRAM macros, in a base
revision and a final revision that adds activity-adaptive distortion
weighting.

![Placed base design, frozen outline (run frozen_outline, 6984c0f)](runs/cerise_rdoq_base_placed.png)

The design is **not signed off**. The state of each target is in the table
below and every open item is listed in `signoff/pending`.

## Targets and results

Figures name the run that made them and the commit of its RTL. Runs are
described in `runs/`.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| `clk` period, SS 0.63 V 100 C | 1122 ps, setup uncertainty 34 ps | placed WNS -26.9 ps (ideal clock, within the -56 ps aimed for); +0.1 ps after a first clock tree on an earlier placement, estimated parasitics | frozen_outline, 6984c0f; first clock tree on first_placement, 8e76044 |
| `hclk` period | 2000 ps, setup uncertainty 60 ps | placed WNS +465.4 ps; +424 ps after the first clock tree | frozen_outline, 6984c0f; first clock tree, 8e76044 |
| Hold | 8 ps uncertainty | -7.2 ps placed (ideal clocks); +10.0 ps after the first clock tree | frozen_outline, 6984c0f; first clock tree, 8e76044 |
| Throughput | 1000 units per kcycle, no gap between tiles | 1000 (15,360 units in 15,360 cycles) | bench `workload`, 18215bb |
| Latency, port to bank write | at most 56 cycles | base 43 gap-free, 49 at 84% spread load, 15 last unit to full bank; final 44, 50, 16 | bench `workload` and `latency84`, 18215bb; final patch, e4ef84b |
| Size | about 50,000 instances (base); corrected to about 65,000 | 60,377 cells and 4,443 taps placed at `RATE_ENTRIES` 16, the smallest accepted | frozen_outline, 6984c0f |
| Final revision size | about 8% more logic | +4,017 cells, +6.7% (+494.5 um2, +6.1%) at synthesis | final synthesis, e4ef84b |
| Outline | about 2.2:1, final at 55%, base about 51% | die 237.168 x 110.160 um (core 232.848 x 105.840 um): final 54.9%, base 51.9% | final floorplan, e4ef84b |
| Base utilization, plan's basis | about 51% | 52.1% placed in the frozen outline | frozen_outline, 6984c0f |
| SLVT share | at most 28% of cells | not measured on a final netlist; synthesis maps LVT and RVT only | - |
| Static IR drop | within 2% per rail at 3 mW a macro | not measured yet | - |
| Mutants | 26 of 30, and 14 of 20 in control | 29 of 30, 19 of 20 | signoff mutants, 18215bb |
| Coverage | 90% of lines and branches | 100% of lines (710), 100% of branches (304) | signoff coverage, 18215bb |
| Clock-pin slew, typical | at most 60 ps | 146.7 ps after the first clock tree | first clock tree, 8e76044 |
| DRC, LVS, routing | clean | global route without overflow (clk -16.6 ps after repair); first detailed pass 9,709 markers, not converged; no GDS | first_route, 8e76044 |
| Sign-off | SIGNOFF PASS in both revisions | no whole run yet: lock, design, bench, mutants and coverage pass | signoff function checks, 18215bb |

## Using the repository

The project needs the tools installed on its machine: Yosys (with
`read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3, and the
`signoff` command, which is the project's sign-off. The ASAP7 platform files
are read where they lie under `$FLOW_HOME/platforms/asap7`.

The test command, which CI runs, is

    make ci

It runs `signoff run signoff/cerise_rdoq.toml --only lock,design,bench`, the
flow through placement with its checks, `signoff run --early` on the placed
database and the floorplan check. Other targets:

| Target | What it does |
|---|---|
| `make synth`, `floorplan`, `power`, `scan`, `place` | flow stages of the base revision, each saving its database under `build/base/` |
| `make stitch`, `cts`, `route`, `eco`, `final` | scan chains, clock trees, routing, the ECO round and the final layout with its GDS and picture |
| `make views` | hand-off views: GDS, LEF, Liberty by corner, netlist, SPEF, SDC by mode and the pin-order file |
| `make signoff` | rebuilds the base revision to GDS and views, runs the whole `signoff run` and then the project's own checks (`make backend-checks`) |
| `make final-rtl` | applies the final revision's patch in `eco/` to a copy of the RTL and bench |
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
