set input_db $::env(BUILD_DIR)/$eco_input.odb
source flow/load.tcl
source flow/reports.tcl
source flow/$level/backend.tcl
set ::clock_tree_built 1
read_constraints
set reports $build/$eco_stage
file mkdir $reports
foreach corner $corners {
  read_spef -corner $corner $build/$eco_input.spef
}
write_stage_reports $reports/before

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# the router takes the route stage's layers and adjustment, and follows
# every edit from here on
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
proc net_guides {net} {
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [lsort $guides]
}
set base_guides [dict create]
foreach net [$block getNets] {
  dict set base_guides [$net getName] [net_guides $net]
}
global_route -start_incremental

# registers of the module by their RTL names
set registers [dict create]
foreach inst [$block getInsts] {
  if {[regexp "^$eco_module/(\[^\$\]+)\\$" [$inst getName] -> register]} {
    set register [string map {\\ {}} $register]
    if {[dict exists $registers $register]} {
      error "$eco_label: two flops of register $register"
    }
    dict set registers $register $inst
  }
}
proc register {name} {
  global registers eco_label eco_unit
  if {![dict exists $registers $name]} {
    error "$eco_label: no register $name in the $eco_unit"
  }
  return [dict get $registers $name]
}
proc pin_net {inst pin} {
  global eco_label
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "$eco_label: [$inst getName]/$pin is not connected"
  }
  return $net
}
proc named_net {name} {
  global block eco_label
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "$eco_label: no net $name"
  }
  return $net
}

# the patch
# cell name, master, then pin and net pairs; a net is an anchor or a new
# net of the patch, whose name ends in _net, since a netlist keeps cells
# and nets in one name space. A pin given the net - is left open here
set anchors [dict create]
set patch {}
proc cell {name master args} {
  global patch
  lappend patch [list $name ${master}_ASAP7_75t_L $args]
}

set new_nets [dict create]
set touched_nets [dict create]
proc patch_net {name} {
  global anchors new_nets block eco_module eco_prefix eco_label
  if {[dict exists $anchors $name]} {
    return [dict get $anchors $name]
  }
  if {![dict exists $new_nets $name]} {
    set net [odb::dbNet_create $block $eco_module/$eco_prefix${name}_net]
    if {$net eq "NULL"} {
      error "$eco_label: net $eco_module/$eco_prefix${name}_net exists"
    }
    dict set new_nets $name $net
  }
  return [dict get $new_nets $name]
}

proc build_patch {} {
  global patch db block eco_module eco_label touched_nets
  set cells {}
  foreach entry $patch {
    lassign $entry name master pins
    set master_cell [$db findMaster $master]
    if {$master_cell eq "NULL"} {
      error "$eco_label: no master $master"
    }
    set inst [odb::dbInst_create $block $master_cell $eco_module/$name]
    if {$inst eq "NULL"} {
      error "$eco_label: cell $eco_module/$name exists"
    }
    foreach {pin net_name} $pins {
      if {$net_name eq "-"} {
        continue
      }
      set net [patch_net $net_name]
      [$inst findITerm $pin] connect $net
      dict set touched_nets [$net getName] $net
    }
    lappend cells $inst
  }
  return $cells
}

# placement
# each cell goes to the free site nearest the mean of the pins that it
# connects, taking the place of the fill there; cells that connect only
# new cells follow those already placed. The sites of removed cells
# (freed_sites: x, y and width) count as free
set freed_sites {}
proc row_of {y} {
  global block
  foreach row [$block getRows] {
    if {[lindex [$row getOrigin] 1] == $y} {
      return $row
    }
  }
  return NULL
}

proc collect_fill {} {
  global block fill_rows freed_sites site_width row_height
  set fill_rows [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
      continue
    }
    lassign [$inst getLocation] x y
    dict lappend fill_rows $y [list $x [[$inst getMaster] getWidth] $inst]
  }
  foreach {x y width} $freed_sites {
    dict lappend fill_rows $y [list $x $width {}]
  }
  foreach y [dict keys $fill_rows] {
    dict set fill_rows $y [lsort -integer -index 0 [dict get $fill_rows $y]]
  }
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
}

# runs of abutting fill in a row: start, end and the fill cells
proc fill_runs {y} {
  global fill_rows
  set runs {}
  set start 0
  set end -1
  set cells {}
  foreach entry [dict get $fill_rows $y] {
    lassign $entry x width
    if {$x != $end} {
      if {[llength $cells]} {
        lappend runs [list $start $end $cells]
      }
      set start $x
      set cells {}
    }
    lappend cells $entry
    set end [expr {$x + $width}]
  }
  if {[llength $cells]} {
    lappend runs [list $start $end $cells]
  }
  return $runs
}

