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

![Routed final revision, M1 to M4 and the macro outlines (run ready_signoff, commit b5c4494, signed off)](runs/cerise_rdoq_final_routed.png)

## Status

Both revisions are signed off on the RTL of commit bf08a86, which main
carries. One `make signoff` with the present testbench (run bench_signoff,
commit 2eb977d, runs/bench_signoff.rst) ended with SIGNOFF PASS in the base
(28 checks passed; that run compared no lock) and the final (30, `[frozen]`
and the lock included). The project's own checks and the read-backs of the
views passed, the views were written from these layouts, and both routed
DEFs keep the frozen floorplan's digest (`make check-frozen`) and compare
equal (`make compare-def`). `make release` passed on the same layouts in
both revisions (SIGNOFF PASS, 29 and 30 checks, the lock and the record of
runs/signoff.csv compared). Its layouts and figures equal those of run
ready_signoff (commit b5c4494, runs/ready_signoff.rst), which wrote that
record.

Both layouts are placed and routed in the frozen outline, pin placement,
macro placement and power grid. An ECO round on each routed database
repairs the last slew and hold misses by swapping cells between the LVT and
RVT masters of the same footprint, so it changes no wire: 11 swaps in the
base and 6 in the final.

The function checks pass on this RTL in both revisions: the testbench's
twelve runs, 100% of lines and branches, and mutants 28 of 30 and 19 of 20
in control. The four-state check of each revision's RTL passes as well. The
faults found at the ports after release 1.1 and their mends are recorded in
runs/design_mends.rst and runs/ready_signoff.rst, each with the test that
catches it. runs/bench_signoff.rst records the `tables` cases that catch a
lane keeping a complete set waiting with no tile open.

## Targets and results

Every figure in this table comes from run bench_signoff (commit 2eb977d) on
the RTL that main carries, unless its row names another run. Run
ready_signoff (commit b5c4494) gave the same figures.

