set status [catch {
  source scripts/flat_load.tcl

  set required 0.0
  if {[info exists ::env(CHECK_SLACK_PS)]} {
    set required $::env(CHECK_SLACK_PS)
  }
  set sides {max setup min hold}
  if {$corner eq "FF"} {
    set sides {min hold}
  }
  set failures 0

  # slack
  foreach {side check} $sides {
    set worst [sta::worst_slack_cmd $side]
    # an infinite slack means that nothing was timed
    if {abs($worst) > 1e-6} {
      error "no $check path is constrained"
    }
    set wns [sta::time_sta_ui $worst]
    set tns [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
    set verdict PASS
    if {$wns < $required} {
      set verdict FAIL
      incr failures
    }
    puts [format "flat timing %s %s %s: WNS %+.1f ps, TNS %.1f ps, limit WNS >= %.1f ps: %s" \
            $mode $corner $check $wns $tns $required $verdict]
    report_checks -path_delay $side -group_path_count 10 -format full_clock_expanded \
      -fields {slew cap fanout} > $reports/$check.rpt
  }

  # paths across the partition edges
  # the worst path into and out of each instance, through its pins
  foreach {side check} $sides {
    set crossing $reports/${check}_crossing.rpt
    close [open $crossing w]
    foreach instance $partitions {
      foreach direction {input output} {
        set pins [get_pins -filter "direction == $direction" $instance/*]
        set ends [find_timing_paths -path_delay $side -through $pins -group_path_count 1 -sort_by_slack]
        if {![llength $ends]} {
          error "no $check path runs through the ${direction}s of $instance"
        }
        set end [lindex $ends 0]
        set slack [get_property $end slack]
        puts [format "flat timing %s %s %s %s %s: worst %+.1f ps from %s to %s" $mode $corner $check \
                $instance $direction $slack [get_full_name [get_property $end startpoint]] \
                [get_full_name [get_property $end endpoint]]]
        set file [open $crossing a]
        puts $file "\n$instance ${direction}s"
        close $file
        report_checks -path_delay $side -through $pins -format full_clock_expanded >> $crossing
      }
    }
  }

  # paths through the functional ECOs' cells
  # the top's netlist is the delivered one, so every late change lies on
  # timed paths of the assembly
  if {[info exists ::env(CHECK_THROUGH)]} {
    set through $reports/through.rpt
    close [open $through w]
    foreach pattern $::env(CHECK_THROUGH) {
      set pins [get_pins -quiet -filter "direction == output" $pattern/*]
      if {![llength $pins]} {
        error "no cell output matches $pattern"
      }
      foreach {side check} $sides {
        set ends [find_timing_paths -path_delay $side -through $pins -group_path_count 1 -sort_by_slack]
        if {![llength $ends]} {
          error "no $check path runs through $pattern"
        }
        set end [lindex $ends 0]
        puts [format "flat timing %s %s %s through %s: worst %+.1f ps from %s to %s" $mode $corner $check \
                $pattern [get_property $end slack] [get_full_name [get_property $end startpoint]] \
                [get_full_name [get_property $end endpoint]]]
        set file [open $through a]
        puts $file "\n$check through $pattern"
        close $file
        report_checks -path_delay $side -through $pins -format full_clock_expanded >> $through
      }
    }
  }

  if {$failures} {
    error "$failures slack limits missed"
  }
} message]

set session "[lindex [array get ::env SIGNOFF_MODE] 1] [lindex [array get ::env CHECK_CORNER] 1]"
if {$status} {
  puts "flat timing $session: FAIL ($message)"
  exit 1
}
puts "flat timing $session: PASS"
exit 0
