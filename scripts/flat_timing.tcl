set started [clock milliseconds]
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set role $::env(FLAT_ROLE)
set top $::env(FLAT_TOP)
set block $::env(FLAT_BLOCK)
set copies $::env(FLAT_COPIES)
set netlists $::env(FLAT_NETLISTS)
set top_spef $::env(FLAT_TOP_SPEF)
set block_spef $::env(FLAT_BLOCK_SPEF)
set liberty $::env(FLAT_LIBERTY)
set sdc_files $::env(FLAT_SDC)
set crossings $::env(FLAT_CROSSINGS)
set reports [file normalize $::env(FLAT_REPORTS)]
set failures 0

proc fail {message} {
  incr ::failures
  puts "FAIL $message"
}

proc stage {name} {
  puts [format "time %-12s %6.1f s" $name [expr {([clock milliseconds] - $::started) / 1000.0}]]
}

proc ps {value} {
  format %.1f $value
}

# Sign-off writes a flat layout's SPEF with the divider | when its names hold slashes. The netlist
# holds those slashes escaped, so such a file is read from a copy with the slashes escaped.
proc read_parasitics {file {path ""}} {
  if {[lindex [exec grep -m1 {^\*DIVIDER} $file] 1] ne "/"} {
    set copy $::reports/[file tail [file dirname [file dirname [file normalize $file]]]]-[file tail $file]
    if {![file exists $copy]} {
      exec sed -e {s#/#\\/#g} -e {s#^\*DIVIDER |#*DIVIDER /#} $file > $copy
    }
    set file $copy
  }
  if {$path eq ""} {
    read_spef $file
  } else {
    read_spef -path $path $file
  }
}

proc read_all_parasitics {} {
  read_parasitics $::top_spef
  foreach copy $::copy_names {
    read_parasitics $::block_spef $copy
  }
}

# A driver whose net reaches no load, such as a tie or an unused output, needs no parasitics.
proc has_load {pin} {
  set found 0
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {$other ne $pin && ![$other is_hierarchical] && [$other is_load]} {
      set found 1
      break
    }
  }
  $pins finish
  return $found
}

# slack, start and end of the first path end of a list, which is added to a report in full
proc worst_row {ends report} {
  if {![llength $ends]} {
    return none
  }
  set end [lindex $ends 0]
  sta::redirect_file_append_begin $report
  sta::report_path_end $end
  sta::redirect_file_end
  list [ps [sta::time_sta_ui [$end slack]]] [get_full_name [get_property $end startpoint]] \
    [get_full_name [get_property $end endpoint]]
}

