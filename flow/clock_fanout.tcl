# Clock buffers within Liberty's fanout limit, and clock gates beside their branch
# Liberty limits every output to a fanout of 8, the tree's buffers too. Where the tree builder needs no
# buffer on the short upper levels of a branch, the branch's first buffer drives all the buffers of a lower
# level: route-3's tree had 23 buffers with a fanout of 16 and two with 32, which sign-off's electrical
# check reported. Each such buffer is cloned: every clone takes up to 8 of the loads, grouped by halving the
# loads along the wider side of their spread, and hangs on the original's input net. The clones stand where
# the original stood, so the input net stays as short as it was (a clock gate drives many of them), and the
# loads keep the same number of stages. The input net then drives the clones too, and must itself stay
# within the limit.

proc ::clock_fanout_groups { loads limit } {
  if { [llength $loads] <= $limit } {
    return [list $loads]
  }
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set span_x [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set span_y [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set index [expr { $span_x >= $span_y ? 1 : 2 }]
  set sorted [lsort -integer -index $index $loads]
  # Halves of group counts that are powers of two where possible, so 16 gives 8 and 8
  set groups [expr { int(ceil(double([llength $loads]) / $limit)) }]
  set first_groups [expr { $groups / 2 }]
  set cut [expr { int(round(double([llength $loads]) * $first_groups / $groups)) }]
  return [concat [::clock_fanout_groups [lrange $sorted 0 [expr { $cut - 1 }]] $limit] \
                 [::clock_fanout_groups [lrange $sorted $cut end] $limit]]
}

proc ::clock_fanout_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lassign [$iterm getAvgXY] found x y
      if { !$found } {
        set box [[$iterm getInst] getBBox]
        set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
        set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
      }
      lappend loads [list $iterm [expr { int($x) }] [expr { int($y) }]]
    }
  }
  return $loads
}

proc ::clock_fanout_split { limit } {
  set block [ord::get_db_block]
  set split 0
  set clones 0
  set drivers {}
  foreach inst [$block getInsts] {
    if { ![string match clkbuf* [$inst getName]] } {
      continue
    }
    set output [$inst findITerm X]
    set input [$inst findITerm A]
    if { $output eq "NULL" || $input eq "NULL" } {
      continue
    }
    set out_net [$output getNet]
    set in_net [$input getNet]
    if { $out_net eq "NULL" || $in_net eq "NULL" } {
      continue
    }
    set loads [::clock_fanout_loads $out_net]
    if { [llength $loads] <= $limit } {
      continue
    }
    set groups [::clock_fanout_groups $loads $limit]
    incr split
    set master [$inst getMaster]
    lassign [$inst getLocation] x y
    set number 0
    foreach group $groups {
      if { $number == 0 } {
        # The original keeps the first group
        set buffer $inst
      } else {
        set serial $number
        while { [$block findInst "[$inst getName]_fan$serial"] ne "NULL" ||
                [$block findNet "[$out_net getName]_fan$serial"] ne "NULL" } {
          incr serial
        }
        set buffer [odb::dbInst_create $block $master "[$inst getName]_fan$serial"]
        set net [odb::dbNet_create $block "[$out_net getName]_fan$serial"]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $in_net
        [$buffer findITerm X] connect $net
        foreach load $group {
          set iterm [lindex $load 0]
          $iterm disconnect
          $iterm connect $net
        }
        incr clones
      }
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      incr number
    }
    lappend drivers $in_net
  }
  # The input nets now drive the clones as well
  foreach net [lsort -unique $drivers] {
    set fanout [llength [::clock_fanout_loads $net]]
    if { $fanout > $limit } {
      utl::error FLW 731 "Clock net [$net getName] drives $fanout inputs after the split (limit $limit)"
    }
  }
  utl::info FLW 730 "Clock buffers over a fanout of $limit: $split, split by $clones clones"
  return $split
}

