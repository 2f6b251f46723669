include = ["signoff/agnel_wb.limits.toml", "signoff/agnel_wb.common.toml"]
name = "agnel_wb-eco5"

[vars]
results = "build/flow/results/asap7/agnel_wb"

[files]
synth = "$results/base/1_2_yosys.v"
odb = "$results/eco5/6_final.odb"
gds = "$results/eco5/6_final.gds"

[frozen]
start = "$results/eco4/6_final.odb"
keep = ["ports", "logic", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
reason = "a fifth repair of the routed top with no change of function: buffers on the nets into the tiles, whose views now carry their input slew limit, and on the far clock gates of one clock net, with only the changed nets routed again"

[[goal]]
# buffers only
figure = "cells_removed"
max = 0

[[goal]]
# only cells that the repair resized may move
figure = "cells_moved"
max = 10