# inputs, from the project's root
cd $::env(FLAT_ROOT)
set inputs [concat $netlists $top_spef $liberty $sdc_files]
if {$block ne ""} {
  lappend inputs $block_spef
}
foreach file $inputs {
  if {![file isfile $file]} {
    fail "missing file $file"
  }
}
if {$failures} {
  exit 1
}
file delete -force {*}[glob -nocomplain $reports/*.rpt $reports/*.spef]
file mkdir $reports/liberty
puts "flat timing of $top, mode $mode, corner $corner ($role)"

# Liberty. The kit gives the clock gate's falling arc a condition that, with the enable or the scan
# enable held high, disables its default arc, so the gate would pass no rising edge and its registers
# would go untimed in shift mode. Each file that holds the condition is read from a copy without it.
suppress_msg 1212
foreach file $liberty {
  if {![string match *.gz $file]} {
    set stream [open $file]
    set text [read $stream]
    close $stream
    if {[regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]} {
      set file $reports/liberty/[file tail $file]
      set stream [open $file w]
      puts -nonewline $stream $text
      close $stream
    }
  }
  read_liberty $file
}

# netlists, the block's ahead of the top's
foreach file $netlists {
  read_verilog $file
}
link_design $top
stage read

set unlinked {}
foreach instance [sta::network_leaf_instances] {
  if {[$instance liberty_cell] eq "NULL"} {
    lappend unlinked "[get_full_name $instance] ([get_property $instance ref_name])"
  }
}
foreach name [lrange $unlinked 0 9] {
  fail "unlinked $name"
}
if {[llength $unlinked]} {
  fail "[llength $unlinked] unlinked instances"
  exit 1
}

set copy_names {}
if {$block ne ""} {
  foreach instance [get_cells *] {
    if {[get_property $instance ref_name] eq $block} {
      lappend copy_names [get_full_name $instance]
    }
  }
}
if {[llength $copy_names] != $copies} {
  fail "$top holds [llength $copy_names] copies of $block, expected $copies"
  exit 1
}
puts "cells [sta::network_leaf_instance_count], copies of $block: [join $copy_names {, }]"

# parasitics, then the constraints as sign-off reads them
read_all_parasitics
stage parasitics

set ::clock_tree_built 1
foreach {name value} [list SIGNOFF_MODE $mode SIGNOFF_CORNER $corner SIGNOFF_ROLE $role] {
  set ::$name $value
  set ::env($name) $value
}
foreach file $sdc_files {
  source $file
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Once the SDC has asked for clock arrivals, the timer keeps each net's reduced model, which misses the
# loads set after it. Reading the parasitics again replaces them.
read_all_parasitics
stage constraints

# annotation of every driver whose net has a load
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set file [open $reports/annotation.rpt w]
puts $file $annotation
close $file
if {[regexp -all {Found \d+ (partially )?unannotated drivers} $annotation] != 2} {
  fail "cannot read report_parasitic_annotation, see $reports/annotation.rpt"
}
set unannotated {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || [has_load $pin]} {
    lappend unannotated $name
  }
}
foreach name [lrange $unannotated 0 9] {
  fail "unannotated $name"
}
if {[llength $unannotated]} {
  fail "[llength $unannotated] unannotated drivers, see $reports/annotation.rpt"
}

# port reference registers that the SDC chose
if {[array exists ::clock_arrival::chosen]} {
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    puts "reference [join [split $key ,] { }]"
  }
}

# Mean clock latency of the top's registers and of each copy's, measured by the helper that the SDC sources
set latencies {}
if {[info commands ::clock_arrival::latencies] eq ""} {
  fail "the SDC did not source /opt/signoff/sdc.tcl, so no latency is measured"
} else {
  dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
      set name [get_full_name $pin]
      set owner $top
      foreach copy $copy_names {
        if {[string first "$copy/" $name] == 0} {
          set owner $copy
        }
      }
      dict lappend latencies [list $clock $owner] {*}[dict values $corners]
    }
  }
}
dict for {key times} $latencies {
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts [format "latency %-8s %-20s %6d registers %7s ps" {*}$key [llength $times] [ps [sta::time_sta_ui $mean]]]
}
stage latency

# worst setup and hold
foreach {side word} {max setup min hold} {
  set worst [worst_slack -$side]
  set row [worst_row [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] $reports/$word.rpt]
  puts "worst $word [join $row { }]"
  if {$row eq "none"} {
    fail "no $word path"
  } elseif {$worst < 0} {
    fail "slack $word [ps $worst] ps"
  }
  report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded -digits 1 >> $reports/$word.rpt
}
stage worst

# slew and load at every pin against its cell's limit, since a block's timing view has none at its inputs
foreach {kind count} [list slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count]] {
  if {$count > 0} {
    report_check_types -max_$kind -violators -digits 1 > $reports/$kind.rpt
    fail "$kind: $count pins over their limit, see $reports/$kind.rpt"
  }
}
stage limits

# paths between the clocks
foreach {from to} [concat $crossings [lreverse $crossings]] {
  if {![llength [get_clocks -quiet $from]] || ![llength [get_clocks -quiet $to]]} {
    fail "no clock $from or $to"
    continue
  }
  foreach {side word} {max setup min hold} {
    set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $side \
      -group_path_count 1 -sort_by_slack]
    puts "crossing $from $to $word [join [worst_row $ends $reports/crossings.rpt] { }]"
  }
}
stage crossings

# paths through each copy's ports, by group
set groups {
  rows {row_*}
  control {rst_n stripe_height* tile_index*}
  releases {release_* idle}
  windows {win_*}
  scan {scan_*}
}
foreach copy $copy_names {
  set grouped {}
  foreach pin [get_pins $copy/*] {
    set port [get_name $pin]
    if {$port eq "clk"} {
      continue
    }
    set group ""
    foreach {name patterns} $groups {
      foreach pattern $patterns {
        if {[string match $pattern $port]} {
          set group $name
        }
      }
    }
    if {$group eq ""} {
      fail "$copy/$port is in no port group"
    } else {
      dict lappend grouped $group $pin
    }
  }
  foreach {group patterns} $groups {
    if {![dict exists $grouped $group]} {
      fail "$copy has no port in group $group"
      continue
    }
    foreach {side word} {max setup min hold} {
      set ends [find_timing_paths -through [dict get $grouped $group] -path_delay $side -group_path_count 1 \
        -sort_by_slack]
      puts "boundary $copy $group $word [join [worst_row $ends $reports/boundary.rpt] { }]"
    }
  }
}
stage boundary

if {$failures} {
  puts "flat timing $mode $corner: FAIL, $failures of the checks above"
  exit 1
}
puts "flat timing $mode $corner: pass"
