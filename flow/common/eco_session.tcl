# libraries by corner
define_corners slow typical fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
set typical_libs [concat $::env(TC_NLDM_LIB_FILES) [lsearch -all -inline $::env(SLOW_LIB_FILES) *fakeregfile*]]
if {$::env(DESIGN_NAME) eq "agnel_wb"} {
  lappend typical_libs $::env(TILE_VIEWS)/limits/wb_tile_typical.lib
}
foreach lib $typical_libs {
  read_liberty -corner typical $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}

read_db $::env(ECO_START_ODB)
set block [ord::get_db_block]

if {![info exists ::env(DONT_USE_CELLS)] || [llength $::env(DONT_USE_CELLS)] == 0} {
  utl::error FLW 978 "DONT_USE_CELLS is not set"
}
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)

# The parasitics are those that the start round's final report extracted. set_load is timed wrongly
# until they are read again after the constraints.
proc read_parasitics {spef} {
  foreach corner {slow typical fast} {
    read_spef -corner $corner $spef
  }
}
read_parasitics $::env(ECO_START_SPEF)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
read_parasitics $::env(ECO_START_SPEF)
set_propagated_clock [all_clocks]

proc worst_slack {corner delay {through {}}} {
  set slack 1e9
  if {$through eq ""} {
    set paths [find_timing_paths -path_delay $delay -corner $corner]
  } else {
    set paths [find_timing_paths -through $through -path_delay $delay -corner $corner]
  }
  foreach path $paths {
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
