# scan input of one output register moved from its chain to a tie-low cell
read_db $::env(EDIT_DB)
set block [ord::get_db_block]
set flop [$block findInst {u_second_pass.u_output.det_data\[7\]_reg}]
if {$flop eq "NULL"} {
  error "the flop to edit is missing"
}
set location [$flop getLocation]

set tie [odb::dbInst_create $block [[ord::get_db] findMaster $::env(TIE_LO_CELL)] scan_input_tie]
$tie setLocation {*}$location
$tie setPlacementStatus PLACED
set net [odb::dbNet_create $block scan_input_tie_out]
[$tie findITerm L] connect $net

set scan_input [$flop findITerm SI]
$scan_input disconnect
$scan_input connect $net
write_db $::env(BAD_DB)
