# the tree stage's cell mirroring, in a session of its own: in the session
# that built and repaired the tree, optimize_mirroring flipped a different
# few cells of one placement from run to run, while from the written
# database it flips the same cells every time
set input_db $::env(BUILD_DIR)/7_cts_legal.odb
source flow/load.tcl
source flow/reports.tcl
source flow/$level/backend.tcl
set ::clock_tree_built 1
read_constraints
set reports $build/7_cts

optimize_mirroring
global_connect
check_placement -verbose

estimate_parasitics -placement
write_stage_reports $reports
write_db $build/7_cts.odb
