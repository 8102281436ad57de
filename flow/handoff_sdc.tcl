# one mode's constraints of a level, written out flat from its final layout
# with the tree built, so that the port budgets that the SDC computes from the
# mean clock arrival stand as numbers
set input_db $::env(BUILD_DIR)/final.odb
source flow/load.tcl
set ::clock_tree_built 1
read_spef $build/final.spef
read_constraints
write_sdc -no_timestamp $::env(HANDOFF_SDC)
