# every cell of the spare cluster in the channel east of window a removed
read_db $::env(EDIT_DB)
set block [ord::get_db_block]
set removed 0
foreach inst [$block getInsts] {
  if {[string match spare_c02_r02_* [$inst getName]]} {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 0
      }
    }
    odb::dbInst_destroy $inst
    incr removed
  }
}
if {$removed != 29} {
  error "removed $removed cells of spare_c02_r02, expected 29"
}
write_db $::env(BAD_DB)
