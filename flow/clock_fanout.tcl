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

proc ::clock_span_split { span_um limit } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set span [expr { round($span_um * $dbu) }]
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

::clock_gates_beside_branch 20
::clock_fanout_split 8
::clock_span_split 250 8
global_connect
