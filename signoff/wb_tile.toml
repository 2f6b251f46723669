include = ["signoff/wb_tile.limits.toml", "signoff/wb_tile.common.toml"]
design = "designs/wb_tile.json"

[vars]
results = "build/flow/results/asap7/wb_tile/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"