# Clock gates beside their branch
# Before the tree a gate stands at its sinks' centroid, and the tree builder then puts the branch's first
# buffer where the branch needs it. On route-3 four gates stood 100 to 314 um from that buffer, and the
# smallest gate (sg13g2_slgcp_1, the only size with a test enable) drove the wire between them, 0.42 pF after
# routing detours, at 2.7 ns of slew. A gate whose only load is a buffer moves beside that buffer, so the
# stronger buffer above it drives the distance instead.
proc ::clock_gates_beside_branch { limit_um } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set site [expr { round(0.48 * $dbu) }]
  set row [expr { round(3.78 * $dbu) }]
  set moved 0
  set farthest 0.0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] ne "sg13g2_slgcp_1" } {
      continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if { $net eq "NULL" } {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads $iterm
      }
    }
    if { [llength $loads] != 1 || ![string match clkbuf* [[[lindex $loads 0] getInst] getName]] } {
      continue
    }
    lassign [[[lindex $loads 0] getInst] getLocation] bx by
    lassign [$inst getLocation] gx gy
    set distance [expr { double(abs($bx - $gx) + abs($by - $gy)) / $dbu }]
    set farthest [expr { max($farthest, $distance) }]
    if { $distance > $limit_um } {
      set x [expr { $bx - [[$inst getMaster] getWidth] }]
      set x [expr { [$core xMin] + max(0, round(double($x - [$core xMin]) / $site)) * $site }]
      set y [expr { [$core yMin] + round(double($by - [$core yMin]) / $row) * $row }]
      $inst setLocation [expr { int($x) }] [expr { int($y) }]
      $inst setPlacementStatus PLACED
      incr moved
    }
  }
  utl::info FLW 732 [format "Clock gates moved beside their branch's first buffer: %d, farthest was %.0f um away" \
    $moved $farthest]
}

# Clock leaf buffers whose loads stand far apart
# On route-5 the tree builder left 529 clock nets whose loads spread over more than 300 um (up to 1,210 um),
# mostly leaf buffers of gated branches with a handful of registers in separate places. Their wires gave
# 773 ps of clock slew at the typical corner against sign-off's 150 ps. The loads of such a leaf buffer (one
# that drives no tree buffer) are grouped, the widest group cut at its widest gap each time, until every
# group spreads over at most the given span or the driver above has no fanout left for another clone. Each
# group gets a buffer of the same size at its centroid, on the original's input net, so the loads keep their
# number of stages; a buffer left with one group moves to its loads' centroid if it stands farther away.
# Every move stops at the given reach from the original's place. The clones hang on the net above, so each
# one lengthens that net's wire by its distance from the original. Without the limit this step added 0.24 ns
# of insertion and 0.25 ns of skew to route-7's tree (210 nets above grew by 61 mm, one from 123 to
# 1,380 um), and with a reach of 100 um 0.03 and 0.02 ns.
proc ::clock_span_of { loads } {
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  return [list [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }] \
               [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]]
}

# The widest group is cut at the widest gap along its wider side, so that a clump stays whole, until every
# group spreads over at most the span or there are as many groups as allowed
proc ::clock_span_groups { loads span most } {
  set groups [list $loads]
  while { [llength $groups] < $most } {
    set widest -1
    set index -1
    set i 0
    foreach group $groups {
      lassign [::clock_span_of $group] span_x span_y
      if { [llength $group] > 1 && $span_x + $span_y > $widest } {
        set widest [expr { $span_x + $span_y }]
        set index $i
      }
      incr i
    }
    if { $index < 0 || $widest <= $span } {
      break
    }
    set group [lindex $groups $index]
    lassign [::clock_span_of $group] span_x span_y
    set side [expr { $span_x >= $span_y ? 1 : 2 }]
    set sorted [lsort -integer -index $side $group]
    set cut 1
    set gap_best -1
    for { set j 1 } { $j < [llength $sorted] } { incr j } {
      set gap [expr { [lindex $sorted $j $side] - [lindex $sorted [expr { $j - 1 }] $side] }]
      if { $gap > $gap_best } {
        set gap_best $gap
        set cut $j
      }
    }
    set groups [lreplace $groups $index $index \
      [lrange $sorted 0 [expr { $cut - 1 }]] [lrange $sorted $cut end]]
  }
  return $groups
}

