set eco_label "full scale"
set eco_input 9_eco
set eco_stage 10_full_scale
set eco_module u_spine/u_packer
set eco_unit packer
set eco_prefix full_scale_
source flow/functional_eco.tcl
set packer $eco_module

# existing nets the patch reads
# every flop has only QN, so each register is read inverted
for {set bit 0} {$bit < 64} {incr bit} {
  dict set anchors data_n$bit [pin_net [register "rpt_data\[$bit\]"] QN]
}
for {set bit 0} {$bit < 12} {incr bit} {
  dict set anchors beat_n$bit [pin_net [register "data_beat_q\[$bit\]"] QN]
}
dict set anchors valid_n [pin_net [register rpt_valid_q] QN]
dict set anchors skid_valid_n [pin_net [register skid_valid_q] QN]
dict set anchors last_n [pin_net [register rpt_last] QN]
dict set anchors srst_n [named_net u_spine/srst_n]
dict set anchors readout_start [named_net u_spine/readout_start]

# rpt_ready after the hold buffers that the route stage put on it, so that
# the flag's input shares their delay
set ready_net [named_net rpt_ready]
while {[llength [$ready_net getITerms]] == 1} {
  set load [lindex [$ready_net getITerms] 0]
  if {![string match hold* [[$load getInst] getName]]} {
    break
  }
  set ready_net [[[$load getInst] findITerm Y] getNet]
}
dict set anchors ready $ready_net

# header bit 10 ahead of its two registers
set output_bit [register "rpt_data\[10\]"]
set skid_bit [register "skid_data_q\[10\]"]
dict set anchors output_bit_old [pin_net $output_bit D]
dict set anchors skid_bit_old [pin_net $skid_bit D]

# clock, scan enable and chain
# the flag holds rpt_ready in its input cone, so it is clocked as a port
# register, on the ungated leaf of rpt_valid_q and the skid register's
# valid bit, never on the nearer gated leaves of the data registers
set port_register [register rpt_valid_q]
set clock_net [pin_net $port_register CLK]
if {[pin_net [register skid_valid_q] CLK] ne $clock_net} {
  error "full scale: rpt_valid_q and skid_valid_q are on different clock leaves"
}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isOutputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
    error "full scale: [$clock_net getName] is driven by [[[$iterm getInst] getMaster] getName], not a clock buffer"
  }
}
dict set anchors clock $clock_net
dict set anchors scan_enable [pin_net $port_register SE]

# the patch
set flag_register "full_scale_q\$_SDFFE_PP0P_"

# a bin at 65535: its 16 inverted bits all low
for {set bin 0} {$bin < 4} {incr bin} {
  set quarters {}
  for {set quarter 0} {$quarter < 4} {incr quarter} {
    set base [expr {16 * $bin + 4 * $quarter}]
    cell full_scale_bin${bin}_or$quarter OR4x1 A data_n$base B data_n[expr {$base + 1}] \
      C data_n[expr {$base + 2}] D data_n[expr {$base + 3}] Y bin${bin}_low$quarter
    lappend quarters bin${bin}_low$quarter
  }
  lassign $quarters low0 low1 low2 low3
  cell full_scale_bin${bin}_or OR4x1 A $low0 B $low1 C $low2 D $low3 Y bin${bin}_below
}
cell full_scale_none AND4x1 A bin0_below B bin1_below C bin2_below D bin3_below Y none_full

# the header in the output register: beat count 0, skid empty and not the
# last beat, or beat count 1 with beat 0 in the skid register
cell full_scale_count_high0 AND4x1 A beat_n1 B beat_n2 C beat_n3 D beat_n4 Y count_low0
cell full_scale_count_high1 AND4x1 A beat_n5 B beat_n6 C beat_n7 D beat_n8 Y count_low1
cell full_scale_count_high2 AND3x1 A beat_n9 B beat_n10 C beat_n11 Y count_low2
cell full_scale_count_high AND3x1 A count_low0 B count_low1 C count_low2 Y count_high_zero
cell full_scale_header_alone AND4x1 A count_high_zero B beat_n0 C skid_valid_n D last_n Y header_alone
cell full_scale_beat_skid NOR2x1 A beat_n0 B skid_valid_n Y beat_one_skid
cell full_scale_header_skid AND2x2 A count_high_zero B beat_one_skid Y header_skid
cell full_scale_header OR2x2 A header_alone B header_skid Y output_header

