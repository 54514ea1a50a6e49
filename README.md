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

![Routed final revision, M1 to M4 and the macro outlines (run mends_layout, RTL of commit 0a24c07, routed and not yet signed off)](runs/cerise_rdoq_final_routed.png)

## Status

The RTL of both revisions now carries five mends of faults at the ports,
each with a test in the testbench that fails on release 1.1's RTL and
passes on the mended RTL in both revisions (runs/design_mends.rst):

- each domain's reset is asserted at a clock edge by a third synchronizer
  stage, so `tu_ready`, `rd_X_valid`, `cl_X_ready` and `ahb_hreadyout` fall
  from a register and no path leads from a reset pin to an output;
- an AHB address phase taken in the slave's synchronized reset after
  `hresetn` rises is held and done;
- the first tile after `rst_n` uses the word committed before `rst_n` rises;
- short tiles with a coder that returns each tile's code lengths before it
  reads on no longer stop the block, because a set taken while the lane's
  own bank keeps the bank hold on is dropped and the waiting set kept;
- a set that completes in a bank hold is used by the tile whose first unit
  waits one step in front of the table read.

The mended design was reviewed as the plan was (doc/design_review.rst, rows
M1 to M6), which changed the rate tables' rule once more and the AHB slave's
held flag. On the mended RTL, the function checks of `signoff run` pass in
both revisions (bench, coverage, and mutants 28 of 30 and 19 of 20), and so
does the four-state check.

The mended RTL is not yet signed off as laid out. Release 1.1 (run
release_1_1, commit a9e5a0c, runs/release_1_1.rst) was signed off by one
`make signoff` on the RTL before the mends, and the table below gives its
figures. They are not those of the RTL on main.

