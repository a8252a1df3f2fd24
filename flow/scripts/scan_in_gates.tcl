# ============================================================================
# scan_in_gates.tcl : the top's chains start behind a gate on scan_en
# ============================================================================

# A chain's first flop can stand far from its scan_in pin on the north edge,
# and func mode would time that wire. A gate on scan_en passes scan_in only
# in shift mode, so func mode has no path from the pin. The gates go in
# after the tree, beside each chain's first flop, so that the placement
# is the one the chains were stitched on.
global dmc_block

set dmc_block [ord::get_db_block]
set and_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
set scan_enable [$dmc_block findNet scan_en]

set gated 0
foreach item $::env(DMC_SCAN_CHAINS) {
  lassign [split $item :] clock bits
  foreach bit [split $bits ,] {
    set bterm [$dmc_block findBTerm "scan_in\[$bit\]"]
    set port_net [$bterm getNet]

    # The pin's own buffer, if the flow gave it one, stays ahead of the gate.
    set source_net $port_net
    foreach iterm [$port_net getITerms] {
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set source_net [[$inst findITerm Y] getNet]
      }
    }

    set loads {}
    foreach iterm [$source_net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] == 0} {
      error "scan_in_gates: scan_in\[$bit\] reaches no chain"
    }

    set gate [odb::dbInst_create $dmc_block $and_master "scan_in_${bit}_scan_gate"]
    set box [[[lindex $loads 0] getInst] getBBox]
    $gate setLocation [$box xMin] [$box yMin]
    $gate setPlacementStatus PLACED
    set gated_net [odb::dbNet_create $dmc_block "scan_in_${bit}_gated"]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $gated_net
    }
    [$gate findITerm A] connect $source_net
    [$gate findITerm B] connect $scan_enable
    [$gate findITerm Y] connect $gated_net
    incr gated
  }
}
puts "scan_in_gates: $gated chains start behind a gate on scan_en"
