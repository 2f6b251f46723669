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
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)

# The parasitics are those that the final stage extracted from this database with the platform's rules.
# The platform has one set, so every corner reads the same file. An extraction in this session would
# rewrite the wires and drop the router's patches before the route. The constraints are read between
# two reads of the parasitics, because set_load is timed wrongly until they are read again.
foreach corner {slow typical fast} {
  read_spef -corner $corner $::env(ECO_START_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
foreach corner {slow typical fast} {
  read_spef -corner $corner $::env(ECO_START_SPEF)
}
set_propagated_clock [all_clocks]

proc report_corners {stage} {
  foreach corner {slow typical fast} {
    set setup [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $corner] max]}]
    set hold [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $corner] min]}]
    utl::info FLW 950 [format "%s, %s: setup %.1f ps, hold %.1f ps" $stage $corner $setup $hold]
  }
  utl::info FLW 951 "$stage: [sta::endpoint_violation_count min] hold endpoints,\
    [sta::max_slew_violation_count] slew pins, [sta::max_capacitance_violation_count] capacitance pins over"
}
report_corners start

# cells and connections before the repair
remove_fillers
set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set connections {}
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK}} {
    dict set connections [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
  }
}

global_route -start_incremental

# Clock taps balanced again on extracted parasitics. The flow balanced them on placement estimates, and
# the routed trunk's long wires left the centre tap about 90 ps ahead of the far taps at SS, which set
# both the port register skew and the setup miss into the ingress ready register. Each tap that is early
# gets a chain of BUFx4 cells ahead of it, one for each 23 ps that a chain cell adds at SS, with the
# offsets of the flow's balance. The wires of the changed nets are not extracted until after the route,
# so the count is worked out once from the extracted arrivals at SS and FF and the steps.
source [file join [file dirname [info script]] clock_taps.tcl]
set tile_insertion [dict create]
foreach corner {slow fast} {
  set file [open $::env(TILE_VIEWS)/wb_tile_$corner.latency]
  dict set tile_insertion $corner [string trim [read $file]]
  close $file
}
set tap_loads [dict create]
set tap_arrivals [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[regexp {^clk_tap_(.+)$} $name match tap]} {
    set lead [expr {[string match band* $tap] ? 80.0 : [string match skid* $tap] ? 25.0 : 0.0}]
    set offset [list $lead $lead]
    set sinks [clock_sinks [[$inst findITerm Y] getNet]]
    dict set tap_loads $tap $name/A
  } elseif {[$master getName] eq "wb_tile"} {
    set tap [string map {\\ {}} $name]
    set offset [list [dict get $tile_insertion slow] [dict get $tile_insertion fast]]
    set sinks [list $tap/clk]
    dict set tap_loads $tap $tap/clk
  } else {
    continue
  }
  dict set tap_arrivals $tap [list [expr {[mean_arrival $sinks max] + [lindex $offset 0]}] \
    [expr {[mean_arrival $sinks min] + [lindex $offset 1]}]]
}
set targets [list [tcl::mathfunc::max {*}[lmap pair [dict values $tap_arrivals] {lindex $pair 0}]] \
  [tcl::mathfunc::max {*}[lmap pair [dict values $tap_arrivals] {lindex $pair 1}]]]
set tap_cells 0
dict for {tap arrival} $tap_arrivals {
  set count [chain_count [tap_gaps $targets $arrival] {23.0 13.4}]
  set load [dict get $tap_loads $tap]
  set box [[sta::sta_to_db_pin [get_pins $load]] getBBox]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
  for {set i 1} {$i <= $count} {incr i} {
    set name clk_delay_eco_[string map {[ _ ] _ . _} $tap]_$i
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_full_name [get_nets -of_objects [get_pins $load]]] \
      -load_pins [list $load] -location $location -buffer_name $name -net_name ${name}_out
    incr tap_cells
  }
  utl::info FLW 955 [format "tap %s at %.1f/%.1f ps against %.1f/%.1f, %d delay cells" $tap {*}$arrival {*}$targets $count]
}
utl::info FLW 956 "$tap_cells delay cells ahead of the clock taps"

