include = ["signoff/agnel_wb.limits.toml", "signoff/agnel_wb.common.toml"]
name = "agnel_wb-eco"

[vars]
results = "build/flow/results/asap7/agnel_wb"

[files]
synth = "$results/base/1_2_yosys.v"
odb = "$results/eco/6_final.odb"
gds = "$results/eco/6_final.gds"

[frozen]
start = "$results/base/6_final.odb"
keep = ["ports", "logic", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
reason = "a timing, grid and routing repair of the routed top with no change of function: delay cells ahead of the clock taps, the stream inputs' hold buffers taken off and hold repaired again, supply via patches, and every net routed again"

[[goal]]
# only the stream inputs' hold buffers go
figure = "cells_removed"
max = 2570
