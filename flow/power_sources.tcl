# Bump points of the top for the sign-off's IR analysis, printed as the
# [power] sources of signoff/sbp_top.toml. Each rail has bumps bump_pitch um
# apart in both axes, VSS half a pitch off VDD in both, so that the two
# arrays interleave on a lattice of half the pitch, centred on the die. A
# bump is a round pad of bump_pad um: every M9 strap of the rail whose
# centre line crosses the pad gets points along that chord, point_step um
# apart, since a source must lie on the net's wires.
# usage: POWER_DB=final.odb POWER_OUT=sources.toml openroad -exit flow/power_sources.tcl
read_db $::env(POWER_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]
set bump_pitch 40.0
set bump_pad 20.0
set point_step 2.0

# lattice of half the pitch, centred
set half_pitch [expr {$bump_pitch / 2}]
set columns [expr {int(floor(($width - $bump_pad) / $half_pitch))}]
set rows [expr {int(floor(($height - $bump_pad) / $half_pitch))}]
set x0 [expr {($width - $columns * $half_pitch) / 2}]
set y0 [expr {($height - $rows * $half_pitch) / 2}]

set out [open $::env(POWER_OUT) w]
set radius [expr {$bump_pad / 2}]
foreach {net parity} {VDD 0 VSS 1} {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
  }
  if {![llength $straps]} {
    error "$net has no M9 strap"
  }
  set points {}
  set bumps 0
  for {set column $parity} {$column <= $columns} {incr column 2} {
    for {set row $parity} {$row <= $rows} {incr row 2} {
      set x [expr {$x0 + $column * $half_pitch}]
      set y [expr {$y0 + $row * $half_pitch}]
      set found 0
      foreach strap $straps {
        lassign $strap sx y_min y_max
        set offset [expr {abs($sx - $x)}]
        if {$offset >= $radius || $y_min > $y + $radius || $y_max < $y - $radius} {
          continue
        }
        set chord [expr {sqrt($radius * $radius - $offset * $offset)}]
        set count [expr {int(floor(2 * $chord / $point_step))}]
        for {set index 0} {$index <= $count} {incr index} {
          set py [expr {$y - $count * $point_step / 2 + $index * $point_step}]
          if {$py >= $y_min && $py <= $y_max} {
            lappend points [format {["M9", %.3f, %.3f]} $sx $py]
          }
        }
        incr found
      }
      if {!$found} {
        error [format "no %s strap under the bump at %.2f %.2f" $net $x $y]
      }
      incr bumps
    }
  }
  puts $out "# $net: $bumps bumps, [llength $points] points"
  puts $out "sources.$net = \[[join $points {, }]\]"
}
close $out
