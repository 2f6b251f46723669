# cells and net connections before a change
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
  return [lsort [concat $pins [lmap bterm [$net getBTerms] {$bterm getName}]]]
}

proc record_connections {block} {
  set connections {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK}} {
      dict set connections [$net getName] [net_pins $net]
    }
  }
  return $connections
}

# Fill comes out, and the start round's cells with their masters and its net connections are kept, for
# the placement of new cells and the list of changed nets
proc start_round {block} {
  remove_fillers
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [[$inst getMaster] getName]
  }
  return [list $cells [record_connections $block]]
}

proc changed_nets {block connections} {
  set changed {}
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {SIGNAL CLOCK}
        && (![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net])} {
      lappend changed $name
    }
  }
  return $changed
}

# pins over the slew limit, from the violator lines of the report written to $report
proc slew_violators {report} {
  report_check_types -max_slew -violators > $report
  set file [open $report]
  set pins {}
  foreach line [split [read $file] \n] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line match name]} {
      lappend pins [get_pins $name]
    }
  }
  close $file
  return $pins
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  lassign [pin_centre $a] ax ay
  lassign [pin_centre $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc net_driver {net} {
  return [lindex [lmap iterm [$net getITerms] {if {[$iterm isOutputSignal]} {set iterm} else continue}] 0]
}

# the loads of a net that are at least half as far from its driver as the farthest of the given pins
proc far_loads {net driver pins} {
  set reach [tcl::mathfunc::max {*}[lmap iterm $pins {distance $driver $iterm}]]
  return [lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [distance $driver $iterm] < $reach / 2} continue
    set iterm
  }]
}

# A copy of a buffer, fed from the buffer's input, at the centre of the given loads, which move to it.
# The copy is placed there unlegalised and returned. Its net takes a name of its own, since a net named
# as an instance has its inner nodes read as that instance's pins in the parasitics.
proc copy_driver {block driver loads name} {
  set sum_x 0
  set sum_y 0
  foreach iterm $loads {
    lassign [pin_centre $iterm] x y
    incr sum_x $x
    incr sum_y $y
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  set copy [odb::dbInst_create $block $master $name]
  $copy setLocation [expr {$sum_x / [llength $loads] - [$master getWidth] / 2}] \
    [expr {$sum_y / [llength $loads] - [$master getHeight] / 2}]
  $copy setPlacementStatus PLACED
  [$copy findITerm A] connect [[$inst findITerm A] getNet]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType [[$driver getNet] getSigType]
  [$copy findITerm Y] connect $net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  return $copy
}

# Only new and resized cells are legalised. The start cells are given as a dictionary of their masters.
proc place_new_cells {block cells} {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells $name]
        && [dict get $cells $name] eq [[$inst getMaster] getName]} {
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

# Each endpoint within its margin at any corner gets a chain of BUFx2 cells at its pin, as many as the
# worst corner needs, if its setup slack keeps the margin. Margins are given by corner, and a pin of a
# hardened block takes the larger of its own margins, because the block's view leaves out the 5%
# derates inside it. The count is not timed again after each insertion: a pin taken off an extracted
# net left the timer with wrong delays on it, so a dry run read hold 27 ps worse after one buffer. A
# BUFx2 next to its load takes about 11 ps at FF in the second round's sign-off reports, and the figures
# below are set a little under that.
proc endpoint_slack {pin delay corner} {
  set slack 1e9
  foreach path [find_timing_paths -to $pin -path_delay $delay -corner $corner] {
    set slack [expr {min($slack, [get_property $path slack])}]
  }
  return $slack
}

proc on_block {iterm} {
  return [[[$iterm getInst] getMaster] isBlock]
}

proc hold_buffers {name margins block_margins setup_margin most} {
  set buffer_delay {slow 20.0 typical 12.0 fast 9.0}
  set endpoints [dict create]
  foreach corner {slow typical fast} {
    set widest [expr {max([dict get $margins $corner], [dict get $block_margins $corner])}]
    foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $widest -group_path_count 10000 \
        -endpoint_path_count 1] {
      set pin [get_property $path endpoint]
      dict set endpoints [get_full_name $pin] $pin
    }
  }
  set plan {}
  dict for {endpoint pin} $endpoints {
    set iterm [sta::sta_to_db_pin $pin]
    set count 0
    set hold 1e9
    foreach corner {slow typical fast} {
      set margin [dict get $margins $corner]
      if {$iterm ne "NULL" && $iterm ne "" && [on_block $iterm]} {
        set margin [expr {max($margin, [dict get $block_margins $corner])}]
      }
      set slack [endpoint_slack $pin min $corner]
      set hold [expr {min($hold, $slack)}]
      set count [expr {max($count, int(ceil(($margin - $slack) / [dict get $buffer_delay $corner])))}]
    }
    if {$count == 0} {
      continue
    }
    set setup [endpoint_slack $pin max slow]
    if {$iterm eq "NULL" || $iterm eq ""} {
      utl::warn FLW 987 [format "%s: hold %.1f ps at a port, left" $endpoint $hold]
    } elseif {$count > $most || $setup < $setup_margin + $count * [dict get $buffer_delay slow] * 1.5} {
      utl::warn FLW 984 [format "%s: hold %.1f ps, setup %.1f ps, %d buffers not inserted" $endpoint $hold $setup \
        $count]
    } else {
      lappend plan $endpoint $pin $iterm $count $hold $setup
    }
  }
  set added 0
  foreach {endpoint pin iterm count hold setup} $plan {
    # at the pin, which for a tile is on its edge, not at its origin
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin -location [list [expr {$x / 1000.0}] \
        [expr {$y / 1000.0}]] -buffer_name $name -net_name $name
      incr added
    }
    utl::info FLW 985 [format "%s: hold %.1f ps, setup %.1f ps, %d buffers" $endpoint $hold $setup $count]
  }
  utl::info FLW 986 "$added hold buffers at [expr {[llength $plan] / 6}] of [dict size $endpoints] endpoints"
  return $added
}

