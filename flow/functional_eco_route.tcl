# legalization with every start cell locked
set patch_cells [dict create]
foreach inst $new_cells {
  dict set patch_cells $inst 1
}
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $patch_cells $inst] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement {*}$placement_options
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# routing
# the patch's nets lose their wires: those of its cells and those that the
# stage rewired (touched_nets on entry)
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched_nets [$net getName] $net
    }
  }
}
set patch_nets [dict size $touched_nets]

# signal nets of the cells within 1.5 um of a new cell, whose pins may lie
# under the patch's access; clock nets keep their wires, but the router may
# take up one of them beside the patch, so their names are kept
set neighbour_margin [expr {round(1.5 * $dbu)}]
set patch_areas {}
foreach inst $new_cells {
  set box [$inst getBBox]
  lappend patch_areas [list [expr {[$box xMin] - $neighbour_margin}] [expr {[$box yMin] - $row_height}] \
                         [expr {[$box xMax] + $neighbour_margin}] [expr {[$box yMax] + $row_height}]]
}
set neighbour_nets 0
set neighbour_clocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER" || [$master isBlock] || [dict exists $patch_cells $inst]} {
    continue
  }
  set box [$inst getBBox]
  foreach area $patch_areas {
    lassign $area x0 y0 x1 y1
    if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![dict exists $touched_nets [$net getName]]} {
        dict set touched_nets [$net getName] $net
        incr neighbour_nets
      } elseif {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [$net getName] ni $neighbour_clocks} {
        lappend neighbour_clocks [$net getName]
      }
    }
    break
  }
}

# signal nets whose guides the incremental global route changed
global_route -end_incremental -congestion_report_file $reports/congestion.rpt
set guide_nets 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] ne "SIGNAL" || [dict exists $touched_nets $name] || ![dict exists $base_guides $name]} {
    continue
  }
  if {[net_guides $net] ne [dict get $base_guides $name]} {
    dict set touched_nets $name $net
    incr guide_nets
  }
}
# nets whose wire ends on a pin at an edge of the router's first pass
# That pass reads each routed net inside workers 7 global-routing cells
# wide, which meet where the route stage's own first pass cut its wires; a
# wire that ends on a pin there, with the pin's access points beyond the
# edge, stops the router (DRT-1231), so such a net is routed again instead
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
set edge_clocks {}
foreach net $edge_nets {
  if {[$net getSigType] eq "CLOCK"} {
    lappend edge_clocks [$net getName]
  }
}

set rerouted [dict size $touched_nets]
puts "$eco_label: $rerouted nets rerouted: $patch_nets of the patch, $neighbour_nets beside it, $guide_nets with new guides, [llength $edge_nets] ending on a pin at a worker edge ([llength $edge_clocks] clock nets: $edge_clocks)"
dict for {name net} $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# the tree's rule off the nets that keep their wires
# The route stage made the access vias at the clock pins to the default
# rule, and the database keeps them on paths without a rule, but a fresh
# router applies the net's rule to every shape and reads some 400 of them
# as too close to the rails. Those nets are not routed here, so the rule
# goes for the route and is put back after it.
set ruled {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && ![dict exists $touched_nets [$net getName]]} {
    lappend ruled $net $rule
    $net setNonDefaultRule NULL
  }
}

# access points
# the database keeps the route stage's catalog of access points, indexed by
# that session's classes of cells, and the new cells have none; the router
# computes its own catalog at its start, and writing it over the old one
# stopped the session (a crash in dbITerm::setAccessPoint), so the old one goes
set masters [dict create]
set classes 0
foreach inst [$block getInsts] {
  set classes [expr {max($classes, [$inst getPinAccessIdx] + 1)}]
  $inst setPinAccessIdx -1
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
dict for {name master} $masters {
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      for {set index 0} {$index < $classes} {incr index} {
        $mpin clearPinAccess $index
      }
    }
  }
}
foreach point [$block getAccessPoints] {
  odb::dbAccessPoint_destroy $point
}

# detailed route
detailed_route -output_drc $reports/drc.rpt -output_maze $reports/maze.log \
  -droute_end_iter 64 -drc_report_iter_step 8 -verbose 1
set violations [detailed_route_num_drvs]
foreach {net rule} $ruled {
  $net setNonDefaultRule $rule
}
set antennas [check_antennas -report_file $reports/antenna.rpt]

# fill and supplies
filler_placement -prefix $fill_prefix $fill_cells
global_connect
check_placement -verbose

# summary, with the stage's own lines after the router's
set file [open $reports/summary.rpt w]
puts $file "$eco_label cells [llength $new_cells] nets [dict size $new_nets] rerouted $rerouted patch $patch_nets neighbours $neighbour_nets guides $guide_nets edges [llength $edge_nets] fill_removed [llength $removed_fill]"
puts $file "router violations $violations antenna violations $antennas"
foreach line [summary_lines] {
  puts $file $line
}
puts $file "removed [join $removed_fill { }]"
close $file
write_db $build/$eco_stage.odb
if {$violations || $antennas} {
  error "detailed route left $violations violations and $antennas antenna violations"
}

# wires against the start, read from both databases
exec setarch -R openroad -python -no_init -no_splash -exit flow/wire_changes.py \
  $build/$eco_input.odb $build/$eco_stage.odb $reports/wire_changes.txt >@ stdout 2>@ stderr
set file [open $reports/wire_changes.txt]
set text [read $file]
close $file
if {![regexp -line {^base nets with changed wires (\d+)$} $text -> changed_nets]
    || ![regexp -line {^new nets (\d+)$} $text -> added_nets]
    || ![regexp -line {^removed nets (\d+)$} $text -> removed_nets]} {
  error "$eco_label: no wire count in $reports/wire_changes.txt"
}
if {$removed_nets} {
  error "$eco_label: $removed_nets nets of the base are gone"
}
set outside {}
foreach {line name} [regexp -all -inline -line {^net \S+ (\S+)$} $text] {
  if {![dict exists $touched_nets $name]} {
    lappend outside $name
  }
}

# clock nets: those in allowed_clocks, the edge nets and the clock nets of
# the cells within 1.5 um of a new cell, which the router can take up beside
# the patch, may change; each is named with its reason
set changed_clocks [regexp -all -inline -line {^net CLOCK (\S+)$} $text]
set clock_names {}
set clock_reasons {}
foreach {line name} $changed_clocks {
  lappend clock_names $name
  if {$name in $allowed_clocks} {
    lappend clock_reasons "$name (the stage's own)"
  } elseif {$name in $edge_clocks} {
    lappend clock_reasons "$name (wire end on a pin at a worker edge)"
  } elseif {$name in $neighbour_clocks} {
    lappend clock_reasons "$name (beside the patch, taken up by the router)"
  } else {
    lappend clock_reasons "$name (not allowed)"
  }
}
set file [open $reports/summary.rpt a]
puts $file "wires changed on $changed_nets base nets, $added_nets new nets, [llength $outside] of them outside the stage's list: $outside"
puts $file "clock nets changed: [llength $clock_names] [join $clock_reasons {, }]"
close $file
puts "$eco_label: wires changed on $changed_nets base nets, $added_nets new nets, clock nets [join $clock_reasons {, }]"
set allowed [concat $allowed_clocks $edge_clocks $neighbour_clocks]
foreach name $clock_names {
  if {$name ni $allowed} {
    error "$eco_label: clock net $name changed, where only the stage's own, the edge nets and the clock nets beside the patch may"
  }
}

# parasitics for the timing ECO that follows, extracted once the database
# is written, as the finish stage does
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$eco_stage.spef
