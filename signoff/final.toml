# Final revision: the weighting drop, placed and routed again in the base's frozen floorplan
design = "designs/final.json"

[files]
synth = "build/final/synth/cerise_rdoq.v"
odb = "build/final/final/cerise_rdoq.odb"
gds = "build/final/final/cerise_rdoq.gds"

[frozen]
start = "build/base/power/cerise_rdoq.odb"
keep = ["pins", "pin_order", "outline"]

# Size of the drop: about 8% more logic than the base's 60,452 synthesized cells, taken as 4 to 12%
[[goal]]
figure = "synth_cells"
min = 62870
max = 67706

# Routed cell area at most 12% over the base's 9,936 um2
[[goal]]
figure = "cell_area_um2"
max = 11128

# Weighting runs of the bench: every beat of the six weighting cases is read with WEIGHT_EN set
[[goal]]
figure = "bench_vectors_weighted_beats"
min = 6832

# The configuration run's weighted traffic, between its commits that set and clear WEIGHT_EN
[[goal]]
figure = "bench_config_weighted_beats"
min = 4000

# The weighting stage adds one cycle to the base's 43 gap-free and 49 at 84% load
[[goal]]
figure = "bench_workload_latency_cycles"
max = 44

[[goal]]
figure = "bench_latency84_latency_cycles"
max = 50
