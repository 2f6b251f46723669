set here [file dirname [info script]]
source [file join $here .. common eco_session.tcl]
source [file join $here .. common eco_route.tcl]
report_corners start

lassign [start_round $block] cells connections

# Pins over the slew limit
#
# A pin whose edge is slow from its net's wire, not from its driver, gets a BUFx4 halfway along the
# wire from the driver, which takes that pin and every load at least as far out. In the first round a
# faster flavour of the driver left one L2 data pin at 321.5 ps against 320 ps, on a net with 41.6 fF
# of wire.
set over [slew_violators $::env(REPORTS_DIR)/6_eco2_slew.rpt]
utl::info FLW 981 "[llength $over] pins over the slew limit"

set added 0
foreach pin $over {
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  set driver [lindex [lmap load [$net getITerms] {if {[$load isOutputSignal]} {set load} else continue}] 0]
  lassign [pin_centre $driver] driver_x driver_y
  lassign [pin_centre $iterm] pin_x pin_y
  set reach [expr {abs($pin_x - $driver_x) + abs($pin_y - $driver_y)}]
  set far {}
  foreach load [$net getITerms] {
    lassign [pin_centre $load] x y
    if {[$load isInputSignal] && abs($x - $driver_x) + abs($y - $driver_y) >= $reach / 2} {
      lappend far [get_pins [string map {\\ {}} [[$load getInst] getName]]/[[$load getMTerm] getName]]
    }
  }
  set x [expr {($driver_x + $pin_x) / 2000.0}]
  set y [expr {($driver_y + $pin_y) / 2000.0}]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $far -location [list $x $y] -buffer_name slew_eco2 \
    -net_name slew_eco2
  incr added
  utl::info FLW 982 [format "%s: %d of %d loads on a BUFx4 at %.1f, %.1f um" [get_full_name $pin] [llength $far] \
    [expr {[llength [$net getITerms]] - 1}] $x $y]
}
utl::info FLW 983 "$added buffers on nets over the slew limit"

place_new_cells $block $cells

route_changed $block [changed_nets $block $connections] eco2 $::env(ECO_ROUTE_PASSES)

write_round eco2
