include = ["signoff/cerise_rdoq.limits.toml", "signoff/$revision.toml"]
name = "cerise_rdoq-$revision"
design = "design.json"

[vars]
revision = "base"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/cerise_rdoq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cerise_rdoq_shift.sdc"]
