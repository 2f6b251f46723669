# libraries by corner
define_corners slow typical fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
set typical_libs [concat $::env(TC_NLDM_LIB_FILES) [lsearch -all -inline $::env(SLOW_LIB_FILES) *fakeregfile*] \
  $::env(TILE_VIEWS)/wb_tile_typical.lib]
foreach lib $typical_libs {
  read_liberty -corner typical $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}

read_db $::env(ECO_START_ODB)
set block [ord::get_db_block]

if {![info exists ::env(DONT_USE_CELLS)] || [llength $::env(DONT_USE_CELLS)] == 0} {
  utl::error FLW 978 "DONT_USE_CELLS is not set"
}
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)

# set_load is timed wrongly until the parasitics are read again after the constraints
proc read_parasitics {spef} {
  foreach corner {slow typical fast} {
    read_spef -corner $corner $spef
  }
}
read_parasitics $::env(ECO_START_SPEF)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
read_parasitics $::env(ECO_START_SPEF)
set_propagated_clock [all_clocks]

proc worst_slack {corner delay} {
  set slack 1e9
  foreach path [find_timing_paths -path_delay $delay -corner $corner] {
    set slack [expr {min($slack, [get_property $path slack])}]
  }
  return $slack
}
proc report_corners {stage} {
  foreach corner {slow typical fast} {
    utl::info FLW 970 [format "%s, %s: setup %.1f ps, hold %.1f ps" $stage $corner [worst_slack $corner max] \
      [worst_slack $corner min]]
  }
  utl::info FLW 971 "$stage: [sta::endpoint_violation_count max] setup and [sta::endpoint_violation_count min]\
    hold endpoints, [sta::max_slew_violation_count] slew pins, [sta::max_capacitance_violation_count] capacitance pins over"
}
report_corners start

# cells and net connections before the change
remove_fillers
set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
  return [lsort [concat $pins [lmap bterm [$net getBTerms] {$bterm getName}]]]
}
set connections {}
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK}} {
    dict set connections [$net getName] [net_pins $net]
  }
}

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

# only the new cells are legalised
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

set changed {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {SIGNAL CLOCK}
      && (![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net])} {
    lappend changed $name
  }
}
utl::info FLW 974 "[llength $changed] nets changed"

# Only the changed nets get a new global and detailed route, and every other net keeps its guides and
# wires. The global router routes in its incremental session only the nets made during it, so each
# changed net is made again with its pins, type and rule.
#
# The round is kept this small because a first try that also routed the gates1 tap's upper gated net
# and 28 delay-chain nets next to the trunk again ripped up the trunk nets beside them. Their wide rule
# did not fit again, 98 markers and 24 shorts stayed after 24 passes, and setup at SS fell to -118.5 ps.
proc remake {net} {
  set block [$net getBlock]
  set name [$net getName]
  set type [$net getSigType]
  set rule [$net getNonDefaultRule]
  set iterms [$net getITerms]
  set bterms [$net getBTerms]
  foreach iterm $iterms {
    $iterm disconnect
  }
  foreach bterm $bterms {
    $bterm disconnect
  }
  odb::dbNet_destroy $net
  set net [odb::dbNet_create $block $name]
  $net setSigType $type
  if {$rule ne "NULL"} {
    $net setNonDefaultRule $rule
  }
  foreach bterm $bterms {
    $bterm connect $net
  }
  foreach iterm $iterms {
    $iterm connect $net
  }
}
global_route -start_incremental
foreach name $changed {
  remake [$block findNet $name]
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/6_eco3_congestion.rpt
set unguided 0
foreach name $changed {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0} {
    utl::warn FLW 979 "changed net $name has no route guides"
    incr unguided
  }
}
if {$unguided > 0} {
  utl::error FLW 980 "$unguided changed nets have no route guides"
}
foreach name $changed {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# The router can stop with DRT-1231 on a pin of a net that was not changed, after ripping that net up
# next to a changed one. That net's wires go too and the route starts again. The route stops after 24
# passes, since the second round's router spent 64 on three markers, and the database is written as
# routed.
set drc $::env(REPORTS_DIR)/6_eco3_drc.rpt
for {set try 1} {1} {incr try} {
  utl::redirectStringBegin
  set failed [catch {detailed_route -output_drc $drc -droute_end_iter 24 -verbose 1} message]
  set output [utl::redirectStringEnd]
  puts -nonewline $output
  if {!$failed} {
    break
  }
  if {$try == 6 || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $output match name]} {
    error $message
  }
  set iterm [$block findITerm $name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "$message on $name, which is not found"
  }
  set net [$iterm getNet]
  utl::warn FLW 988 "$name has no access point, so [$net getName] is routed again too"
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set file [open $drc]
set count [regexp -all -line {^violation type} [read $file]]
close $file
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
