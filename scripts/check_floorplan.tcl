# ============================================================================
# check_floorplan.tcl : placed level held to floorplan and scan targets
# ============================================================================

# Reads CHECK_LEFS and CHECK_DEF, and the flow settings from the make files in
# CHECK_CONFIG. CHECK_LEVEL is channel or top. Each item prints PASS or FAIL;
# the run exits 1 if any item fails or cannot be judged.

set level   $::env(CHECK_LEVEL)
set passed  0
set failed  0

proc item {ok name detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

proc finish {} {
  global passed failed
  puts "$passed passed, $failed failed"
  exit [expr {$failed > 0 ? 1 : 0}]
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set settings {}
foreach file $::env(CHECK_CONFIG) {
  set channel [open $file]
  # A value continued with a backslash is read as one line.
  set text [regsub -all {\\\n\s*} [read $channel] { }]
  foreach line [split $text \n] {
    if {[regexp {^\s*(?:export\s+)?([A-Z_0-9]+)\s*[?:]?=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $channel
}
proc setting {name} {
  global settings
  if {![dict exists $settings $name]} {
    return ""
  }
  return [dict get $settings $name]
}

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

set die  [$block getDieArea]
set core [$block getCoreArea]
set die_width  [um [$die dx]]
set die_height [um [$die dy]]

# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------
set top_layer [expr {$level eq "channel" ? "M6" : "M7"}]
item [expr {[setting MAX_ROUTING_LAYER] eq $top_layer}] routing_layers \
  "MAX_ROUTING_LAYER [setting MAX_ROUTING_LAYER], target $top_layer"
item [expr {[setting MIN_ROUTING_LAYER] in {M1 M2}}] routing_layers_low \
  "MIN_ROUTING_LAYER [setting MIN_ROUTING_LAYER]"
if {$level eq "channel"} {
  item [expr {[setting CORE_UTILIZATION] ne "" && abs([setting CORE_UTILIZATION] - 66) <= 1}] \
    start_utilization "CORE_UTILIZATION [setting CORE_UTILIZATION], target 66"
}

# ----------------------------------------------------------------------------
# Cells, macros and utilization
# ----------------------------------------------------------------------------
set cell_area  0.0
set macros     {}
set std_cells  {}
set taps       0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  if {[string match TAPCELL* [$master getName]]} {
    incr taps
  }
  lappend std_cells $inst
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set macro_area 0.0
foreach inst $macros {
  set box [$inst getBBox]
  set macro_area [expr {$macro_area + [um [$box dx]] * [um [$box dy]]}]
}
set free_area [expr {[um [$core dx]] * [um [$core dy]] - $macro_area}]
set utilization [expr {100.0 * $cell_area / $free_area}]
item [expr {$taps > 0}] taps "$taps tap cells"
if {$level eq "channel"} {
  item [expr {$utilization >= 60 && $utilization <= 85}] placed_utilization \
    [format "%.1f%% of the core after placement, 60 to 85 expected" $utilization]
  item [expr {$die_width >= 3 * $die_height}] outline_low_wide \
    [format "%.2f x %.2f um" $die_width $die_height]
} else {
  item [expr {$die_height >= $die_width && $die_height <= 1.4 * $die_width}] outline_aspect \
    [format "%.2f x %.2f um, east side %.3f of the north side" $die_width $die_height \
      [expr {$die_height / $die_width}]]
}

# ----------------------------------------------------------------------------
# Supply straps
# ----------------------------------------------------------------------------
set strap_layers {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
        dict set strap_layers [$layer getName] 1
      }
    }
  }
}
set strap_layers [lsort [dict keys $strap_layers]]
if {$level eq "channel"} {
  item [expr {[llength $strap_layers] > 0 && [lsearch -regexp $strap_layers {^M[789]$}] < 0}] \
    straps "supply straps on {$strap_layers}, none above M6"
} else {
  item [expr {"M8" in $strap_layers && "M9" in $strap_layers}] straps \
    "supply straps on {$strap_layers}, M8 and M9 expected"
}

# ----------------------------------------------------------------------------
# Pins: edge and layer of each port
# ----------------------------------------------------------------------------
proc pin_place {bterm} {
  global die
  set box NULL
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      set box $shape
    }
  }
  if {$box eq "NULL"} {
    return [list none none 0]
  }
  set layer [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMin] <= [$die xMin]} {
    return [list west $layer $y]
  } elseif {[$box xMax] >= [$die xMax]} {
    return [list east $layer $y]
  } elseif {[$box yMax] >= [$die yMax]} {
    return [list north $layer $x]
  } elseif {[$box yMin] <= [$die yMin]} {
    return [list south $layer $x]
  }
  return [list inside $layer 0]
}

