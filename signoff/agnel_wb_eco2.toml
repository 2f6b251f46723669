include = ["signoff/agnel_wb.limits.toml", "signoff/agnel_wb.common.toml"]
name = "agnel_wb_eco2"

# the second ECO round: a buffer on the net over the slew limit (make flow-agnel_wb-eco2)
[vars]
results = "build/flow/results/asap7/agnel_wb"
tile_views = "build/wb_tile"

[files]
synth = "$results/base/1_2_yosys.v"
odb = "$results/eco2/6_final.odb"
gds = "$results/eco2/6_final.gds"

[frozen]
start = "$results/eco/6_final.odb"
keep = ["ports", "logic", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
reason = "a second repair of the routed top with no change of function: one buffer on a net whose far pin is over the slew limit, and only the changed nets routed again"

[[goal]]
# cells are only added
figure = "cells_removed"
max = 0

[[goal]]
# one buffer in the round's plan
figure = "cells_added"
max = 1
