# outline
# the MX and R180 copies sit 24 nm above the 8.64 um grid, which puts their
# mirrored M4 pins back on the top's tracks
set die_width 341.28
set die_height 285.12
set core_inset 0.54
set partition_width 155.52
set partition_height 129.6
set partitions {
  u_part0 3.024   146.88 R0
  u_part1 182.736 146.88 MY
  u_part2 3.024   8.664  MX
  u_part3 182.736 8.664  R180
}
set macro_halo 2.0
# the west and east channels take one row of sample port buffers beside
# each partition, so the halo there is 1 um
set macro_halo_x 1.0
set macro_orientations {R0 MY MX R180}

# partition views, from the partition's build folder beside this one
set partition_views [file join [file dirname $::env(BUILD_DIR)] sbp_part]
set partition_lef $partition_views/sbp_part.lef
set partition_lib $partition_views/sbp_part_CORNER.lib

# routing and pins
set min_routing_layer M2
set max_routing_layer M7
set pin_layer M4

# scan_in and scan_out bit, then the chain's clock
set scan_chains {
  {scan_in[20] scan_out[20] core_clk}
  {scan_in[21] scan_out[21] core_clk}
  {scan_in[22] scan_out[22] core_clk}
  {scan_in[23] scan_out[23] core_clk}
}

# placement
set place_density 0.60
