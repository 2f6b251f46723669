include = ["signoff/agnel_wb.limits.toml", "signoff/agnel_wb.common.toml"]
name = "agnel_wb_eco"

# the setup and slew repair on the routed top (make flow-agnel_wb-eco)
[vars]
results = "build/flow/results/asap7/agnel_wb"
tile_views = "build/wb_tile"

[files]
synth = "$results/base/1_2_yosys.v"
odb = "$results/eco/6_final.odb"
gds = "$results/eco/6_final.gds"

[frozen]
start = "$results/base/6_final.odb"
keep = ["ports", "logic", "placement", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
reason = "a repair of the routed top with no change of function: cells on setup paths and the drivers of pins over the slew limit swapped for their faster flavour in place"

[[goal]]
# no cell is added, removed or moved
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
