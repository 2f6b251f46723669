include = ["signoff/agnel_wb.limits.toml", "signoff/agnel_wb.common.toml"]
name = "agnel_wb-eco2"

[vars]
results = "build/flow/results/asap7/agnel_wb"

[files]
synth = "$results/base/1_2_yosys.v"
odb = "$results/eco2/6_final.odb"
gds = "$results/eco2/6_final.gds"

[frozen]
start = "$results/eco/6_final.odb"
keep = ["ports", "logic", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
reason = "a second timing repair of the routed top with no change of function: hold cells that setup paths cannot carry made faster or taken out, slew, setup and hold repaired on the first round's extracted parasitics, and only the changed nets routed again"

[[goal]]
# only hold buffers on setup paths go
figure = "cells_removed"
max = 200
