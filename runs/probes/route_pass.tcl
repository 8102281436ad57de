# the route stage as committed, stopped after PROBE_PASSES passes of the
# detailed router, with the database and DEF before the router and the DEF
# after it
rename detailed_route detailed_route_stage
proc detailed_route {args} {
  global build
  write_db $build/probe_before.odb
  write_def $build/probe_before.def

  set at [lsearch -exact $args -droute_end_iter]
  lset args [expr {$at + 1}] $::env(PROBE_PASSES)
  detailed_route_stage {*}$args
  puts "probe violations [detailed_route_num_drvs]"
  write_def $build/probe_routed.def
  exit
}

source flow/route.tcl
