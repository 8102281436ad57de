# Where the top's static drop occurs. A diagnostic, not a check: the
# sign-off's ir check judges the grid. It solves one rail of a routed top
# with the sign-off's layer resistances and power, fed at the bump points of
# signoff/sbp_top.toml, and with the resistance of named layers scaled
# (IR_SCALE "M9 0.001 V8 0.001"), so that a run with one path taken out
# shows that path's share.
# A database from before placement takes IR_PARTIAL=1, which leaves out
# the power of every instance that is missing or not placed.
# usage: IR_DB=final.odb IR_NET=VDD IR_POWER=instances.tsv IR_PART_MW=95.16
#        IR_SOURCES=signoff/sbp_top.toml [IR_SCALE=...] [IR_FEED=dense]
#        IR_OUT=dir openroad -exit scripts/ir_split.tcl
read_db $::env(IR_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set net_name $::env(IR_NET)
set net [$block findNet $net_name]
set out $::env(IR_OUT)
file mkdir $out

# layer resistances
# ohm a square for metals, ohm a cut for vias, as the sign-off's analysis
# takes them
set ohms {
  V0 0.0 M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8
  M5 0.463 V5 11.8 M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401
  V9 6.3 Pad 0.401
}
set scale {}
if {[info exists ::env(IR_SCALE)]} {
  set scale $::env(IR_SCALE)
}
dict for {layer value} $ohms {
  if {[dict exists $scale $layer]} {
    set value [expr {$value * [dict get $scale $layer]}]
  }
  [$tech findLayer $layer] setResistance $value
}
set_pdnsim_net_voltage -net VDD -voltage 0.63
set_pdnsim_net_voltage -net VSS -voltage 0

# power of each instance
# the partitions stand as abstracts with no power of their own, so each
# takes the partition's sign-off figure
foreach inst [$block getInsts] {
  set instances([string map {\\ {}} [$inst getName]]) $inst
}
set file [open $::env(IR_POWER)]
gets $file
set total 0.0
while {[gets $file line] >= 0} {
  lassign [split $line \t] name cell internal switching leakage watts
  if {![info exists instances($name)]} {
    if {![info exists ::env(IR_PARTIAL)]} {
      error "ir_split: no instance $name"
    }
    continue
  }
  set inst $instances($name)
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    if {![info exists ::env(IR_PARTIAL)]} {
      error "ir_split: $name is not placed"
    }
    continue
  }
  if {$cell eq "sbp_part"} {
    set watts [expr {$::env(IR_PART_MW) / 1000.0}]
  }
  psm::set_inst_power $inst [sta::cmd_scene] $watts
  set total [expr {$total + $watts}]
}
close $file

# feed points
# the solver feeds a net over its pins, so the net gets one pin made of the
# feed points, each a 1.6 um square on M9
set file [open $::env(IR_SOURCES)]
set points {}
foreach line [split [read $file] \n] {
  if {[regexp "^sources\\.$net_name = (.*)\$" $line -> list]} {
    foreach {layer x y} [string map {\[ " " \] " " , " " \" " "} $list] {
      lappend points $layer $x $y
    }
  }
}
close $file
if {[info exists ::env(IR_FEED)] && $::env(IR_FEED) eq "dense"} {
  # every M9 strap fed every 5 um, which leaves no spreading from a bump
  set points {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      for {set y [expr {[$box yMin] / double($dbu) + 2.5}]} {$y < [$box yMax] / double($dbu)} {set y [expr {$y + 5.0}]} {
        lappend points M9 $x $y
      }
    }
  }
}
if {![llength $points]} {
  error "ir_split: no feed point for $net_name"
}
foreach bterm [$net getBTerms] {
  foreach pin [$bterm getBPins] {
    odb::dbBPin_destroy $pin
  }
}
set bterm [lindex [$net getBTerms] 0]
if {$bterm eq ""} {
  set bterm [odb::dbBTerm_create $net ${net_name}_feed]
}
set pin [odb::dbBPin_create $bterm]
set half [expr {int(0.8 * $dbu)}]
foreach {layer x y} $points {
  set cx [expr {int(round($x * $dbu))}]
  set cy [expr {int(round($y * $dbu))}]
  odb::dbBox_create $pin [$tech findLayer $layer] [expr {$cx - $half}] [expr {$cy - $half}] [expr {$cx + $half}] [expr {$cy + $half}]
}
$pin setPlacementStatus FIRM

analyze_power_grid -net $net_name -voltage_file $out/$net_name.voltage.csv

# worst drop, over all and at each partition
set worst 0.0
set place ""
set file [open $out/$net_name.voltage.csv]
gets $file
while {[gets $file line] >= 0} {
  lassign [split $line ,] name terminal layer x y volts
  set drop [expr {$net_name eq "VDD" ? 0.63 - $volts : $volts}]
  if {[string match u_part* $name]} {
    dict set partitions $name [format %.2f [expr {$drop * 1000}]]
  }
  if {$drop > $worst} {
    set worst $drop
    set place "$name $x $y"
  }
}
close $file
puts [format "ir_split %s scale {%s} feed %s: worst %.2f mV (%.2f%%) at %s; partitions %s; power %.1f mW, %d points" \
  $net_name $scale [expr {[info exists ::env(IR_FEED)] ? $::env(IR_FEED) : "bumps"}] \
  [expr {$worst * 1000}] [expr {$worst / 0.63 * 100}] $place $partitions [expr {$total * 1000}] [expr {[llength $points] / 3}]]
