set input_db $::env(BUILD_DIR)/6_place.odb
source flow/load.tcl
source flow/reports.tcl
source flow/$level/backend.tcl
read_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# partition clock pins
# the partitions are fed by their own trunk, so their pins are taken off
# before the spine's tree is built
set partition_pins {}
set partition_clock_pins {}
foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lappend partition_pins $iterm
    lappend partition_clock_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
  }
}
foreach iterm $partition_pins {
  $iterm disconnect
}
puts "cts: [llength $partition_pins] partition clock pins taken off core_clk"

# latency inside the partitions, from their timing views
foreach corner $corners {
  set file [open [file join $partition_views sbp_part_$corner.clock]]
  foreach line [split [read $file] \n] {
    if {[lindex $line 0] eq "core_clk"} {
      set partition_latency($corner) [lindex $line 1]
    }
  }
  close $file
}

# spine tree
clock_tree_synthesis -sink_clustering_enable -dont_use_dummy_load \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
  -buf_list $cts_buffers -root_buf $cts_root_buffer

# clock gates beside their subtrees
# the placer leaves each gate by its enable logic, and the tree builder puts
# the gated subtree's root among its registers, so an x1 gate drove up to
# 8 fF of wire (69 ps, against 35 for a near one) and its registers came
# last. A gate whose output runs to one tree buffer further than
# gate_reach um away is moved beside it; the enable, a data path, takes the
# wire instead
set moved_gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] != 1 || ![string match clkbuf_* [[lindex $loads 0] getName]]} {
    continue
  }
  lassign [[lindex $loads 0] getLocation] x y
  lassign [$inst getLocation] gate_x gate_y
  if {abs($x - $gate_x) + abs($y - $gate_y) > $gate_reach * $dbu} {
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth]}] $y
    incr moved_gates
  }
}
puts "cts: $moved_gates clock gates moved beside their subtree's root"
detailed_placement {*}$placement_options

# wide leaves
# sink clustering left leaves that reach 90 to 190 um, and the 30 registers
# of one of them, half by the command ports and half 50 um away, saw 67 ps
# of clock slew at TT against 60 (run 19). A leaf whose sinks span more than
# leaf_span um is cut in two along its longer side, and the half further
# from its buffer gets a copy of that buffer at its centre, on the same
# parent net
proc clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "clock net [$net getName] has no driver"
}
proc is_tree_buffer {inst} {
  return [regexp {^(BUF|INV)} [[$inst getMaster] getName]]
}
proc leaf_nets {} {
  global block
  set leaves {}
  foreach inst [$block getInsts] {
    if {![is_tree_buffer $inst]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    set sinks 1
    foreach iterm [clock_loads $net] {
      if {[is_tree_buffer [$iterm getInst]]} {
        set sinks 0
      }
    }
    if {$sinks} {
      lappend leaves $net
    }
  }
  return $leaves
}
proc span {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] valid x y
    lappend xs $x
    lappend ys $y
  }
  return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
    [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}
proc split_leaf {net} {
  global block db dbu leaf_span
  set loads [clock_loads $net]
  lassign [span $loads] dx dy
  if {[llength $loads] < 2 || $dx + $dy <= $leaf_span * $dbu} {
    return 0
  }
  set axis [expr {$dx >= $dy ? 1 : 2}]
  set ranked {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] valid x y
    lappend ranked [list [expr {$axis == 1 ? $x : $y}] $x $y $iterm]
  }
  set ranked [lsort -integer -index 0 $ranked]
  set half [expr {[llength $ranked] / 2}]
  set driver [driver_of $net]
  set buffer [$driver getInst]
  lassign [$driver getAvgXY] valid driver_x driver_y
  set parts {}
  foreach part [list [lrange $ranked 0 [expr {$half - 1}]] [lrange $ranked $half end]] {
    set sum_x 0.0
    set sum_y 0.0
    foreach entry $part {
      set sum_x [expr {$sum_x + [lindex $entry 1]}]
      set sum_y [expr {$sum_y + [lindex $entry 2]}]
    }
    set x [expr {$sum_x / [llength $part]}]
    set y [expr {$sum_y / [llength $part]}]
    lappend parts [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y $part]
  }
  lassign [lindex [lsort -real -index 0 $parts] end] distance x y part
  set name [$buffer getName]_split
  set index 0
  while {[$block findInst ${name}_$index] ne "NULL"} {
    incr index
  }
  set copy [odb::dbInst_create $block [$buffer getMaster] ${name}_$index]
  $copy setLocation [expr {int($x)}] [expr {int($y)}]
  $copy setPlacementStatus PLACED
  # the prefix goes after the last hierarchy separator, since a net named
  # net_u_spine/... is not found again in the flow's parasitics (STA-1650)
  set separator [string last / $name]
  set net_name [string range $name 0 $separator]net_[string range $name [expr {$separator + 1}] end]_$index
  set copy_net [odb::dbNet_create $block $net_name]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect [[$buffer findITerm A] getNet]
  [$copy findITerm Y] connect $copy_net
  foreach entry $part {
    set iterm [lindex $entry 3]
    $iterm disconnect
    $iterm connect $copy_net
  }
  return [expr {1 + [split_leaf $net] + [split_leaf $copy_net]}]
}
set split_leaves 0
foreach net [leaf_nets] {
  incr split_leaves [split_leaf $net]
}
puts "cts: $split_leaves leaf buffers added where a leaf spanned over $leaf_span um"

