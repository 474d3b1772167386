# ipm after a metal-only change
# Run with -D base=<the signed-off build folder> -D layout=<the change's build folder>.
include = "signoff/ipm.toml"

[vars]
base = "build/ipm"

[frozen]
start = "$base/6_final.odb"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "a change after tape-out may rewire the spare cells in metal alone, on Metal1 to Metal3 with Via1 and Via2"