| Target | Specification | Base (bench_signoff) | Final (bench_signoff) |
|---|---|---|---|
| `clk` period, SS 0.63 V 100 C | 1122 ps, setup uncertainty 34 ps | setup slack +16.5 ps at SS with extracted parasitics (+217.3 TT, +328.0 FF) | +18.9 ps at SS (+232.5 TT, +334.3 FF) |
| `hclk` period | 2000 ps, setup uncertainty 60 ps | +271.7 ps at SS (flow report, extracted) | +247.8 ps at SS (flow report, extracted) |
| Hold | 8 ps uncertainty | +5.4 ps at FF, +17.9 ps at SS, +13.6 ps at TT | +1.2 ps at FF, +6.4 ps at SS, +6.6 ps at TT |
| Scan shift, 100 MHz | met in the `shift` mode | setup slack +924.5 ps; all 17 chains flushed on the routed netlist (2,482 bits) | +981.8 ps; all 17 chains flushed (2,826 bits) |
| Throughput | 1000 units per kcycle, no gap between tiles | 1000 (bench `workload`) | 1000 |
| Latency, port to bank write | at most 56 cycles for every unit; the specification states it gap-free, at 84% load with the idle cycles spread evenly, and from a tile's last unit to its full bank | 43 gap-free, 49 at 84% spread load, 15 from a tile's last unit to its full bank; every unit: miss, 58 with clustered idle cycles and no bound after an input pause (measured in RTL simulation of the top level, run release_1_1) | 44, 50, 16; every unit: miss, 60 and no bound |
| Weighting | every level against the model with `CONTROL.WEIGHT_EN` set | not in the base | 6,832 beats of the six weighting cases and 9,232 of the configuration run read with the weighting on, all matching |
| Size | about 50,000 instances (base), 54,000 (final) | 60,467 cells synthesized; 65,657 cells routed, at `RATE_ENTRIES` 16, the smallest accepted (miss) | 64,454 synthesized (+6.6%, goal 4 to 12%); 69,329 routed, 10,201 um2 (goal at most 11,128) |
| Outline | frozen at base hand-off, about 2.2:1 | die 237.168 x 110.160 um = 26,126 um2 (core 232.848 x 105.840 um) | the same; `[frozen]` outline passed |
| Utilization, plan's basis | final at 55%, base about 51%; the project's ceiling 60% routed | 52.1% placed, 57.6% routed | 55.3% placed, 59.3% routed |
| Pins, macros and grid | identical in both revisions | the frozen floorplan's digest (`make check-frozen`) | `[frozen]` pins and pin order passed; the frozen floorplan's digest; DEF comparison against the base: 302 pins, 8 macros, 60,502 grid segments and 12 vias identical |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, pin order, read back as an integrator would | Liberty pairs read back within 5 ps at every corner (largest port difference +1.8 ps); GDS against LEF and pin order pass | Liberty pairs within 5 ps at every port but `ahb_hwdata[1]` and `ahb_hwdata[4]`, which read up to 8.8 ps apart and are listed with their cause (scripts/readback_known.txt); GDS against LEF passes; pin-order views identical to the base's |
| Scan chain view | chains, order and protocol for chip ATPG | 17 chains, 9,911 flops, matching the routed netlist | 17 chains, 10,315 flops, matching |
| SLVT share | at most 28% of cells | 0.0% (LVT 18,302, RVT 47,355) | 0.0% (LVT 18,792, RVT 50,537) |
| Static IR drop | within 2% per rail, each macro at its Liberty power plus 3 mW (44.2 mW for the eight) | 0.71% (5.0 mV), estimate | 0.70% (4.9 mV), estimate |
| Power | no target; the final at most release 1.0's 62.8 mW | 61.5 mW at the workload, typical corner (estimate) | 60.2 mW (estimate) |
| Clock-pin slew, typical | at most 60 ps | 29.9 ps worst | 31.2 ps worst |
| Port-register skew | 5% of the period | 37.6 ps worst (slow corner, window 56.1 ps) | 40.0 ps worst |
| Mutants | 26 of 30, and 14 of 20 in control | 28 of 30, 19 of 20 | 28 of 30, 19 of 20; release 1.1's second draw of the final (`--seed 2`) 30 of 30, 19 of 20 with one survivor in control, listed in `signoff/pending` |
| Coverage | 90% of lines and branches | 100% of lines, 100% of branches | 100%, 100% |
| DRC, LVS, routing | clean | 0 router violations; DRC 0 in the judged rules (58 of 288 windows); LVS by tracing, no device deck in ASAP7 | the same |
| Sign-off | SIGNOFF PASS in both revisions | SIGNOFF PASS, 28 checks passed in `make signoff` (no lock compared in that run, the record of runs/signoff.csv compared), and the `--release` run 29 with the lock and the record compared | SIGNOFF PASS, 30 checks passed, and the `--release` run 30 |

Timing, power and IR figures for paths that touch the SRAM macros rest on
their typical-only views and are estimates.

## Open items

- Hold is thin: +5.4 ps at FF in the base and +1.2 ps in the final, from
  `cl_h_last` to lane H's load-error register (run ready_signoff). The ECO
  round aims at 5 ps in the flow's own timing, which read that path 2.2 ps
  better than sign-off, and its port buffer is already RVT. The worst paths
  have no LVT cell left to swap, so more margin needs hold buffers and
  therefore routing. A 10 ps target gained under 1 ps
  (runs/mends_signoff.rst).
- A mutant that inverts the reset value of the configuration request toggle
  survives in both revisions, beside the two listed in `signoff/pending`.
  Once the `clk` side has been reset it acts as the design does, so no test
  at the ports tells it apart. The locked pending list has no row for it, so
  it is listed here and in runs/design_mends.rst.
- The status-launch and `rd_d_last` reset mutants survive in both revisions,
  and the final's second draw (`--seed 2`) left a quantizer mutant whose
  proof was not decided (`signoff/pending`).
