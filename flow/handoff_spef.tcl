# the parasitics of a level's final layout for the hand-off, extracted anew
# from the final database. The flow's final.spef is the finish stage's
# extraction, and the ECO stage after it swaps masters without moving a wire,
# so that file's cell names are those from before the swaps
set input_db $::env(BUILD_DIR)/final.odb
source flow/load.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(HANDOFF_SPEF)
