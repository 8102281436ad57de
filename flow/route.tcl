set input_db $::env(BUILD_DIR)/7_cts.odb
source flow/load.tcl
source flow/reports.tcl
source flow/$level/backend.tcl
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set reports $build/8_route
file mkdir $reports

# global route
# the router stops on any overflow, and the congestion report is kept for
# the picture
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
pin_access
global_route -congestion_iterations 100 -congestion_report_file $reports/congestion.rpt -verbose

# repair on the routed estimate
# a second round repairs what the rerouting of the first one moved
estimate_parasitics -global_routing
repair_design -slew_margin 10 -cap_margin 10
foreach round {1 2} {
  repair_timing -setup -skip_last_gasp -repair_tns 100
  repair_timing -hold -hold_margin $route_hold_margin -max_buffer_percent 20
  global_route -start_incremental
  detailed_placement {*}$placement_options
  global_route -end_incremental -congestion_report_file $reports/congestion_repair_$round.rpt
  estimate_parasitics -global_routing
}
write_stage_reports $reports/global

# antennas
# the kit's LEF has no antenna rules, so this finds nothing unless they change
if {[check_antennas -report_file $reports/antenna_global.rpt]} {
  repair_antennas
  check_placement
}

write_db $build/8_global.odb
