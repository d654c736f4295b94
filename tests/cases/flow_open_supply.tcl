# The VDD! pin of histogram bank 2 leaves its net
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match *bank2* [$inst getName]] && [[$inst getMaster] isBlock]} {
    [$inst findITerm VDD!] disconnect
  }
}