- The testbench checks some cases of the rate tables less tightly than the
  rest, among them a set begun in a hold's first cycle while the lane's bank
  is not yet empty, which its model accepts stored or dropped (tb/README.rst,
  Limits of the checks).
- When a reset pin falls close to a clock edge, the third synchronizer stage
  has about 0.55 ns to resolve before `tu_ready` is sampled. Its mean time
  between failures was not computed.
- `ahb_hreadyout` is low during reset, unlike AHB-Lite's convention, so the
  bus must select its default slave while `hresetn` is low (interface,
  AHB-Lite registers).
- Latency is not bounded at 56 cycles for every unit, as the requirements
  ask, and the design is not changed (`signoff/pending`). The bound holds in
  the three forms that the specification states: a stream with no idle
  cycles, 84% load with the idle cycles spread evenly, and a tile's last unit
  to its full bank. Clustered idle cycles pass it. In a case measured in RTL
  simulation of the top level, two 64-unit tiles fill both banks and the
  coder is stalled, so the third tile's first word write is seen as the bank
  hold. That tile of 64 units has 7 to 16 idle cycles among its first 32
  units, in clusters of 1 to 8, and its first word is written 58 cycles after
  its first unit in the base and 60 in the final. A unit followed by a pause
  of the input waits for 31 later units, so its latency has no bound.
- The size targets of the specification (about 50,000 and 54,000 instances)
  are not met at the smallest accepted `RATE_ENTRIES`. The locked cell limit
  is not exceeded.
- The DRC deck judged 58 of the die's 288 windows in each revision.
- The early views read input hold up to 1.8 ps looser than the block at
  slow, inside the read-back's 5 ps. In the two paths that we read, about
  half of it is the data inputs' driving cell, which a chip times into the
  view's pin capacitance as one load and the block into the RC of the net.
  The views correct this for the clock pins only. The rest, up to 0.8 ps on
  the clock side, was not traced (runs/readback.rst). In run ready_signoff
  the base's largest port difference was +1.8 ps (`cl_a_last`, hold at
  slow). The final's `ahb_hwdata[1]` and `ahb_hwdata[4]` read up to 8.8 ps
  apart, because their first cell is placed about 60 um from the pin, and
  are listed with that cause. A flow that keeps each input's first cell at
  its pin would remove it, and was not tried.

## Using the repository

