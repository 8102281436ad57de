read_db $::env(IMAGE_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set cells [open $::env(IMAGE_CELLS) w]
puts $cells "die [$block getDefUnits] [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  puts $cells "[$inst getName] [[$inst getMaster] getType] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $cells
