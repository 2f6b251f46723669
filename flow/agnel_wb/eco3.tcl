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

# cells and connections, to find what each step changes
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
  return [lsort [concat $pins [lmap bterm [$net getBTerms] {$bterm getName}]]]
}
proc snapshot {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  set connections {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK}} {
      dict set connections [$net getName] [net_pins $net]
    }
  }
  return [list $cells $connections]
}
proc unchanged {cells inst} {
  set name [$inst getName]
  return [expr {[dict exists $cells $name]
    && [dict get $cells $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]}]
}

# only new cells are legalised
proc place_new {cells} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [unchanged $cells $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
}

# Only the nets that changed since the snapshot get a new global and detailed route, and every other
# net keeps its guides and wires. The global router routes in its incremental session only the nets made
# during it, so each changed net is made again with its pins, type and rule. The route stops after 24
# passes: the second round's router spent 64 passes on three markers.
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
proc route_changed {tag before extra} {
  set block [ord::get_db_block]
  lassign $before cells connections
  set changed [dict create]
  foreach name $extra {
    dict set changed $name 1
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {SIGNAL CLOCK}
        && (![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net])} {
      dict set changed $name 1
    }
  }
  foreach inst [$block getInsts] {
    if {[unchanged $cells $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set changed [$net getName] 1
      }
    }
  }
  utl::info FLW 974 "$tag: [dict size $changed] nets changed"

  global_route -start_incremental
  foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      remake $net
    }
  }
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/6_eco3_${tag}_congestion.rpt
  set unguided 0
  foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
        && [llength [$net getGuides]] == 0} {
      utl::warn FLW 979 "changed net $name has no route guides"
      incr unguided
    }
  }
  if {$unguided > 0} {
    utl::error FLW 980 "$unguided changed nets have no route guides"
  }

  foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  # The router can stop with DRT-1231 on a pin of a net that was not changed, after ripping that net up
  # next to a changed one. That net's wires go too and the route starts again.
  set drc $::env(REPORTS_DIR)/6_eco3_${tag}_drc.rpt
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
    utl::warn FLW 988 "$tag: $name has no access point, so [$net getName] is routed again too"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set file [open $drc]
  set count [regexp -all -line {^violation type} [read $file]]
  close $file
  if {$count > 0} {
    utl::warn FLW 975 "$tag: the route of the changed nets left $count violations"
  }
}

# extraction with the platform's rules, into every corner
define_process_corner -ext_model_index 0 X
proc extract {tag} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/6_eco3_$tag.spef
  write_spef $spef
  read_parasitics $spef
  report_corners $tag
}

remove_fillers
set before [snapshot]

# Delay chains without the trunk rule
#
# The trunk's delay cells stand in one column, one row apart, and the tree builder gave the nets between
# them the trunk's triple-width rule. At their pins that rule's M2 left Rect Only markers, which 64 passes
# of the second round's router did not clear. The nets are about a micron long, so the default rule
# costs nothing.
set unruled {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} {
    continue
  }
  set delay 0
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
    if {[$iterm isOutputSignal] && [string match clk_delay_* [[$iterm getInst] getName]]} {
      set delay 1
    }
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$delay && [llength [$net getBTerms]] == 0 && $width < 5000 && $height < 5000} {
    $net setNonDefaultRule NULL
    lappend unruled [$net getName]
  }
}
utl::info FLW 982 "[llength $unruled] delay chain nets without the trunk rule"

# Clock pins over the slew limit
#
# The tree builder hung 14 clock gates of the gates1 tap on one BUFx24 whose net spans 120 um of M4
# and M5, and the two farthest gates see 0.35 ns. Pins over the libraries' 320 ps go to a BUFx4 half-way
# between the driver and them. In a trial on placement parasitics that moved those gates' clock by 5 ps
# at FF and the rest of the net's by up to 19 ps earlier, so hold is repaired after the route.
set slew_limit 320.0
set far [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > $slew_limit} {
      dict lappend far [$net getName] $iterm
    }
  }
}
dict for {name iterms} $far {
  set net [$block findNet $name]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] driver_x driver_y
    }
  }
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] load_x load_y
    set x [expr {$x + $load_x / double([llength $iterms])}]
    set y [expr {$y + $load_y / double([llength $iterms])}]
  }
  set x [expr {($x + $driver_x) / 2000.0}]
  set y [expr {($y + $driver_y) / 2000.0}]
  set pins [lmap iterm $iterms {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
  set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets $name] \
    -load_pins $pins -location [list $x $y] -buffer_name eco3_clock -net_name eco3_clock]]
  [[$buffer findITerm Y] getNet] setSigType CLOCK
  utl::info FLW 983 [format "%s: %d pins over %.0f ps moved to %s at %.1f %.1f um" $name [llength $iterms] \
    $slew_limit [$buffer getName] $x $y]
}

place_new [lindex $before 0]
route_changed clock $before $unruled
extract clock

# Hold on the extracted parasitics of that route
#
# Each endpoint within the margin at any corner gets a chain of BUFx2 cells at its pin, as many as the
# worst corner needs, if its setup slack keeps the margin. The count is not timed again after each
# insertion: a pin taken off an extracted net left the timer with wrong delays on it, so a dry run read
# hold 27 ps worse after one buffer. A BUFx2 next to its load takes about 11 ps at FF in the second
# round's sign-off reports, and the figures below are set a little under that.
set hold_margin $::env(ECO_HOLD_MARGIN)
set setup_margin $::env(ECO_SETUP_MARGIN)
set buffer_delay {slow 20.0 typical 12.0 fast 9.0}
set before [snapshot]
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

if {$added > 0} {
  place_new [lindex $before 0]
  route_changed hold $before {}
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
write_sdc $::env(RESULTS_DIR)/6_final.sdc
extract eco3
