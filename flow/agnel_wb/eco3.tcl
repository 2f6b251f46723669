set here [file dirname [info script]]
source $here/eco_session.tcl
source $here/eco_route.tcl
report_corners start

remove_fillers
set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [[$inst getMaster] getName]
}
set connections [record_connections $block]

# Hold on the second round's extracted parasitics
#
# Each endpoint within the margin at any corner gets a chain of BUFx2 cells at its pin, as many as the
# worst corner needs, if its setup slack keeps the margin. The count is not timed again after each
# insertion: a pin taken off an extracted net left the timer with wrong delays on it, so a dry run read
# hold 27 ps worse after one buffer. A BUFx2 next to its load takes about 11 ps at FF in the second
# round's sign-off reports, and the figures below are set a little under that.
set hold_margin $::env(ECO_HOLD_MARGIN)
set setup_margin $::env(ECO_SETUP_MARGIN)
set buffer_delay {slow 20.0 typical 12.0 fast 9.0}
set endpoints [dict create]
foreach corner {slow typical fast} {
  foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $hold_margin -group_path_count 1000 \
      -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    dict set endpoints [get_full_name $pin] $pin
  }
}
proc endpoint_slack {pin delay corner} {
  set slack 1e9
  foreach path [find_timing_paths -to $pin -path_delay $delay -corner $corner] {
    set slack [expr {min($slack, [get_property $path slack])}]
  }
  return $slack
}
set plan {}
dict for {name pin} $endpoints {
  set count 0
  set hold 1e9
  foreach corner {slow typical fast} {
    set slack [endpoint_slack $pin min $corner]
    set hold [expr {min($hold, $slack)}]
    set count [expr {max($count, int(ceil(($hold_margin - $slack) / [dict get $buffer_delay $corner])))}]
  }
  set setup [endpoint_slack $pin max slow]
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    utl::warn FLW 987 [format "%s: hold %.1f ps at a port, left" $name $hold]
  } elseif {$count > 4 || $setup < $setup_margin + $count * [dict get $buffer_delay slow] * 1.5} {
    utl::warn FLW 984 [format "%s: hold %.1f ps, setup %.1f ps, %d buffers not inserted" $name $hold $setup $count]
  } else {
    lappend plan $name $pin $iterm $count $hold $setup
  }
}
set added 0
foreach {name pin iterm count hold setup} $plan {
  # at the pin, which for a tile is on its edge, not at its origin
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin -location [list [expr {$x / 1000.0}] \
      [expr {$y / 1000.0}]] -buffer_name hold_eco3 -net_name hold_eco3
    incr added
  }
  utl::info FLW 985 [format "%s: hold %.1f ps, setup %.1f ps, %d buffers" $name $hold $setup $count]
}
utl::info FLW 986 "$added hold buffers at [expr {[llength $plan] / 6}] of [dict size $endpoints] endpoints"

place_new_cells $block $cells

set changed [changed_nets $block $connections]
utl::info FLW 974 "[llength $changed] nets changed"

# Only the changed nets get a new global and detailed route, and every other net keeps its guides and
# wires. The round is kept this small because a first try that also routed the gates1 tap's upper gated net
# and 28 delay-chain nets next to the trunk again ripped up the trunk nets beside them. Their wide rule
# did not fit again, 98 markers and 24 shorts stayed after 24 passes, and setup at SS fell to -118.5 ps.
route_globally $block $changed $::env(REPORTS_DIR)/6_eco3_congestion.rpt

# The route stops after 24 passes, since the second round's router spent 64 on three markers, and the
# database is written as routed.
set count [route_in_detail $block $changed $::env(REPORTS_DIR)/6_eco3_drc.rpt 24]
if {$count > 0} {
  utl::warn FLW 975 "the route of the changed nets left $count violations"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
write_sdc $::env(RESULTS_DIR)/6_final.sdc

# slack on the routed result, extracted only now that the database is written
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_eco3.spef
read_parasitics $::env(RESULTS_DIR)/6_eco3.spef
report_corners eco3