if {$level eq "channel"} {
  set edges {
    west  {M4 M6} {^(wq|rq|lk|rr|st|cfg)_}
    east  {M4 M6} {^dfi_(?!clk$)}
    north {M5}    {^(core_clk|rst_n|test_mode|scan_en|scan_in|scan_out)}
  }
} else {
  set edges {
    east  {M4 M6} {^(core_clk$|fw_|fr_|dfi_clk[0-7]$|dfi[0-7]_)}
    north {M5}    {^(apb_|core_rst_n|apb_rst_n|scan_|test_mode)}
  }
}
set expected {}
set found    {}
set wrong    {}
set position {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  lassign [pin_place $bterm] edge layer coordinate
  dict set position $name $coordinate
  set home ""
  foreach {side layers pattern} $edges {
    if {[regexp $pattern $name]} {
      set home $side
      set home_layers $layers
      break
    }
  }
  if {$home eq ""} {
    lappend wrong "$name has no edge in the plan"
    continue
  }
  dict incr expected $home
  if {$edge eq $home && $layer in $home_layers} {
    dict incr found $home
  } else {
    lappend wrong "$name on $edge $layer, wants $home [join $home_layers /]"
  }
}
foreach {side layers pattern} $edges {
  set want [expr {[dict exists $expected $side] ? [dict get $expected $side] : 0}]
  set have [expr {[dict exists $found $side] ? [dict get $found $side] : 0}]
  item [expr {$want > 0 && $want == $have}] pins_$side "$have of $want ports on the $side edge on [join $layers /]"
}
item [expr {[llength $wrong] == 0}] pins_misplaced \
  "[llength $wrong] ports off their edge or layer[expr {[llength $wrong] ? {, first: } : {}}][lindex $wrong 0]"

