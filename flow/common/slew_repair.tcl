# Slew and capacitance after the stage's timing repair
#
# The stage repairs slew ahead of its timing repair, whose resized loads and new buffers then leave
# some nets over the limit, and no later stage repairs slew. One such net of the top, a BUFx16f fed
# over 137 um by a BUFx6f in the strip, read 441 ps here and 358 ps after routing. These nets get the margin
# of the tree stage's repair on global-route parasitics. The new buffers speed up some short paths,
# so hold is repaired again to the flow's margin, and the changed nets are routed again.
log_cmd estimate_parasitics -global_routing
utl::info FLW 992 "before the slew repair: [sta::max_slew_violation_count] slew and\
  [sta::max_capacitance_violation_count] capacitance pins over"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
log_cmd repair_design -slew_margin [expr {2 * $::env(SLEW_MARGIN)}] -cap_margin $::env(CAP_MARGIN)
log_cmd repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

log_cmd global_route -start_incremental
log_cmd detailed_placement
log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_slew_repair.rpt

log_cmd estimate_parasitics -global_routing
utl::info FLW 993 "after the slew repair: [sta::max_slew_violation_count] slew and\
  [sta::max_capacitance_violation_count] capacitance pins over"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
