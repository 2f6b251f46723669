# the register and macro clock pins below a clock net, through buffers and clock gates
proc clock_sinks {net} {
  set sinks {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && [$iterm getSigType] ne "CLOCK"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        lappend queue [[$inst findITerm GCLK] getNet]
      } elseif {[string match BUF* $master] && [[$inst findITerm Y] getNet] ne "NULL"} {
        lappend queue [[$inst findITerm Y] getNet]
      } else {
        lappend sinks "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $sinks
}

# the latest arrival over the corners with max, the earliest with min
proc mean_arrival {pins {edge max}} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property [get_pins $pin] arrival_${edge}_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# The count of delay cells that brings a tap nearest the latest tap at both corners. Trunk stages and
# delay cells scale differently from SS to FF, so a count that closes the gap at SS alone leaves it open
# at FF.
proc chain_count {gaps steps} {
  lassign $gaps slow_gap fast_gap
  lassign $steps slow_step fast_step
  set best 0
  set best_error [expr {max(abs($slow_gap), abs($fast_gap))}]
  for {set count 1} {$count <= int(ceil(max($slow_gap / $slow_step, $fast_gap / $fast_step))) + 1} {incr count} {
    set error [expr {max(abs($slow_gap - $count * $slow_step), abs($fast_gap - $count * $fast_step))}]
    if {$error < $best_error} {
      set best $count
      set best_error $error
    }
  }
  return $best
}

proc tap_gaps {targets arrival} {
  return [list [expr {[lindex $targets 0] - [lindex $arrival 0]}] [expr {[lindex $targets 1] - [lindex $arrival 1]}]]
}
