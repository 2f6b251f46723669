include = ["signoff/agnel_wb.limits.toml", "signoff/agnel_wb.common.toml"]
name = "agnel_wb-eco6"

[vars]
results = "build/flow/results/asap7/agnel_wb"

[files]
synth = "$results/base/1_2_yosys.v"
odb = "$results/eco6/6_final.odb"
gds = "$results/eco6/6_final.gds"

[frozen]
start = "$results/eco5/6_final.odb"
keep = ["ports", "logic", "placement", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
reason = "a sixth repair of the routed top with no change of function: cells on hold paths swapped for their slower flavour in place, and stepped wide clock wires drawn at the default width"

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