# sinks on inner nets
# the tree builder can hang a register on a net that feeds 16 leaf buffers,
# where it shares that net's slow edge (117 ps at TT against 60, run 20).
# Such a register moves to the nearest leaf buffer on the same net; clock
# gates and memories stay
set leaves [leaf_nets]
set moved_sinks 0
foreach inst [$block getInsts] {
  if {![is_tree_buffer $inst]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || $net in $leaves} {
    continue
  }
  set leaf_buffers {}
  set sinks {}
  foreach iterm [clock_loads $net] {
    set load [$iterm getInst]
    if {![is_tree_buffer $load]} {
      if {![[$load getMaster] isBlock] && ![string match ICG* [[$load getMaster] getName]]} {
        lappend sinks $iterm
      }
    } elseif {[[$load findITerm Y] getNet] in $leaves} {
      lappend leaf_buffers $load
    }
  }
  if {![llength $leaf_buffers]} {
    continue
  }
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] valid x y
    set nearest {}
    foreach buffer $leaf_buffers {
      lassign [$buffer getLocation] buffer_x buffer_y
      set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
      if {$nearest eq "" || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $buffer]
      }
    }
    $iterm disconnect
    $iterm connect [[[lindex $nearest 1] findITerm Y] getNet]
    incr moved_sinks
  }
}
puts "cts: $moved_sinks sinks moved from inner clock nets onto a leaf"
global_connect
detailed_placement {*}$placement_options

# root buffer at the pin
set box [[$block findBTerm core_clk] getBBox]
set pin_x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
set pin_y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
insert_buffer -buffer_cell $cts_root_buffer -net core_clk -location [list $pin_x [expr {$pin_y + 1.5}]] \
  -buffer_name clkbuf_pin_core_clk -net_name clknet_pin_core_clk
set root_net {}
foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
  set root_net [[[$iterm getInst] findITerm Y] getNet]
}

proc add_buffer {name master x y input} {
  global block db dbu
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block net_$name]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  return $net
}

# trunk to the die centre
# buffers every trunk_step um up the spine, then a hub at the centre with
# four equal branches to the partition pins
set centre_x [expr {$die_width / 2}]
set centre_y [expr {$die_height / 2}]
set trunk_net $root_net
set count [expr {int(ceil(($centre_y - $pin_y) / $trunk_step))}]
for {set index 1} {$index < $count} {incr index} {
  set fraction [expr {double($index) / $count}]
  set x [expr {$pin_x + ($centre_x - $pin_x) * $fraction}]
  set y [expr {$pin_y + ($centre_y - $pin_y) * $fraction}]
  set trunk_net [add_buffer clkbuf_trunk_$index $trunk_buffer $x $y $trunk_net]
}
set hub_net [add_buffer clkbuf_trunk_hub $trunk_buffer $centre_x $centre_y $trunk_net]
set index 0
foreach iterm $partition_pins {
  lassign [$iterm getAvgXY] valid x y
  set x [expr {double($x) / $dbu}]
  set x [expr {$x < $centre_x ? $x + 1.5 : $x - 1.5}]
  set net [add_buffer clkbuf_branch_$index $branch_buffer $x [expr {double($y) / $dbu}] $hub_net]
  $iterm connect $net
  incr index
}
global_connect
detailed_placement {*}$placement_options
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# spine delay
# the spine's tree is delayed behind the pin until its registers' mean meets
# the partitions' pins plus the latency inside them
proc spine_error {corner} {
  global partition_clock_pins partition_latency
  set total 0.0
  foreach pin $partition_clock_pins {
    set total [expr {$total + [pin_clock_arrival $pin core_clk $corner]}]
  }
  set pins [expr {$total / [llength $partition_clock_pins]}]
  set spine [mean_clock_arrival core_clk $corner]
  return [list [expr {$spine - $pins - $partition_latency($corner)}] $spine $pins]
}

# loads of the pin's net on the spine side, or on the trunk side
proc root_loads {side} {
  global root_net
  set pins {}
  foreach iterm [$root_net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal]} {
      continue
    }
    set trunk [expr {[string match clkbuf_trunk_* [$inst getName]] || [string match clkbuf_partition_delay* [$inst getName]]}]
    if {$trunk == ($side eq "trunk")} {
      lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  return $pins
}

