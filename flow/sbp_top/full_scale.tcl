set input_db $::env(BUILD_DIR)/9_eco.odb
source flow/load.tcl
source flow/reports.tcl
source flow/$level/backend.tcl
set ::clock_tree_built 1
read_constraints
set reports $build/10_full_scale
file mkdir $reports
foreach corner $corners {
  read_spef -corner $corner $build/9_eco.spef
}
write_stage_reports $reports/before

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set packer u_spine/u_packer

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

# packer registers by their RTL names
set registers [dict create]
foreach inst [$block getInsts] {
  if {[regexp "^$packer/(\[^\$\]+)\\$" [$inst getName] -> register]} {
    set register [string map {\\ {}} $register]
    if {[dict exists $registers $register]} {
      error "full scale: two flops of register $register"
    }
    dict set registers $register $inst
  }
}
proc register {name} {
  global registers
  if {![dict exists $registers $name]} {
    error "full scale: no register $name in the packer"
  }
  return [dict get $registers $name]
}
proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "full scale: [$inst getName]/$pin is not connected"
  }
  return $net
}
proc named_net {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "full scale: no net $name"
  }
  return $net
}

# existing nets the patch reads
# every flop has only QN, so each register is read inverted
set anchors [dict create]
for {set bit 0} {$bit < 64} {incr bit} {
  dict set anchors data_n$bit [pin_net [register "rpt_data\[$bit\]"] QN]
}
for {set bit 0} {$bit < 12} {incr bit} {
  dict set anchors beat_n$bit [pin_net [register "data_beat_q\[$bit\]"] QN]
}
dict set anchors valid_n [pin_net [register rpt_valid_q] QN]
dict set anchors skid_valid_n [pin_net [register skid_valid_q] QN]
dict set anchors last_n [pin_net [register rpt_last] QN]
dict set anchors srst_n [named_net u_spine/srst_n]
dict set anchors readout_start [named_net u_spine/readout_start]

# rpt_ready after the hold buffers that the route stage put on it, so that
# the flag's input shares their delay
set ready_net [named_net rpt_ready]
while {[llength [$ready_net getITerms]] == 1} {
  set load [lindex [$ready_net getITerms] 0]
  if {![string match hold* [[$load getInst] getName]]} {
    break
  }
  set ready_net [[[$load getInst] findITerm Y] getNet]
}
dict set anchors ready $ready_net

# header bit 10 ahead of its two registers
set output_bit [register "rpt_data\[10\]"]
set skid_bit [register "skid_data_q\[10\]"]
dict set anchors output_bit_old [pin_net $output_bit D]
dict set anchors skid_bit_old [pin_net $skid_bit D]

# clock, scan enable and chain
# the flag holds rpt_ready in its input cone, so it is clocked as a port
# register, on the ungated leaf of rpt_valid_q and the skid register's
# valid bit, never on the nearer gated leaves of the data registers
set port_register [register rpt_valid_q]
set clock_net [pin_net $port_register CLK]
if {[pin_net [register skid_valid_q] CLK] ne $clock_net} {
  error "full scale: rpt_valid_q and skid_valid_q are on different clock leaves"
}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isOutputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
    error "full scale: [$clock_net getName] is driven by [[[$iterm getInst] getMaster] getName], not a clock buffer"
  }
}
dict set anchors clock $clock_net
dict set anchors scan_enable [pin_net $port_register SE]

# the patch
# cell name, master, then pin and net pairs; a net is an anchor above or a
# new net of the patch, whose name ends in _net, since a netlist keeps cells
# and nets in one name space
set flag_register "full_scale_q\$_SDFFE_PP0P_"
set patch {}
proc cell {name master args} {
  global patch
  lappend patch [list $name ${master}_ASAP7_75t_L $args]
}

# a bin at 65535: its 16 inverted bits all low
for {set bin 0} {$bin < 4} {incr bin} {
  set quarters {}
  for {set quarter 0} {$quarter < 4} {incr quarter} {
    set base [expr {16 * $bin + 4 * $quarter}]
    cell full_scale_bin${bin}_or$quarter OR4x1 A data_n$base B data_n[expr {$base + 1}] \
      C data_n[expr {$base + 2}] D data_n[expr {$base + 3}] Y bin${bin}_low$quarter
    lappend quarters bin${bin}_low$quarter
  }
  lassign $quarters low0 low1 low2 low3
  cell full_scale_bin${bin}_or OR4x1 A $low0 B $low1 C $low2 D $low3 Y bin${bin}_below
}
cell full_scale_none AND4x1 A bin0_below B bin1_below C bin2_below D bin3_below Y none_full