# Top east edge, north to south: core_clk, fw_, fr_, then each channel's group
if {$level eq "top"} {
  set groups [list core_clk {^core_clk$} fabric_write {^fw_} fabric_read {^fr_}]
  for {set c 0} {$c < 8} {incr c} {
    lappend groups channel$c "^(dfi_clk$c|dfi${c}_)"
  }
  set spans {}
  foreach {group pattern} $groups {
    set values {}
    dict for {name coordinate} $position {
      if {[regexp $pattern $name]} {
        lappend values $coordinate
      }
    }
    if {[llength $values] > 0} {
      lappend spans [list $group [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
  }
  set ordered [expr {[llength $spans] == 11}]
  for {set i 1} {$i < [llength $spans]} {incr i} {
    if {[lindex $spans $i 2] >= [lindex $spans [expr {$i - 1}] 1]} {
      set ordered 0
    }
  }
  item $ordered east_order "[llength $spans] groups, north to south core_clk, fw_, fr_, channels 0 to 7"
}

# ----------------------------------------------------------------------------
# Macros: column, channels, strip, orientation, keep-outs
# ----------------------------------------------------------------------------
if {$level eq "top"} {
  set partitions {}
  set fifos {}
  set descriptors {}
  foreach inst $macros {
    set name [[$inst getMaster] getName]
    if {$name eq "dmc_channel"} {
      regexp {([0-9]+)$} [$inst getName] -> channel
      dict set partitions $channel $inst
    } elseif {[string match fakeregfile_* $name]} {
      lappend fifos $inst
    } elseif {$name eq "fakeram7_2048x39"} {
      lappend descriptors $inst
    }
  }
  item [expr {[lsort -integer [dict keys $partitions]] eq {0 1 2 3 4 5 6 7}}] partitions \
    "[dict size $partitions] partitions"

  if {[dict size $partitions] == 8} {
    set xs {}
    set gaps {}
    set north_first 1
    for {set c 0} {$c < 8} {incr c} {
      set box [[dict get $partitions $c] getBBox]
      lappend xs [$box xMin]
      if {$c > 0} {
        set above [[dict get $partitions [expr {$c - 1}]] getBBox]
        lappend gaps [um [expr {[$above yMin] - [$box yMax]}]]
        if {[$box yMax] > [$above yMin]} {
          set north_first 0
        }
      }
    }
    item [expr {[llength [lsort -unique $xs]] == 1 && $north_first}] partition_column \
      "one column, channel 0 at the north"
    item [expr {[tcl::mathfunc::max {*}$gaps] <= 12.0 && [tcl::mathfunc::min {*}$gaps] > 0}] channels \
      [format "channels %.2f to %.2f um, at most 12" [tcl::mathfunc::min {*}$gaps] [tcl::mathfunc::max {*}$gaps]]

    set strip [um [expr {[$core xMax] - [[[dict get $partitions 0] getBBox] xMax]}]]
    set strip_rows 0
    set strip_lx [[[dict get $partitions 0] getBBox] xMax]
    foreach row [$block getRows] {
      if {[[$row getBBox] xMin] >= $strip_lx} {
        incr strip_rows
      }
    }
    item [expr {abs($strip - 10.0) <= 0.2 && $strip_rows > 0}] east_strip \
      [format "%.3f um between partitions and core edge, %d rows in it" $strip $strip_rows]
  }

  set bad_orient {}
  set partition_lx [expr {[dict size $partitions] ? [[[dict get $partitions 0] getBBox] xMin] : 0}]
  foreach inst $fifos {
    if {[$inst getOrient] ne "MY" || [[$inst getBBox] xMax] > $partition_lx} {
      lappend bad_orient [$inst getName]
    }
  }
  item [expr {[llength $fifos] == 32 && [llength $bad_orient] == 0}] fifo_srams \
    "[llength $fifos] FIFO SRAMs west of the partitions with pins facing east (MY), [llength $bad_orient] not"

  set fifo_lx [expr {[llength $fifos] ? [tcl::mathfunc::min {*}[lmap inst $fifos {[$inst getBBox] xMin}]] : 0}]
  # one column, its top at the north end of the core
  set bad_descriptor {}
  set column_x [lsort -unique [lmap inst $descriptors {[$inst getBBox] xMin}]]
  set column_top [expr {[llength $descriptors] ? [tcl::mathfunc::max {*}[lmap inst $descriptors {[$inst getBBox] yMax}]] : 0}]
  foreach inst $descriptors {
    set box [$inst getBBox]
    if {[$inst getOrient] ni {R0 MY} || [$box xMax] > $fifo_lx || [llength $column_x] != 1 ||
        $column_top < [$core yMax] - [$core dy] / 10} {
      lappend bad_descriptor [$inst getName]
    }
  }
  item [expr {[llength $descriptors] == 2 && [llength $bad_descriptor] == 0}] descriptor_srams \
    "[llength $descriptors] upright descriptor SRAMs west of the spine at its north end, [llength $bad_descriptor] not"

  # No cell within the rows' halo of a macro
  set halo [expr {round([setting MACRO_ROWS_HALO_X] * $dbu)}]
  set intruders 0
  foreach inst $std_cells {
    set box [$inst getBBox]
    foreach macro $macros {
      set keep [$macro getBBox]
      if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
          [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
        incr intruders
        break
      }
    }
  }
  item [expr {$intruders == 0}] keep_outs \
    "$intruders cells within [setting MACRO_ROWS_HALO_X] um of a macro"
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Each chain from scan_in[i] through SI pins to scan_out[i], buffers allowed
# at both ends, and the gate before each scan_out port that scan_en opens.
# Its flops must all trace their clock to one port.
proc is_scan_gate {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [from_scan_en [$iterm getNet]]} {
      return 1
    }
  }
  return 0
}

# The scan_en net, or one behind buffers or an even count of inverters from it
proc from_scan_en {net} {
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[$net getName] eq "scan_en"} {
      return [expr {!$inverted}]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^INV} $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![regexp {^(BUF|HB)} $master]} {
      return 0
    }
    set input ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq ""} {
      return 0
    }
    set net $input
  }
  return 0
}

