# ipm sign-off configuration
include = ["signoff/ipm.limits.toml", "signoff/ipm.common.toml"]
design = "design.json"
patience = 4

[vars]
layout = "build/ipm"

[files]
synth = "$layout/1_synth.v"
odb = "$layout/6_final.odb"
gds = "$layout/6_final.gds"

# hand-off views, committed from make views
[[rebuilt]]
committed = "views/ipm.lef"
built = "$layout/views/ipm.lef"

[[rebuilt]]
committed = "views/ipm_*.lib"
built = "$layout/views/ipm_*.lib"

[[rebuilt]]
committed = "views/ipm_*.sdc"
built = "$layout/views/ipm_*.sdc"

[[rebuilt]]
committed = "views/ipm_spares.csv"
built = "$layout/views/ipm_spares.csv"
