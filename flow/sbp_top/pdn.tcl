set input_db $::env(BUILD_DIR)/2_floorplan.odb
source flow/load.tcl

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# die grid
# M8 and M9 carry only the supplies, so their straps take the largest width
# and the least spacing that the rules allow for long wires (2 um, 1 um)
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.96 -pitch 4.352 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default V6 arrays break the cut spacing rule, so their pitch is set
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
# as above, for V8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# partitions
set partition_names {}
foreach {name x y orientation} $partitions {
  lappend partition_names $name
}
define_pdn_grid -name partitions -voltage_domains CORE -macro -instances $partition_names \
  -halo [list $macro_halo_x $macro_halo $macro_halo_x $macro_halo]
# over a partition M7 carries little signal but most of the top's drop,
# because the partition's current reaches its M6 pins through it, so there
# its straps stand 1.632 um apart in place of 4.352
add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing 0.272 -pitch 1.632 -offset 1.0
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid partitions -layers {M7 M8}

pdngen

write_db $build/3_pdn.odb
