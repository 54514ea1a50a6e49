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
