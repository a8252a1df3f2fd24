# ============================================================================
# clock_muxes.tcl : the mux behind each clock port
# ============================================================================

# Each functional clock port reaches one mux, through any buffers that the
# tree builder put on a long wire from the port. The mux's other inputs are
# test_mode and scan_clk, the latter through the buffers of its own branch.
proc dmc_driven_through_buffers {net port} {
  set seen {}
  while {$net ne "NULL" && ![dict exists $seen [$net getName]]} {
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return 0
}

# Returns the mux instance, its inputs on scan_clk and its output.
proc dmc_clock_mux {block port} {
  set queue [list [[$block findBTerm $port] getNet]]
  set seen {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set output ""
      set scan_pins {}
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal]} {
          set output $other
        } elseif {[$other isInputSignal] && [$other getNet] ne "NULL"
                  && [dmc_driven_through_buffers [$other getNet] scan_clk]} {
          lappend scan_pins $other
        }
      }
      if {[llength $scan_pins] > 0} {
        return [list $inst $scan_pins $output]
      }
      if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]] && $output ne ""} {
        lappend queue [$output getNet]
      }
    }
  }
  error "clock_muxes: no clock mux behind $port"
}
