set eco_label "readout restart"
set eco_input 10_eco
set eco_stage 11_readout
set eco_module u_spine/u_scheduler
set eco_unit scheduler
set eco_prefix readout_restart_
source flow/functional_eco.tcl
set scheduler $eco_module

# lanes of the spine, the step of column_q
set lane_names [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^u_spine/g_lane\[(\d+)\]\.} [string map {\\ {}} [$inst getName]] -> lane]} {
    dict set lane_names $lane 1
  }
}
set lanes [dict size $lane_names]
if {$lanes == 0} {
  error "readout restart: no Doppler lane in the spine"
}

# existing nets the patch reads
foreach name {readout_enter readout credit_ok group_issue} {
  dict set anchors $name [named_net u_spine/$name]
}

# a net and the nets that buffers repeat it on
proc buffered_nets {net} {
  set nets [dict create]
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    dict set nets [$net getName] $net
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        lappend pending [pin_net [$iterm getInst] Y]
      }
    }
  }
  return $nets
}
set reset_nets [buffered_nets [named_net u_spine/srst_n]]

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return {}
}

# the one input pin of a cell on a net of the reset tree
proc reset_pin {inst} {
  global reset_nets
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && [dict exists $reset_nets [$net getName]]} {
      lappend found $iterm
    }
  }
  if {[llength $found] != 1} {
    error "readout restart: [$inst getName] has [llength $found] pins on the core reset"
  }
  return [lindex $found 0]
}

# group_column_q clears with the reset pin of its next-state cell
set group_pins {}
for {set bit 0} {$bit < 10} {incr bit} {
  set next [driver [pin_net [register "group_column_q\[$bit\]"] D]]
  if {$next eq "" || [string match SDF* [[$next getMaster] getName]]} {
    error "readout restart: group_column_q\[$bit\] has no next-state cell"
  }
  lappend group_pins [reset_pin $next]
}
dict set anchors reset_n [[lindex $group_pins 0] getNet]

