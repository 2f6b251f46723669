set corner $::env(VIEW_CORNER)
set tag [dict get {slow SS typical TT fast FF} $corner]
set platform /opt/orfs/flow/platforms/asap7

# one corner in the session, so that no view gets another corner's clock-to-output
foreach flavour {LVT RVT SLVT} {
  foreach part {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
      SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $part $flavour $tag]
  }
}
read_db $::env(TILE_DATABASE)

set ::clock_tree_built 1
set ::timing_view 1
read_sdc $::env(TILE_SDC)
source $platform/setRC.tcl
if {$::env(TILE_PARASITICS) eq "placement"} {
  estimate_parasitics -placement
} else {
  read_spef $::env(TILE_PARASITICS)
}
set_propagated_clock [all_clocks]

# the model must not count a source latency
set_clock_latency -source 0 [all_clocks]

# mean register latency behind the clock pin, which the top's tree adds to the pin's arrival
set latency [open $::env(VIEW_DIR)/wb_tile_$corner.latency w]
puts $latency [format %.1f [mean_clock_arrival clk]]
close $latency

# Each input is characterized at the slowest edge that the top may give it, so that its setup arc holds
# up to that slew. The view's pins carry the same budgets as their slew limit. Hold stays at a sharp edge.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set budgeted $clock_ports
foreach budget $::env(VIEW_INPUT_SLEWS) {
  lassign [split $budget =] pattern slew
  set ports {}
  foreach port [get_ports -quiet $pattern] {
    if {[get_property $port direction] eq "input" && [lsearch -exact $budgeted [get_full_name $port]] < 0} {
      lappend ports $port
      lappend budgeted [get_full_name $port]
    }
  }
  if {![llength $ports]} {
    utl::error FLW 990 "slew budget $budget matches no input"
  }
  set_input_transition -max $slew $ports
}
foreach port [all_inputs] {
  if {[lsearch -exact $budgeted [get_full_name $port]] < 0} {
    utl::error FLW 991 "input [get_full_name $port] has no slew budget"
  }
}

write_timing_model -library_name wb_tile_$corner $::env(VIEW_DIR)/wb_tile_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/wb_tile.lef
}
