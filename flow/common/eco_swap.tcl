# the next flavour of a cell in the given order, if the flow may use it and the libraries have it
proc next_flavour {master order} {
  if {![regexp {^(.+)_ASAP7_75t_(SL|L|R)$} $master match base flavour]} {
    return ""
  }
  set next [dict get $order $flavour]
  if {$next eq ""} {
    return ""
  }
  set other ${base}_ASAP7_75t_$next
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $other]} {
      return ""
    }
  }
  if {[llength [get_lib_cells -quiet */$other]] == 0} {
    return ""
  }
  return $other
}

proc faster_flavour {master} {
  return [next_flavour $master {R L L SL SL {}}]
}

proc slower_flavour {master} {
  return [next_flavour $master {SL L L R R {}}]
}

# the hold slack through a cell less its margin, at the corner where that is least; ::hold_margins holds the
# margin of each corner
proc hold_through {cell} {
  set pins [get_pins -of_objects $cell -filter "direction==output"]
  return [tcl::mathfunc::min {*}[lmap corner {slow typical fast} {
    expr {[worst_slack $corner min $pins] - [dict get $::hold_margins $corner]}}]]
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

# a swap for the faster flavour that keeps hold, or none; returns 1 if kept
proc try_faster {cell reason} {
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  set faster [faster_flavour $master]
  if {$faster eq ""} {
    return 0
  }
  replace_cell $cell $faster
  set hold [hold_through $cell]
  if {$hold < 0} {
    replace_cell $cell $master
    utl::info FLW 992 [format "%s: %s kept, hold %.1f ps over its margin" $reason $name $hold]
    return 0
  }
  utl::info FLW 993 [format "%s: %s from %s to %s, hold %.1f ps over its margin" $reason $name $master $faster $hold]
  return 1
}

# Each setup endpoint within the margin at SS: the cells of its worst path are swapped for their faster
# flavour, slowest arc first, until it has the margin or no cell is left. The count of swaps is returned.
proc setup_swaps {setup_margin} {
  set swapped 0
  set endpoints [dict create]
  foreach path [find_timing_paths -path_delay max -corner slow -slack_max $setup_margin -group_path_count 1000 \
      -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    dict set endpoints [get_full_name $pin] $pin
  }
  dict for {name pin} $endpoints {
    set tried {}
    while 1 {
      set path [lindex [find_timing_paths -to $pin -path_delay max -corner slow] 0]
      set setup [get_property $path slack]
      if {$setup >= $setup_margin} {
        utl::info FLW 990 [format "%s: setup %.1f ps" $name $setup]
        break
      }
      set kept 0
      foreach cell [path_cells $path] {
        set cell_name [get_full_name $cell]
        if {$cell_name in $tried} {
          continue
        }
        lappend tried $cell_name
        if {[try_faster $cell $name]} {
          incr swapped
          set kept 1
          break
        }
      }
      if {!$kept} {
        utl::warn FLW 991 [format "%s: setup %.1f ps, no cell left to swap" $name $setup]
        break
      }
    }
  }
  utl::info FLW 989 "$swapped cells swapped for a faster flavour at [dict size $endpoints] setup endpoints"
  return $swapped
}