# column_q is cleared out of readout
# The synthesized register keeps column_q while srst_n and (readout_enter or
# readout) hold, in the cells that read both the inverted reset and the NOR
# of readout_enter and readout (after its buffers). Those cells take the new
# clear instead.
set idle_net {}
foreach iterm [[dict get $anchors readout_enter] getITerms] {
  set inst [$iterm getInst]
  if {![$iterm isInputSignal] || ![string match $scheduler/* [$inst getName]]
      || ![string match NOR2* [[$inst getMaster] getName]]} {
    continue
  }
  foreach pin {A B} {
    if {[pin_net $inst $pin] eq [dict get $anchors readout]} {
      set idle_net [pin_net $inst Y]
    }
  }
}
if {$idle_net eq ""} {
  error "readout restart: no NOR of readout_enter and readout in the scheduler"
}
set idle_nets [buffered_nets $idle_net]
proc reads_inverted_reset {inst} {
  global reset_nets
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL"} {
      continue
    }
    set source [driver $net]
    if {$source ne "" && [string match INV* [[$source getMaster] getName]]
        && [dict exists $reset_nets [[pin_net $source A] getName]]} {
      return 1
    }
  }
  return 0
}
set hold_pins {}
dict for {name net} $idle_nets {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [reads_inverted_reset [$iterm getInst]]} {
      lappend hold_pins $iterm
    }
  }
}
if {[llength $hold_pins] == 0} {
  error "readout restart: no cell holds column_q on readout_enter or readout"
}

# column_q's next state in the bits of the lane count
set lane_bits {}
for {set bit 0} {$bit < 11} {incr bit} {
  if {($lanes >> $bit) & 1} {
    lappend lane_bits $bit
    dict set anchors column_old$bit [pin_net [register "column_q\[$bit\]"] D]
  }
}

# group_issue, driven by an inverter of the old comparison
set issue_driver [driver [dict get $anchors group_issue]]
if {$issue_driver eq "" || ![string match INV* [[$issue_driver getMaster] getName]]} {
  error "readout restart: group_issue is not driven by an inverter"
}
dict set anchors issue_old_n [pin_net $issue_driver A]

# the patch
# A readout starts at column 0 in its readout_enter cycle. A restart is
# readout_enter with credit, which holds only at a group boundary: it issues
# a group, column_q takes LANES and group_column_q 0, and otherwise column_q
# is kept only in readout. readout_enter and readout decode one state
# register, which synthesis may recode, so the patch holds for every value
# of both. Cells are placed in this order, so that the first ones sit at
# the registers that they feed.
cell readout_restart_issue_n AND2x2 A issue_old_n B start_n Y issue_n
cell readout_restart_column_clear NAND2x1 A readout B start_n Y column_clear
foreach bit $lane_bits {
  cell readout_restart_column$bit AO21x1 A1 start A2 reset_n B column_old$bit Y column_next$bit
}
cell readout_restart_group_keep AND2x2 A reset_n B start_n Y group_keep
cell readout_restart_start INVx1 A start_n Y start
cell readout_restart_start_n NAND2x1 A readout_enter B credit_ok Y start_n

# rewiring
# every net that gains or loses a pin is routed again
set rewired {}
set left_nets {}
proc move_pin {iterm net} {
  global touched_nets rewired left_nets
  set old [$iterm getNet]
  dict set touched_nets [$old getName] $old
  dict set touched_nets [$net getName] $net
  lappend left_nets $old
  $iterm disconnect
  $iterm connect $net
  lappend rewired "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# a cell whose outputs no longer drive anything goes, and the cells that
# fed only it follow
set removed_cells {}
proc remove_dead {inst} {
  global touched_nets freed_sites removed_cells
  if {[[$inst getMaster] isSequential] || [$inst isBlock]} {
    return
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      return
    }
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched_nets [$net getName] $net
      if {[$iterm isInputSignal]} {
        lappend inputs $net
      }
    }
  }
  lassign [$inst getLocation] x y
  lappend freed_sites $x $y [[$inst getMaster] getWidth]
  lappend removed_cells "[$inst getName] [[$inst getMaster] getName]"
  odb::dbInst_destroy $inst
  foreach net $inputs {
    set source [driver $net]
    if {$source ne ""} {
      remove_dead $source
    }
  }
}

set new_cells [build_patch]
move_pin [$issue_driver findITerm A] [patch_net issue_n]
foreach iterm $hold_pins {
  move_pin $iterm [patch_net column_clear]
}
foreach bit $lane_bits {
  move_pin [[register "column_q\[$bit\]"] findITerm D] [patch_net column_next$bit]
}
foreach iterm $group_pins {
  move_pin $iterm [patch_net group_keep]
}
foreach net $left_nets {
  set source [driver $net]
  if {$source ne ""} {
    remove_dead $source
  }
}
puts "readout restart: [llength $new_cells] cells and [dict size $new_nets] nets added, [llength $removed_cells] removed, [llength $rewired] pins rewired"

collect_fill
place_patch $new_cells
global_connect

# patch ends: the register and macro pins that the new cells feed
set patch_ends {}
set pending {}
foreach inst $new_cells {
  lappend pending [pin_net $inst Y]
}
set seen [dict create]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[$inst getMaster] isSequential] || [$inst isBlock]} {
      lappend patch_ends [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
}
if {[llength $patch_ends] == 0} {
  error "readout restart: the patch feeds no register"
}
puts "readout restart: [llength $patch_ends] patch ends"
repair_patch

# routing, with no clock net but the edge nets changed, since the patch
# adds no register
set allowed_clocks {}
set fill_prefix READOUT_RESTART_FILLER_
proc summary_lines {} {
  global new_cells removed_cells rewired touched_nets
  set added {}
  foreach inst $new_cells {
    lappend added "[$inst getName] [[$inst getMaster] getName]"
  }
  set removed [join $removed_cells {, }]
  if {$removed eq ""} {
    set removed none
  }
  return [list "added [join $added {, }]" \
            "removed cells $removed" \
            "resized none" \
            "rewired [join $rewired { }]" \
            "nets [join [lsort [dict keys $touched_nets]] { }]"]
}
source flow/functional_eco_route.tcl

# the patch's timing on its own extraction, which the swaps that follow
# start from; the route adds the wires that the estimate above left out
foreach corner $corners {
  read_spef -corner $corner $build/$eco_stage.spef
}
report_checks -path_delay max -to $patch_ends -group_path_count 5 -format full_clock_expanded > $reports/patch_setup_routed.rpt
report_checks -path_delay min -to $patch_ends -group_path_count 5 -format full_clock_expanded > $reports/patch_hold_routed.rpt
set routed_slack [format "routed patch setup slack %.1f ps, hold slack %.1f ps" [patch_slack max] [patch_slack min]]
puts "readout restart: $routed_slack"
set file [open $reports/summary.rpt a]
puts $file $routed_slack
close $file
