source flow/detail_place.tcl

# sample port buffers
# placement gave every sample port a buffer. Each goes into the edge
# channel's row at its port, fixed and kept from repair, so that the port,
# the buffer and the partition pin share one straight M4 track and no wire
# runs along the channel
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set west_edge $die_width
set east_edge 0.0
foreach {name x y orientation} $partitions {
  set west_edge [expr {min($west_edge, $x)}]
  set east_edge [expr {max($east_edge, $x + $partition_width)}]
}
set channel_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] <= $west_edge * $dbu || [$box xMin] >= $east_edge * $dbu} {
    lappend channel_rows $row
  }
}

proc channel_row {x y} {
  global channel_rows die_width dbu
  foreach row $channel_rows {
    set box [$row getBBox]
    set west_row [expr {[$box xMax] < $die_width * $dbu / 2}]
    set west_port [expr {$x < $die_width * $dbu / 2}]
    if {$west_row == $west_port && $y >= [$box yMin] && $y < [$box yMax]} {
      return $row
    }
  }
  return NULL
}

set tap_width [[[ord::get_db] findMaster TAPCELL_ASAP7_75t_L] getWidth]
set fixed 0
foreach bterm [$block getBTerms] {
  if {![string match smp* [$bterm getName]] || [$bterm getIoType] ne "INPUT"} {
    continue
  }
  set net [$bterm getNet]
  if {[$net getSigType] eq "CLOCK"} {
    continue
  }
  set iterms [$net getITerms]
  set inst [[lindex $iterms 0] getInst]
  if {[llength $iterms] != 1 || ![string match BUF* [[$inst getMaster] getName]]} {
    error "sample port [$bterm getName] has no buffer of its own"
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set row [channel_row $x $y]
  if {$row eq "NULL"} {
    error "no channel row at sample port [$bterm getName]"
  }
  # buffers fill the row from the die edge, after its end cap
  set row_box [$row getBBox]
  set west [expr {[$row_box xMax] < $die_width * $dbu / 2}]
  set width [[$inst getMaster] getWidth]
  set used [expr {[info exists filled($row)] ? $filled($row) : $tap_width}]
  set filled($row) [expr {$used + $width}]
  if {$filled($row) > [$row_box dx] - $tap_width} {
    error "the channel row at sample port [$bterm getName] is full"
  }
  set inst_x [expr {$west ? [$row_box xMin] + $used : [$row_box xMax] - $used - $width}]
  $inst setOrient [$row getOrient]
  $inst setLocation $inst_x [$row_box yMin]
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
  incr fixed
}
puts "place: $fixed sample port buffers fixed in the edge channels"
detailed_placement {*}$legal_reach
check_placement -verbose
write_db $build/6_place.odb
