read_db $::env(VIEW_ODB)
set out $::env(VIEW_OUT)

# ABSTRACT
# Every layer that the block uses is blocked whole, so that the chip routes
# only over what the block leaves free.
write_abstract_lef -bloat_occupied_layers $out/kediri_dce.lef

# NETLIST
# Fill, decap and tap cells carry no signal and stay out of the netlist.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $out/kediri_dce.v
