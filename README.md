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

![Routed base design, M1 to M4 and the macro outlines (run first_signoff, 263e24b)](runs/cerise_rdoq_base_routed.png)

The base revision is signed off: the whole `signoff run` on its routed layout
gave SIGNOFF PASS in both modes at every corner (run first_signoff, layout
built at 263e24b and judged with the constraints of 686417e). The final
revision, which adds the activity-adaptive weighting, has been synthesized and
sized but not yet laid out, so the block as a whole is **not signed off**. The
open items are in `signoff/pending`.

## Targets and results

Figures name the run that made them and the commit of the flow or RTL that
built it. The RTL froze at c6cfd65. Runs are described in `runs/`.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| `clk` period, SS 0.63 V 100 C | 1122 ps, setup uncertainty 34 ps | setup slack +20.3 ps at SS with extracted parasitics (+267 ps TT, +364 ps FF) | first_signoff, 263e24b |
| `hclk` period | 2000 ps, setup uncertainty 60 ps | setup slack +397.1 ps at SS | first_signoff, 263e24b |
| Hold | 8 ps uncertainty | +4.0 ps at FF, +24.3 ps at SS | first_signoff, 263e24b |
| Scan shift, 100 MHz | met in the `shift` mode | setup slack +930 ps, hold +4.0 ps; all 17 chains flushed on the final netlist | first_signoff, 263e24b |
| Throughput | 1000 units per kcycle, no gap between tiles | 1000 (15,360 units in 15,360 cycles) | bench `workload`, first_signoff |
| Latency, port to bank write | at most 56 cycles | base 43 gap-free, 49 at 84% spread load, 15 last unit to full bank; final 44, 50, 16 | bench `workload` and `latency84`, first_signoff; final patch, e4ef84b |
| Size | about 50,000 instances (base); corrected to about 65,000 | 60,452 cells synthesized; 65,868 cells and 4,443 taps routed, at `RATE_ENTRIES` 16, the smallest accepted | first_signoff, 263e24b |
| Final revision size | about 8% more logic | +4,017 cells, +6.7% (+494.5 um2, +6.1%) at synthesis | final synthesis, e4ef84b |
| Outline | about 2.2:1, final at 55%, base about 51% | die 237.168 x 110.160 um = 26,126 um2 (core 232.848 x 105.840 um): final 54.9%, base 51.9% at synthesis | final floorplan, e4ef84b |
| Base utilization, plan's basis | about 51% at the start | 52.1% placed, 57.7% routed | frozen_outline, 6984c0f; first_signoff, 263e24b |
| SLVT share | at most 28% of cells | 0.0% (LVT 18,027, RVT 47,841) | first_signoff, 263e24b |
| Static IR drop | within 2% per rail at 3 mW a macro | 0.68% (4.8 mV), estimate with typical-only macro views | first_signoff, 263e24b |
| Power | no target | 61.4 mW at the workload, typical corner (estimate) | first_signoff, 263e24b |
| Clock-pin slew, typical | at most 60 ps | 25.3 ps at the registers, 36.9 ps at the macros | first_signoff, 263e24b |
| Port-register skew | 5% of the period | 45.4 ps worst (slow corner), window 56.1 ps | first_signoff, 263e24b |
| Mutants | 26 of 30, and 14 of 20 in control | 29 of 30, 19 of 20 | first_signoff, 263e24b |
| Coverage | 90% of lines and branches | 100% of lines, 100% of branches | first_signoff, 263e24b |
| DRC, LVS, routing | clean | 0 router violations; DRC 0 in judged rules (58 of 288 windows); LVS by tracing, no device deck in ASAP7 | first_signoff, 263e24b |
| Sign-off | SIGNOFF PASS in both revisions | base: SIGNOFF PASS, 28 checks passed; final: not laid out | first_signoff: layout of 263e24b, constraints of 686417e |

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
| `make stitch`, `cts`, `groute`, `route`, `eco`, `final` | scan chains, clock trees, global and detailed routing, the ECO round and the final layout with its GDS and picture |
| `make views` | hand-off views: GDS, LEF, Liberty by corner, netlist, SPEF, SDC by mode and the pin-order file |
| `make ... REVISION=final` | the same stages for the final revision under `build/final/`, from the patched copy of the RTL; its `power` stage is the base's frozen floorplan database (outline, pins, macros, taps and grid) with the final netlist read into it (`flow/frozen.tcl`) |
| `make signoff` | rebuilds both revisions to GDS and views, runs the whole `signoff run` on each (`-D revision=base`, then `final`) with the project's own checks (`make backend-checks`), then `make compare-def` |
| `make compare-def` | compares the two routed DEFs: outline, every pin, every macro and the grid's special wires |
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
