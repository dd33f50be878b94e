# Netlist walks used by several stages

# Registers behind a port, through buffers and inverters. Where there are none, one
# other gate may stand in front (an enable or skid mux), as long as it leads to no
# more than two registers, since a wider fan-out is control logic.
proc port_registers {bterm} {
  set direct [registers_through [$bterm getNet] 0]
  if {[llength $direct] > 0} {
    return $direct
  }
  set gated [registers_through [$bterm getNet] 1]
  if {[llength $gated] > 2} {
    return {}
  }
  return $gated
}

proc registers_through {net gates} {
  set found {}
  set pending [list [list $net $gates]]
  set seen [dict create]
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net gates_left
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [$iterm isClocked]} {
        continue
      }
      if {[$master isSequential]} {
        lappend found $inst
        continue
      }
      if {[regexp {^(BUF|INV|HB)} [$master getName]]} {
        set left $gates_left
      } elseif {$gates_left > 0} {
        set left [expr {$gates_left - 1}]
      } else {
        continue
      }
      foreach other [$inst getITerms] {
        if {$other ne $iterm && [$other getSigType] eq "SIGNAL" && [$other getNet] ne "NULL" &&
            ([$iterm isInputSignal] ? [$other isOutputSignal] : [$other isInputSignal])} {
          lappend pending [list [$other getNet] $left]
        }
      }
    }
  }
  return [lsort -unique $found]
}

# Scan flops whose D input the net reaches directly or through buffers and inverters.
proc flops_behind {net} {
  set found {}
  set pending [list $net]
  set seen [dict create]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master findMTerm SI] ne "NULL"} {
        if {[[$iterm getMTerm] getName] eq "D"} {
          lappend found $inst
        }
        continue
      }
      if {[regexp {^(BUF|INV|HB)} [$master getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $found
}
