# the detailed router alone, PROBE_PASSES passes, on a database written in
# front of it by route_pass.tcl
set input_db $::env(PROBE_DB)
source flow/load.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

detailed_route -output_drc $build/probe_drc.rpt -droute_end_iter $::env(PROBE_PASSES) \
  -drc_report_iter_step 8 -verbose 1
puts "probe violations [detailed_route_num_drvs]"
write_def $build/probe_routed.def
