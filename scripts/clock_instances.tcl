set status [catch {
  if {[info exists ::env(CHECK_CLOCKS)] && $::env(CHECK_CLOCKS) eq "ideal"} {
    error "the clock figures need propagated clocks"
  }
  source scripts/flat_load.tcl

  # shift holds scan_en at 1, and OpenSTA passes no rising edge through a
  # clock gate whose SE is held at 1, so the registers behind the gates would
  # have no rising arrival. The clock arrivals are read with scan_en free,
  # once its fanout is shown to end, through buffers, only at SE pins of scan
  # flops and clock gates. Those pins have timing checks and no arc to an
  # output, so the value of scan_en changes no delay on a clock path
  if {$mode eq "shift"} {
    set scan_en [get_ports -quiet scan_en]
    if {$scan_en eq ""} {
      error "the design has no scan_en port"
    }
    unset_case_analysis $scan_en
    # get_fanout does not cross into a hierarchical instance, so each
    # partition's own scan_en pin is a start too
    set starts [list $scan_en]
    foreach instance $partitions {
      set pin [get_pins -quiet $instance/scan_en]
      if {$pin eq ""} {
        error "$instance has no scan_en pin"
      }
      lappend starts $pin
    }
    set gate_pins 0
    set flop_pins 0
    set buffers 0
    foreach start $starts {
      foreach pin [get_fanout -from $start -trace_arcs all] {
        if {[get_property $pin is_hierarchical] || [get_property $pin is_port]} {
          continue
        }
        set name [get_full_name $pin]
        set cell [get_property [$pin instance] ref_name]
        set lib_pin [get_property $pin lib_pin_name]
        if {[string match {ICG*} $cell] && $lib_pin eq "SE"} {
          incr gate_pins
        } elseif {[string match {SDF*} $cell] && $lib_pin eq "SE"} {
          incr flop_pins
        } elseif {[regexp {^(BUF|HB)} $cell] && $lib_pin in {A Y}} {
          incr buffers
        } else {
          error "scan_en reaches $name of $cell, which is neither a buffer nor the SE pin of a scan flop or clock gate"
        }
      }
    }
    if {!$gate_pins} {
      error "scan_en reaches no clock gate, so the arrivals in shift need no free scan_en"
    }
    puts "clock $mode $corner: scan_en reaches $gate_pins clock-gate SE pins and $flop_pins scan-flop SE pins through [expr {$buffers / 2}] buffers; arrivals are read with scan_en free"
  }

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
  set groups [concat $partitions u_spine]

  proc late_rise {pin} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} {
      error "[get_full_name $pin] has no rising arrival"
    }
    return [sta::time_sta_ui [$path arrival]]
  }

  proc pin_slew {pin} {
    set slews {}
    foreach property {slew_max_rise slew_max_fall} {
      set slew [get_property $pin $property]
      if {[string is double -strict $slew] && $slew > -1e20} {
        lappend slews $slew
      }
    }
    if {![llength $slews]} {
      error "[get_full_name $pin] has no slew"
    }
    return [tcl::mathfunc::max {*}$slews]
  }

  proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  }

  proc group_of {name} {
    set group u_spine
    regexp {^(u_part[0-3])/} $name -> group
    return $group
  }

  set clocks {}
  foreach clock [all_clocks] {
    lappend clocks [get_full_name $clock]
  }
  if {"core_clk" ni $clocks} {
    error "the constraints define no core_clk"
  }

  # sinks
  # memory clock pins are register clock pins too, and are taken once, as
  # memory sinks
  set memories [get_cells -hierarchical -filter "ref_name =~ fake*" *]
  if {[llength $memories] != 48} {
    error "found [llength $memories] memories, not 48"
  }
  set memory_names {}
  foreach memory $memories {
    dict set memory_names [get_full_name $memory] 1
  }
  set sinks {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {![dict exists $memory_names [get_full_name [$pin instance]]]} {
      lappend sinks $pin flop
    }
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

  # insertion of every sink
  # the late rising arrival with the constraints' derates, less that at the
  # clock port, which holds the port driver's delay
  # the port arrivals are read after a sink's, once the search has run
  proc insertion {pin clock} {
    if {![info exists ::port_arrival($clock)]} {
      set sources [get_property [get_clocks $clock] sources]
      if {[llength $sources] != 1} {
        error "$clock has [llength $sources] sources"
      }
      set late [late_rise $pin]
      set ::port_arrival($clock) [late_rise [sta::get_port_pin_error port [get_full_name [lindex $sources 0]]]]
      return [expr {$late - $::port_arrival($clock)}]
    }
    return [expr {[late_rise $pin] - $::port_arrival($clock)}]
  }
  # every sink with its insertion goes to a table
  array set arrivals {}
  array set worst_slew {}
  set sink_table [open $reports/${mode}_${corner}_arrivals.tsv w]
  puts $sink_table "pin\tkind\tclock\tarrival_ps"
  foreach {pin kind} $sinks {
    set name [get_full_name $pin]
    set pin_clocks [get_property $pin clocks]
    if {[llength $pin_clocks] != 1} {
      error "$name is reached by [llength $pin_clocks] clocks"
    }
    set clock [get_full_name [lindex $pin_clocks 0]]
    set arrival [insertion $pin $clock]
    if {$kind eq "memory"} {
      set arrival [expr {$arrival + $memory_offset}]
    }
    puts $sink_table [format "%s\t%s\t%s\t%.1f" $name $kind $clock $arrival]
    if {$clock eq "core_clk"} {
      if {![info exists earliest_sink] || $arrival < [lindex $earliest_sink 0]} {
        set earliest_sink [list $arrival $name]
      }
      if {![info exists latest_sink] || $arrival > [lindex $latest_sink 0]} {
        set latest_sink [list $arrival $name]
      }
    }
    set slew [pin_slew $pin]
    foreach group [list [group_of $name] all] {
      lappend arrivals($clock,$group,$kind) $arrival
      lappend arrivals($clock,$group) $arrival
      if {![info exists worst_slew($clock,$group)] || $slew > [lindex $worst_slew($clock,$group) 0]} {
        set worst_slew($clock,$group) [list $slew $name]
      }
    }
  }

  close $sink_table
  if {![info exists earliest_sink]} {
    error "core_clk reaches no sink"
  }
  puts [format "clock %s %s core_clk earliest sink %.1f ps %s" $mode $corner {*}$earliest_sink]
  puts [format "clock %s %s core_clk latest sink %.1f ps %s" $mode $corner {*}$latest_sink]

  # partition clock pins
  # a hierarchical pin has no timing node, so its arrival is read at the
  # earliest cell input behind it, the partition's port buffer
  array set pin_arrival {}
  foreach instance $partitions {
    foreach pin [get_pins -quiet $instance/* -filter "direction == input"] {
      set port [string map {[ \\[ ] \\]} [string range [get_full_name $pin] [string length $instance/] end]]
      foreach load [get_pins -quiet -of_objects [get_nets -quiet $instance/$port] -filter "direction == input"] {
        if {[get_property $load is_hierarchical]} {
          continue
        }
        foreach clock [get_property $load clocks] {
          set clock [get_full_name $clock]
          set arrival [insertion $load $clock]
          if {![info exists pin_arrival($clock,$instance)] || $arrival < [lindex $pin_arrival($clock,$instance) 0]} {
            set pin_arrival($clock,$instance) [list $arrival [get_full_name $pin]]
          }
        }
      }
    }
  }

  # figures
  # insertion is judged on every row and skew across the core domain only
  set table [open $reports/${mode}_$corner.tsv w]
  puts $table [join {mode corner clock instance clock_pin pin_ps flops flop_min_ps flop_mean_ps flop_max_ps \
                       memory_pins memory_min_ps memory_mean_ps memory_max_ps skew_ps slew_ps slew_pin verdict} \t]
  set failures 0
  set rows {}
  foreach clock $clocks {
    if {![info exists arrivals($clock,all)]} {
      error "$clock reaches no sink"
    }
    foreach group $groups {
      if {[info exists arrivals($clock,$group)]} {
        lappend rows $clock $group
      } elseif {$clock eq "core_clk" || $clock eq "smp[string index $group end]_clk"} {
        error "$clock reaches no sink in $group"
      }
    }
  }
  lappend rows core_clk all
  puts "clock $mode $corner figures in ps: pin arrival, flops and memory pins as count min/mean/max, skew, worst clock-pin slew"
  foreach {clock group} $rows {
    set line [format "clock %s %s %s %s:" $mode $corner $clock $group]
    set row [list $mode $corner $clock $group]

    if {[info exists pin_arrival($clock,$group)]} {
      lassign $pin_arrival($clock,$group) arrival pin
      append line [format " pin %s %.1f," $pin $arrival]
      lappend row $pin [format %.1f $arrival]
    } elseif {$group in $partitions} {
      error "$clock reaches $group through no input pin"
    } else {
      lappend row - -
    }

    foreach {kind label} {flop flops memory {memory pins}} {
      if {![info exists arrivals($clock,$group,$kind)]} {
        append line " no $label,"
        lappend row 0 - - -
        continue
      }
      set values $arrivals($clock,$group,$kind)
      set figures [list [tcl::mathfunc::min {*}$values] [mean $values] [tcl::mathfunc::max {*}$values]]
      append line [format " %d %s %.1f/%.1f/%.1f," [llength $values] $label {*}$figures]
      lappend row [llength $values] {*}[lmap value $figures {format %.1f $value}]
    }

    set values $arrivals($clock,$group)
    set latest [tcl::mathfunc::max {*}$values]
    set skew [expr {$latest - [tcl::mathfunc::min {*}$values]}]
    lassign $worst_slew($clock,$group) slew slew_pin
    append line [format " skew %.1f, slew %.1f at %s" $skew $slew $slew_pin]
    lappend row [format %.1f $skew] [format %.1f $slew] $slew_pin

    set verdict PASS
    if {$latest > $insertion_limit} {
      set verdict FAIL
    }
    append line [format ", limit insertion %.0f" $insertion_limit]
    if {$group eq "all"} {
      append line [format " skew %.0f" $skew_limit]
      if {$skew > $skew_limit} {
        set verdict FAIL
      }
    }
    if {$verdict eq "FAIL"} {
      incr failures
    }
    puts "$line: $verdict"
    lappend row $verdict
    puts $table [join $row \t]
  }
  close $table
  puts "table $reports/${mode}_$corner.tsv"

  if {$failures} {
    error "$failures clock limits missed"
  }
} message]

if {$status} {
  puts "clock instances: FAIL ($message)"
  exit 1
}
puts "clock instances: PASS"
exit 0
