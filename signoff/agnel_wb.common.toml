# settings that the top's sign-off and its ECO's share
design = "design.json"
related_clocks = [["clk", "cfg_clk"]]

# the top holds about 270,000 cells with its tiles, so every tool gets three times the time
patience = 3

[[mode]]
name = "func"
sdc = ["flow/agnel_wb/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/agnel_wb/shift.sdc"]

# the kit's view with its placeholder power groups removed, so that each macro draws the 3 mW
# of power.macro_mw and no more (make band-liberty)
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/fakeregfile_fault.sv", "tb/fakeregfile_128x64.sv"]
lib = "build/band/fakeregfile_128x64.lib"

[[macro]]
name = "wb_tile"
lef = "$tile_views/wb_tile.lef"
gds = "$tile_views/final.gds"
# the views with the input slew limit of the cells behind the tile's ports (make top-tile-limit-views)
lib = { slow = "$tile_views/limits/wb_tile_slow.lib", typical = "$tile_views/limits/wb_tile_typical.lib", fast = "$tile_views/limits/wb_tile_fast.lib" }

# AXI4-Lite bits that no register field uses (interface, register fields)
[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]", "s_axil_rdata[26]", "s_axil_rdata[27]", "s_axil_rdata[28]",
  "s_axil_rdata[29]", "s_axil_rdata[30]", "s_axil_rdata[31]"]
reason = "responses are OKAY or SLVERR only, so bit 0 of BRESP and RRESP is 0, and no register has a field above bit 25"

[[allow]]
what = "unread_input"
names = ["s_axil_wdata[4]", "s_axil_wdata[5]", "s_axil_wdata[6]", "s_axil_wdata[7]", "s_axil_wdata[8]",
  "s_axil_wdata[9]", "s_axil_wdata[10]", "s_axil_wdata[11]", "s_axil_wdata[12]", "s_axil_wdata[13]",
  "s_axil_wdata[14]", "s_axil_wdata[15]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]",
  "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]"]
reason = "no writable register has a field in bits 15 to 4 or 31 to 26"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched into chains after synthesis"

# the virus run drives power and the static drop, over its steady state
[power]
workload = "test=virus"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"