The project needs the tools installed on its machine: Yosys (with
`read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3, and the
`signoff` command, which is the project's sign-off. The ASAP7 platform files
are read where they lie under `$FLOW_HOME/platforms/asap7`.

The test command, which CI runs, is

    make ci

It runs `signoff run signoff/cerise_rdoq.toml --only
lock,design,bench,mutants,coverage` for the final revision (`-D
revision=final`, on the patched copy) and for the base, the four-state check
of each revision's RTL, the base flow through placement with its checks,
`signoff run --early` on the placed database and the floorplan check. These
run side by side in three lanes, with a log for each step in `build/ci/`: the
final's function checks followed by its four-state check, the same for the
base, and the base flow through placement followed by the floorplan check,
the power-source check and the early run. The first two lanes stay off the
first of CI's cores, so the flow lane, which is the longest, keeps a core for
its one-thread parts such as synthesis. The PASS or FAIL line of every step
(`function final`, `xcheck final`, `function`, `xcheck`, `place`,
`check-floorplan`, `check-power-sources` and `early`) follows the logs at the
end.

On a clean checkout of 2eb977d, with `CI=true` and an empty `HOME`, `.ci/run`
took 1,136 s (19 minutes) on four of the machine's fifteen cores (11 to 14),
beside a `make signoff` whose final revision was laid out on cores 7 to 14,
and all ten steps passed. The commits after it
change documents only. The flow lane sets the time: the base flow through
placement ended at 1,014 s and the early run at 1,132 s, while the function
and four-state lanes ended at 566 s.

Other targets:

| Target | What it does |
|---|---|
| `make synth`, `floorplan`, `power`, `scan`, `place` | flow stages of the base revision, each saving its database under `build/base/` |
| `make stitch`, `cts`, `groute`, `route`, `eco`, `final` | scan chains, clock trees, global and detailed routing, the ECO round (threshold-voltage swaps for hold) and the final layout with its GDS and picture |
| `make views` | hand-off views: GDS, LEF, an early and a late Liberty view by corner (`flow/liberty.tcl`), netlist, SPEF, SDC by mode, the pin-order file and the scan chain view |
| `make ... REVISION=final` | the same stages for the final revision under `build/final/`, from the patched copy of the RTL; its `power` stage is the base's frozen floorplan database (outline, pins, macros, taps and grid) with the final netlist read into it (`flow/frozen.tcl`) |
| `make signoff` | rebuilds both revisions to GDS and views, runs the whole `signoff run` on each (`-D revision=base` and `final`) with the project's own checks (`make xcheck`, the four-state check of the revision's own RTL, and `make backend-checks`: scan shift, SLVT, floorplan, port skew, pin order and the scan chain view) and the read-backs, then `make compare-def`, `make compare-pins` and `make check-frozen`. Once the base's frozen floorplan exists, the two revisions are built side by side on their own cores (`BASE_CPUS`, `FINAL_CPUS`), with logs in `build/signoff_base.log` and `build/signoff_final.log`. Their detailed routes peak near 27 GB each, so they take turns under a lock, each on 14 threads. Each revision's ECO round (`make eco`, which `final` starts from) repairs the last slew and hold misses on its routed database by threshold-voltage swaps between masters of the same footprint and pins, so it adds no wire: the RVT driver of a net with a pin over its maximum slew goes to LVT, then data-path cells of endpoints under 5 ps of hold go from LVT to RVT (`flow/eco.tcl` chooses the swaps on extracted parasitics and lists them in `build/REVISION/eco/swaps.txt`, and `flow/eco_apply.tcl` makes them on the routed database in a session of its own, since extraction drops the router's patches). The views and clock reports of each revision run three at a time. `make signoff-revision REVISION=...` is one revision's half |
| `make release` | `signoff run ... --release` on both revisions' layouts, after `make signoff` |
| `python3 eco/make_cases.py` | regenerates the weighting cases in `eco/cases/` from the reference model |
| `make compare-def` | compares the two routed DEFs: outline, every pin, every macro and the grid's special wires |
| `make check-frozen` | holds the digest of each revision's routed outline, pins, macros and grid (`scripts/compare_def.py --digest`) to that of the frozen floorplan of releases 1.0 and 1.1 in `runs/frozen_floorplan.sha256` |
| `eco/retired/eco_reroute.tcl` | the rerouting ECO round (repair with new buffers, then global and detailed routing again), which the layouts no longer use; it is outside the build and CI and runs with `make eco` at commit 90cc281 |
| `make check-base-def` | holds the base's routed DEF to release 1.0's SHA-256 in `runs/release_1_0_def.sha256`; it runs at commit f0242ae and earlier, and `make signoff` no longer runs it, since the mended RTL changed the base's netlist |
| `make readback`, `readback-timing`, `readback-gds`, `compare-pins` | reads the hand-off views back as chip integration would: the LEF and each corner's Liberty pair (early view for min, late for max) under a top with the specification's budgets against the routed block and its sign-off report, the GDS against the LEF, and the two revisions' pin-order views against each other (`runs/readback.rst`) |
| `make final-rtl` | applies the final revision's patches in `eco/` to a copy of the RTL and bench |
| `make xcheck`, `make xcheck REVISION=final` | four-state Icarus run of the revision's own RTL (the final's from its patched copy): no control output unknown after reset. Its last line is `XCHECK PASS` or `XCHECK FAIL` with the revision, and its log is in `build/REVISION/xcheck/` |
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
