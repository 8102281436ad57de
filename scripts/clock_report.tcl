set status [catch {
  if {[info exists ::env(CHECK_CLOCKS)] && $::env(CHECK_CLOCKS) eq "ideal"} {
    error "the clock report needs propagated clocks"
  }
  source scripts/flat_load.tcl

  set insertion_limit 600.0
  if {[info exists ::env(CHECK_INSERTION_PS)]} {
    set insertion_limit $::env(CHECK_INSERTION_PS)
  }
  set skew_limit 100.0
  if {[info exists ::env(CHECK_SKEW_PS)]} {
    set skew_limit $::env(CHECK_SKEW_PS)
  }
  # each memory's abstract omits 80 ps of clock insertion inside the macro
  set memory_offset 80.0

  proc late_rise {pin} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} {
      error "[get_full_name $pin] has no rising arrival"
    }
    return [sta::time_sta_ui [$path arrival]]
  }

  # sinks
  # a memory's clock pins are register clock pins too, and are taken once,
  # below, with the insertion inside the memory added
  set memories [get_cells -hierarchical -filter "ref_name =~ fake*" *]
  set memory_names {}
  foreach memory $memories {
    dict set memory_names [get_full_name $memory] 1
  }
  set sinks {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[dict exists $memory_names [get_full_name [$pin instance]]]} {
      continue
    }
    lappend sinks $pin flop
  }
  if {[llength $memories] != 48} {
    error "found [llength $memories] memories, not 48"
  }
  foreach memory $memories {
    set clock_pins [get_pins -quiet -of_objects $memory -filter "lib_pin_name =~ *clk"]
    if {![llength $clock_pins]} {
      error "memory [get_full_name $memory] has no clock pin"
    }
    foreach pin $clock_pins {
      lappend sinks $pin memory
    }
  }

  # arrivals
  # the late arrival of the rising edge, with the constraints' derates, less
  # that of the clock port, which holds the port driver's delay
  set table [open $reports/clock_arrivals.tsv w]
  puts $table "pin\tkind\tclock\tarrival_ps"
  array set arrivals {}
  foreach {pin kind} $sinks {
    set name [get_full_name $pin]
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
      error "$name is reached by [llength $clocks] clocks"
    }
    set clock [get_full_name [lindex $clocks 0]]
    set arrival [expr {[late_rise $pin] - [late_rise [sta::get_port_pin_error port $clock]]}]
    if {$kind eq "memory"} {
      set arrival [expr {$arrival + $memory_offset}]
    }
    puts $table [format "%s\t%s\t%s\t%.1f" $name $kind $clock $arrival]
    set group u_spine
    regexp {^(u_part[0-3])/} $name -> group
    lappend arrivals($clock,$group) $arrival
    lappend arrivals($clock,all) $arrival
    if {$clock eq "core_clk"} {
      if {![info exists earliest_sink] || $arrival < [lindex $earliest_sink 0]} {
        set earliest_sink [list $arrival $name]
      }
      if {![info exists latest_sink] || $arrival > [lindex $latest_sink 0]} {
        set latest_sink [list $arrival $name]
      }
    }
    set slew [get_property $pin slew_max_rise]
    if {$slew ne "" && (![info exists worst_slew] || $slew > [lindex $worst_slew 0])} {
      set worst_slew [list $slew $name]
    }
  }
  close $table
  puts [format "clock %s core_clk earliest sink %.1f ps %s" $corner {*}$earliest_sink]
  puts [format "clock %s core_clk latest sink %.1f ps %s" $corner {*}$latest_sink]
  puts [format "clock %s worst clock-pin slew %.1f ps %s (the sign-off judges slew at TT)" $corner {*}$worst_slew]

  # figures
  # skew is judged across the whole core domain, and on the sample trees
  # only insertion is judged
  set failures 0
  set rows {}
  foreach group [concat $partitions u_spine all] {
    lappend rows core_clk $group
  }
  foreach index {0 1 2 3} {
    lappend rows smp${index}_clk u_part$index
  }
  foreach {clock group} $rows {
    if {![info exists arrivals($clock,$group)]} {
      error "$clock reaches no sink in $group"
    }
    set values $arrivals($clock,$group)
    set latest [tcl::mathfunc::max {*}$values]
    set earliest [tcl::mathfunc::min {*}$values]
    set skew [expr {$latest - $earliest}]
    set verdict PASS
    if {$latest > $insertion_limit} {
      set verdict FAIL
    }
    set skew_judged [expr {$clock eq "core_clk" && $group eq "all"}]
    if {$skew_judged && $skew > $skew_limit} {
      set verdict FAIL
    }
    if {$verdict eq "FAIL"} {
      incr failures
    }
    set line [format "clock %s %s %s: %d sinks, insertion %.1f to %.1f ps, skew %.1f ps, limit insertion %.0f ps" \
                $corner $clock $group [llength $values] $earliest $latest $skew $insertion_limit]
    if {$skew_judged} {
      append line [format ", skew %.0f ps" $skew_limit]
    }
    puts "$line: $verdict"
  }

  if {$failures} {
    error "$failures clock limits missed"
  }
} message]

if {$status} {
  puts "clock report: FAIL ($message)"
  exit 1
}
puts "clock report: PASS"
exit 0
