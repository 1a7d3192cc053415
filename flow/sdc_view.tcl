source flow/load.tcl
read_db $::env(FINAL_DIR)/$::env(TOP).odb
set ::clock_tree_built 1
read_sdc constraints/$::env(VIEW_MODE).sdc
write_sdc -no_timestamp $::env(FINAL_DIR)/$::env(TOP).$::env(VIEW_MODE).sdc
