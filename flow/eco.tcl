# ECO on the routed and filled database: threshold-voltage swaps only.
# The three flavours of a cell share one footprint and one set of pin
# shapes, so a swap leaves placement and wires as they are; only the stream
# changes. Setup misses at the slow corner take a faster flavour on their
# worst path where the fast corner's hold allows it, and hold misses at the
# fast corner a slower one where the slow corner's setup allows it. Timing is
# read on the extracted wires, at both corners, in the flow mode, whose
# paths are those of func and shift together.
# the top runs it twice, on the base's filled database and after the
# functional ECO, so the stage names can be given
set eco_input 9_finish
set eco_output final
set eco_reports 9_eco
foreach {variable name} {eco_input ECO_INPUT eco_output ECO_OUTPUT eco_reports ECO_REPORTS} {
  if {[info exists ::env($name)]} {
    set $variable $::env($name)
  }
}
set input_db $::env(BUILD_DIR)/$eco_input.odb
source flow/load.tcl
source flow/reports.tcl
source flow/$level/backend.tcl
set ::clock_tree_built 1
read_constraints
set reports $build/$eco_reports
file mkdir $reports

# the finish stage's extraction: a swap moves no wire, so it holds for the
# final layout too, and no extraction runs in this session, since it would
# reorder the wires before they are written
foreach corner $corners {
  read_spef -corner $corner $build/$eco_input.spef
}
write_stage_reports $reports/before

# targets: setup at the slow corner is brought to 5 ps, hold at the fast
# corner to 8 ps, which leaves room for the few ps that flat timing reads
# worse than a block alone
set eco_setup_target 5.0
set eco_hold_target 8.0
set eco_rounds 4

# the flavours from fastest to slowest
set flavours {SL L R}
proc flavour_of {master} {
  if {[regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem flavour]} {
    return [list $stem $flavour]
  }
  return {}
}

# the next flavour in a direction (-1 faster, +1 slower), or nothing
proc next_master {master step} {
  global flavours
  set parts [flavour_of $master]
  if {$parts eq ""} {
    return {}
  }
  lassign $parts stem flavour
  set index [expr {[lsearch $flavours $flavour] + $step}]
  if {$index < 0 || $index >= [llength $flavours]} {
    return {}
  }
  set cells [get_lib_cells -quiet */$stem[lindex $flavours $index]]
  if {[llength $cells] == 0} {
    return {}
  }
  return [lindex $cells 0]
}

# the worst slack through any pin of an instance, on one side, in ps
proc instance_slack {inst side} {
  set worst 1e9
  foreach pin [get_pins -of_objects $inst] {
    set slack [get_property $pin slack_$side]
    if {![string is double -strict $slack]} {
      continue
    }
    if {$slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# a cell that drives a clock net (a tree buffer or a clock gate) keeps its
# flavour, since the tree's balance rests on it; so do macros and fixed cells
proc swappable {inst} {
  set db_inst [sta::sta_to_db_inst $inst]
  if {[$db_inst isBlock] || [$db_inst isFixed]} {
    return 0
  }
  foreach iterm [$db_inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

# instances of an endpoint's worst path, from the end backwards
proc path_instances {path} {
  set insts {}
  set names {}
  foreach pin [[$path path] pins] {
    if {[$pin is_top_level_port]} {
      continue
    }
    set inst [$pin instance]
    set name [get_full_name $inst]
    if {[lsearch -exact $names $name] >= 0} {
      continue
    }
    lappend names $name
    if {[swappable $inst]} {
      lappend insts $inst
    }
  }
  return $insts
}

# one round: each endpoint under its target gets at most one swap, on the
# cell of its worst path with the most room on the other side. The paths
# are read out first, since any timing update frees them
proc eco_round {side target guard_side guard} {
  set step [expr {$side eq "max" ? -1 : 1}]
  set swaps 0
  set ends {}
  foreach path [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 \
                  -slack_max $target] {
    lappend ends [list [sta::time_sta_ui [$path slack]] [path_instances $path]]
  }
  foreach end $ends {
    lassign $end slack insts
    set best {}
    set best_room -1e9
    foreach inst $insts {
      set master [$inst liberty_cell]
      set next [next_master [get_name $master] $step]
      if {$next eq ""} {
        continue
      }
      set room [instance_slack $inst $guard_side]
      if {$room > $guard && $room > $best_room} {
        set best [list $inst $master $next]
        set best_room $room
      }
    }
    if {$best eq ""} {
      continue
    }
    lassign $best inst master next
    replace_cell $inst $next
    # keep it only if the other side stays above its guard
    if {[instance_slack $inst $guard_side] <= $guard} {
      replace_cell $inst $master
      continue
    }
    puts [format "eco: %-4s %7.1f ps  %s %s -> %s" $side $slack [get_full_name $inst] \
            [get_name $master] [get_name $next]]
    incr swaps
  }
  return $swaps
}

# setup first, then hold, then setup again on what hold took
set total 0
foreach {side target guard_side guard} [list max $eco_setup_target min $eco_hold_target \
                                          min $eco_hold_target max $eco_setup_target \
                                          max $eco_setup_target min $eco_hold_target] {
  for {set round 1} {$round <= $eco_rounds} {incr round} {
    set swaps [eco_round $side $target $guard_side $guard]
    puts "eco: $side round $round, $swaps swaps"
    incr total $swaps
    if {$swaps == 0} {
      break
    }
  }
}
puts "eco: $total swaps in all"

write_db $build/$eco_output.odb
write_def $build/$eco_output.def
write_verilog $build/$eco_output.v
write_sdc -no_timestamp $build/$eco_output.sdc
file copy -force $build/$eco_input.spef $build/$eco_output.spef
write_stage_reports $reports
set file [open $reports/summary.rpt a]
puts $file "eco swaps $total"
puts $file [string trim [exec tail -1 $build/8_route/summary.rpt]]
close $file
