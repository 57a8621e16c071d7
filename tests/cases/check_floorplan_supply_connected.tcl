foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] eq "POWER"} {
        $iterm disconnect
      }
    }
    break
  }
}
