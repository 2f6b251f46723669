source [file join [file dirname [info script]] .. common eco_session.tcl]
source [file join [file dirname [info script]] .. common eco_route.tcl]
report_corners start

set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Setup and slew by threshold voltage
#
# The cells of the three flavours share one layout apart from the implant layers, so a cell that is
# swapped for its faster flavour keeps its place, pins and wires. No cell is added and no net is routed
# again, and the parasitics of the routed database stay valid. A swap is kept only if every path
# through the cell keeps its hold margin at all three corners.
source [file join [file dirname [info script]] .. common eco_swap.tcl]
set ::hold_margins [dict create slow $::env(ECO_HOLD_MARGIN) typical $::env(ECO_HOLD_MARGIN) fast $::env(ECO_HOLD_MARGIN)]
set swapped [setup_swaps $::env(ECO_SETUP_MARGIN)]

# drivers of the pins over the slew limit, from the report's violator lines
set over [slew_violators $::env(REPORTS_DIR)/6_eco_slew.rpt]
utl::info FLW 995 "[llength $over] pins over the slew limit"
foreach pin $over {
  set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] 0]
  if {$driver ne "" && [try_faster [get_cells -of_objects $driver] "slew at [get_full_name $pin]"]} {
    incr swapped
  }
}
utl::info FLW 994 "$swapped cells swapped for a faster flavour in all"
report_corners swap

# flavour swaps only
foreach inst [$block getInsts] {
  if {![dict exists $masters [$inst getName]]} {
    utl::error FLW 998 "[$inst getName] was added"
  }
}
check_placement

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
write_sdc $::env(RESULTS_DIR)/6_final.sdc
