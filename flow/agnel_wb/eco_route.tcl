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
