set here [file dirname [info script]]
source [file join $here .. common eco_session.tcl]
source [file join $here .. common eco_route.tcl]
source [file join $here .. common eco_swap.tcl]
report_corners start

lassign [start_round $block] cells connections

# Skid register taps
#
# The clock hook clocks the ingress skid registers 25 ps ahead of the core's mean, against the hold of the
# stream inputs, and its tap balance on global-route parasitics left the pair 0 and pair 1 taps up to 25
# ps further ahead on the routed trunk, which sets the port register skew. The delay cells of such a tap
# are swapped for their slower flavour, which keeps their place and wires, one at a time from the tap's
# input while the tap stays at least the lead ahead of the mean at every corner.
source [file join $here clock_taps.tcl]
set skid_lead 25.0

# the core's register clock pins, without the configuration registers
set registers {}
foreach pin [get_pins -hierarchical */CLK] {
  set cell [get_cells -of_objects $pin]
  if {![string match ICG* [get_property $cell ref_name]] && ![string match u_cfg.* [get_full_name $cell]]} {
    lappend registers [get_full_name $pin]
  }
}
# how far a tap's sinks are ahead of the registers' mean at SS and at FF, as a list
proc lead {sinks registers} {
  return [list [expr {[mean_arrival $registers max] - [mean_arrival $sinks max]}] \
    [expr {[mean_arrival $registers min] - [mean_arrival $sinks min]}]]
}

set slowed 0
foreach tap [lsort [lmap inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^clk_tap_skid\d+$} $name]} continue
    set name
  }]] {
  set tap_inst [$block findInst $tap]
  set sinks [clock_sinks [[$tap_inst findITerm Y] getNet]]
  set chain {}
  set net [[$tap_inst findITerm A] getNet]
  while 1 {
    set driver [net_driver $net]
    if {$driver eq "" || ![string match clk_delay_* [[$driver getInst] getName]]} {
      break
    }
    lappend chain [string map {\\ {}} [[$driver getInst] getName]]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  lassign [lead $sinks $registers] slow_lead fast_lead
  utl::info FLW 963 [format "%s: %d sinks %.1f/%.1f ps ahead of the mean at SS/FF, %d delay cells" $tap \
    [llength $sinks] $slow_lead $fast_lead [llength $chain]]
  foreach name $chain {
    set cell [get_cells $name]
    set master [get_property $cell ref_name]
    set slower [slower_flavour $master]
    if {$slower eq ""} {
      continue
    }
    replace_cell $cell $slower
    lassign [lead $sinks $registers] slow_next fast_next
    if {$slow_next < $skid_lead || $fast_next < $skid_lead} {
      replace_cell $cell $master
      break
    }
    set slow_lead $slow_next
    set fast_lead $fast_next
    incr slowed
    utl::info FLW 964 [format "%s: %s from %s to %s, %.1f/%.1f ps ahead" $tap $name $master $slower $slow_lead $fast_lead]
  }
}
utl::info FLW 965 "$slowed skid tap delay cells swapped for a slower flavour"
report_corners skid

# Setup by faster flavours, then hold by buffers at the endpoints
#
# The hold margins by corner are those of the sign-off that this round must not fall below, and the
# tile's pins take a wider margin at FF for the derates that its view leaves out: a row input that the
# view held at +1.8 ps missed by 6.3 ps in flat timing.
set ::hold_margins $::env(ECO_HOLD_MARGINS)
set block_margins $::env(ECO_BLOCK_HOLD_MARGINS)
setup_swaps $::env(ECO_SETUP_MARGIN)
report_corners swap

# the swapped cells keep their places too
set cells [dict create]
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [[$inst getMaster] getName]
}
hold_buffers hold_eco3 $::hold_margins $block_margins $::env(ECO_SETUP_MARGIN) 8

# insert_buffer numbers a buffer's net from the same counter as the buffer, so the two can share a name,
# which a Verilog netlist cannot hold
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
    incr renamed
  }
}
utl::info FLW 969 "$renamed nets named as a cell renamed"

# Clock sinks on a slow leaf edge
#
# The clock hook copies a leaf driver for the far side of its pins after the global route that its tap
# balance reads, and a copy can take pins from both sides of the original, so a few leaves carry a long
# wire. A register or dummy load whose clock edge is slower than the target at SS goes to the nearest of
# the leaf drivers that share its driver's input net, if that is within 15 um. Otherwise its driver is
# copied for the loads that are at least half as far from it as its slowest pin, beside them, and a
# driver whose loads are all that far is replaced by its copy. The sinks move last, so that the repairs
# above are timed on extracted parasitics throughout, and the moves shift those sinks' clock by a few
# picoseconds.
set clock_slew $::env(ECO_CLOCK_SLEW)
set near [expr {15 * [$block getDbUnitsPerMicron]}]

proc sibling_outputs {driver} {
  set outputs {}
  foreach iterm [[[[$driver getInst] findITerm A] getNet] getITerms] {
    set inst [$iterm getInst]
    set output [$inst findITerm Y]
    if {[$iterm isInputSignal] && $output ne "NULL" && [$output getNet] ne "NULL"
        && [llength [[$inst getMaster] getMTerms]] == 4} {
      lappend outputs $output
    }
  }
  return $outputs
}

set moved 0
set crowded [dict create]
foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -quiet clkload*/A]] {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= $clock_slew || [string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set driver [net_driver [$iterm getNet]]
  if {$driver eq "" || [[$driver getInst] findITerm A] eq "NULL"} {
    utl::warn FLW 959 [format "%s: clock slew %.1f ps at SS behind a driver that is not a buffer" [get_full_name $pin] $slew]
    continue
  }
  set best $driver
  foreach output [sibling_outputs $driver] {
    if {[distance $output $iterm] < [distance $best $iterm]} {
      set best $output
    }
  }
  if {$best eq $driver || [distance $best $iterm] > $near} {
    dict lappend crowded [[$iterm getNet] getName] $iterm
    continue
  }
  $iterm disconnect
  $iterm connect [$best getNet]
  incr moved
  utl::info FLW 961 [format "%s: clock slew %.1f ps at SS, moved from %s to %s (%.1f um away)" [get_full_name $pin] \
    $slew [[$driver getInst] getName] [[$best getInst] getName] [expr {[distance $best $iterm] / 1000.0}]]
}
utl::info FLW 962 "$moved clock sinks moved to a nearer leaf driver"

set copied 0
dict for {net_name pins} $crowded {
  set net [$block findNet $net_name]
  set driver [net_driver $net]
  set far [far_loads $net $driver $pins]
  set all [expr {[llength $far] == [llength [$net getITerms]] - 1}]
  set master [[[$driver getInst] getMaster] getName]
  copy_driver $block $driver $far clock_eco3_[incr copied]
  # a driver whose loads were all far would drive nothing, so it goes with its net
  if {$all} {
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
  }
  utl::info FLW 966 [format "%s: %d of %d loads on a copy of %s%s, %d of them over %.0f ps at SS" $net_name [llength $far] \
    [expr {$all ? [llength $far] : [llength $far] + [llength [$net getITerms]] - 1}] $master \
    [expr {$all ? " that replaces it" : ""}] [llength $pins] $clock_slew]
}
utl::info FLW 967 "$copied leaf drivers copied"
global_connect
place_new_cells $block $cells

route_changed $block [changed_nets $block $connections] eco3 $::env(ECO_ROUTE_PASSES)
write_round eco3
