# one corner a session, so each view gets its own corner's delays
set corner $::env(VIEW_CORNER)
set ::env(CORNERS) $corner
source flow/load_corners.tcl
set final $::env(FINAL_DIR)/$::env(TOP)
read_db $final.odb
read_spef $final.spef

# timing model from constraints without the port drivers, which would
# count into every arc
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_drive 0 [all_inputs]
write_timing_model -library_name $::env(TOP)_$corner -cell_name $::env(TOP) $final.$corner.lib