proc place_cell {inst target_x target_y} {
  global fill_rows site_width row_height removed_fill dbu eco_label
  set width [[$inst getMaster] getWidth]
  set best {}
  set best_cost 1e18
  foreach y [dict keys $fill_rows] {
    set dy [expr {abs($y - $target_y)}]
    if {$dy > 20 * $row_height || $dy >= $best_cost} {
      continue
    }
    foreach run [fill_runs $y] {
      lassign $run start end cells
      if {$end - $start < $width} {
        continue
      }
      set x [expr {$start + $site_width * round(double($target_x - $start) / $site_width)}]
      set x [expr {min(max($x, $start), $end - $width)}]
      set cost [expr {abs($x - $target_x) + $dy}]
      if {$cost < $best_cost} {
        set best [list $x $y $cells]
        set best_cost $cost
      }
    }
  }
  if {$best eq ""} {
    error "$eco_label: no free site for [$inst getName]"
  }
  lassign $best x y cells
  set kept {}
  foreach entry [dict get $fill_rows $y] {
    lassign $entry fill_x fill_width fill
    if {$fill_x < $x + $width && $fill_x + $fill_width > $x} {
      if {$fill ne ""} {
        lappend removed_fill [$fill getName]
        odb::dbInst_destroy $fill
      }
    } else {
      lappend kept $entry
    }
  }
  dict set fill_rows $y $kept
  $inst setOrient [[row_of $y] getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  puts [format "%s: %s at %.3f %.3f" $eco_label [$inst getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

proc place_patch {cells} {
  global removed_fill eco_label
  set removed_fill {}
  set placed [dict create]
  set pending $cells
  while {[llength $pending]} {
    set waiting {}
    foreach inst $pending {
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [$net getSigType] eq "POWER" || [$net getSigType] eq "GROUND"} {
          continue
        }
        foreach other [$net getITerms] {
          set other_inst [$other getInst]
          if {$other_inst eq $inst} {
            continue
          }
          if {[lsearch -exact $cells $other_inst] >= 0 && ![dict exists $placed [$other_inst getName]]} {
            continue
          }
          lassign [$other getAvgXY] valid x y
          if {$valid} {
            lappend xs $x
            lappend ys $y
          }
        }
      }
      if {[llength $xs] == 0} {
        lappend waiting $inst
        continue
      }
      place_cell $inst [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      dict set placed [$inst getName] 1
    }
    if {[llength $waiting] == [llength $pending]} {
      error "$eco_label: cells without a placed neighbour: [llength $waiting]"
    }
    set pending $waiting
  }
  puts "$eco_label: [llength $removed_fill] fill cells gave way"
}

# timing of the patch before legalization, on the extracted wires of the
# start and without wires on the new nets, at the pins in patch_ends
proc patch_slack {side} {
  global patch_ends
  set worst 1e9
  foreach pin $patch_ends {
    set slack [get_property $pin slack_$side]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# repair
# a patch end under the hold margin gets delay buffers ahead of its pin, one
# at a time; nothing of the start is under this margin, so repair_timing,
# which would take every endpoint, is not run
proc repair_patch {} {
  global patch_ends reports dbu eco_module eco_prefix eco_label new_cells
  report_checks -path_delay max -to $patch_ends -group_path_count 5 -format full_clock_expanded > $reports/patch_setup.rpt
  report_checks -path_delay min -to $patch_ends -group_path_count 5 -format full_clock_expanded > $reports/patch_hold.rpt
  puts [format "%s: patch setup slack %.1f ps, hold slack %.1f ps" $eco_label [patch_slack max] [patch_slack min]]

  set patch_hold_margin 10.0
  set hold_buffer BUFx2_ASAP7_75t_R
  set hold_buffers 0
  foreach pin $patch_ends {
    while {[get_property $pin slack_min] < $patch_hold_margin} {
      if {$hold_buffers >= 8} {
        error "$eco_label: hold at [get_full_name $pin] still [get_property $pin slack_min] ps after $hold_buffers buffers"
      }
      lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] x y
      set buffer_name $eco_module/${eco_prefix}hold_$hold_buffers
      insert_buffer -buffer_cell $hold_buffer -net [get_full_name [get_nets -of_objects $pin]] -load_pins $pin \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name $buffer_name -net_name ${buffer_name}_net
      set buffer {}
      foreach iterm [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set buffer [$iterm getInst]
        }
      }
      puts "$eco_label: [$buffer getName] ahead of [get_full_name $pin]"
      lappend new_cells $buffer
      place_cell $buffer {*}[$buffer getLocation]
      incr hold_buffers
    }
  }
  if {[patch_slack max] < 0} {
    error "$eco_label: the patch misses setup by [expr {-[patch_slack max]}] ps"
  }
  puts [format "%s: %d hold buffers, patch setup slack %.1f ps, hold slack %.1f ps" \
          $eco_label $hold_buffers [patch_slack max] [patch_slack min]]
}
