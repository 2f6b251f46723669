# settings that the tile's sign-off and its ECO's share
[[mode]]
name = "func"
sdc = ["flow/wb_tile/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/wb_tile/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched into chains after synthesis"

# tile port budgets: the top's L2 register and return register take 60% of the period over the wire,
# and the rows' hold is met at the top on those that arrive within 80 ps
[[timing.port]]
name = ["rst_n", "tile_index*", "stripe_height*"]
modes = ["func"]
input_ns = [0.025, 0.565]

[[timing.port]]
name = ["row_*"]
modes = ["func"]
input_ns = [0.08, 0.565]

[[timing.port]]
name = ["release_*", "idle"]
modes = ["func"]
output_ns = [0.0, 0.565]

# the window port is the block's own, toward the MAC array
[[timing.port]]
name = ["win*"]
modes = ["func"]
input_ns = [0.0, 0.435]
output_ns = [0.0, 0.390]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

# scan shift at 100 MHz; the top's registers drive the rows, reset and geometry in shift too
[[timing.port]]
name = ["rst_n", "tile_index*", "stripe_height*"]
modes = ["shift"]
input_ns = [0.025, 3.0]

[[timing.port]]
name = ["row_*"]
modes = ["shift"]
input_ns = [0.08, 3.0]

[[timing.port]]
name = ["win_ready", "scan_*"]
modes = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = ["win_data*", "win_valid", "release_*", "idle", "scan_out*"]
modes = ["shift"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10