# next state: cleared by a taken header, set by a taken data beat at full
# scale, cleared in reset
cell full_scale_valid INVx1 A valid_n Y valid
cell full_scale_taken AND2x2 A valid B ready Y taken
cell full_scale_clear AND2x2 A taken B output_header Y clear
cell full_scale_hold NOR2x1 A flag_n B clear Y hold
cell full_scale_data_full NOR2x1 A output_header B none_full Y data_full
cell full_scale_set AND2x2 A taken B data_full Y set
cell full_scale_next OA21x2 A1 set A2 hold B srst_n Y flag_next
lappend patch [list $flag_register SDFHx1_ASAP7_75t_L \
  {CLK clock D flag_next SE scan_enable SI - QN flag_n}]

# header bit 10 in the output and skid registers
cell full_scale_flag INVx1 A flag_n Y flag
cell full_scale_header_bit AND2x2 A flag B readout_start Y header_bit
cell full_scale_skid_bit OR2x2 A skid_bit_old B header_bit Y skid_bit_new
cell full_scale_output_bit AO21x1 A1 header_bit A2 skid_valid_n B output_bit_old Y output_bit_new

# nets and cells
set new_cells [build_patch]
set flag [$block findInst $packer/$flag_register]

# the two registers of bit 10 take the patched inputs
foreach {register net_name} [list $output_bit output_bit_new $skid_bit skid_bit_new] {
  set iterm [$register findITerm D]
  $iterm disconnect
  $iterm connect [patch_net $net_name]
}
puts "full scale: [llength $new_cells] cells and [dict size $new_nets] nets added"

# placement
collect_fill
place_patch $new_cells

# scan
# the flag joins the spine chain whose link passes nearest among the links
# between flops of its own clock leaf, so that the shift path sees no skew:
# it takes that link's input and feeds its next flop
lassign [$flag getLocation] flag_x flag_y
set best {}
set best_distance 1e18
foreach inst [$block getInsts] {
  if {![string match u_spine/* [$inst getName]] || ![string match SDF* [[$inst getMaster] getName]] || $inst eq $flag} {
    continue
  }
  set si [$inst findITerm SI]
  set link [$si getNet]
  if {$link eq "NULL"} {
    continue
  }
  set driver {}
  foreach iterm [$link getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match SDF* [[$driver getMaster] getName]] || ![string match u_spine/* [$driver getName]]} {
    continue
  }
  if {[[$inst findITerm CLK] getNet] ne $clock_net || [[$driver findITerm CLK] getNet] ne $clock_net} {
    continue
  }
  lassign [$inst getLocation] x y
  lassign [$driver getLocation] driver_x driver_y
  set distance [expr {abs($x - $flag_x) + abs($y - $flag_y) + abs($driver_x - $flag_x) + abs($driver_y - $flag_y)}]
  if {$distance < $best_distance} {
    set best [list $driver $inst $link]
    set best_distance $distance
  }
}
if {$best eq ""} {
  error "full scale: no spine chain link found"
}
lassign $best chain_driver chain_next chain_link
[$flag findITerm SI] connect $chain_link
set next_si [$chain_next findITerm SI]
$next_si disconnect
$next_si connect [patch_net flag_n]
dict set touched_nets [$chain_link getName] $chain_link
puts "full scale: chain link [$chain_driver getName] -> [$chain_next getName] now passes through the flag"
global_connect

# patch ends
set patch_ends {}
foreach pin [list $packer/$flag_register/D $packer/$flag_register/SI [$chain_next getName]/SI \
               [$output_bit getName]/D [$skid_bit getName]/D] {
  lappend patch_ends [get_pins $pin]
}
repair_patch

# routing, with the flag's clock leaf the one clock net that may change
# beside the edge nets
set allowed_clocks [list [$clock_net getName]]
set fill_prefix FULL_SCALE_FILLER_
proc summary_lines {} {
  global chain_driver chain_next
  return [list "chain [$chain_driver getName] -> flag -> [$chain_next getName]"]
}
source flow/functional_eco_route.tcl
