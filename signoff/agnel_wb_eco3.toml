include = ["signoff/agnel_wb.limits.toml", "signoff/agnel_wb.common.toml"]
name = "agnel_wb-eco3"

[vars]
results = "build/flow/results/asap7/agnel_wb"

[files]
synth = "$results/base/1_2_yosys.v"
odb = "$results/eco3/6_final.odb"
gds = "$results/eco3/6_final.gds"

[frozen]
start = "$results/eco2/6_final.odb"
keep = ["ports", "logic", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
reason = "a third repair of the routed top with no change of function: hold buffers at the endpoints within 5 ps on the second round's extracted parasitics, and only the changed nets routed again"

[[goal]]
# cells are only added
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"
max = 100
