set source $::env(VIEW_SOURCE)
set views $::env(VIEW_DIR)
set input_db $::env(BUILD_DIR)/$source.odb
source flow/load.tcl
# the view is written without port drivers, because write_timing_model would
# count the clock driver into every arc
set timing_model_view 1
if {$source ne "6_place"} {
  set ::clock_tree_built 1
}
read_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
if {$source eq "final"} {
  read_spef $build/final.spef
} else {
  estimate_parasitics -placement
}

set corner [lindex $corners 0]
file mkdir $views
write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib
# the timing groups come out in a varying order: a fixed one keeps a rebuilt
# partition's views equal, so the top's stages that read them stay up to date
exec python3 flow/lib_order.py $views/${level}_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
}

# clock insertion that the view carries, for the tree of the level above
set file [open $views/${level}_$corner.clock w]
foreach clock [all_clocks] {
  puts $file [format "%s %.1f" [get_name $clock] [mean_clock_arrival [get_name $clock]]]
}
close $file