proc ::clock_span_split { span_um limit reach_um } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set span [expr { round($span_um * $dbu) }]
  set reach_limit [expr { $reach_um * $dbu }]
  set split 0
  set clones 0
  set kept 0
  set moved 0
  set buffers {}
  foreach inst [$block getInsts] {
    if { [string match clkbuf* [$inst getName]] } {
      lappend buffers $inst
    }
  }
  foreach inst $buffers {
    set output [$inst findITerm X]
    set input [$inst findITerm A]
    if { $output eq "NULL" || $input eq "NULL" } {
      continue
    }
    set out_net [$output getNet]
    set in_net [$input getNet]
    if { $out_net eq "NULL" || $in_net eq "NULL" } {
      continue
    }
    set loads [::clock_fanout_loads $out_net]
    if { [llength $loads] < 2 } {
      continue
    }
    # Leaf nets only: a net that drives the tree's own buffers is the trunk or a branch of it
    set leaf 1
    foreach load $loads {
      if { [string match clkbuf* [[[lindex $load 0] getInst] getName]] } {
        set leaf 0
      }
    }
    if { !$leaf } {
      continue
    }
    set parent_fanout [llength [::clock_fanout_loads $in_net]]
    set groups [::clock_span_groups $loads $span [expr { $limit - $parent_fanout + 1 }]]
    if { [llength $groups] < 2 } {
      # One group: the buffer moves to its loads' centroid if it stands farther away than the span
      lassign [$inst getLocation] bx by
      lassign [::clock_span_of [concat $loads [list [list {} $bx $by]]]] span_x span_y
      if { $span_x + $span_y <= $span } {
        continue
      }
      if { [llength [::clock_span_groups $loads $span 2]] > 1 } {
        incr kept
      }
      incr moved
    } else {
      incr split
    }
    set master [$inst getMaster]
    set number 0
    foreach group $groups {
      if { $number == 0 } {
        set buffer $inst
      } else {
        set serial $number
        while { [$block findInst "[$inst getName]_span$serial"] ne "NULL" ||
                [$block findNet "[$out_net getName]_span$serial"] ne "NULL" } {
          incr serial
        }
        set buffer [odb::dbInst_create $block $master "[$inst getName]_span$serial"]
        set net [odb::dbNet_create $block "[$out_net getName]_span$serial"]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $in_net
        [$buffer findITerm X] connect $net
        foreach load $group {
          set iterm [lindex $load 0]
          $iterm disconnect
          $iterm connect $net
        }
        incr clones
      }
      # At the group's centroid, on the row and site grid; detailed placement legalizes it later
      set sum_x [::tcl::mathop::+ 0.0 {*}[lmap load $group { lindex $load 1 }]]
      set sum_y [::tcl::mathop::+ 0.0 {*}[lmap load $group { lindex $load 2 }]]
      set gx [expr { $sum_x / [llength $group] }]
      set gy [expr { $sum_y / [llength $group] }]
      # Toward the centroid by at most the reach, so that the wire of the buffer above keeps its length
      lassign [$inst getLocation] ox oy
      set reach [expr { abs($gx - $ox) + abs($gy - $oy) }]
      if { $reach > $reach_limit } {
        set gx [expr { $ox + ($gx - $ox) * $reach_limit / $reach }]
        set gy [expr { $oy + ($gy - $oy) * $reach_limit / $reach }]
      }
      set site [expr { round(0.48 * $dbu) }]
      set row [expr { round(3.78 * $dbu) }]
      set x [expr { [$core xMin] + max(0, round(double($gx - [$core xMin]) / $site)) * $site }]
      set y [expr { [$core yMin] + max(0, round(double($gy - [$core yMin]) / $row)) * $row }]
      $buffer setLocation [expr { int($x) }] [expr { int($y) }]
      $buffer setPlacementStatus PLACED
      incr number
    }
  }
  utl::info FLW 733 [concat "Clock leaf buffers with loads over $span_um um apart: $split split by $clones clones," \
    "$moved moved to their loads, $kept of them still spread (the driver above has no fanout to spare)"]
  return $split
}

# Clock ports
# The tree builder puts its root buffer in the middle of the sinks, so the port's driver (sg13g2_buf_4 in the
# constraints) drives the whole wire from the pin, 0.15 pF and 0.31 ns for clk_core on route-7's placement.
# A buffer of the root's size beside each clock pin takes that wire over.
proc ::clock_port_buffer { port master } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set box [$bterm getBBox]
  set px [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set py [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set site [expr { round(0.48 * $dbu) }]
  set row [expr { round(3.78 * $dbu) }]
  set x [expr { min(max($px, [$core xMin]), [$core xMax] - 20 * $site) }]
  set y [expr { min(max($py, [$core yMin]), [$core yMax] - $row) }]
  set x [expr { [$core xMin] + round(double($x - [$core xMin]) / $site) * $site }]
  set y [expr { [$core yMin] + round(double($y - [$core yMin]) / $row) * $row }]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] "clkbuf_port_$port"]
  set below [odb::dbNet_create $block "clknet_port_$port"]
  $below setSigType CLOCK
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      $iterm disconnect
      $iterm connect $below
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $below
  $buffer setLocation [expr { int($x) }] [expr { int($y) }]
  $buffer setPlacementStatus PLACED
  utl::info FLW 737 [format "Clock port %s buffered at (%.0f, %.0f) um" $port \
    [expr { $x / $dbu }] [expr { $y / $dbu }]]
}

