# ipm after a metal-only change
# Run with -D base=<the signed-off build folder> -D layout=<the change's build folder>.
include = "signoff/ipm.toml"

[vars]
base = "build/ipm"

[frozen]
start = "$base/6_final.odb"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
reason = "a change after tape-out may rewire the spare cells in metal alone"
