# ipm release 1.4: the WITHDRAWN flag, made in metal alone on the release 1.3 layout
# Run with -D base=<release 1.3's build folder> -D layout=<the change's build folder>.
include = ["signoff/ipm.limits.toml", "signoff/ipm.common.toml"]
design = "eco/design.json"
patience = 4

[vars]
base = "build/ipm"
layout = "build/ipm-eco"

[files]
synth = "$layout/1_synth.v"
odb = "$layout/6_final.odb"
gds = "$layout/6_final.gds"

[frozen]
start = "$base/6_final.odb"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "the change rewires spare cells in metal alone, on Metal1 to Metal3 with Via1 and Via2"

# hand-off views of the changed layout
[[rebuilt]]
committed = "eco/views/ipm.lef"
built = "$layout/views/ipm.lef"

[[rebuilt]]
committed = "eco/views/ipm_*.lib"
built = "$layout/views/ipm_*.lib"

[[rebuilt]]
committed = "eco/views/ipm_*.sdc"
built = "$layout/views/ipm_*.sdc"

[[rebuilt]]
committed = "eco/views/ipm_spares.csv"
built = "$layout/views/ipm_spares.csv"