proc clock_ports {net} {
  global clock_memo
  if {[info exists clock_memo($net)]} {
    return $clock_memo($net)
  }
  set ports {}
  set seen {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    if {$current eq "NULL" || [dict exists $seen $current]} {
      continue
    }
    dict set seen $current 1
    foreach bterm [$current getBTerms] {
      lappend ports [$bterm getName]
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        lappend queue [[$inst findITerm CLK] getNet]
      } elseif {![regexp {^(DFF|SDF|DHL|DLL)} $master] && ![[$inst getMaster] isBlock]} {
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} {
            lappend queue [$input getNet]
          }
        }
      }
    }
  }
  set clock_memo($net) $ports
  return $ports
}

# Scan inputs and ports that a net reaches through buffers and inverters,
# which the repair steps may have put on the way.
proc scan_reach {net} {
  set flops {}
  set ports {}
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue current]
    if {$current eq "NULL" || [dict exists $seen $current]} {
      continue
    }
    dict set seen $current 1
    foreach bterm [$current getBTerms] {
      lappend ports [$bterm getName]
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend flops $inst
      } elseif {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] ||
                ([regexp {^AND2} [[$inst getMaster] getName]] && [is_scan_gate $inst])} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return [list $flops $ports]
}

set plan {}
foreach item [setting DMC_SCAN_CHAINS] {
  lassign [split $item :] clock bits
  foreach bit [split $bits ,] {
    dict set plan $bit $clock
  }
}
set want_chains [expr {$level eq "channel" ? 4 : 16}]
item [expr {[dict size $plan] == $want_chains}] chain_plan \
  "[dict size $plan] chains planned ([setting DMC_SCAN_CHAINS]), $want_chains wanted"

set sync_pattern [setting DMC_SYNC_FIRST_STAGE]
set stitched 0
dict for {bit clock} $plan {
  set bterm [$block findBTerm "scan_in\[$bit\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    item 0 chain_$bit "scan_in\[$bit\] has no net"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set clocks {}
  set problem ""
  set previous ""
  set visited {}
  while {1} {
    lassign [scan_reach $net] flops out_ports
    if {[llength $flops] > 1} {
      set problem "a net feeds [llength $flops] scan inputs"
      break
    }
    if {[llength $flops] == 1} {
      set flop [lindex $flops 0]
      if {[dict exists $visited $flop]} {
        set problem "the chain loops"
        break
      }
      dict set visited $flop 1
      incr length
      set ports [clock_ports [[$flop findITerm CLK] getNet]]
      if {$clock ni $ports} {
        set problem "[$flop getName] is clocked from {$ports}, not $clock"
        break
      }
      if {$previous ne "" && [string match $sync_pattern [$previous getName]] &&
          [string map {stage1 stage2} [$previous getName]] ne [$flop getName]} {
        set problem "[$previous getName] is not followed by its second stage"
        break
      }
      set previous $flop
      set net [[$flop findITerm QN] getNet]
      if {$net eq "NULL"} {
        set problem "[$flop getName] has no output net"
        break
      }
      continue
    }
    if {"scan_out\[$bit\]" ni $out_ports} {
      set problem "ends after $length flops without reaching scan_out\[$bit\]"
    }
    break
  }
  if {$problem eq "" && $previous ne "" && [string match $sync_pattern [$previous getName]]} {
    set problem "ends on the synchronizer stage [$previous getName]"
  }
  if {$problem eq "" && $length == 0} {
    set problem "holds no flop"
  }
  if {$problem eq ""} {
    incr stitched
  }
  item [expr {$problem eq ""}] chain_$bit "$clock, $length flops[expr {$problem ne {} ? ", $problem" : {}}]"
}
item [expr {$stitched == $want_chains}] chains "$stitched of $want_chains chains stitched"

# scan_en reaches its flops through a buffer tree
set scan_enable [$block findBTerm scan_en]
if {$scan_enable ne "NULL" && [$scan_enable getNet] ne "NULL"} {
  set fanout [llength [[$scan_enable getNet] getITerms]]
  item [expr {$fanout <= 64}] scan_enable_buffered "the scan_en port drives $fanout pins"
} else {
  item 0 scan_enable_buffered "no scan_en port net"
}

finish
