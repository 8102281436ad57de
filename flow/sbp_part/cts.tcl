set input_db $::env(BUILD_DIR)/6_place.odb
source flow/load.tcl
source flow/reports.tcl
source flow/$level/backend.tcl
read_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# memory clock pins
# the tree builder puts macros on a tree of their own, so the memory clock
# pins are taken off before it runs and hung on the register tree after it
set memory_pins {}
set memory_clock_pins {}
set clock_net [[$block findBTerm core_clk] getNet]
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lappend memory_pins $iterm
    lappend memory_clock_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
  }
}
foreach iterm $memory_pins {
  $iterm disconnect
}
puts "cts: [llength $memory_pins] memory clock pins taken off core_clk"

# register trees
clock_tree_synthesis -sink_clustering_enable -dont_use_dummy_load \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance \
  -buf_list $cts_buffers -root_buf $cts_root_buffer

# root buffer at the pin
# the tree's root sits in the middle of its sinks, and the port driver alone
# would charge the wire from the edge
foreach port {core_clk smp_clk} {
  set box [[$block findBTerm $port] getBBox]
  set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
  set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
  set x [expr {$x < $die_width / 2 ? $x + 1.5 : $x - 1.5}]
  insert_buffer -buffer_cell $cts_root_buffer -net $port -location [list $x $y] \
    -buffer_name clkbuf_pin_$port -net_name clknet_pin_$port
}
detailed_placement {*}$placement_options
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# memory tree
# a root buffer among the memories and one buffer beside each memory clock pin
set memory_x 0.0
set memory_y 0.0
foreach iterm $memory_pins {
  lassign [$iterm getAvgXY] valid x y
  set memory_x [expr {$memory_x + $x}]
  set memory_y [expr {$memory_y + $y}]
}
set memory_x [expr {$memory_x / [llength $memory_pins] / $dbu}]
set memory_y [expr {$memory_y / [llength $memory_pins] / $dbu}]
set memory_net [odb::dbNet_create $block clknet_memory_root]
$memory_net setSigType CLOCK
set memory_root [odb::dbInst_create $block [[ord::get_db] findMaster $cts_root_buffer] clkbuf_memory_root]
$memory_root setLocation [expr {int($memory_x * $dbu)}] [expr {int($memory_y * $dbu)}]
$memory_root setPlacementStatus PLACED
[$memory_root findITerm Y] connect $memory_net
set index 0
foreach iterm $memory_pins {
  set memory [$iterm getInst]
  if {[info exists leaf_net([$memory getName])]} {
    $iterm connect $leaf_net([$memory getName])
    continue
  }
  set net [odb::dbNet_create $block clknet_memory_$index]
  $net setSigType CLOCK
  set leaf [odb::dbInst_create $block [[ord::get_db] findMaster $memory_leaf_buffer] clkbuf_memory_$index]
  lassign [$iterm getAvgXY] valid x y
  $leaf setLocation $x $y
  $leaf setPlacementStatus PLACED
  [$leaf findITerm A] connect $memory_net
  [$leaf findITerm Y] connect $net
  $iterm connect $net
  set leaf_net([$memory getName]) $net
  incr index
}
global_connect
detailed_placement {*}$placement_options

# memory tap
# the memory root hangs on the register tree net whose arrival puts the
# memory pins at the flops' mean less the memories' insertion. Candidates are
# the nets ahead of the clock gates
set candidates {}
set front [list [[$block findBTerm core_clk] getNet]]
while {[llength $front]} {
  set net [lindex $front 0]
  set front [lrange $front 1 end]
  if {[llength [$net getBTerms]] == 0} {
    lappend candidates $net
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[$inst getName] eq "clkbuf_memory_root"} {
      continue
    }
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend front [$output getNet]
      }
    }
  }
}

proc net_arrival {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      return [pin_clock_arrival $pin core_clk ss]
    }
  }
  return {}
}

# the error is the worse of the slow and fast corners, because the memories'
# insertion is one figure while the tree scales with the corner
proc memory_error {} {
  global memory_clock_pins memory_insertion corners
  set worst 0.0
  foreach corner $corners {
    set flops($corner) [mean_clock_arrival core_clk $corner]
    set total 0.0
    foreach pin $memory_clock_pins {
      set total [expr {$total + [pin_clock_arrival $pin core_clk $corner]}]
    }
    set memories($corner) [expr {$total / [llength $memory_clock_pins]}]
    set error [expr {$memories($corner) + $memory_insertion - $flops($corner)}]
    if {abs($error) > abs($worst)} {
      set worst $error
    }
  }
  return [list $worst $flops(ss) $memories(ss) [expr {$memories(ff) + $memory_insertion - $flops(ff)}]]
}

set tap [lindex $candidates 0]
[$memory_root findITerm A] connect $tap
estimate_parasitics -placement
lassign [memory_error] error flops memories
set stage_delay [expr {$memories - [net_arrival $tap]}]

# the four taps nearest the wanted arrival, each with every root size
set wanted [expr {$flops - $memory_insertion - $stage_delay}]
set ranked {}
foreach net $candidates {
  set arrival [net_arrival $net]
  if {$arrival ne ""} {
    lappend ranked [list [expr {abs($arrival - $wanted)}] $net]
  }
}
set best {}
foreach entry [lrange [lsort -real -index 0 $ranked] 0 3] {
  set net [lindex $entry 1]
  [$memory_root findITerm A] disconnect
  [$memory_root findITerm A] connect $net
  estimate_parasitics -placement
  foreach size $memory_root_buffers {
    $memory_root swapMaster [[ord::get_db] findMaster $size]
    estimate_parasitics -placement
    lassign [memory_error] error flops memories fast_error
    puts [format "cts: memory tap %s with %s, flops %.1f ps, memory pins %.1f ps, worst error %.1f ps, fast %.1f ps" \
      [$net getName] $size $flops $memories $error $fast_error]
    if {$best eq "" || abs($error) < abs([lindex $best 0])} {
      set best [list $error $net $size]
    }
  }
}
lassign $best error tap size
[$memory_root findITerm A] disconnect
[$memory_root findITerm A] connect $tap
$memory_root swapMaster [[ord::get_db] findMaster $size]
detailed_placement {*}$placement_options
estimate_parasitics -placement
lassign [memory_error] error flops memories fast_error
if {abs($error) > $memory_tolerance} {
  error [format "memory clock pins miss the flops' mean less %.0f ps by %.1f ps" $memory_insertion $error]
}

source flow/scan_order.tcl
estimate_parasitics -placement

# clock report
set reports $build/7_cts
file mkdir $reports
set file [open $reports/clock.rpt w]
puts $file [format "memory tap %s, slow flop mean %.1f ps, memory pin mean %.1f ps, worst error %.1f ps, fast error %.1f ps" \
  [$tap getName] $flops $memories $error $fast_error]
foreach corner $corners {
  puts $file [format_figures [clock_figures core_clk $corner]]
  puts $file [format_figures [clock_figures smp_clk $corner]]
}
close $file
puts [exec cat $reports/clock.rpt]
write_stage_reports $reports/before_repair

# timing repair
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -skip_last_gasp -repair_tns 100
detailed_placement {*}$placement_options
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
detailed_placement {*}$placement_options
global_connect
check_placement -verbose
write_db $build/7_cts_legal.odb