# the header in the output register: beat count 0, skid empty and not the
# last beat, or beat count 1 with beat 0 in the skid register
cell full_scale_count_high0 AND4x1 A beat_n1 B beat_n2 C beat_n3 D beat_n4 Y count_low0
cell full_scale_count_high1 AND4x1 A beat_n5 B beat_n6 C beat_n7 D beat_n8 Y count_low1
cell full_scale_count_high2 AND3x1 A beat_n9 B beat_n10 C beat_n11 Y count_low2
cell full_scale_count_high AND3x1 A count_low0 B count_low1 C count_low2 Y count_high_zero
cell full_scale_header_alone AND4x1 A count_high_zero B beat_n0 C skid_valid_n D last_n Y header_alone
cell full_scale_beat_skid NOR2x1 A beat_n0 B skid_valid_n Y beat_one_skid
cell full_scale_header_skid AND2x2 A count_high_zero B beat_one_skid Y header_skid
cell full_scale_header OR2x2 A header_alone B header_skid Y output_header

# next state: cleared by a taken header, set by a taken data beat at full
# scale, cleared in reset
cell full_scale_valid INVx1 A valid_n Y valid
cell full_scale_taken AND2x2 A valid B ready Y taken
cell full_scale_clear AND2x2 A taken B output_header Y clear
cell full_scale_hold NOR2x1 A flag_n B clear Y hold
cell full_scale_data_full NOR2x1 A output_header B none_full Y data_full
cell full_scale_set AND2x2 A taken B data_full Y set
cell full_scale_next OA21x2 A1 set A2 hold B srst_n Y flag_next
lappend patch [list $flag_register SDFHx1_ASAP7_75t_L \
  {CLK clock D flag_next SE scan_enable SI chain_in QN flag_n}]

# header bit 10 in the output and skid registers
cell full_scale_flag INVx1 A flag_n Y flag
cell full_scale_header_bit AND2x2 A flag B readout_start Y header_bit
cell full_scale_skid_bit OR2x2 A skid_bit_old B header_bit Y skid_bit_new
cell full_scale_output_bit AO21x1 A1 header_bit A2 skid_valid_n B output_bit_old Y output_bit_new

# nets and cells
set new_nets [dict create]
set touched_nets [dict create]
proc patch_net {name} {
  global anchors new_nets block packer
  if {[dict exists $anchors $name]} {
    return [dict get $anchors $name]
  }
  if {![dict exists $new_nets $name]} {
    set net [odb::dbNet_create $block $packer/full_scale_${name}_net]
    if {$net eq "NULL"} {
      error "full scale: net $packer/full_scale_${name}_net exists"
    }
    dict set new_nets $name $net
  }
  return [dict get $new_nets $name]
}
set new_cells {}
foreach entry $patch {
  lassign $entry name master pins
  set master_cell [$db findMaster $master]
  if {$master_cell eq "NULL"} {
    error "full scale: no master $master"
  }
  set inst [odb::dbInst_create $block $master_cell $packer/$name]
  if {$inst eq "NULL"} {
    error "full scale: cell $packer/$name exists"
  }
  foreach {pin net_name} $pins {
    if {$net_name eq "chain_in"} {
      continue
    }
    set net [patch_net $net_name]
    [$inst findITerm $pin] connect $net
    dict set touched_nets [$net getName] $net
  }
  lappend new_cells $inst
}
set flag [$block findInst $packer/$flag_register]

# the two registers of bit 10 take the patched inputs
foreach {register net_name} [list $output_bit output_bit_new $skid_bit skid_bit_new] {
  set iterm [$register findITerm D]
  $iterm disconnect
  $iterm connect [patch_net $net_name]
}
puts "full scale: [llength $new_cells] cells and [dict size $new_nets] nets added"