# SRAM clock pins ahead of the registers
# Latency balancing delays the SRAM clock pins to the registers' mean, with chains of up to nine delay
# buffers. The SRAM read paths are the tightest setup paths, and the paths into the SRAMs have nanoseconds
# to spare, so every SRAM clock pin moves above the delay buffers directly over it. Delay buffers left
# without loads are removed.
proc ::clock_sram_early {} {
  set block [ord::get_db_block]
  set moved 0
  foreach inst [$block getInsts] {
    if { ![$inst isBlock] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { ![$iterm isInputSignal] || [$iterm getNet] eq "NULL" ||
           ![string match *CLK [[$iterm getMTerm] getName]] } {
        continue
      }
      set net [$iterm getNet]
      set top $net
      while { 1 } {
        set driver [$top getFirstOutput]
        if { $driver eq "NULL" || ![string match delaybuf* [[$driver getInst] getName]] } {
          break
        }
        set above [[[$driver getInst] findITerm A] getNet]
        if { $above eq "NULL" } {
          break
        }
        set top $above
      }
      if { $top ne $net } {
        $iterm disconnect
        $iterm connect $top
        incr moved
      }
    }
  }
  # Delay buffers without loads, from the bottom of each chain up
  set removed 0
  set again 1
  while { $again } {
    set again 0
    foreach inst [$block getInsts] {
      if { ![string match delaybuf* [$inst getName]] } {
        continue
      }
      set out [[$inst findITerm X] getNet]
      set loads 0
      if { $out ne "NULL" } {
        foreach iterm [$out getITerms] {
          if { [$iterm isInputSignal] } {
            incr loads
          }
        }
      }
      if { $loads == 0 } {
        odb::dbInst_destroy $inst
        if { $out ne "NULL" } {
          odb::dbNet_destroy $out
        }
        incr removed
        set again 1
      }
    }
  }
  utl::info FLW 735 "SRAM clock pins moved above their delay buffers: $moved, delay buffers removed: $removed"
}

# Registers on upper tree levels
# Where a cluster of the register tree holds a single register, the tree builder connects that register to
# the buffer of the last branching level, which also drives the leaf buffers. On route-7 such registers
# stood up to 740 um from that buffer, with up to 372 ps of clock slew at the typical corner. A register
# farther than the given distance from its driver moves to the nearest leaf buffer below the same driver
# with fanout to spare, so it gets the same number of stages as its neighbours, or gets a leaf buffer of its
# own where no such buffer stands nearer than the driver. The span split below shortens the leaf's wire if
# that leaf buffer stands far away.
proc ::clock_registers_to_leaves { distance_um limit } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set distance [expr { $distance_um * $dbu }]
  set moved 0
  set own_buffers 0
  set drivers {}
  foreach inst [$block getInsts] {
    if { [string match clkbuf* [$inst getName]] } {
      lappend drivers $inst
    }
  }
  foreach inst $drivers {
    set output [$inst findITerm X]
    if { $output eq "NULL" || [$output getNet] eq "NULL" } {
      continue
    }
    set net [$output getNet]
    lassign [$output getAvgXY] found dx dy
    set leaves {}
    set registers {}
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if { [string match clkbuf* [$load getName]] } {
        set leaf_net [[$load findITerm X] getNet]
        if { $leaf_net eq "NULL" } {
          continue
        }
        set leaf 1
        foreach leaf_load [$leaf_net getITerms] {
          if { [$leaf_load isInputSignal] && [string match clkbuf* [[$leaf_load getInst] getName]] } {
            set leaf 0
          }
        }
        if { $leaf } {
          lappend leaves $load
        }
      } elseif { ![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master] &&
                 $master ne "sg13g2_slgcp_1" && ![$load isBlock] } {
        lappend registers $iterm
      }
    }
    if { [llength $leaves] == 0 } {
      continue
    }
    foreach iterm $registers {
      lassign [$iterm getAvgXY] found rx ry
      if { abs($rx - $dx) + abs($ry - $dy) <= $distance } {
        continue
      }
      set best ""
      set best_distance [expr { abs($rx - $dx) + abs($ry - $dy) }]
      foreach leaf $leaves {
        set leaf_net [[$leaf findITerm X] getNet]
        set fanout 0
        foreach leaf_load [$leaf_net getITerms] {
          if { [$leaf_load isInputSignal] } {
            incr fanout
          }
        }
        if { $fanout >= $limit } {
          continue
        }
        lassign [[$leaf findITerm X] getAvgXY] found lx ly
        set leaf_distance [expr { abs($rx - $lx) + abs($ry - $ly) }]
        if { $leaf_distance < $best_distance } {
          set best $leaf
          set best_distance $leaf_distance
        }
      }
      if { $best eq "" } {
        # No leaf buffer nearer: the register gets one of its own, beside it
        set serial 1
        while { [$block findInst "[$inst getName]_own$serial"] ne "NULL" ||
                [$block findNet "[$net getName]_own$serial"] ne "NULL" } {
          incr serial
        }
        set buffer [odb::dbInst_create $block [[lindex $leaves 0] getMaster] "[$inst getName]_own$serial"]
        set own [odb::dbNet_create $block "[$net getName]_own$serial"]
        $own setSigType CLOCK
        $iterm disconnect
        $iterm connect $own
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $own
        $buffer setLocation [expr { int($rx) }] [expr { int($ry) }]
        $buffer setPlacementStatus PLACED
        incr own_buffers
        continue
      }
      $iterm disconnect
      $iterm connect [[$best findITerm X] getNet]
      incr moved
    }
  }
  utl::info FLW 734 [concat "Registers on upper clock tree levels over $distance_um um from their driver:" \
    "$moved moved to a leaf buffer, $own_buffers given a buffer of their own"]
}

