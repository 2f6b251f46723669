# Supply via stacks without their enclosure patches. pdngen draws an M5 and an M6 patch over each of
# its M2 to M7 stacks, so that the stack's metal stays a rectangle. The channel straps copy the stacks'
# vias but not the patches, and the copies' M5 and M6 crosses break the deck's rule that those layers
# may not bend. Stacks are told apart by the vias at their centre, and each gets the patches of a stack
# with the same vias.
set block [ord::get_db_block]
set limit [$block getDbUnitsPerMicron]
set stacks [dict create]
set patches [dict create]
set vias [dict create]
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set definition [$box getBlockVia]
        if {$definition ne "NULL"} {
          dict set stacks [$box getViaXY] $swire
          dict lappend vias [$box getViaXY] [$definition getName]
        }
      } elseif {[$box getDX] < $limit && [$box getDY] < $limit} {
        set centre [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        dict lappend patches $centre [list [$box getTechLayer] [expr {[$box xMin] - [lindex $centre 0]}] \
          [expr {[$box yMin] - [lindex $centre 1]}] [expr {[$box xMax] - [lindex $centre 0]}] \
          [expr {[$box yMax] - [lindex $centre 1]}] [$box getWireShapeType]]
      }
    }
  }
}
set templates [dict create]
dict for {centre names} $vias {
  set kind [lsort $names]
  dict set vias $centre $kind
  if {[dict exists $patches $centre] && ![dict exists $templates $kind]} {
    dict set templates $kind [dict get $patches $centre]
  }
}
set patched 0
dict for {centre kind} $vias {
  if {[dict exists $patches $centre] || ![dict exists $templates $kind]} {
    continue
  }
  lassign $centre x y
  foreach patch [dict get $templates $kind] {
    lassign $patch layer x0 y0 x1 y1 type
    odb::dbSBox_create [dict get $stacks $centre] $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}] $type
  }
  incr patched
}
dict for {kind template} $templates {
  utl::info FLW 958 "stacks of $kind have patches on [lmap patch $template {[lindex $patch 0] getName}]"
}
utl::info FLW 959 "$patched supply via stacks given their enclosure patches"
