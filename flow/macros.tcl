# Macro column
# All eleven SRAMs stand in one column 300 um east of the core's west edge, from south to north: the address
# table, then the pairs of port 0 transmit, port 0 receive, contexts, port 1 receive and port 1 transmit.
# A macro has all its signal pins on its south edge, so the lower macro of a pair is mirrored (MX) and both
# face their pins into a shared 150 um channel. Pairs stand 40 um apart, and those gaps are blocked for cells.
# With 70 um channels and 30 um gaps (route-1), about 440 macro pins shared each channel's horizontal
# tracks and global routing overflowed over the macros.
# Channel cores
# Metal4 is closed over the macros, so every net between a channel and logic north or south of the column
# leaves through the channel's two mouths. On route-6 the 120 um channels held cells at 55 to 62% of their
# area (the core's average is 50%), and global routing overflowed 1,808 edges in and over the port 1 receive
# pair. Each channel is now 150 um tall and its middle 60 um are blocked for cells: a 45 um band of cells
# stays beside each macro's pins, and the middle is left to the wires between the two macros and to the
# mouths.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr { double([$core xMin]) / $dbu }]
set core_y [expr { double([$core yMin]) / $dbu }]
set core_height [expr { double([$core dy]) / $dbu }]
set site_width 0.48
set row_height 3.78
set column_x [expr { $core_x + 300.0 }]
set column_width 784.0
set channel 150.0
set channel_core 60.0
set gap 40.0

# Macros by unit
# A unit's macros are found by instance path. A pair is ordered by name, so the even half of a buffer and
# the high half of the contexts go below, mirrored.
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
set column {
  u_addr.u_ram 1
  u_port0.u_txbuf 2
  u_port0.u_rxbuf 2
  u_sched.u_ctx_store 2
  u_port1.u_rxbuf 2
  u_port1.u_txbuf 2
}
set groups {}
foreach {unit count} $column {
  set insts [lsearch -all -inline -glob [lmap inst $macros { $inst getName }] $unit.*]
  if { [llength $insts] != $count } {
    error "Expected $count macros under $unit, found '$insts'"
  }
  lappend groups [lmap name [lsort $insts] { $block findInst $name }]
}
if { [llength [concat {*}$groups]] != [llength $macros] } {
  error "Macros outside the column units: [lmap inst $macros { $inst getName }]"
}

proc height_of { inst } {
  return [expr { double([[$inst getMaster] getHeight]) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

proc snap_up { value origin pitch } {
  return [expr { $origin + ceil(($value - $origin) / $pitch - 1e-6) * $pitch }]
}

# Column height and start
set total [expr { 5 * $gap }]
foreach insts $groups {
  if { [llength $insts] == 2 } {
    set total [expr { $total + $channel }]
  }
  foreach inst $insts {
    set total [expr { $total + [height_of $inst] }]
  }
}
set y [snap_up [expr { $core_y + ($core_height - $total) / 2 }] $core_y $row_height]
set x [snap_up $column_x $core_x $site_width]

# Placement, south to north
set gaps {}
set cores {}
foreach insts $groups {
  if { [llength $insts] == 1 } {
    set orients {R0}
  } else {
    set orients {MX R0}
  }
  foreach inst $insts orient $orients {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    puts [format "Macro %-40s %-3s at (%.2f, %.2f)" [$inst getName] $orient $x $y]
    set y [expr { $y + [height_of $inst] }]
    if { $orient eq "MX" } {
      set channel_bottom $y
      set y [snap_up [expr { $y + $channel }] $core_y $row_height]
      set middle [expr { ($channel_bottom + $y) / 2 }]
      set core_bottom [snap_up [expr { $middle - $channel_core / 2 }] $core_y $row_height]
      lappend cores [list $core_bottom [expr { $core_bottom + round($channel_core / $row_height) * $row_height }]]
    }
  }
  if { $insts ne [lindex $groups end] } {
    set gap_bottom $y
    set y [snap_up [expr { $y + $gap }] $core_y $row_height]
    lappend gaps [list $gap_bottom $y]
  }
}

# Gap blockages
foreach span $gaps {
  lassign $span bottom top
  odb::dbBlockage_create $block \
    [expr { round($x * $dbu) }] [expr { round($bottom * $dbu) }] \
    [expr { round(($x + $column_width) * $dbu) }] [expr { round($top * $dbu) }]
  puts [format "Blocked gap from y = %.2f to %.2f" $bottom $top]
}

# Channel core blockages
foreach span $cores {
  lassign $span bottom top
  odb::dbBlockage_create $block \
    [expr { round($x * $dbu) }] [expr { round($bottom * $dbu) }] \
    [expr { round(($x + $column_width) * $dbu) }] [expr { round($top * $dbu) }]
  puts [format "Blocked channel core from y = %.2f to %.2f" $bottom $top]
}
