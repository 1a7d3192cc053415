source flow/load.tcl
read_db $::env(ECO_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set final $::env(FINAL_DIR)/$::env(TOP)

# The database and DEF go out ahead of extraction, which drops the
# router's patches.
write_db $final.odb
write_def $final.def

# netlists: without supplies and physical cells for simulation and timing,
# with both for LVS
write_verilog -remove_cells [concat $::env(TAP_CELL) $::env(FILL_CELLS)] $final.v
write_verilog -include_pwr_gnd $final.pg.v

source flow/handoff_abstract.tcl

# The platform's extraction rules hold one model (DensityModel 0), so one
# SPEF serves the slow, typical and fast corners, as it does in sign-off.
file delete $final.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $final.spef
if {![file exists $final.spef]} {
  utl::error FLW 302 "Extraction wrote no SPEF."
}