# feed points: the M9 straps under each bump pad, written by make top-sources from the placed top
sources.VDD = [
  ["M9", 26.802, 27.196],
  ["M9", 26.802, 20.529],
  ["M9", 20.135, 27.196],
  ["M9", 20.135, 20.529],
  ["M9", 26.802, 127.201],
  ["M9", 26.802, 120.534],
  ["M9", 20.135, 127.201],
  ["M9", 20.135, 120.534],
  ["M9", 73.471, 73.865],
  ["M9", 73.471, 67.198],
  ["M9", 66.804, 73.865],
  ["M9", 66.804, 67.198],
  ["M9", 126.807, 27.196],
  ["M9", 126.807, 20.529],
  ["M9", 120.140, 27.196],
  ["M9", 120.140, 20.529],
  ["M9", 126.807, 127.201],
  ["M9", 126.807, 120.534],
  ["M9", 120.140, 127.201],
  ["M9", 120.140, 120.534],
  ["M9", 173.476, 73.865],
  ["M9", 173.476, 67.198],
  ["M9", 166.809, 73.865],
  ["M9", 166.809, 67.198],
  ["M9", 226.812, 27.196],
  ["M9", 226.812, 20.529],
  ["M9", 220.145, 27.196],
  ["M9", 220.145, 20.529],
  ["M9", 226.812, 127.201],
  ["M9", 226.812, 120.534],
  ["M9", 220.145, 127.201],
  ["M9", 220.145, 120.534],
  ["M9", 273.481, 73.865],
  ["M9", 273.481, 67.198],
  ["M9", 266.814, 73.865],
  ["M9", 266.814, 67.198],
  ["M9", 326.817, 27.196],
  ["M9", 326.817, 20.529],
  ["M9", 320.150, 27.196],
  ["M9", 320.150, 20.529],
  ["M9", 326.817, 127.201],
  ["M9", 326.817, 120.534],
  ["M9", 320.150, 127.201],
  ["M9", 320.150, 120.534],
  ["M9", 373.486, 73.865],
  ["M9", 373.486, 67.198],
  ["M9", 366.819, 73.865],
  ["M9", 366.819, 67.198],
  ["M9", 426.822, 27.196],
  ["M9", 426.822, 20.529],
  ["M9", 420.155, 27.196],
  ["M9", 420.155, 20.529],
  ["M9", 426.822, 127.201],
  ["M9", 426.822, 120.534],
  ["M9", 420.155, 127.201],
  ["M9", 420.155, 120.534],
  ["M9", 473.491, 73.865],
  ["M9", 473.491, 67.198],
  ["M9", 466.824, 73.865],
  ["M9", 466.824, 67.198],
  ["M9", 526.827, 27.196],
  ["M9", 526.827, 20.529],
  ["M9", 520.160, 27.196],
  ["M9", 520.160, 20.529],
  ["M9", 526.827, 127.201],
  ["M9", 526.827, 120.534],
  ["M9", 520.160, 127.201],
  ["M9", 520.160, 120.534],
  ["M9", 573.496, 73.865],
  ["M9", 573.496, 67.198],
  ["M9", 566.829, 73.865],
  ["M9", 566.829, 67.198],
  ["M9", 626.832, 27.196],
  ["M9", 626.832, 20.529],
  ["M9", 620.165, 27.196],
  ["M9", 620.165, 20.529],
  ["M9", 626.832, 127.201],
  ["M9", 626.832, 120.534],
  ["M9", 620.165, 127.201],
  ["M9", 620.165, 120.534],
  ["M9", 673.501, 73.865],
  ["M9", 673.501, 67.198],
  ["M9", 666.834, 73.865],
  ["M9", 666.834, 67.198],
  ["M9", 726.837, 27.196],
  ["M9", 726.837, 20.529],
  ["M9", 720.170, 27.196],
  ["M9", 720.170, 20.529],
  ["M9", 726.837, 127.201],
  ["M9", 726.837, 120.534],
  ["M9", 720.170, 127.201],
  ["M9", 720.170, 120.534],
  ["M9", 773.506, 73.865],
  ["M9", 773.506, 67.198],
  ["M9", 766.839, 73.865],
  ["M9", 766.839, 67.198],
  ["M9", 826.842, 27.196],
  ["M9", 826.842, 20.529],
  ["M9", 820.175, 27.196],
  ["M9", 820.175, 20.529],
  ["M9", 826.842, 127.201],
  ["M9", 826.842, 120.534],
  ["M9", 820.175, 127.201],
  ["M9", 820.175, 120.534],
  ["M9", 873.511, 73.865],
  ["M9", 873.511, 67.198],
  ["M9", 866.844, 73.865],
  ["M9", 866.844, 67.198],
  ["M9", 926.847, 27.196],
  ["M9", 926.847, 20.529],
  ["M9", 920.180, 27.196],
  ["M9", 920.180, 20.529],
  ["M9", 926.847, 127.201],
  ["M9", 926.847, 120.534],
  ["M9", 920.180, 127.201],
  ["M9", 920.180, 120.534],
  ["M9", 973.516, 73.865],
  ["M9", 973.516, 67.198],
  ["M9", 966.849, 73.865],
  ["M9", 966.849, 67.198],
  ["M9", 1026.852, 27.196],
  ["M9", 1026.852, 20.529],
  ["M9", 1020.185, 27.196],
  ["M9", 1020.185, 20.529],
  ["M9", 1026.852, 127.201],
  ["M9", 1026.852, 120.534],
  ["M9", 1020.185, 127.201],
  ["M9", 1020.185, 120.534],
]
sources.VSS = [
  ["M9", 23.469, 77.199],
  ["M9", 23.469, 70.532],
  ["M9", 16.802, 77.199],
  ["M9", 16.802, 70.532],
  ["M9", 76.805, 23.863],
  ["M9", 76.805, 17.196],
  ["M9", 70.138, 23.863],
  ["M9", 70.138, 17.196],
  ["M9", 76.805, 123.868],
  ["M9", 76.805, 117.201],
  ["M9", 70.138, 123.868],
  ["M9", 70.138, 117.201],
  ["M9", 123.474, 77.199],
  ["M9", 123.474, 70.532],
  ["M9", 116.807, 77.199],
  ["M9", 116.807, 70.532],
  ["M9", 176.810, 23.863],
  ["M9", 176.810, 17.196],
  ["M9", 170.143, 23.863],
  ["M9", 170.143, 17.196],
  ["M9", 176.810, 123.868],
  ["M9", 176.810, 117.201],
  ["M9", 170.143, 123.868],
  ["M9", 170.143, 117.201],
  ["M9", 223.479, 77.199],
  ["M9", 223.479, 70.532],
  ["M9", 216.812, 77.199],
  ["M9", 216.812, 70.532],
  ["M9", 276.815, 23.863],
  ["M9", 276.815, 17.196],
  ["M9", 270.148, 23.863],
  ["M9", 270.148, 17.196],
  ["M9", 276.815, 123.868],
  ["M9", 276.815, 117.201],
  ["M9", 270.148, 123.868],
  ["M9", 270.148, 117.201],
  ["M9", 323.484, 77.199],
  ["M9", 323.484, 70.532],
  ["M9", 316.817, 77.199],
  ["M9", 316.817, 70.532],
  ["M9", 376.820, 23.863],
  ["M9", 376.820, 17.196],
  ["M9", 370.153, 23.863],
  ["M9", 370.153, 17.196],
  ["M9", 376.820, 123.868],
  ["M9", 376.820, 117.201],
  ["M9", 370.153, 123.868],
  ["M9", 370.153, 117.201],
  ["M9", 423.489, 77.199],
  ["M9", 423.489, 70.532],
  ["M9", 416.822, 77.199],
  ["M9", 416.822, 70.532],
  ["M9", 476.825, 23.863],
  ["M9", 476.825, 17.196],
  ["M9", 470.158, 23.863],
  ["M9", 470.158, 17.196],
  ["M9", 476.825, 123.868],
  ["M9", 476.825, 117.201],
  ["M9", 470.158, 123.868],
  ["M9", 470.158, 117.201],
  ["M9", 523.494, 77.199],
  ["M9", 523.494, 70.532],
  ["M9", 516.827, 77.199],
  ["M9", 516.827, 70.532],
  ["M9", 576.830, 23.863],
  ["M9", 576.830, 17.196],
  ["M9", 570.163, 23.863],
  ["M9", 570.163, 17.196],
  ["M9", 576.830, 123.868],
  ["M9", 576.830, 117.201],
  ["M9", 570.163, 123.868],
  ["M9", 570.163, 117.201],
  ["M9", 623.499, 77.199],
  ["M9", 623.499, 70.532],
  ["M9", 616.832, 77.199],
  ["M9", 616.832, 70.532],
  ["M9", 676.835, 23.863],
  ["M9", 676.835, 17.196],
  ["M9", 670.168, 23.863],
  ["M9", 670.168, 17.196],
  ["M9", 676.835, 123.868],
  ["M9", 676.835, 117.201],
  ["M9", 670.168, 123.868],
  ["M9", 670.168, 117.201],
  ["M9", 723.504, 77.199],
  ["M9", 723.504, 70.532],
  ["M9", 716.837, 77.199],
  ["M9", 716.837, 70.532],
  ["M9", 776.840, 23.863],
  ["M9", 776.840, 17.196],
  ["M9", 770.173, 23.863],
  ["M9", 770.173, 17.196],
  ["M9", 776.840, 123.868],
  ["M9", 776.840, 117.201],
  ["M9", 770.173, 123.868],
  ["M9", 770.173, 117.201],
  ["M9", 823.509, 77.199],
  ["M9", 823.509, 70.532],
  ["M9", 816.842, 77.199],
  ["M9", 816.842, 70.532],
  ["M9", 876.845, 23.863],
  ["M9", 876.845, 17.196],
  ["M9", 870.178, 23.863],
  ["M9", 870.178, 17.196],
  ["M9", 876.845, 123.868],
  ["M9", 876.845, 117.201],
  ["M9", 870.178, 123.868],
  ["M9", 870.178, 117.201],
  ["M9", 923.514, 77.199],
  ["M9", 923.514, 70.532],
  ["M9", 916.847, 77.199],
  ["M9", 916.847, 70.532],
  ["M9", 976.850, 23.863],
  ["M9", 976.850, 17.196],
  ["M9", 970.183, 23.863],
  ["M9", 970.183, 17.196],
  ["M9", 976.850, 123.868],
  ["M9", 976.850, 117.201],
  ["M9", 970.183, 123.868],
  ["M9", 970.183, 117.201],
  ["M9", 1023.519, 77.199],
  ["M9", 1023.519, 70.532],
  ["M9", 1016.852, 77.199],
  ["M9", 1016.852, 70.532],
]