Run mends_layout (runs/mends_layout.rst) has laid out and routed both
revisions of the mended RTL in the frozen floorplan, with no routing
violation. Both routed DEFs keep the frozen floorplan's digest (`make
check-frozen`) and compare equal (`make compare-def`). The sign-off's slack
check alone (`signoff run ... --only slack`) finds setup met in both (+15.8 ps
in the base, +12.8 ps in the final, at SS) and hold missed at four endpoints
of the base (-8.6 ps at SS, `scan_in[15]` to a scan input, and -2.7 ps at FF
on macro address pins) and two of the final (-3.1 ps at FF, macro data
pins). The flow's ECO round, meant to repair such misses on the routed
database, failed in its routing on the final, so it is not used. The mended
RTL is therefore not signed off: the hold misses need a working ECO round or
more margin before routing, and then one `make signoff` with its views.

## Targets and results

Every figure in this table comes from release_1_1, on the RTL before the
mends, unless its row names another run. On the mended RTL the bench gives
the same throughput (1000 units per kcycle), latencies (43, 49 and 15 in the
base, 44, 50 and 16 in the final) and weighted beats (6,832 and 9,232), and
the mutant draw catches 28 of 30 and 19 of 20 in both revisions
(runs/design_mends.rst).

| Target | Specification | Base (release_1_1) | Final (release_1_1) |
|---|---|---|---|
| `clk` period, SS 0.63 V 100 C | 1122 ps, setup uncertainty 34 ps | setup slack +20.4 ps at SS with extracted parasitics (+274.5 TT, +368.1 FF) | +15.8 ps at SS (+262.2 TT, +352.1 FF) |
| `hclk` period | 2000 ps, setup uncertainty 60 ps | +395.3 ps at SS (flow report, extracted) | +390.0 ps at SS (flow report, extracted) |
| Hold | 8 ps uncertainty | +6.2 ps at FF, +26.1 ps at SS | +6.0 ps at FF, +8.3 ps at SS |
| Scan shift, 100 MHz | met in the `shift` mode | setup slack +927 ps; all 17 chains flushed on the routed netlist (2,475 bits) | +966 ps; all 17 chains flushed (2,887 bits) |
| Throughput | 1000 units per kcycle, no gap between tiles | 1000 (bench `workload`) | 1000 |
| Latency, port to bank write | at most 56 cycles for every unit; the specification states it gap-free, at 84% load with the idle cycles spread evenly, and from a tile's last unit to its full bank | 43 gap-free, 49 at 84% spread load, 15 from a tile's last unit to its full bank; every unit: miss, 58 with clustered idle cycles and no bound after an input pause (measured in RTL simulation of the top level) | 44, 50, 16; every unit: miss, 60 and no bound |
| Weighting | every level against the model with `CONTROL.WEIGHT_EN` set | not in the base | 6,832 beats of the six weighting cases and 9,232 of the configuration run read with the weighting on, all matching |
| Size | about 50,000 instances (base), 54,000 (final) | 60,452 cells synthesized; 65,868 cells and 4,443 taps routed, at `RATE_ENTRIES` 16, the smallest accepted (miss) | 64,210 synthesized (+6.2%, goal 4 to 12%); 69,496 and 4,443 taps routed, 10,202 um2 (goal at most 11,128) |
| Outline | frozen at base hand-off, about 2.2:1 | die 237.168 x 110.160 um = 26,126 um2 (core 232.848 x 105.840 um) | the same; `[frozen]` outline passed |
| Utilization, plan's basis | final at 55%, base about 51%; the project's ceiling 60% routed | 52.1% placed, 57.7% routed | 55.3% placed, 59.3% routed |
| Pins, macros and grid | identical in both revisions | the frozen floorplan database | `[frozen]` pins and pin order passed; DEF comparison against the base: 302 pins, 8 macros, 60,502 grid segments and 12 vias identical |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, pin order, read back as an integrator would | Liberty pairs read back within 1.7 ps at every corner; GDS against LEF and pin order pass | Liberty pairs within 1.8 ps at every corner; GDS against LEF passes; pin-order views identical to the base's |
| Scan chain view | chains, order and protocol for chip ATPG | 17 chains, 9,901 flops, matching the routed netlist | 17 chains, 10,305 flops, matching |
| SLVT share | at most 28% of cells | 0.0% (LVT 18,027, RVT 47,841) | 0.0% (LVT 19,334, RVT 50,162) |
| Static IR drop | within 2% per rail, each macro at its Liberty power plus 3 mW (44.2 mW for the eight) | 0.68% (4.8 mV), estimate | 0.75% (5.3 mV), estimate |
| Power | no target; the final at most release 1.0's 62.8 mW | 61.4 mW at the workload, typical corner (estimate) | 60.2 mW (estimate) |
| Clock-pin slew, typical | at most 60 ps | 26.2 ps worst | 41.9 ps worst |
| Port-register skew | 5% of the period | 45.6 ps worst (slow corner, window 56.1 ps) | 39.7 ps worst |
| Mutants | 26 of 30, and 14 of 20 in control | 29 of 30, 19 of 20 | 29 of 30, 19 of 20; a second draw (`--seed 2`, run on its own before release 1.1) 30 of 30, 19 of 20 with one survivor in control, listed in `signoff/pending` |
| Coverage | 90% of lines and branches | 100% of lines, 100% of branches | 100%, 100% |
| DRC, LVS, routing | clean | 0 router violations; DRC 0 in the judged rules (58 of 288 windows); LVS by tracing, no device deck in ASAP7 | the same |
| Sign-off | SIGNOFF PASS in both revisions | SIGNOFF PASS, 29 checks passed with the record compared, and the `--release` run the same | SIGNOFF PASS, 30 checks passed, and the `--release` run the same |

Timing, power and IR figures for paths that touch the SRAM macros rest on
their typical-only views and are estimates.

## Open items

- The mended RTL is laid out and routed but not signed off: hold misses by
  up to 8.6 ps at four endpoints of the base and 3.1 ps at two of the final,
  the flow's ECO round failed in its routing, no `make signoff` has run on
  it, and its views are not written again (runs/mends_layout.rst).
- A mutant that inverts the reset value of the configuration request toggle
  survives in both revisions, beside the two listed in `signoff/pending`.
  Once the `clk` side has been reset it acts
  as the design does, so no test at the ports tells it apart. The locked
  pending list has no row for it, so it is listed here and in
  runs/design_mends.rst.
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
- The four-state check of each revision's RTL is part of `make signoff`,
  but release_1_1's `make signoff` did not include it, and no `make signoff`
  has run it since. Run on its own, it passes on the mended RTL of both
  revisions (runs/project_checks.rst).
- CI's time moves with the base's timing-driven global placement: 671 s on
  c73b9c2 and 1,439 s on dfe7d2a, both on the whole machine. It is within
  its aim of 20 minutes on the RTL that main carries now.
- Hold at the fast corner is thin in both revisions (+6.2 ps and +6.0 ps).
- The size targets of the specification (about 50,000 and 54,000 instances)
  are not met at the smallest accepted `RATE_ENTRIES`. The locked cell limit
  is not exceeded.
- The DRC deck judged 58 of the die's 288 windows in each revision.
- Two mutants survived release 1.1's draw in both revisions, and a third
  the final's second draw, whose proof was not decided (`signoff/pending`).
  On the mended RTL the survivors are the status-launch and `rd_d_last`
  reset mutants and the request toggle's reset value above.
- The early views read input hold up to 1.8 ps looser than the block at
  slow, inside the read-back's 5 ps. In the two paths that we read, about
  half of it is the data inputs' driving cell, which a chip times into the
  view's pin capacitance as one load and the block into the RC of the net.
  The views correct this for the clock pins only. The rest, up to 0.8 ps on
  the clock side, was not traced (runs/readback.rst).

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

On a clean checkout of c73b9c2, with `CI=true` and an empty `HOME`,
`.ci/run` took 671 s (11 minutes) on all fifteen cores of the machine,
alone, and all ten steps passed. The flow lane set the time: the base flow
through placement ended at 609 s, while the function and four-state lanes
ended at 122 s. On three cores (3cfbdb2, beside a detailed route) it took
1,081 s. Earlier commits took up to 1,439 s (dfe7d2a, the whole machine),
most of it the base's timing-driven global placement (828 s there), so CI's
time moves with that placement.

Other targets:

| Target | What it does |
|---|---|
| `make synth`, `floorplan`, `power`, `scan`, `place` | flow stages of the base revision, each saving its database under `build/base/` |
| `make stitch`, `cts`, `groute`, `route`, `eco`, `final` | scan chains, clock trees, global and detailed routing, the ECO round (threshold-voltage swaps for hold) and the final layout with its GDS and picture |
| `make views` | hand-off views: GDS, LEF, an early and a late Liberty view by corner (`flow/liberty.tcl`), netlist, SPEF, SDC by mode, the pin-order file and the scan chain view |
| `make ... REVISION=final` | the same stages for the final revision under `build/final/`, from the patched copy of the RTL; its `power` stage is the base's frozen floorplan database (outline, pins, macros, taps and grid) with the final netlist read into it (`flow/frozen.tcl`) |
| `make signoff` | rebuilds both revisions to GDS and views, runs the whole `signoff run` on each (`-D revision=base` and `final`) with the project's own checks (`make xcheck`, the four-state check of the revision's own RTL, and `make backend-checks`: scan shift, SLVT, floorplan, port skew, pin order and the scan chain view) and the read-backs, then `make compare-def`, `make compare-pins` and `make check-frozen`. Once the base's frozen floorplan exists, the two revisions are built side by side on their own cores (`BASE_CPUS`, `FINAL_CPUS`), with logs in `build/signoff_base.log` and `build/signoff_final.log`. Their detailed routes peak near 27 GB each, so they take turns under a lock, each on 14 threads. Each revision's ECO round (`make eco`, which `final` starts from) repairs the last hold misses on its routed database by swapping data-path cells from LVT to the RVT master of the same footprint and pins, so it adds no wire (`flow/eco.tcl`, swaps listed in `build/REVISION/eco/swaps.txt`). The views and clock reports of each revision run three at a time. `make signoff-revision REVISION=...` is one revision's half |
| `make release` | `signoff run ... --release` on both revisions' layouts, after `make signoff` |
| `python3 eco/make_cases.py` | regenerates the weighting cases in `eco/cases/` from the reference model |
| `make compare-def` | compares the two routed DEFs: outline, every pin, every macro and the grid's special wires |
| `make check-frozen` | holds the digest of each revision's routed outline, pins, macros and grid (`scripts/compare_def.py --digest`) to that of the frozen floorplan of releases 1.0 and 1.1 in `runs/frozen_floorplan.sha256` |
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
