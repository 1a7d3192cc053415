# The constraints are written as read with the three corners and their
# parasitics loaded, so each port's reference register is the one that
# lies nearest its clock's mean arrival at every corner.
set ::env(CORNERS) "slow typical fast"
source flow/load_corners.tcl
set final $::env(FINAL_DIR)/$::env(TOP)
read_db $final.odb
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $final.spef
}
set ::clock_tree_built 1
read_sdc constraints/$::env(VIEW_MODE).sdc
write_sdc -no_timestamp $final.$::env(VIEW_MODE).sdc
