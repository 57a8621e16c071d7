set block [ord::get_db_block]
set ties {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_tielo" && [string match macro_tie_* [$inst getName]]} {
    lappend ties $inst
  }
}
set kept [lindex $ties 0]
set dropped [lindex $ties 1]
foreach iterm [$kept getITerms] {
  if {[$iterm getIoType] eq "OUTPUT"} {
    set shared [$iterm getNet]
  }
}
foreach iterm [$dropped getITerms] {
  if {[$iterm getIoType] eq "OUTPUT"} {
    set net [$iterm getNet]
  }
}
foreach iterm [$net getITerms] {
  if {[$iterm getIoType] eq "INPUT"} {
    $iterm disconnect
    $iterm connect $shared
  }
}
