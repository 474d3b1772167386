# ipm sign-off settings shared by release 1.3 and its metal-only change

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
reason = "each reset is asserted asynchronously from outside and released through two two-flop synchronizers of its own domain, a clear and a step reset, which may release one edge apart in either order; the registers that both reach are 0 either way"

[power]
workload = "test=workload"
# Generated from the final layout by make ir-sources (flow/scripts/ir_sources.py)
sources.VDD = [
  ["TopMetal1", 85.68, 11.12], ["TopMetal1", 85.68, 1750.36],
  ["TopMetal1", 161.28, 11.12], ["TopMetal1", 161.28, 1750.36],
  ["TopMetal1", 236.88, 11.12], ["TopMetal1", 236.88, 1750.36],
  ["TopMetal1", 312.48, 11.12], ["TopMetal1", 312.48, 1750.36],
  ["TopMetal1", 388.08, 11.12], ["TopMetal1", 388.08, 1750.36],
  ["TopMetal1", 463.68, 11.12], ["TopMetal1", 463.68, 1750.36],
  ["TopMetal1", 539.28, 11.12], ["TopMetal1", 539.28, 1750.36],
  ["TopMetal1", 614.88, 11.12], ["TopMetal1", 614.88, 1750.36],
  ["TopMetal1", 690.48, 11.12], ["TopMetal1", 690.48, 1750.36],
  ["TopMetal1", 766.08, 11.12], ["TopMetal1", 766.08, 1750.36],
  ["TopMetal1", 841.68, 11.12], ["TopMetal1", 841.68, 1750.36],
  ["TopMetal1", 917.28, 11.12], ["TopMetal1", 917.28, 1750.36],
  ["TopMetal1", 992.88, 11.12], ["TopMetal1", 992.88, 1750.36],
  ["TopMetal1", 1068.48, 11.12], ["TopMetal1", 1068.48, 1750.36],
  ["TopMetal1", 1144.08, 11.12], ["TopMetal1", 1144.08, 1750.36],
  ["TopMetal1", 1219.68, 11.12], ["TopMetal1", 1219.68, 1750.36],
  ["TopMetal1", 1295.28, 11.12], ["TopMetal1", 1295.28, 1750.36],
  ["TopMetal1", 1370.88, 11.12], ["TopMetal1", 1370.88, 1750.36],
  ["TopMetal1", 1446.48, 11.12], ["TopMetal1", 1446.48, 1750.36],
  ["TopMetal1", 1522.08, 11.12], ["TopMetal1", 1522.08, 1750.36],
  ["TopMetal1", 1597.68, 11.12], ["TopMetal1", 1597.68, 879.1],
  ["TopMetal1", 1673.28, 11.12], ["TopMetal1", 1673.28, 879.1],
  ["TopMetal1", 1748.88, 11.12], ["TopMetal1", 1748.88, 879.1],
  ["TopMetal1", 1824.48, 11.12], ["TopMetal1", 1824.48, 879.1],
  ["TopMetal1", 1900.08, 11.12], ["TopMetal1", 1900.08, 879.1],
  ["TopMetal1", 1975.68, 11.12], ["TopMetal1", 1975.68, 879.1],
  ["TopMetal1", 2051.28, 11.12], ["TopMetal1", 2051.28, 879.1],
  ["TopMetal1", 2126.88, 11.12], ["TopMetal1", 2126.88, 879.1],
  ["TopMetal1", 2202.48, 11.12], ["TopMetal1", 2202.48, 879.1],
  ["TopMetal1", 2278.08, 11.12], ["TopMetal1", 2278.08, 879.1],
  ["TopMetal1", 2353.68, 11.12], ["TopMetal1", 2353.68, 879.1],
  ["TopMetal1", 2429.28, 11.12], ["TopMetal1", 2429.28, 879.1],
  ["TopMetal1", 2504.88, 11.12], ["TopMetal1", 2504.88, 879.1],
  ["TopMetal1", 2580.48, 11.12], ["TopMetal1", 2580.48, 879.1],
]
sources.VSS = [
  ["TopMetal1", 47.88, 10.71], ["TopMetal1", 47.88, 1750.36],
  ["TopMetal1", 123.48, 10.71], ["TopMetal1", 123.48, 1750.36],
  ["TopMetal1", 199.08, 10.71], ["TopMetal1", 199.08, 1750.36],
  ["TopMetal1", 274.68, 10.71], ["TopMetal1", 274.68, 1750.36],
  ["TopMetal1", 350.28, 10.71], ["TopMetal1", 350.28, 1750.36],
  ["TopMetal1", 425.88, 10.71], ["TopMetal1", 425.88, 1750.36],
  ["TopMetal1", 501.48, 10.71], ["TopMetal1", 501.48, 1750.36],
  ["TopMetal1", 577.08, 10.71], ["TopMetal1", 577.08, 1750.36],
  ["TopMetal1", 652.68, 10.71], ["TopMetal1", 652.68, 1750.36],
  ["TopMetal1", 728.28, 10.71], ["TopMetal1", 728.28, 1750.36],
  ["TopMetal1", 803.88, 10.71], ["TopMetal1", 803.88, 1750.77],
  ["TopMetal1", 879.48, 10.71], ["TopMetal1", 879.48, 1750.77],
  ["TopMetal1", 955.08, 11.12], ["TopMetal1", 955.08, 1750.77],
  ["TopMetal1", 1030.68, 11.12], ["TopMetal1", 1030.68, 1750.77],
  ["TopMetal1", 1106.28, 11.12], ["TopMetal1", 1106.28, 1750.77],
  ["TopMetal1", 1181.88, 11.12], ["TopMetal1", 1181.88, 1750.77],
  ["TopMetal1", 1257.48, 11.12], ["TopMetal1", 1257.48, 1750.77],
  ["TopMetal1", 1333.08, 11.12], ["TopMetal1", 1333.08, 1750.77],
  ["TopMetal1", 1408.68, 11.12], ["TopMetal1", 1408.68, 1750.77],
  ["TopMetal1", 1484.28, 11.12], ["TopMetal1", 1484.28, 1750.77],
  ["TopMetal1", 1559.88, 11.12], ["TopMetal1", 1559.88, 1750.77],
  ["TopMetal1", 1635.48, 11.12], ["TopMetal1", 1635.48, 879.1],
  ["TopMetal1", 1711.08, 11.12], ["TopMetal1", 1711.08, 879.1],
  ["TopMetal1", 1786.68, 10.71], ["TopMetal1", 1786.68, 879.1],
  ["TopMetal1", 1862.28, 11.12], ["TopMetal1", 1862.28, 879.1],
  ["TopMetal1", 1937.88, 11.12], ["TopMetal1", 1937.88, 879.1],
  ["TopMetal1", 2013.48, 11.12], ["TopMetal1", 2013.48, 879.1],
  ["TopMetal1", 2089.08, 11.12], ["TopMetal1", 2089.08, 879.1],
  ["TopMetal1", 2164.68, 11.12], ["TopMetal1", 2164.68, 879.1],
  ["TopMetal1", 2240.28, 11.12], ["TopMetal1", 2240.28, 879.1],
  ["TopMetal1", 2315.88, 11.12], ["TopMetal1", 2315.88, 879.1],
  ["TopMetal1", 2391.48, 11.12], ["TopMetal1", 2391.48, 879.1],
  ["TopMetal1", 2467.08, 11.12], ["TopMetal1", 2467.08, 879.1],
  ["TopMetal1", 2542.68, 11.12], ["TopMetal1", 2542.68, 879.1],
  ["TopMetal1", 2618.28, 11.12], ["TopMetal1", 2618.28, 879.1],
]

[[allow]]
what = "constant_output"
names = ["s_axil_bresp", "s_axil_rresp"]
reason = "every AXI4-Lite access completes with OKAY, unmapped addresses included, so the response codes are tied"

[[allow]]
what = "unread_input"
names = ["s_axil_awprot", "s_axil_arprot"]
reason = "the registers have no privileged or secure view, so the protection attributes are ignored"
