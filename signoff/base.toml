# Base revision: the frozen floorplan's own build
design = "design.json"

[files]
synth = "build/base/synth/cerise_rdoq.v"
odb = "build/base/final/cerise_rdoq.odb"
gds = "build/base/final/cerise_rdoq.gds"
