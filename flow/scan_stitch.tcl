# Scan chains by placement
# SCAN_CHAINS chains on the netlist's scan_in, scan_out and scan_en ports. The last chain holds the ring
# node's flops and the others share the core flops, each a run of neighbours along a serpentine over the
# die. No chain ends on the first stage of a synchronizer, whose output must feed only its second stage.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Flop positions
# With every pin fixed, ORFS skips the placement before this hook, so it is run here.
set unplaced 0
foreach inst [$block getInsts] {
  if { ![$inst isPlaced] } {
    incr unplaced
  }
}
if { $unplaced > 0 } {
  log_cmd global_placement -skip_io -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

# Clock port behind a clock pin, through clock gates and buffers
proc clock_root { net } {
  while { 1 } {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver eq "" } {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match sg13g2_slgcp* $master] || [string match sg13g2_lgcp* $master] } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [string match sg13g2_buf* $master] || [string match sg13g2_clkbuf* $master] } {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
}

proc flop_clock { inst } {
  return [clock_root [[$inst findITerm CLK] getNet]]
}

proc is_scan_flop { inst } {
  return [expr { [$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL" }]
}

# First stage of a synchronizer: data from a flop of the other clock, or data tied high (a reset
# synchronizer, whose reset pin is the crossing)
proc is_first_stage { inst } {
  set data [[$inst findITerm D] getNet]
  if { $data eq "NULL" } {
    return 0
  }
  foreach iterm [$data getITerms] {
    if { ![$iterm isOutputSignal] } {
      continue
    }
    set source [$iterm getInst]
    if { [string match sg13g2_tiehi* [[$source getMaster] getName]] } {
      return 1
    }
    if { [is_scan_flop $source] && [flop_clock $source] ne [flop_clock $inst] } {
      return 1
    }
  }
  return 0
}

# Flops by clock
set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
  if { ![is_scan_flop $inst] } {
    continue
  }
  set clock [flop_clock $inst]
  if { $clock eq "clk_core" } {
    lappend core_flops $inst
  } elseif { $clock eq "clk_ring" } {
    lappend ring_flops $inst
  } else {
    error "Scan flop [$inst getName] has no clock from clk_core or clk_ring"
  }
}

# Serpentine order: bands of 60 um from south to north, alternately west to east and back
proc serpentine { insts } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr { int($y / (60.0 * $dbu)) }]
    set along [expr { $band % 2 ? -$x : $x }]
    lappend keyed [list $band $along $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
}

# Order by clock gate (SCAN_ORDER = gate): the flops below one gate follow each other, the gates' groups in
# serpentine order of their centres and each group in serpentine order. In shift mode a link between flops
# of different gates sees the skew between their branches, and on route-19 1,437 of the 1,441 links that
# needed hold cells crossed from one gate to another (7,490 of all 11,650 links did).
proc flop_gate { inst } {
  set net [[$inst findITerm CLK] getNet]
  while { 1 } {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver eq "" } {
      return ""
    }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if { [string match sg13g2_slgcp* $master] || [string match sg13g2_lgcp* $master] } {
      return [$source getName]
    } elseif { [string match sg13g2_buf* $master] || [string match sg13g2_clkbuf* $master] } {
      set net [[$source findITerm A] getNet]
    } else {
      return ""
    }
  }
}

proc gate_order { insts } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set groups {}
  foreach inst $insts {
    dict lappend groups [flop_gate $inst] $inst
  }
  set keyed {}
  dict for { gate members } $groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $members {
      lassign [$inst getLocation] x y
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
    }
    set x [expr { $sum_x / [llength $members] }]
    set band [expr { int($sum_y / [llength $members] / (60.0 * $dbu)) }]
    lappend keyed [list $band [expr { round($band % 2 ? -$x : $x) }] $gate]
  }
  set order {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order {*}[serpentine [dict get $groups [lindex $entry 2]]]
  }
  puts "Scan order: [llength $insts] flops in [dict size $groups] clock-gate groups"
  return $order
}

# Chains and ports
set ports [llength [lsearch -all -glob [lmap bterm [$block getBTerms] { $bterm getName }] {scan_in\[*\]}]]
if { $ports != $::env(SCAN_CHAINS) } {
  error "The netlist has $ports scan inputs for $::env(SCAN_CHAINS) chains"
}

set chains {}
set order [expr { $::env(SCAN_ORDER) eq "gate" ? "gate_order" : "serpentine" }]
set core_order [$order $core_flops]
set core_chains [expr { $::env(SCAN_CHAINS) - 1 }]
for { set chain 0 } { $chain < $core_chains } { incr chain } {
  set first [expr { $chain * [llength $core_order] / $core_chains }]
  set last [expr { ($chain + 1) * [llength $core_order] / $core_chains - 1 }]
  lappend chains [lrange $core_order $first $last]
}
lappend chains [$order $ring_flops]

# Stitching
set scan_enable [[$block findBTerm scan_en] getNet]
set chain 0
foreach flops $chains {
  if { [llength $flops] > $::env(SCAN_MAX_LENGTH) } {
    error "Scan chain $chain has [llength $flops] flops, over $::env(SCAN_MAX_LENGTH)"
  }

  # Move the last flop that is no synchronizer stage to the end
  for { set tail [expr { [llength $flops] - 1 }] } { $tail >= 0 } { incr tail -1 } {
    if { ![is_first_stage [lindex $flops $tail]] } {
      break
    }
  }
  set flops [concat [lreplace $flops $tail $tail] [list [lindex $flops $tail]]]

  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $flops {
    foreach pin {SCD SCE} {
      if { [[$inst findITerm $pin] getNet] ne "NULL" } {
        [$inst findITerm $pin] disconnect
      }
    }
    [$inst findITerm SCD] connect $previous
    [$inst findITerm SCE] connect $scan_enable
    set output [$inst findITerm Q]
    if { [$output getNet] eq "NULL" } {
      $output connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
    }
    set previous [$output getNet]
  }

  # The RTL ties each scan output low; the port moves onto the last flop's output, and a tie cell that
  # is left without loads goes
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  $port disconnect
  $port connect $previous
  set loads [lmap iterm [$tied getITerms] { expr { [$iterm isOutputSignal] ? [continue] : $iterm } }]
  if { [llength $loads] == 0 && [llength [$tied getBTerms]] == 0 } {
    foreach iterm [$tied getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $tied
  }

  puts [format "Scan chain %2d: %4d flops, %s to %s" $chain [llength $flops] \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
  incr chain
}
