# the whole assembly in one OpenSTA session, with the partition's netlist
# linked under each of its four instances and each level's own parasitics
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CHECK_CORNER)
set mode $::env(SIGNOFF_MODE)
set reports $::env(CHECK_REPORTS)
set partitions {u_part0 u_part1 u_part2 u_part3}
file mkdir $reports

if {$corner ni {SS TT FF}} {
  error "corner $corner is none of SS, TT and FF"
}
foreach name {CHECK_PART_NETLIST CHECK_TOP_NETLIST CHECK_PART_SPEF CHECK_TOP_SPEF CHECK_MEMORY_VIEWS} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    error "$name does not name a readable file or folder"
  }
}

# libraries
# the kit's Liberty files give output pins timing groups, which OpenSTA
# warns about on every cell
sta::suppress_msg 1212
foreach vt {LVT RVT SLVT} {
  foreach name [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                  OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                  SEQ_${vt}_${corner}_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$name
  }
}
# the memories take the flow's views, which count the insertion inside the
# macro into every arc from the clock pin
foreach memory {fakeram_256x64 fakeregfile_64x64} {
  read_liberty $::env(CHECK_MEMORY_VIEWS)/$memory.lib
}

# netlists
read_verilog $::env(CHECK_PART_NETLIST)
read_verilog $::env(CHECK_TOP_NETLIST)
link_design sbp_top
foreach instance $partitions {
  set cell [get_cells -quiet $instance]
  if {$cell eq "" || [get_property $cell ref_name] ne "sbp_part" || ![get_property $cell is_hierarchical]} {
    error "$instance is not a linked sbp_part netlist"
  }
}

# parasitics
# a name that the netlist lacks means that the SPEF is of another layout
sta::redirect_string_begin
read_spef $::env(CHECK_TOP_SPEF)
foreach instance $partitions {
  read_spef -path $instance $::env(CHECK_PART_SPEF)
}
set spef_log [sta::redirect_string_end]
if {[regexp -line {^.*not found.*$} $spef_log line]} {
  error "parasitics: $line"
}

# every driver with a load must be annotated. Tie cells and unused memory
# outputs drive nothing, and the extraction leaves them out
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
foreach line [split $annotation \n] {
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    error "unannotated driver $name is not found in the netlist"
  }
  if {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    set net [get_nets -quiet -of_objects $pin]
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $loads]} {
    lappend unannotated $name
  }
}
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
  error "the parasitic annotation report has no summary line"
}
if {[llength $unannotated]} {
  error "[llength $unannotated] loaded drivers carry no parasitics, first [lindex $unannotated 0]"
}

# constraints
# CHECK_CLOCKS=ideal keeps the clocks ideal for databases without a tree
set ::clock_tree_built [expr {![info exists ::env(CHECK_CLOCKS)] || $::env(CHECK_CLOCKS) ne "ideal"}]
sta::redirect_string_begin
set failed [catch {read_sdc flow/sbp_top.sdc} message]
set sdc_log [sta::redirect_string_end]
puts -nonewline $sdc_log
if {$failed} {
  error "flow/sbp_top.sdc: $message"
}
if {[regexp -line {^.*(not found|no valid objects).*$} $sdc_log line]} {
  error "flow/sbp_top.sdc: $line"
}

# partition constraints that the top's constraints leave to the abstract
# the memories have a typical view only, so they take 10% at every corner
set memories [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late -cell_delay 1.10 $memories
# each partition's sample FIFO carries Gray pointers through two-stage
# synchronizers, so its crossings keep the partition's bound of one core
# period and have no hold relation
foreach index {0 1 2 3} {
  set sample [get_clocks smp${index}_clk]
  set_max_delay -ignore_clock_latency -from $sample -to [get_clocks core_clk] 941
  set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to $sample 941
  set_false_path -hold -from $sample -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks core_clk] -to $sample
}
