# clock tree
# SLVT buffers, because the tree's insertion counts against the limit
set cts_buffers {BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set cts_root_buffer BUFx16f_ASAP7_75t_SL
# clusters of 30 within 60 um, as in the partition: clusters of 20 within
# 30 um took the clock-pin slew at TT from 70 to 108 ps and the flat skew from
# 90 to 103 ps (run 18)
set cts_cluster_size 30
set cts_cluster_diameter 60
set gate_reach 10.0
# a clock leaf is split where its sinks span more than this many um
set leaf_span 50.0
# a leaf whose first register is this many ps ahead of the spine's mean at
# SS is delayed
set leaf_early 12.0

# partition trunk
set trunk_step 45.0
set trunk_buffer BUFx16f_ASAP7_75t_SL
set branch_buffer BUFx12_ASAP7_75t_SL
set delay_buffer BUFx4_ASAP7_75t_R
set spine_tolerance 15.0

# legalization
# repair buffers over the partitions are far from any free row, so the top
# lets the legalizer move cells further
set placement_options {-max_displacement {1000 300}}

# timing repair
# electrical repair after the tree aims 30% under the limits: six
# configuration nets from the spine to the four partitions read 373 to 391 ps
# of slew after extraction, against 320 ps, where the estimate had them under
# the limit with a 10% margin (run 17); with 30% none is over (run 19)
set repair_slew_margin 30
set hold_margin 5
# hold repair on the global route's estimate aims 20 ps high: with the
# detailed route in its own session the command ports' paths into the
# decoder lost 10.4 ps from the estimate to the extraction and read -2.7 ps
# at the sign-off with a margin of 10 (run 31)
set route_hold_margin 20

# routing and fill
set routing_adjustment 0.25
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
