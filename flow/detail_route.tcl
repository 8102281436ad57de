set input_db $::env(BUILD_DIR)/8_global.odb
source flow/load.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set reports $build/8_route
file mkdir $reports

# detailed route
detailed_route -output_drc $reports/drc.rpt -output_maze $reports/maze.log \
  -droute_end_iter 64 -drc_report_iter_step 8 -verbose 1
set violations [detailed_route_num_drvs]
set antennas [check_antennas -report_file $reports/antenna.rpt]
set file [open $reports/summary.rpt a]
puts $file "router violations $violations antenna violations $antennas"
close $file
write_db $build/8_route.odb
if {$violations || $antennas} {
  error "detailed route left $violations violations and $antennas antenna violations"
}
