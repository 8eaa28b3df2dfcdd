# Clock gates over spread loads
# The tree builder hangs every gate on the tree that reaches the macros and gates, then builds a tree of the
# gate's own below it, so a gate whose registers spread across the core stacks a second core-wide tree on
# the first. On route-7's placement the stream receive slice's gate reached its 174 registers, spread over
# 1,600 by 1,700 um, 1.4 ns after its clock pin, and latency balancing delayed every other branch to that
# branch's mean (the 13 delay buffers above the ungated registers). The loads of such a gate are cut at the
# widest gap along the wider side until every group spreads over at most the given span (x plus y), and
# each further group gets a copy of the gate on the same clock, enable and test enable nets. Every copy
# stands at its group's centroid.
proc ::clock_gate_split { span_um most } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set span [expr { round($span_um * $dbu) }]
  set site [expr { round(0.48 * $dbu) }]
  set row [expr { round(3.78 * $dbu) }]
  set gates {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq "sg13g2_slgcp_1" } {
      lappend gates $inst
    }
  }
  set split 0
  set clones 0
  foreach inst $gates {
    set out_net [[$inst findITerm GCLK] getNet]
    if { $out_net eq "NULL" } {
      continue
    }
    set loads {}
    foreach iterm [$out_net getITerms] {
      if { [$iterm isInputSignal] } {
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $iterm [expr { int($x) }] [expr { int($y) }]]
      }
    }
    if { [llength $loads] < 2 } {
      continue
    }
    set groups [::clock_gate_groups $loads $span $most]
    if { [llength $groups] < 2 } {
      continue
    }
    incr split
    set number 0
    foreach group $groups {
      if { $number == 0 } {
        set gate $inst
      } else {
        set serial $number
        while { [$block findInst "[$inst getName]_split$serial"] ne "NULL" ||
                [$block findNet "[$out_net getName]_split$serial"] ne "NULL" } {
          incr serial
        }
        set gate [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_split$serial"]
        set net [odb::dbNet_create $block "[$out_net getName]_split$serial"]
        $net setSigType CLOCK
        foreach pin {CLK GATE SCE} {
          set pin_net [[$inst findITerm $pin] getNet]
          if { $pin_net ne "NULL" } {
            [$gate findITerm $pin] connect $pin_net
          }
        }
        [$gate findITerm GCLK] connect $net
        foreach load $group {
          set iterm [lindex $load 0]
          $iterm disconnect
          $iterm connect $net
        }
        incr clones
      }
      set gx [expr { [::tcl::mathop::+ 0.0 {*}[lmap load $group { lindex $load 1 }]] / [llength $group] }]
      set gy [expr { [::tcl::mathop::+ 0.0 {*}[lmap load $group { lindex $load 2 }]] / [llength $group] }]
      set x [expr { [$core xMin] + max(0, round(($gx - [$core xMin]) / $site)) * $site }]
      set y [expr { [$core yMin] + max(0, round(($gy - [$core yMin]) / $row)) * $row }]
      $gate setLocation [expr { int($x) }] [expr { int($y) }]
      $gate setPlacementStatus PLACED
      incr number
    }
  }
  utl::info FLW 702 "Clock gates with loads over $span_um um apart: $split, split by $clones clones"
}

proc ::clock_gate_groups { loads span most } {
  set groups [list $loads]
  while { [llength $groups] < $most } {
    set widest -1
    set index -1
    set i 0
    foreach group $groups {
      set xs [lmap load $group { lindex $load 1 }]
      set ys [lmap load $group { lindex $load 2 }]
      set extent [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                         [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
      if { [llength $group] > 1 && $extent > $widest } {
        set widest $extent
        set index $i
      }
      incr i
    }
    if { $index < 0 || $widest <= $span } {
      break
    }
    set group [lindex $groups $index]
    set xs [lmap load $group { lindex $load 1 }]
    set ys [lmap load $group { lindex $load 2 }]
    set side [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                     [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2 }]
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

::clock_gate_split 500 8

# Clock gates at their units
# Each gate is placed at the centroid of the sinks that it drives, so that the tree's root only reaches
# the gates and the deep part of each branch is built inside its unit. The placer leaves a gate wherever
# its two nets balance, which for a gate with few sinks can be halfway to the clock pin.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [expr { round(3.78 * $dbu) }]
set site_width [expr { round(0.48 * $dbu) }]
set gate_limit [expr { 40 * $dbu }]

set gates 0
set moved 0
set farthest 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "sg13g2_slgcp_1" } {
    continue
  }
  incr gates
  set output [$inst findITerm GCLK]
  set net [$output getNet]
  if { $net eq "NULL" } {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach sink [$net getITerms] {
    if { [$sink isOutputSignal] } {
      continue
    }
    lassign [$sink getAvgXY] found x y
    if { !$found } {
      set box [[$sink getInst] getBBox]
      set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
      set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    }
    set sum_x [expr { $sum_x + $x }]
    set sum_y [expr { $sum_y + $y }]
    incr count
  }
  if { $count == 0 } {
    continue
  }
  set box [$inst getBBox]
  set center_x [expr { $sum_x / $count }]
  set center_y [expr { $sum_y / $count }]
  set distance [expr { abs(([$box xMin] + [$box xMax]) / 2 - $center_x) +
                       abs(([$box yMin] + [$box yMax]) / 2 - $center_y) }]
  set farthest [expr { max($farthest, $distance) }]
  if { $distance > $gate_limit } {
    set x [expr { [$core xMin] + round(($center_x - [$core xMin]) / $site_width) * $site_width }]
    set y [expr { [$core yMin] + round(($center_y - [$core yMin]) / $row_height) * $row_height }]
    $inst setLocation [expr { int($x) }] [expr { int($y) }]
    $inst setPlacementStatus PLACED
    incr moved
  }
}
utl::info FLW 701 [format "Clock gates: %d, %d moved to their sinks' centroid, farthest was %.0f um away" \
  $gates $moved [expr { $farthest / $dbu }]]
detailed_placement