# The global router routes in its incremental session only the nets made during it, so each changed net
# is made again with its pins, type and rule. Every other net keeps its guides.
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

proc route_globally {block changed report} {
  global_route -start_incremental
  foreach name $changed {
    remake [$block findNet $name]
  }
  global_route -end_incremental -congestion_report_file $report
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
}

# A copy of extracted parasitics without the named nets, whose global-route estimates then stand
proc spef_without {source target nets} {
  set in [open $source]
  set out [open $target w]
  set names [dict create]
  set skip 0
  while {[gets $in line] >= 0} {
    if {[regexp {^\*D_NET (\S+) } $line match index]} {
      set skip [expr {[dict exists $names $index] && [dict exists $nets [dict get $names $index]]}]
    } elseif {[regexp {^(\*\d+) (\S+)$} $line match index name]} {
      dict set names $index [string map {\\ {}} $name]
    }
    if {!$skip} {
      puts $out $line
    }
    if {$skip && $line eq "*END"} {
      set skip 0
    }
  }
  close $in
  close $out
}

# The wires of the changed nets go and the router draws them again. The router can stop with DRT-1231 on
# a pin of a net that was not changed, after ripping that net up next to a changed one: that net's wires
# go too and the route starts again. The count of the router's markers is returned.
proc route_in_detail {block changed drc passes} {
  foreach name $changed {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  for {set try 1} {1} {incr try} {
    utl::redirectStringBegin
    set failed [catch {detailed_route -output_drc $drc -droute_end_iter $passes -verbose 1} message]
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
  return $count
}

# the changed nets routed globally, then in detail; a route that leaves violations is reported
proc route_changed {block changed name passes} {
  utl::info FLW 974 "[llength $changed] nets changed: [join $changed {, }]"
  route_globally $block $changed $::env(REPORTS_DIR)/6_${name}_congestion.rpt
  set count [route_in_detail $block $changed $::env(REPORTS_DIR)/6_${name}_drc.rpt $passes]
  if {$count > 0} {
    utl::warn FLW 975 "the route of the changed nets left $count violations"
  }
}

# Fill, the round's database and constraints, and its slack on the routed result, extracted only once the
# database is written
proc write_round {name} {
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement

  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
  write_sdc $::env(RESULTS_DIR)/6_final.sdc

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/6_$name.spef
  read_parasitics $::env(RESULTS_DIR)/6_$name.spef
  report_corners $name
}
