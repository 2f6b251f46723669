source [file join [file dirname [info script]] eco_session.tcl]
report_corners start

set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Hold by threshold voltage
#
# The cells of the three flavours share one layout apart from the implant layers, so a cell on a hold
# path that is swapped for its slower flavour keeps its place, pins and wires. No cell is added and no
# net is routed again, and the start round's parasitics stay valid.
set hold_margin $::env(ECO_HOLD_MARGIN)
set setup_margin $::env(ECO_SETUP_MARGIN)

proc slower_flavour {master} {
  if {![regexp {^(.+)_ASAP7_75t_(SL|L|R)$} $master match base flavour]} {
    return ""
  }
  set next [dict get {SL L L R R {}} $flavour]
  if {$next eq ""} {
    return ""
  }
  set slower ${base}_ASAP7_75t_$next
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $slower]} {
      return ""
    }
  }
  if {[llength [get_lib_cells -quiet */$slower]] == 0} {
    return ""
  }
  return $slower
}

proc endpoint_hold {pin} {
  set worst {1e9 {}}
  foreach corner {slow typical fast} {
    foreach path [find_timing_paths -to $pin -path_delay min -corner $corner] {
      if {[get_property $path slack] < [lindex $worst 0]} {
        set worst [list [get_property $path slack] $path]
      }
    }
  }
  return $worst
}

# data cells of a path, the slowest arc first
proc path_cells {path} {
  set cells {}
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne "" && [get_property $pin direction] eq "output"} {
      lappend cells [list [expr {$arrival - $previous}] [get_cells -of_objects $pin]]
    }
    set previous $arrival
  }
  return [lmap cell [lsort -real -decreasing -index 0 $cells] {lindex $cell 1}]
}

set endpoints [dict create]
foreach corner {slow typical fast} {
  foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $hold_margin -group_path_count 1000 \
      -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    dict set endpoints [get_full_name $pin] $pin
  }
}
set swapped 0
set slew_pins [sta::max_slew_violation_count]
dict for {name pin} $endpoints {
  set tried {}
  while 1 {
    lassign [endpoint_hold $pin] hold path
    if {$hold >= $hold_margin} {
      utl::info FLW 990 [format "%s: hold %.1f ps" $name $hold]
      break
    }
    set candidate ""
    foreach cell [path_cells $path] {
      set cell_name [get_full_name $cell]
      if {$cell_name ni $tried && [slower_flavour [get_property $cell ref_name]] ne ""} {
        set candidate $cell
        break
      }
    }
    if {$candidate eq ""} {
      utl::warn FLW 991 [format "%s: hold %.1f ps, no cell left to swap" $name $hold]
      break
    }
    lappend tried $cell_name
    set master [get_property $candidate ref_name]
    set slower [slower_flavour $master]
    replace_cell $candidate $slower
    set setup [worst_slack slow max [get_pins -of_objects $candidate -filter "direction==output"]]
    if {$setup < $setup_margin || [sta::max_slew_violation_count] > $slew_pins} {
      replace_cell $candidate $master
      utl::info FLW 992 [format "%s: %s kept, setup %.1f ps" $name $cell_name $setup]
    } else {
      incr swapped
      utl::info FLW 993 [format "%s: %s from %s to %s, setup %.1f ps" $name $cell_name $master $slower $setup]
    }
  }
}
utl::info FLW 994 "$swapped cells swapped for a slower flavour at [dict size $endpoints] endpoints"
report_corners swap

# Steps in wide clock wires
#
# A wire of the clock rule that meets a default-width wire of the same net end to end on one track makes
# a step, which breaks the rectangle-only rule of M2 to M7. The wide part is drawn at the default width
# again, so the step goes and no shape grows. The routes are read from a DEF of the block, because the
# wire decoder does not give patch rectangles to Tcl.
proc route_pieces {text} {
  set pieces {}
  foreach piece [split [string map {" NEW " \x01} $text] \x01] {
    set tokens [regexp -all -inline {\S+} [string map {( " ( " ) " ) "} $piece]]
    set layer [lindex $tokens 0]
    set taper 0
    set points {}
    set via ""
    set rect {}
    set x ""
    set y ""
    for {set index 1} {$index < [llength $tokens]} {incr index} {
      set token [lindex $tokens $index]
      if {$token eq "TAPER"} {
        set taper 1
      } elseif {$token eq "("} {
        set values {}
        while {[lindex $tokens [incr index]] ne ")"} {
          lappend values [lindex $tokens $index]
        }
        if {[llength $rect] == 1} {
          set rect $values
        } else {
          if {[lindex $values 0] ne "*"} {
            set x [lindex $values 0]
          }
          if {[lindex $values 1] ne "*"} {
            set y [lindex $values 1]
          }
          lappend points [list $x $y {*}[lrange $values 2 end]]
        }
      } elseif {$token eq "RECT"} {
        set rect RECT
      } elseif {[regexp {^[A-Za-z]} $token]} {
        set via $token
      } else {
        utl::error FLW 995 "route token $token not read: $piece"
      }
    }
    lappend pieces [dict create layer $layer taper $taper points $points via $via rect $rect]
  }
  return $pieces
}

