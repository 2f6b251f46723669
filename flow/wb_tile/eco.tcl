set here [file dirname [info script]]
source [file join $here .. common eco_session.tcl]
source [file join $here .. common eco_route.tcl]
report_corners start

lassign [start_round $block] cells connections

# Nets over the slew limit
#
# The fast corner's input pins are the most capacitive of the three, so a long net with many loads can
# meet the limit at SS and TT and miss it at FF, as the window register's load enable did (115 loads of
# one BUFx24, 0.324 ns at FF, 0.297 ns at SS). Such a net gets a second driver of the same cell, fed from
# the first driver's input and placed at the centre of the loads that are at least half as far from the
# driver as its worst pin, and those loads move to it. A faster flavour of the driver left the pin at
# 0.323 ns.
set over [dict create]
foreach pin [slew_violators $::env(REPORTS_DIR)/6_eco_slew.rpt] {
  set iterm [sta::sta_to_db_pin $pin]
  dict lappend over [[$iterm getNet] getName] $iterm
}
utl::info FLW 950 "[dict size $over] nets with pins over the slew limit"

set added 0
dict for {net_name pins} $over {
  set net [$block findNet $net_name]
  set driver [net_driver $net]
  if {$driver eq "" || [[$driver getInst] findITerm A] eq "NULL" || [llength [[[$driver getInst] getMaster] getMTerms]] != 4} {
    utl::error FLW 952 "$net_name is over the slew limit and has no buffer as its driver"
  }
  set far [far_loads $net $driver $pins]
  set copy [copy_driver $block $driver $far slew_eco_[incr added]]
  lassign [$copy getLocation] x y
  utl::info FLW 953 [format "%s: %d of %d loads of %s (%s) on a copy at %.1f, %.1f um" $net_name [llength $far] \
    [expr {[llength $far] + [llength [$net getITerms]] - 1}] [[$driver getInst] getName] \
    [[[$driver getInst] getMaster] getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
utl::info FLW 954 "$added drivers copied"
global_connect

place_new_cells $block $cells
route_changed $block [changed_nets $block $connections] eco $::env(ECO_ROUTE_PASSES)
write_round eco
