include = ["signoff/agnel_wb.limits.toml", "signoff/agnel_wb.common.toml"]
name = "agnel_wb_eco3"

# the repair round on the routed top and the repaired tile (make flow-agnel_wb-eco3)
[vars]
results = "build/flow/results/asap7/agnel_wb"
tile_views = "build/wb_tile/eco"

[files]
synth = "$results/base/1_2_yosys.v"
odb = "$results/eco3/6_final.odb"
gds = "$results/eco3/6_final.gds"

[frozen]
start = "$results/base/6_final.odb"
keep = ["ports", "logic", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
reason = "a repair of the routed top with no change of function: clock sinks moved to a nearer leaf driver, skid tap delay cells and setup path cells swapped for another flavour in place, and hold buffers, with only the changed nets routed again"

[[goal]]
# the three leaf drivers whose loads were all far, replaced by their copies
figure = "cells_removed"
max = 3
