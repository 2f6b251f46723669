include = ["signoff/agnel_wb.limits.toml", "signoff/agnel_wb.common.toml"]

[vars]
tile_views = "build/wb_tile"

[files]
synth = "build/flow/results/asap7/agnel_wb/base/1_2_yosys.v"
odb = "build/flow/results/asap7/agnel_wb/base/6_final.odb"
gds = "build/flow/results/asap7/agnel_wb/base/6_final.gds"
