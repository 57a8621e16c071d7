proc pin_of {inst name} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] eq $name} {
      return $iterm
    }
  }
  return ""
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

proc is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

# The port or flop behind a net, through buffers, inverters and clock gates.
# Logic ends the search.
proc source_of {net} {
  while {1} {
    if {[llength [$net getBTerms]] > 0} {
      return [lindex [$net getBTerms] 0]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_*lgcp* $master]} {
      set input [pin_of $inst CLK]
    } elseif {[pin_of $inst CLK] ne ""} {
      return $inst
    } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
      set input [pin_of $inst A]
    } else {
      return ""
    }
    if {[$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
}

proc clock_of {flop} {
  set root [source_of [[pin_of $flop CLK] getNet]]
  return [expr {$root eq "" ? "" : [$root getName]}]
}

# A flop that takes data straight from a port or from another clock, such as
# the first stage of a synchronizer, never ends a chain.
proc at_boundary {flop} {
  set net [[pin_of $flop D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set source [source_of $net]
  if {$source eq ""} {
    return 0
  }
  if {[string match *dbBTerm* $source]} {
    return 1
  }
  return [expr {[clock_of $source] ne [clock_of $flop]}]
}

# The net inside a port's buffer, or the port's own net.
proc inner_net {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [is_buffer [[lindex $iterms 0] getInst]]} {
    return [[output_pin_of [[lindex $iterms 0] getInst]] getNet]
  }
  return $net
}

proc output_pin_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
}

# Removes cells left driving nothing, back along their inputs.
proc sweep {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1
         && [[lindex [$net getITerms] 0] getIoType] eq "OUTPUT"} {
    set inst [[lindex [$net getITerms] 0] getInst]
    set input [pin_of $inst A]
    set next [expr {$input eq "" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}
