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

# cells before the repair
remove_fillers
set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# The flow padded the stream inputs for hold on placement estimates, with its 25 ps margin and the
# taps up to 85 ps apart, so their paths carry about five buffers each and miss setup. The
# buffers behind each stream input go, and hold is repaired again below on the balanced clock.
set stream_buffers {}
foreach bterm [$block getBTerms] {
  if {![regexp {^s_axis_t(data|user|last|valid)} [$bterm getName]]} {
    continue
  }
  set nets [list [$bterm getNet]]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
          if {[string match hold* [$inst getName]]} {
            lappend stream_buffers [$inst getName]
          }
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $next
  }
}
if {[llength $stream_buffers] > 0} {
  remove_buffers {*}$stream_buffers
}
utl::info FLW 961 "[llength $stream_buffers] hold buffers taken off the stream inputs"

# Clock taps balanced again on extracted parasitics, since the route moves them 62 to 147 ps from the
# flow's balance on estimates. Each tap that is early gets a chain of BUFx4 cells ahead of it, with the
# count that is best at SS and FF together. The band macros keep their 80 ps lead. The skid registers
# lose theirs, because with it they set the port register skew, and their hold is repaired instead. The
# changed nets are not extracted until after the route, so the count is worked out once.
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
    set lead [expr {[string match band* $tap] ? 80.0 : 0.0}]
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

# The port budgets count from the registers' mean clock arrival, measured when the constraints are
# read, so they are read again on the balanced clock.
read_sdc $::env(FLOW_SDC)
foreach corner {slow typical fast} {
  read_spef -corner $corner $::env(ECO_START_SPEF)
}
report_corners balance

# The slow pins are on the broadcast tree's last stage, where each driver feeds the row inputs of two
# tiles up to 300 um apart. The flow sized those drivers on placement estimates.
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)

# setup first, so that its upsizing does not take back the hold repair
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffer_removal

# hold at every corner on extracted parasitics
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

# repair_timing leaves endpoints unrepaired (RSZ-0064) where its buffer would go on a pin that setup
# needs, such as the cfg_clk to clk bits, whose D pins share a multiplexer with core paths. Each
# endpoint still within the margin gets a buffer on the pin of its worst hold path that has the most setup slack,
# one a round, until none is left. The paths go stale once a buffer is in and may crash the timer when
# slacks are asked in between, so each round lists them by name first.
set setup_floor [expr {$::env(ECO_SETUP_MARGIN) + 20.0}]
set count 0
for {set round 0} {$round < 16} {incr round} {
  set short {}
  foreach path [find_timing_paths -path_delay min -slack_max $::env(ECO_HOLD_MARGIN) -group_path_count 2000 -endpoint_path_count 1] {
    set pins {}
    foreach point [lrange [get_property $path points] 1 end] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "input"} {
        lappend pins [get_full_name $pin]
      }
    }
    lappend short [get_full_name [get_property $path endpoint]] [get_property $path slack] $pins
  }
  set added 0
  set used [dict create]
  foreach {endpoint slack pins} $short {
    set best {}
    set best_setup $setup_floor
    foreach name $pins {
      set setup [get_property [get_pins $name] slack_max]
      if {$setup >= $best_setup && ![dict exists $used $name] && [sta::sta_to_db_pin [get_pins $name]] ne "NULL"} {
        set best $name
        set best_setup $setup
      }
    }
    if {$best eq {}} {
      utl::warn FLW 957 "$endpoint hold slack $slack: no pin on its path with $setup_floor ps of setup slack"
      continue
    }
    dict set used $best 1
    set box [[sta::sta_to_db_pin [get_pins $best]] getBBox]
    utl::info FLW 954 [format "%s hold slack %.1f ps: buffer at %s (setup slack %.1f ps)" $endpoint $slack $best $best_setup]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_full_name [get_nets -of_objects [get_pins $best]]] \
      -load_pins [list $best] -location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]] \
      -buffer_name hold_eco_$count -net_name hold_eco_${count}_out
    incr count
    incr added
  }
  if {$added == 0} {
    break
  }
}
utl::info FLW 962 "$count hold buffers on the paths that repair_timing left"
report_corners repair

source [file join [file dirname [info script]] grid_patches.tcl]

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

# Every signal and clock net is routed again, from a new global route. A route of the changed nets
# alone stalled at about 3,400 shorts against the old wires, which it did not move.
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
utl::info FLW 952 "$rerouted nets to route again"
global_route -congestion_report_file $::env(REPORTS_DIR)/6_eco_congestion.rpt -congestion_iterations 30 -verbose
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -droute_end_iter 64 -verbose 1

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
