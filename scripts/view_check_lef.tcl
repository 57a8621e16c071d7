set out $::env(VIEW_OUT)
set failures 0

proc check {name ok detail} {
  global failures
  puts [format "%s  %-16s %s" [expr {$ok ? "pass" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr failures
  }
}

# ABSTRACT AND LAYOUT
read_lef $::env(TECH_LEF)
read_lef $out/kediri_dce.lef
set master [[ord::get_db] findMaster kediri_dce]
set layout_db [odb::dbDatabase_create]
odb::read_db $layout_db $::env(VIEW_ODB)
set block [[$layout_db getChip] getBlock]
if {$master eq "NULL"} {
  check lef_macro 0 "no macro kediri_dce in [file tail $out/kediri_dce.lef]"
  exit 1
}

# OUTLINE
set die [$block getDieArea]
check lef_size [expr {[$master getWidth] == [$die dx] && [$master getHeight] == [$die dy]}] \
  "[$master getWidth] by [$master getHeight] DBU against a die of [$die dx] by [$die dy]"

# PINS
# Every port of the final layout is a pin of the abstract, supplies included.
set pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
set ports [lsort [lmap bterm [$block getBTerms] {$bterm getName}]]
set missing [lmap port $ports {expr {$port in $pins ? [continue] : $port}}]
set extra [lmap pin $pins {expr {$pin in $ports ? [continue] : $pin}}]
check lef_pins [expr {[llength $missing] == 0 && [llength $extra] == 0}] \
  "[llength $pins] pins, [llength $missing] missing and [llength $extra] extra against [llength $ports] ports"

# BLOCKAGES
# Metal1 to TopMetal1 are blocked and TopMetal2 is left to the chip.
set pin_layers {}
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      dict set pin_layers [[$box getTechLayer] getName] 1
    }
  }
}
set blocked {}
foreach box [$master getObstructions] {
  dict set blocked [[$box getTechLayer] getName] 1
}
set expected {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
set missing [lmap layer $expected {expr {[dict exists $blocked $layer] ? [continue] : $layer}}]
check lef_blockages [expr {[llength $missing] == 0 && ![dict exists $blocked TopMetal2]}] \
  "blocked on [lsort [dict keys $blocked]], pins on [lsort [dict keys $pin_layers]]"
check lef_top_metal2 [expr {![dict exists $pin_layers TopMetal2]}] "no pin on TopMetal2"

puts "view_check_lef: $failures failed"
if {$failures > 0} {
  exit 1
}
