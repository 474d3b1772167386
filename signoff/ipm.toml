# ipm sign-off configuration
include = "signoff/ipm.limits.toml"
design = "design.json"
patience = 4

[vars]
layout = "build/ipm"

[files]
synth = "$layout/1_synth.v"
odb = "$layout/6_final.odb"
gds = "$layout/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/ipm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ipm_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by location after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "axil_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously from outside and released through its own two-flop synchronizer"

[power]
workload = "test=workload"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp", "s_axil_rresp"]
reason = "every AXI4-Lite access completes with OKAY, unmapped addresses included, so the response codes are tied"

[[allow]]
what = "unread_input"
names = ["s_axil_awprot", "s_axil_arprot"]
reason = "the registers have no privileged or secure view, so the protection attributes are ignored"
