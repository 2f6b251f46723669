include = ["signoff/wb_tile.limits.toml", "signoff/wb_tile.common.toml"]
name = "wb_tile_eco"
design = "designs/wb_tile.json"

# the slew repair on the routed tile (make flow-wb_tile-eco)
[vars]
results = "build/flow/results/asap7/wb_tile"

[files]
synth = "$results/base/1_2_yosys.v"
odb = "$results/eco/6_final.odb"
gds = "$results/eco/6_final.gds"

[frozen]
start = "$results/base/6_final.odb"
keep = ["ports", "logic", "pins", "pin_order", "outline"]
reason = "a repair of the routed tile with no change of function: a second driver for the far loads of each net over the slew limit, and only the changed nets routed again"

[[goal]]
# cells are only added
figure = "cells_removed"
max = 0

[[goal]]
# one driver copy for the window register's load enable
figure = "cells_added"
max = 1