# box of a straight two-point piece, with the point extensions or half the width
proc piece_box {piece width} {
  set xs {}
  set ys {}
  foreach point [dict get $piece points] {
    lassign $point x y extension
    if {$extension eq ""} {
      set extension [expr {$width / 2}]
    }
    lappend xs [list $x $extension]
    lappend ys [list $y $extension]
  }
  lassign $xs first second
  if {[lindex $first 0] == [lindex $second 0]} {
    set x [lindex $first 0]
    set y1 [expr {min([lindex $ys 0 0] - [lindex $ys 0 1], [lindex $ys 1 0] - [lindex $ys 1 1])}]
    set y2 [expr {max([lindex $ys 0 0] + [lindex $ys 0 1], [lindex $ys 1 0] + [lindex $ys 1 1])}]
    return [list [expr {$x - $width / 2}] $y1 [expr {$x + $width / 2}] $y2]
  }
  set y [lindex $ys 0 0]
  set x1 [expr {min([lindex $first 0] - [lindex $first 1], [lindex $second 0] - [lindex $second 1])}]
  set x2 [expr {max([lindex $first 0] + [lindex $first 1], [lindex $second 0] + [lindex $second 1])}]
  return [list $x1 [expr {$y - $width / 2}] $x2 [expr {$y + $width / 2}]]
}

# wide pieces that a default-width piece of the same layer joins end to end and leaves
proc stepped_pieces {net pieces} {
  set tech [ord::get_db_tech]
  set rule [$net getNonDefaultRule]
  set stepped {}
  for {set wide 0} {$wide < [llength $pieces]} {incr wide} {
    set piece [lindex $pieces $wide]
    if {[dict get $piece taper] || [llength [dict get $piece points]] != 2} {
      continue
    }
    set layer [$tech findLayer [dict get $piece layer]]
    set wide_box [piece_box $piece [[$rule getLayerRule $layer] getWidth]]
    set ends [lmap point [dict get $piece points] {lrange $point 0 1}]
    foreach other $pieces {
      if {![dict get $other taper] || [dict get $other layer] ne [dict get $piece layer]
          || [llength [dict get $other points]] != 2} {
        continue
      }
      set other_ends [lmap point [dict get $other points] {lrange $point 0 1}]
      set shared [llength [lmap end $ends {if {$end in $other_ends} {set end} else continue}]]
      set all [concat $ends $other_ends]
      set collinear [expr {[llength [lsort -unique [lmap end $all {lindex $end 0}]]] == 1
        || [llength [lsort -unique [lmap end $all {lindex $end 1}]]] == 1}]
      lassign $wide_box x1 y1 x2 y2
      lassign [piece_box $other [$layer getWidth]] u1 v1 u2 v2
      set inside [expr {$u1 >= $x1 && $v1 >= $y1 && $u2 <= $x2 && $v2 <= $y2}]
      if {$shared == 1 && $collinear && !$inside} {
        lappend stepped $wide
        break
      }
    }
  }
  return $stepped
}

proc encode_route {net pieces} {
  set tech [ord::get_db_tech]
  set rule [$net getNonDefaultRule]
  set encoder [odb::dbWireEncoder]
  $encoder begin [$net getWire]
  foreach piece $pieces {
    set layer [$tech findLayer [dict get $piece layer]]
    if {[dict get $piece taper]} {
      $encoder newPath $layer ROUTED
    } else {
      $encoder newPath $layer ROUTED [$rule getLayerRule $layer]
    }
    foreach point [dict get $piece points] {
      $encoder addPoint {*}$point
    }
    if {[dict get $piece via] ne ""} {
      $encoder addTechVia [$tech findVia [dict get $piece via]]
    }
    if {[llength [dict get $piece rect]] == 4} {
      $encoder addRect {*}[dict get $piece rect]
    }
  }
  $encoder end
}

set routes $::env(RESULTS_DIR)/6_eco4_routes.def
write_def $routes
set file [open $routes]
set statement ""
set in_nets 0
set redrawn 0
while {[gets $file line] >= 0} {
  if {[regexp {^NETS } $line]} {
    set in_nets 1
    continue
  }
  if {!$in_nets} {
    continue
  }
  if {[regexp {^END NETS} $line]} {
    break
  }
  append statement " " [string trim $line]
  if {![string match "*;" $line]} {
    continue
  }
  if {[regexp {^ - (\S+) .*\+ NONDEFAULTRULE \S+ \+ ROUTED (.*) ;$} $statement match name text]} {
    set pieces [route_pieces $text]
    set net [$block findNet [string map {\\ {}} $name]]
    set stepped [stepped_pieces $net $pieces]
    if {[llength $stepped] > 0} {
      foreach index $stepped {
        set piece [lindex $pieces $index]
        utl::info FLW 996 "$name: [dict get $piece layer] from [join [dict get $piece points] { to }] drawn at\
          the default width"
        dict set piece taper 1
        dict set piece points [lmap point [dict get $piece points] {lrange $point 0 1}]
        lset pieces $index $piece
      }
      encode_route $net $pieces
      incr redrawn
    }
  }
  set statement ""
}
close $file
file delete $routes
utl::info FLW 997 "$redrawn clock nets drawn without a step"

# the flavour swaps and redrawn wires only
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    utl::error FLW 998 "$name was added"
  }
}
check_placement

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
write_sdc $::env(RESULTS_DIR)/6_final.sdc

# slack on the result, extracted only now that the database is written
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_eco4.spef
read_parasitics $::env(RESULTS_DIR)/6_eco4.spef
report_corners eco4
