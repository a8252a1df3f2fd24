# ============================================================================
# scan_swap.tcl : plain flip-flops swapped for scan flip-flops
# ============================================================================

# Each DFFHQN (DFFLQN) becomes the SDFH (SDFL) of the same drive and flavour. Both
# hold the complement of D on QN, so the function is unchanged while scan_en is
# low. The masters differ in their pins, so each flop is made anew under its
# own name. SE goes to scan_en now, SI stays open until the stitch.

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan_swap: no net scan_en"
}

set swapped 0
set kept    {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF(H|L)QNx([0-9]+)_ASAP7_75t_(R|L|SL)$} $master_name -> edge drive flavour]} {
    if {[regexp {^(DFF|DHL|DLL)} $master_name]} {
      lappend kept "[$inst getName] ($master_name)"
    }
    continue
  }

  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_${flavour}]
  if {$scan_master eq "NULL"} {
    error "scan_swap: no scan twin for $master_name"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set dont_touch [$inst isDoNotTouch]

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach pin {D CLK QN} {
    set net [dict get $nets $pin]
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  $scan_inst setDoNotTouch $dont_touch
  incr swapped
}

puts "scan_swap: $swapped flops swapped, [llength $kept] sequential cells left plain"
foreach line $kept {
  puts "scan_swap: left plain $line"
}