# one delay stage more or less on the early side
set stages {}
proc add_stage {side master} {
  global root_net pin_x pin_y stages
  set name [expr {$side eq "spine" ? "clkbuf_spine_delay" : "clkbuf_partition_delay"}]
  insert_buffer -buffer_cell $master -net [$root_net getName] -load_pins [root_loads $side] \
    -location [list [expr {$pin_x + 2.0 + 0.6 * [llength $stages]}] [expr {$pin_y + 3.0}]] \
    -buffer_name ${name}_[llength $stages]
  foreach iterm [$root_net getITerms] {
    set inst [$iterm getInst]
    if {[string match ${name}_[llength $stages]* [$inst getName]]} {
      lappend stages $inst
    }
  }
}

proc remove_stage {} {
  global stages
  set inst [lindex $stages end]
  set stages [lrange $stages 0 end-1]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend loads $iterm
    }
  }
  odb::dbInst_destroy $inst
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbNet_destroy $output
}

proc measure {} {
  global placement_options
  detailed_placement {*}$placement_options
  estimate_parasitics -placement
  lassign [spine_error ss] error spine pins
  puts [format "cts: %d delay stages, spine %.1f ps, partition pins %.1f ps, error %.1f ps" \
    [llength $::stages] $spine $pins $error]
  return $error
}

# the first stage is strong, because it drives the wire to the tree's root,
# and weak delay stages go ahead of it
set error [measure]
if {abs($error) > $spine_tolerance} {
  set side [expr {$error < 0 ? "spine" : "trunk"}]
  set start $error
  add_stage $side $trunk_buffer
  set error [measure]
  if {($error < 0) != ($start < 0) && abs($error) > abs($start)} {
    remove_stage
    set error [measure]
  }
  if {abs($error) > $spine_tolerance && [llength $stages]} {
    set before $error
    add_stage $side $delay_buffer
    set error [measure]
    set stage_delay [expr {max(5.0, abs($error - $before))}]
    set wanted [expr {1 + int(round(abs($before) / $stage_delay))}]
    while {[llength $stages] > max(1, $wanted)} {
      remove_stage
    }
    while {[llength $stages] < $wanted} {
      add_stage $side $delay_buffer
    }
    set error [measure]
    foreach round {1 2} {
      if {abs($error) <= $spine_tolerance} {
        break
      }
      if {($error < 0) == ($side eq "spine")} {
        add_stage $side $delay_buffer
      } elseif {[llength $stages] > 1} {
        remove_stage
      }
      set error [measure]
    }
  }
}
set added [llength $stages]
if {abs($error) > $spine_tolerance} {
  error [format "spine registers miss the partitions' mean by %.1f ps" $error]
}

# early leaves
# the lane's gated tree put three leaves of 30 registers 25 ps ahead of the
# spine's mean (run 19), and the earliest of them set the flat skew against
# the partition's latest register. A leaf whose first register comes more
# than leaf_early ps ahead of the spine's mean at SS gets a delay buffer
# ahead of its own
set lifted 0
set spine_mean [lindex [spine_error ss] 1]
foreach net [leaf_nets] {
  set earliest {}
  foreach iterm [clock_loads $net] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set arrival [pin_clock_arrival [get_pins [$inst getName]/[[$iterm getMTerm] getName]] core_clk ss]
    if {$arrival ne "" && ($earliest eq "" || $arrival < $earliest)} {
      set earliest $arrival
    }
  }
  if {$earliest eq "" || $earliest > $spine_mean - $leaf_early} {
    continue
  }
  set buffer [[driver_of $net] getInst]
  lassign [$buffer getLocation] x y
  insert_buffer -buffer_cell $delay_buffer -net [[[$buffer findITerm A] getNet] getName] \
    -load_pins [get_pins [$buffer getName]/A] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name clkbuf_leaf_delay_$lifted
  incr lifted
}
set error [measure]
puts [format "cts: %d early leaves delayed, spine mean %.1f ps before, error now %.1f ps" $lifted $spine_mean $error]

source flow/scan_order.tcl
estimate_parasitics -placement

# clock report
set reports $build/7_cts
file mkdir $reports
set file [open $reports/clock.rpt w]
foreach corner $corners {
  lassign [spine_error $corner] error spine pins
  puts $file [format "corner %s spine mean %.1f ps, partition pins %.1f ps, partition latency %.1f ps, error %.1f ps, delay stages %d" \
    $corner $spine $pins $partition_latency($corner) $error $added]
  puts $file [format_figures [clock_figures core_clk $corner]]
}
close $file
puts [exec cat $reports/clock.rpt]
write_stage_reports $reports/before_repair

# timing repair
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_slew_margin
repair_timing -setup -skip_last_gasp -repair_tns 100
detailed_placement {*}$placement_options
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
detailed_placement {*}$placement_options
global_connect
check_placement -verbose
write_db $build/7_cts_legal.odb
