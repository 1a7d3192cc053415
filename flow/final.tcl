source flow/load.tcl
read_db $::env(ECO_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set final $::env(FINAL_DIR)/$::env(TOP)

# The database and DEF go out ahead of extraction, which drops the
# router's patches.
write_db $final.odb
write_def $final.def
write_verilog -remove_cells [concat $::env(TAP_CELL) $::env(FILL_CELLS)] $final.v
write_abstract_lef -bloat_occupied_layers $final.lef

# parasitics from the platform's extraction rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $final.spef
