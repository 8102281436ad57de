# access points of the DRT-1231 pin: as the database keeps them, and after a fresh pin_access
set input_db $::env(PROBE_DB)
source flow/load.tcl
source flow/$level/backend.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {v} { global dbu; return [format %.4f [expr {double($v) / $dbu}]] }
proc show {label} {
  global block
  set inst [$block findInst {u_spine/u_packer/g_lane_buffer\[0\].g_entry\[1\].entry_q\[56\]$_DFF_P_}]
  set iterm [$inst findITerm D]
  set points {}
  foreach ap [$iterm getPrefAccessPoints] {
    lassign [$ap getPoint] x y
    lappend points "[um $x] [um $y] [[$ap getLayer] getName]"
  }
  puts "$label: [$inst getName] [[$inst getMaster] getName] [$inst getOrient] pin_access_idx [$inst getPinAccessIdx] D preferred: $points"
  set without 0
  set examples {}
  foreach other [$block getInsts] {
    if {[[$other getMaster] getType] ne "CORE"} continue
    foreach it [$other getITerms] {
      if {[$it getNet] eq "NULL" || [[$it getNet] getSigType] in {POWER GROUND}} continue
      if {[llength [$it getPrefAccessPoints]] == 0} {
        incr without
        if {[llength $examples] < 10} { lappend examples "[$other getName]/[[$it getMTerm] getName]" }
      }
    }
  }
  puts "$label: signal pins without a preferred access point: $without $examples"
}
show database
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
pin_access
show fresh_pin_access
