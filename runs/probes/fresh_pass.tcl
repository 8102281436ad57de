# one pass of the detailed router in a fresh session on a routed top, with no edit
set input_db $::env(PROBE_DB)
source flow/load.tcl
source flow/$level/backend.tcl
set out $::env(PROBE_OUT)
file mkdir $out
if {[info exists ::env(PROBE_NO_NDR)]} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr count
    }
  }
  puts "probe: non-default rule taken off $count nets"
}
if {[info exists ::env(PROBE_EDGE_NETS)]} {
  set block [ord::get_db_block]
  set touched_nets [dict create]
set grid [$block getGCellGrid]
set edges_x {}
set edges_y {}
foreach {axis lines} [list x [$grid getGridX] y [$grid getGridY]] {
  for {set index 0} {$index < [llength $lines]} {incr index 7} {
    lappend edges_$axis [lindex $lines $index]
  }
}
proc wire_ends {wire} {
  set ends {}
  set walker [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set piece [odb::dbWirePathShape]
  $walker begin $wire
  while {[$walker getNextPath $path]} {
    while {[$walker getNextShape $piece]} {
      set shape [odb::dbWirePathShape_shape_get $piece]
      if {[$shape isVia]} {
        continue
      }
      set dx [$shape getDX]
      set dy [$shape getDY]
      if {$dx >= $dy} {
        set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
        lappend ends x [expr {[$shape xMin] + $dy / 2}] $y x [expr {[$shape xMax] - $dy / 2}] $y
      } else {
        set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
        lappend ends y $x [expr {[$shape yMin] + $dx / 2}] y $x [expr {[$shape yMax] - $dx / 2}]
      }
    }
  }
  return $ends
}
set edge_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [dict exists $touched_nets [$net getName]] || [$net getWire] eq "NULL"} {
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      lappend pins [$iterm getBBox]
    }
  }
  foreach {axis x y} [wire_ends [$net getWire]] {
    if {($axis eq "x" && $x ni $edges_x) || ($axis eq "y" && $y ni $edges_y)} {
      continue
    }
    set on_pin 0
    foreach box $pins {
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        set on_pin 1
      }
    }
    if {$on_pin} {
      lappend edge_nets $net
      dict set touched_nets [$net getName] $net
      break
    }
  }
}
  foreach net $edge_nets {
    odb::dbWire_destroy [$net getWire]
  }
  puts "probe: wires of [llength $edge_nets] edge nets taken up"
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
global_route -start_incremental
global_route -end_incremental
set extra {}
if {[info exists ::env(PROBE_NO_PA)]} { set extra -no_pin_access }
detailed_route -output_drc $out/drc.rpt -droute_end_iter 1 -verbose 1 {*}$extra
puts "probe: violations [detailed_route_num_drvs]"
