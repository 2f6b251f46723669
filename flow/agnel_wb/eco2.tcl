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

# The platform's do-not-use cells stay barred from the resizer here too. Without the list the first
# round's hold repair chose HB4xp67 delay cells of 80 to 160 ps, and a slew repair of this round an
# HB1xp67 that drove 17.7 fF at 408 ps.
if {![info exists ::env(DONT_USE_CELLS)] || [llength $::env(DONT_USE_CELLS)] == 0} {
  utl::error FLW 978 "DONT_USE_CELLS is not set"
}
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)

# The first round's extracted parasitics, read on both sides of the constraints, because set_load is
# timed wrongly until they are read again. In this session they give the sign-off's slack to 0.1 ps.
foreach corner {slow typical fast} {
  read_spef -corner $corner $::env(ECO_START_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
foreach corner {slow typical fast} {
  read_spef -corner $corner $::env(ECO_START_SPEF)
}
set_propagated_clock [all_clocks]

# The timer's own worst slack goes stale once cells are swapped back and forth (it read -736 ps with no
# endpoint below 0), so the worst paths are asked for.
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

# cells and net connections before the repair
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

set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)

# slew and capacitance, then hold, on the extracted parasitics
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -hold -hold_margin $hold_margin
report_corners repair

# Hold cells that setup paths can no longer carry
#
# The flow and the first round padded hold on the cfg_clk to clk bits, the stream inputs and the scan
# inputs with estimates, and those paths now miss setup by up to 73 ps while their hold slack at FF is
# up to 83 ps. On each setup path within the margin, the slowest hold cell that hold can spare at every
# corner goes: a delay cell becomes a BUFx2, and a BUFx2 is taken out. One cell a path each round, since
# cells are shared between paths, and the paths are listed by name first, as they go stale once a cell
# changes. This comes after the resizer's repairs, because repair_timing crashed in the global router's
# callback (SizeUpMove) once buffers had been taken out here.
proc hold_room {name} {
  set room 1e9
  foreach corner {slow typical fast} {
    # one path for each clock group that the pin reaches
    foreach path [find_timing_paths -through [get_pins $name/Y] -path_delay min -corner $corner] {
      set arrivals {}
      foreach point [get_property $path points] {
        dict set arrivals [get_full_name [get_property $point pin]] [get_property $point arrival]
      }
      set delay [expr {[dict get $arrivals $name/Y] - [dict get $arrivals $name/A]}]
      set room [expr {min($room, [get_property $path slack] - $delay)}]
    }
  }
  return $room
}

# remove_buffers refuses most of these (RSZ-0097), so the loads move to the input net by hand
proc take_out {name} {
  set inst [[ord::get_db_block] findInst $name]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  if {[llength [$output getBTerms]] > 0 || [$output isSpecial]} {
    return 0
  }
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend loads $iterm
    }
  }
  [$inst findITerm A] disconnect
  [$inst findITerm Y] disconnect
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  return 1
}

set swapped 0
set removed 0
for {set round 0} {$round < 40} {incr round} {
  set short {}
  foreach path [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 2000 -endpoint_path_count 1] {
    set arrivals {}
    set candidates {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set name [get_full_name $pin]
      dict set arrivals $name [get_property $point arrival]
      if {![regexp {^(hold[^/]*)/Y$} $name match inst]} {
        continue
      }
      set master [get_property [get_cells $inst] ref_name]
      if {[string match HB* $master] || [string match BUF* $master]} {
        lappend candidates [list $inst $master [expr {[dict get $arrivals $name] - [dict get $arrivals $inst/A]}]]
      }
    }
    lappend short [get_full_name [get_property $path endpoint]] [get_property $path slack] \
      [lsort -real -decreasing -index 2 $candidates]
  }
  set changed 0
  set used [dict create]
  foreach {endpoint slack candidates} $short {
    foreach candidate $candidates {
      lassign $candidate inst master delay
      if {[dict exists $used $inst] || [$block findInst $inst] eq "NULL"} {
        continue
      }
      dict set used $inst 1
      if {[string match HB* $master]} {
        replace_cell [get_cells $inst] BUFx2_ASAP7_75t_R
        if {[get_property [get_pins $inst/Y] slack_min] < $hold_margin} {
          replace_cell [get_cells $inst] $master
          continue
        }
        incr swapped
      } else {
        if {[hold_room $inst] < $hold_margin} {
          continue
        }
        if {![take_out $inst]} {
          continue
        }
        incr removed
      }
      utl::info FLW 972 [format "%s setup slack %.1f ps: %s (%s, %.1f ps) %s" $endpoint $slack $inst $master $delay \
        [expr {[string match HB* $master] ? "made a BUFx2" : "taken out"}]]
      incr changed
      break
    }
  }
  if {$changed == 0} {
    break
  }
}
utl::info FLW 973 "$swapped delay cells made BUFx2 and $removed hold buffers taken out on setup paths"
report_corners unpad