# placement
# each cell goes to the free site nearest the mean of the pins that it
# connects, taking the place of the fill there; cells that connect only
# new cells follow those already placed
proc row_of {y} {
  global block
  foreach row [$block getRows] {
    if {[lindex [$row getOrigin] 1] == $y} {
      return $row
    }
  }
  return NULL
}
set fill_rows [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    continue
  }
  lassign [$inst getLocation] x y
  dict lappend fill_rows $y [list $x [[$inst getMaster] getWidth] $inst]
}
foreach y [dict keys $fill_rows] {
  dict set fill_rows $y [lsort -integer -index 0 [dict get $fill_rows $y]]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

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
  global fill_rows site_width row_height removed_fill dbu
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
    error "full scale: no free site for [$inst getName]"
  }
  lassign $best x y cells
  set kept {}
  foreach entry [dict get $fill_rows $y] {
    lassign $entry fill_x fill_width fill
    if {$fill_x < $x + $width && $fill_x + $fill_width > $x} {
      lappend removed_fill [$fill getName]
      odb::dbInst_destroy $fill
    } else {
      lappend kept $entry
    }
  }
  dict set fill_rows $y $kept
  $inst setOrient [[row_of $y] getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  puts [format "full scale: %s at %.3f %.3f" [$inst getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

set removed_fill {}
set placed [dict create]
set pending $new_cells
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
        if {[lsearch -exact $new_cells $other_inst] >= 0 && ![dict exists $placed [$other_inst getName]]} {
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
    error "full scale: cells without a placed neighbour: [llength $waiting]"
  }
  set pending $waiting
}
puts "full scale: [llength $removed_fill] fill cells gave way"

# scan
# the flag joins the spine chain whose link passes nearest among the links
# between flops of its own clock leaf, so that the shift path sees no skew:
# it takes that link's input and feeds its next flop
lassign [$flag getLocation] flag_x flag_y
set best {}
set best_distance 1e18
foreach inst [$block getInsts] {
  if {![string match u_spine/* [$inst getName]] || ![string match SDF* [[$inst getMaster] getName]] || $inst eq $flag} {
    continue
  }
  set si [$inst findITerm SI]
  set link [$si getNet]
  if {$link eq "NULL"} {
    continue
  }
  set driver {}
  foreach iterm [$link getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match SDF* [[$driver getMaster] getName]] || ![string match u_spine/* [$driver getName]]} {
    continue
  }
  if {[[$inst findITerm CLK] getNet] ne $clock_net || [[$driver findITerm CLK] getNet] ne $clock_net} {
    continue
  }
  lassign [$inst getLocation] x y
  lassign [$driver getLocation] driver_x driver_y
  set distance [expr {abs($x - $flag_x) + abs($y - $flag_y) + abs($driver_x - $flag_x) + abs($driver_y - $flag_y)}]
  if {$distance < $best_distance} {
    set best [list $driver $inst $link]
    set best_distance $distance
  }
}
if {$best eq ""} {
  error "full scale: no spine chain link found"
}
lassign $best chain_driver chain_next chain_link
[$flag findITerm SI] connect $chain_link
set next_si [$chain_next findITerm SI]
$next_si disconnect
$next_si connect [patch_net flag_n]
dict set touched_nets [$chain_link getName] $chain_link
puts "full scale: chain link [$chain_driver getName] -> [$chain_next getName] now passes through the flag"
global_connect

# timing of the patch before legalization, on the extracted wires of the
# start and without wires on the new nets
set patch_ends {}
foreach pin [list $packer/$flag_register/D $packer/$flag_register/SI [$chain_next getName]/SI \
               [$output_bit getName]/D [$skid_bit getName]/D] {
  lappend patch_ends [get_pins $pin]
}
report_checks -path_delay max -to $patch_ends -group_path_count 5 -format full_clock_expanded > $reports/patch_setup.rpt
report_checks -path_delay min -to $patch_ends -group_path_count 5 -format full_clock_expanded > $reports/patch_hold.rpt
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
puts [format "full scale: patch setup slack %.1f ps, hold slack %.1f ps" [patch_slack max] [patch_slack min]]

# repair
# a patch end under the hold margin gets delay buffers ahead of its pin, one
# at a time; nothing of the start is under this margin, so repair_timing,
# which would take every endpoint, is not run
set patch_hold_margin 10.0
set hold_buffer BUFx2_ASAP7_75t_R
set hold_buffers 0
foreach pin $patch_ends {
  while {[get_property $pin slack_min] < $patch_hold_margin} {
    if {$hold_buffers >= 8} {
      error "full scale: hold at [get_full_name $pin] still [get_property $pin slack_min] ps after $hold_buffers buffers"
    }
    lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] x y
    set buffer_name $packer/full_scale_hold_$hold_buffers
    insert_buffer -buffer_cell $hold_buffer -net [get_full_name [get_nets -of_objects $pin]] -load_pins $pin \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name $buffer_name -net_name ${buffer_name}_net
    set buffer {}
    foreach iterm [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set buffer [$iterm getInst]
      }
    }
    puts "full scale: [$buffer getName] ahead of [get_full_name $pin]"
    lappend new_cells $buffer
    place_cell $buffer {*}[$buffer getLocation]
    incr hold_buffers
  }
}
if {[patch_slack max] < 0} {
  error "full scale: the patch misses setup by [expr {-[patch_slack max]}] ps"
}
puts [format "full scale: %d hold buffers, patch setup slack %.1f ps, hold slack %.1f ps" \
        $hold_buffers [patch_slack max] [patch_slack min]]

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
# the patch's nets lose their wires: those of its cells, the two registers
# of bit 10, the chain link, and the flag's clock leaf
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
# under the patch's access; clock nets stay as they are
set neighbour_margin [expr {round(1.5 * $dbu)}]
set patch_areas {}
foreach inst $new_cells {
  set box [$inst getBBox]
  lappend patch_areas [list [expr {[$box xMin] - $neighbour_margin}] [expr {[$box yMin] - $row_height}] \
                         [expr {[$box xMax] + $neighbour_margin}] [expr {[$box yMax] + $row_height}]]
}
set neighbour_nets 0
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
puts "full scale: $rerouted nets rerouted: $patch_nets of the patch, $neighbour_nets beside it, $guide_nets with new guides, [llength $edge_nets] ending on a pin at a worker edge ([llength $edge_clocks] clock nets: $edge_clocks)"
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
filler_placement -prefix FULL_SCALE_FILLER_ $fill_cells
global_connect
check_placement -verbose

set file [open $reports/summary.rpt w]
puts $file "full scale cells [llength $new_cells] nets [dict size $new_nets] rerouted $rerouted patch $patch_nets neighbours $neighbour_nets guides $guide_nets edges [llength $edge_nets] fill_removed [llength $removed_fill]"
puts $file "router violations $violations antenna violations $antennas"
puts $file "chain [$chain_driver getName] -> flag -> [$chain_next getName]"
puts $file "removed [join $removed_fill { }]"
close $file
write_db $build/10_full_scale.odb
if {$violations || $antennas} {
  error "detailed route left $violations violations and $antennas antenna violations"
}

# wires against the base, read from both databases
exec setarch -R openroad -python -no_init -no_splash -exit flow/wire_changes.py \
  $build/9_eco.odb $build/10_full_scale.odb $reports/wire_changes.txt >@ stdout 2>@ stderr
set file [open $reports/wire_changes.txt]
set text [read $file]
close $file
if {![regexp -line {^base nets with changed wires (\d+)$} $text -> changed_nets]
    || ![regexp -line {^new nets (\d+)$} $text -> added_nets]
    || ![regexp -line {^removed nets (\d+)$} $text -> removed_nets]} {
  error "full scale: no wire count in $reports/wire_changes.txt"
}
if {$removed_nets} {
  error "full scale: $removed_nets nets of the base are gone"
}
set outside {}
foreach {line name} [regexp -all -inline -line {^net \S+ (\S+)$} $text] {
  if {![dict exists $touched_nets $name]} {
    lappend outside $name
  }
}

set changed_clocks [regexp -all -inline -line {^net CLOCK (\S+)$} $text]
set clock_names {}
foreach {line name} $changed_clocks {
  lappend clock_names $name
}
set file [open $reports/summary.rpt a]
puts $file "wires changed on $changed_nets base nets, $added_nets new nets, [llength $outside] of them outside the stage's list: $outside"
puts $file "clock nets changed: [llength $clock_names] $clock_names"
close $file
puts "full scale: wires changed on $changed_nets base nets, $added_nets new nets, clock nets $clock_names"
set allowed [concat [list [$clock_net getName]] $edge_clocks]
foreach name $clock_names {
  if {$name ni $allowed} {
    error "full scale: clock net $name changed, where only $allowed may"
  }
}

# parasitics for the timing ECO that follows, extracted once the database
# is written, as the finish stage does
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/10_full_scale.spef