# The slow pins are on the broadcast tree's last stage, where each driver feeds the row inputs of two
# tiles up to 300 um apart. The flow sized those drivers on placement estimates.
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)

# hold at every corner on extracted parasitics, with the flow's margin
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# repair_timing leaves a few endpoints unrepaired (RSZ-0064), among them the tiles' scan inputs, so
# each endpoint still short of its hold check gets a buffer of its own beside the pin, in rounds until
# none is short, as long as its setup slack can take another buffer
set count 0
for {set round 0} {$round < 6} {incr round} {
  # the paths go stale once a buffer is in, so the endpoints are listed first
  set short {}
  foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
    lappend short [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
  set added 0
  foreach {name slack} $short {
    set pin [get_pins $name]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} {
      continue
    }
    set setup [get_property $pin slack_max]
    if {$setup < 60.0} {
      utl::warn FLW 957 "$name hold slack $slack, setup slack $setup: no buffer"
      continue
    }
    set box [$iterm getBBox]
    utl::info FLW 954 "$name hold slack $slack"
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_full_name [get_nets -of_objects $pin]] -load_pins [list $name] \
      -location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]] \
      -buffer_name hold_end_$count -net_name hold_end_${count}_out
    incr count
    incr added
  }
  if {$added == 0} {
    break
  }
}
repair_timing -setup -skip_buffer_removal
report_corners repair

# only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells $name]
      && [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# nets on new, resized or moved cells, nets whose pins changed, and nets in the router's leftover errors
set reroute {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells $name]
      && [dict get $cells $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set reroute [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  if {![dict exists $connections $name]
      || [dict get $connections $name] ne [lsort [lmap iterm [$net getITerms] {$iterm getName}]]} {
    dict set reroute $name $net
  }
}
set report [open $::env(ECO_ROUTE_DRC)]
foreach {match name} [regexp -all -inline {net:(\S+)} [read $report]] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
    dict set reroute $name $net
  }
}
close $report
foreach net [dict values $reroute] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 952 "[dict size $reroute] nets to route again"

global_route -end_incremental

# The router routes every net that has guides again, on top of its old wires, so the nets that keep
# their wires give up their guides until the route is done.
set held_guides {}
foreach net [$block getNets] {
  if {[dict exists $reroute [$net getName]]} {
    continue
  }
  dict set held_guides [$net getName] [lmap guide [$net getGuides] \
    {list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested]}]
  $net clearGuides
}
proc restore_guides {net guides} {
  foreach guide $guides {
    lassign $guide layer via_layer box congested
    odb::dbGuide_create $net $layer $via_layer $box $congested
  }
}

# On a routed database the router can stop with DRT-1231 at a pin of a net that was not touched. That
# net gets its guides back and loses its wires, and the route runs again.
set route_log $::env(LOG_DIR)/6_eco_route.log
for {set attempt 1} {[catch {tee -file $route_log {detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt \
    -droute_end_iter 64 -verbose 1}} message]} {incr attempt} {
  set file [open $route_log]
  set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $file]]
  close $file
  if {$attempt == 4 || [llength $pins] == 0} {
    error $message
  }
  foreach {match pin} $pins {
    set net [[$block findITerm $pin] getNet]
    utl::warn FLW 953 "[$net getName] at $pin routed again"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    if {[dict exists $held_guides [$net getName]]} {
      restore_guides $net [dict get $held_guides [$net getName]]
      dict unset held_guides [$net getName]
    }
  }
}

dict for {name guides} $held_guides {
  restore_guides [$block findNet $name] $guides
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
write_spef $::env(RESULTS_DIR)/6_eco.spef
foreach corner {slow typical fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_eco.spef
}
report_corners eco