# Clock leaves whose buffer stands away from its registers
#
# The tree builder left clkbuf_4_2__f_clk_tap_skid3_out 18 um east of its six skid registers, which
# then see 64 ps of clock slew, over the 60 ps limit, and the latest clock of all port registers. A
# leaf buffer of a tap's tree whose registers see more than the limit moves to their centre. Leaves
# behind clock gates stay, because the hold repair above rests on their arrival.
set slew_limit 60.0
set moved 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_*_clk_tap_*_out [$inst getName]]} {
    continue
  }
  set sinks [lsearch -all -inline -not [[[$inst findITerm Y] getNet] getITerms] [$inst findITerm Y]]
  set slew 0.0
  set x 0.0
  set y 0.0
  foreach iterm $sinks {
    if {![string match {[SD][DF]F*} [[[$iterm getInst] getMaster] getName]]} {
      set slew 0.0
      break
    }
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set slew [expr {max($slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    set box [[$iterm getInst] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / [llength $sinks]}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / [llength $sinks]}]
  }
  if {$slew <= $slew_limit} {
    continue
  }
  utl::info FLW 976 [format "%s: %.1f ps of slew at its %d registers, moved from %s to %.1f %.1f um" [$inst getName] \
    $slew [llength $sinks] [lmap v [$inst getLocation] {expr {$v / 1000.0}}] [expr {$x / 1000}] [expr {$y / 1000}]]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  incr moved
}
utl::info FLW 977 "$moved clock leaf buffers moved"


# only new, resized and moved cells are legalised
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells $name]
      && [dict get $cells $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# nets whose pins changed, and every net of a cell that is new, resized or moved
set changed [dict create]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {SIGNAL CLOCK}
      && (![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net])} {
    dict set changed $name 1
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells $name] && [dict get $cells $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set changed [$net getName] 1
    }
  }
}
utl::info FLW 974 "[dict size $changed] nets changed"

# Only the changed nets get a new global route. The others keep the guides that their wires were
# routed on: after a full global route gave them new guides, the detailed route kept their wires but cut
# the parts outside the new guides, and five clock trunk nets were left open.
# The global router routes in its incremental session only the nets made during it, so each changed net
# is made again with its pins, type and rule.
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
set remade 0
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    remake $net
    incr remade
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/6_eco2_congestion.rpt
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
utl::info FLW 981 "$remade changed nets routed again globally, the others keep their guides"

# Slack before the detailed route: global-route parasitics on the changed nets, and the extracted ones
# on the rest, from a copy of the parasitics without the changed nets.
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
set plain [dict create]
foreach name [dict keys $changed] {
  dict set plain [string map {\\ {}} $name] 1
}
set kept $::env(RESULTS_DIR)/6_eco2_kept.spef
spef_without $::env(ECO_START_SPEF) $kept $plain
estimate_parasitics -global_routing
foreach corner {slow typical fast} {
  read_spef -corner $corner $kept
}
file delete $kept
report_corners global_route

# The wires of the changed nets go and the others keep theirs. Where that route stops on a pin
# without access (DRT-1231) or leaves violations, every net is routed again on the new guides.
proc violations {report} {
  if {![file exists $report]} {
    return 0
  }
  set file [open $report]
  set count [regexp -all -line {^violation type} [read $file]]
  close $file
  return $count
}
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set drc $::env(REPORTS_DIR)/6_eco2_drc.rpt
if {[catch {detailed_route -output_drc $drc -droute_end_iter 64 -verbose 1} message] || [violations $drc] > 0} {
  utl::warn FLW 975 "the route of the changed nets left [violations $drc] violations ($message)"
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -output_drc $drc -droute_end_iter 64 -verbose 1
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
write_spef $::env(RESULTS_DIR)/6_eco2.spef
foreach corner {slow typical fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_eco2.spef
}
report_corners eco2