# Early gated branches
# Latency balancing left a few gated branches up to 0.45 ns ahead of the registers' mean on route-7's
# placement, where it put fewer delay buffers above a gate than its branch needed. Every gate whose
# registers' mean arrival lies more than the given window ahead of the mean over the registers of its clock
# gets a buffer in front of its clock pin, one per round, with the arrivals timed again between rounds.
proc ::clock_register_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master] } {
      set out [$inst getFirstOutput]
      if { $out ne "NULL" && [$out getNet] ne "NULL" } {
        set pins [concat $pins [::clock_register_pins [$out getNet]]]
      }
    } elseif { $master eq "sg13g2_slgcp_1" } {
      set pins [concat $pins [::clock_register_pins [[$inst findITerm GCLK] getNet]]]
    } elseif { ![$inst isBlock] } {
      lappend pins $iterm
    }
  }
  return $pins
}

proc ::clock_branch_trim { window rounds master } {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster $master]
  set gates {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq "sg13g2_slgcp_1" && [[$inst findITerm GCLK] getNet] ne "NULL" } {
      lappend gates [list $inst [lmap iterm [::clock_register_pins [[$inst findITerm GCLK] getNet]] {
        get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }]]
    }
  }
  set flops [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if { ![string match RM_IHPSG13* [get_property [get_cells -of_objects $pin] ref_name]] } {
      dict lappend flops [get_name [lindex [get_property $pin clocks] 0]] $pin
    }
  }
  set added 0
  set serial 0
  for { set round 0 } { $round < $rounds } { incr round } {
    estimate_parasitics -placement
    set means [dict create]
    dict for {clock pins} $flops {
      set sum 0.0
      foreach pin $pins {
        set sum [expr { $sum + [get_property $pin arrival_max_rise] }]
      }
      dict set means $clock [expr { $sum / [llength $pins] }]
    }
    set late 0
    foreach entry $gates {
      lassign $entry gate pins
      if { [llength $pins] == 0 } {
        continue
      }
      set mean [dict get $means [get_name [lindex [get_property [lindex $pins 0] clocks] 0]]]
      set branch_sum 0.0
      foreach pin $pins {
        set branch_sum [expr { $branch_sum + [get_property $pin arrival_max_rise] }]
      }
      if { $branch_sum / [llength $pins] >= $mean - $window } {
        continue
      }
      # One buffer in front of the gate's clock pin, beside the gate
      set clock_pin [$gate findITerm CLK]
      set above [$clock_pin getNet]
      while { [$block findInst "clkbuf_trim_$serial"] ne "NULL" ||
              [$block findNet "clknet_trim_$serial"] ne "NULL" } {
        incr serial
      }
      set buffer [odb::dbInst_create $block $buffer_master "clkbuf_trim_$serial"]
      set net [odb::dbNet_create $block "clknet_trim_$serial"]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $above
      $clock_pin disconnect
      $clock_pin connect $net
      [$buffer findITerm X] connect $net
      lassign [$gate getLocation] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      incr added
      incr late
    }
    if { $late == 0 } {
      break
    }
  }
  utl::info FLW 736 [format "Gated branches over %.2f ns ahead of their clock's mean: %d buffers in %d rounds" \
    $window $added $round]
}

::clock_port_buffer clk_core sg13g2_buf_16
::clock_port_buffer clk_ring sg13g2_buf_16
::clock_sram_early
::clock_gates_beside_branch 20
::clock_fanout_split 8
::clock_registers_to_leaves 60 8
::clock_span_split 250 8 100
detailed_placement
::clock_branch_trim 0.25 5 sg13g2_buf_4
global_connect
