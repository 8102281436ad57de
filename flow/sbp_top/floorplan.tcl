set input_netlist $::env(BUILD_DIR)/1_synth.v
source flow/load.tcl

# outline
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_inset $core_inset [expr {$die_width - $core_inset}] [expr {$die_height - $core_inset}]]
source $platform/openRoad/make_tracks.tcl

# partitions
# place_macro puts the lower left corner of the turned outline at the point
set block [ord::get_db_block]
foreach {name x y orientation} $partitions {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne "sbp_part"} {
    error "partition $name is missing"
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}

# pins
proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}
# each sample port sits on the M4 track of its partition pin, so that its
# buffer in the edge channel has a straight wire on both sides
foreach {name x y orientation} $partitions {
  set index [string index $name end]
  set inst [$block findInst $name]
  set edge_x [expr {$index % 2 ? $die_width : 0.0}]
  foreach port [get_ports [list smp${index}_clk smp${index}_rst_n smp${index}_trn smp${index}_data[*]]] {
    set port_name [get_full_name $port]
    set pin_name [string map [list smp${index}_ smp_] $port_name]
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
      error "partition $name has no pin $pin_name"
    }
    set box [$iterm getBBox]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
    place_pin -pin_name $port_name -layer $pin_layer -location [list $edge_x $pin_y] -force_to_die_boundary
  }
}
set spine_west [expr {[lindex $partitions 1] + $partition_width}]
set spine_east [lindex $partitions 5]
set_io_pin_constraint -region bottom:$spine_west-$spine_east -pin_names [port_names {core_clk core_rst_n}]
set centre [expr {$die_width / 2.0}]
set_io_pin_constraint -region top:[expr {$centre - 48}]-[expr {$centre + 48}] \
  -pin_names [port_names {cmd_* rpt_* scan_en scan_in[*] scan_out[*]}]
place_pins -hor_layers $pin_layer -ver_layers M5 -min_distance 2 -min_distance_in_tracks -corner_avoidance 2

# taps
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo

write_db $build/2_floorplan.odb
