# one input of a spare NAND2 taken off its tie net
read_db $::env(EDIT_DB)
set block [ord::get_db_block]
set inst [$block findInst spare_c04_r01_nand2x1_0]
if {$inst eq "NULL"} {
  error "the spare to edit is missing"
}
$inst setDoNotTouch 0
[[$inst findITerm B] getNet] setDoNotTouch 0
[$inst findITerm B] disconnect
$inst setDoNotTouch 1
write_db $::env(BAD_DB)
