# Clock structure ahead of the tree builder
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_serial 0
set ::clock_coarse_pattern {^u_gate_(port0|port1|engine|regs)([./].*)?$}

# Nearest point to (x, y) outside every macro and hard placement blockage, so that legalization moves a
# clock cell only a few sites from where it is put. A point inside an obstacle may leave it just past any of
# its four edges; a point that then lies inside another obstacle leaves that one in turn, and the nearest
# point reached that lies inside none is taken. Macros and their gap blockages abut: shrink-9's escape past
# the nearest edge alone went back and forth between the two for good, and left a fine gate on the
# macro's edge, where legalization moved it 112 um.
proc ::clock_free_spot { x y } {
  set block [ord::get_db_block]
  set margin [expr { 2 * [$block getDbUnitsPerMicron] }]
  if { ![info exists ::clock_obstacles] } {
    set ::clock_obstacles {}
    foreach inst [$block getInsts] {
      if { [$inst isBlock] } {
        set box [$inst getBBox]
        lappend ::clock_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    foreach blockage [$block getBlockages] {
      if { ![$blockage isSoft] } {
        set box [$blockage getBBox]
        lappend ::clock_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set open [list [list $x $y 0]]
  set best ""
  for { set round 0 } { $round < 6 && [llength $open] > 0 } { incr round } {
    set next {}
    foreach point $open {
      lassign $point px py cost
      if { $best ne "" && $cost >= [lindex $best 2] } {
        continue
      }
      set inside ""
      foreach box $::clock_obstacles {
        lassign $box x0 y0 x1 y1
        if { $px > $x0 - $margin && $px < $x1 + $margin && $py > $y0 - $margin && $py < $y1 + $margin } {
          set inside $box
          break
        }
      }
      if { $inside eq "" } {
        set best [list $px $py $cost]
        continue
      }
      lassign $inside x0 y0 x1 y1
      foreach move [list [list [expr { $x0 - $margin }] $py] [list [expr { $x1 + $margin }] $py] \
                         [list $px [expr { $y0 - $margin }]] [list $px [expr { $y1 + $margin }]]] {
        lassign $move mx my
        lappend next [list $mx $my [expr { $cost + abs($mx - $px) + abs($my - $py) }]]
      }
    }
    set open $next
  }
  if { $best ne "" } {
    lassign $best x y
  }
  return [list [expr { int($x) }] [expr { int($y) }]]
}

proc ::clock_place { inst x y } {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site [expr { round(0.48 * [$block getDbUnitsPerMicron]) }]
  set row [expr { round(3.78 * [$block getDbUnitsPerMicron]) }]
  set width [[$inst getMaster] getWidth]
  lassign [::clock_free_spot $x $y] x y
  set x [expr { min(max($x, [$core xMin]), [$core xMax] - $width) }]
  set y [expr { min(max($y, [$core yMin]), [$core yMax] - $row) }]
  set x [expr { [$core xMin] + int(round(double($x - [$core xMin]) / $site)) * $site }]
  set y [expr { [$core yMin] + int(round(double($y - [$core yMin]) / $row)) * $row }]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# A buffer between a net and the loads given, which move to the buffer's own output net
proc ::clock_buffer_loads { net loads master name x y } {
  set block [ord::get_db_block]
  while { [$block findInst "${name}_$::clock_serial"] ne "NULL" ||
          [$block findNet "[string map {clkbuf clknet} $name]_$::clock_serial"] ne "NULL" } {
    incr ::clock_serial
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] "${name}_$::clock_serial"]
  set below [odb::dbNet_create $block "[string map {clkbuf clknet} $name]_$::clock_serial"]
  $below setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $below
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $below
  ::clock_place $buffer $x $y
  return $buffer
}

proc ::clock_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  return $loads
}

# Levels for a lone load
# The builder skips a net with one sink, so a fine gate or stand-in with a single register gets the two
# levels here, as two small buffers beside the register, to arrive near its neighbours rather than two
# stages early.
proc ::clock_single_levels { net } {
  set loads [::clock_loads $net]
  if { [llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "CLK" } {
    return 0
  }
  lassign [::clock_location [lindex $loads 0]] x y
  set first [::clock_buffer_loads $net $loads sg13g2_buf_2 clkbuf_single $x $y]
  ::clock_buffer_loads [[$first findITerm X] getNet] $loads sg13g2_buf_2 clkbuf_single $x $y
  return 1
}

proc ::clock_location { iterm } {
  return [[$iterm getInst] getLocation]
}

proc ::clock_centroid { iterms } {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr { $sum_x + $x }]
    set sum_y [expr { $sum_y + $y }]
  }
  return [list [expr { int($sum_x / [llength $iterms]) }] [expr { int($sum_y / [llength $iterms]) }]]
}

proc ::clock_box_center { iterms } {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [expr { ([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2 }] \
               [expr { ([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2 }]]
}

# Loads ({iterm x y}) cut into the given number of near-equal parts by halving along the wider side
proc ::clock_parts { loads count } {
  if { $count <= 1 || [llength $loads] <= 1 } {
    return [list $loads]
  }
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set index [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2 }]
  set sorted [lsort -integer -index $index $loads]
  set first [expr { $count / 2 }]
  set cut [expr { max(1, int(round(double([llength $loads]) * $first / $count))) }]
  return [concat [::clock_parts [lrange $sorted 0 [expr { $cut - 1 }]] $first] \
                 [::clock_parts [lrange $sorted $cut end] [expr { $count - $first }]]]
}

# At most the given number of parts, each within the capacity. A part over the capacity is halved by count,
# and otherwise the widest part is cut at its widest gap along its wider side, so that a clump stays whole
# and a sparse corner gets a part of its own, until every part spreads over less than the span (x plus y)
# and no part's gate would stand off its loads' centroid by more than the shift limit. A part's gate stands
# at the centroid moved out of the macros and their gap blockages: shrink-9's two registers 356 um apart, one
# below the macro column's first macro and one above its second, had their centroid between them, and the
# gate 290 um from the upper register, whose leaf wire then took its clock pin to 0.27 ns of slew and 3.02 ns
# of insertion at the slow corner. Every other part of route-21's and shrink-9's placements stands within
# 65 um of its centroid.
proc ::clock_extent { loads } {
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  return [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                 [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
}

proc ::clock_shift { loads } {
  set cx [expr { int([::tcl::mathop::+ 0.0 {*}[lmap load $loads { lindex $load 1 }]] / [llength $loads]) }]
  set cy [expr { int([::tcl::mathop::+ 0.0 {*}[lmap load $loads { lindex $load 2 }]] / [llength $loads]) }]
  lassign [::clock_free_spot $cx $cy] x y
  return [expr { abs($x - $cx) + abs($y - $cy) }]
}

proc ::clock_gap_parts { loads most capacity span } {
  set shift_limit [expr { $::clock_shift_limit_um * [[ord::get_db_block] getDbUnitsPerMicron] }]
  set parts [list $loads]
  while { [llength $parts] < $most } {
    set index -1
    set key_best -1
    set i 0
    foreach part $parts {
      set key [::clock_extent $part]
      if { [llength $part] > $capacity } {
        set key [expr { $key + 1e12 }]
      }
      if { [llength $part] > 1 && ($key >= $span || [::clock_shift $part] > $shift_limit) && $key > $key_best } {
        set key_best $key
        set index $i
      }
      incr i
    }
    if { $index < 0 } {
      break
    }
    if { $key_best < $span } {
      incr ::clock_shift_cuts
    }
    set part [lindex $parts $index]
    if { [llength $part] > $capacity } {
      set halves [::clock_parts $part 2]
    } else {
      set xs [lmap load $part { lindex $load 1 }]
      set ys [lmap load $part { lindex $load 2 }]
      set side [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                       [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2 }]
      set sorted [lsort -integer -index $side $part]
      set cut 1
      set gap_best -1
      for { set j 1 } { $j < [llength $sorted] } { incr j } {
        set gap [expr { [lindex $sorted $j $side] - [lindex $sorted [expr { $j - 1 }] $side] }]
        if { $gap > $gap_best } {
          set gap_best $gap
          set cut $j
        }
      }
      set halves [list [lrange $sorted 0 [expr { $cut - 1 }]] [lrange $sorted $cut end]]
    }
    set parts [lreplace $parts $index $index {*}$halves]
  }
  foreach part $parts {
    if { [llength $part] > $capacity } {
      return [::clock_parts $loads [expr { min($most, ($capacity + [llength $loads] - 1) / $capacity) }]]
    }
  }
  return $parts
}

# Groups for a fine gate or its stand-in: cut at gaps until each spreads over less than the span and stands
# within the shift limit, then by count down to the limit. A load cut off alone joins the group with the
# nearest centroid where that group still spreads over less than the span and stands within the shift limit,
# and otherwise keeps a group of its own (route-14 had leaf wires of 350 um to such loads, whose clock-pin
# buffers then made them the latest registers of the tree).
proc ::clock_leaf_groups { loads span most limit } {
  set groups [::clock_gap_parts $loads $most [llength $loads] $span]
  set singles {}
  set kept {}
  foreach group $groups {
    if { [llength $group] == 1 && [llength $groups] > 1 } {
      lappend singles [lindex $group 0]
    } else {
      lappend kept $group
    }
  }
  foreach load $singles {
    set best -1
    set best_distance -1
    set i 0
    foreach group $kept {
      set joined [concat $group [list $load]]
      if { [::clock_extent $joined] >= $span ||
           [::clock_shift $joined] > $::clock_shift_limit_um * [[ord::get_db_block] getDbUnitsPerMicron] } {
        incr i
        continue
      }
      set cx [expr { [::tcl::mathop::+ 0.0 {*}[lmap item $group { lindex $item 1 }]] / [llength $group] }]
      set cy [expr { [::tcl::mathop::+ 0.0 {*}[lmap item $group { lindex $item 2 }]] / [llength $group] }]
      set distance [expr { abs($cx - [lindex $load 1]) + abs($cy - [lindex $load 2]) }]
      if { $best_distance < 0 || $distance < $best_distance } {
        set best $i
        set best_distance $distance
      }
      incr i
    }
    if { $best < 0 } {
      lappend kept [list $load]
    } else {
      lset kept $best [concat [lindex $kept $best] [list $load]]
    }
  }
  set groups {}
  foreach group $kept {
    set groups [concat $groups [::clock_parts $group [expr { ($limit + [llength $group] - 1) / $limit }]]]
  }
  return $groups
}

# Trunk buffers at even steps on the straight line from a buffer to a head, the last one beside the head,
# so that no trunk wire is longer than the step
proc ::clock_trunk { net from_x from_y to_x to_y step_um loads name } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set distance [expr { double(abs($to_x - $from_x) + abs($to_y - $from_y)) / $dbu }]
  set count [expr { max(1, int(ceil($distance / $step_um))) }]
  for { set k 1 } { $k <= $count } { incr k } {
    set x [expr { $from_x + ($to_x - $from_x) * $k / $count }]
    set y [expr { $from_y + ($to_y - $from_y) * $k / $count }]
    if { $k < $count } {
      # The buffer drives nothing yet: its output net takes the next buffer's input
      set buffer [::clock_buffer_loads $net {} sg13g2_buf_16 $name $x $y]
      set net [[$buffer findITerm X] getNet]
    } else {
      set buffer [::clock_buffer_loads $net $loads sg13g2_buf_16 $name $x $y]
    }
  }
  return $buffer
}

# Fine gates over spread loads
# Below each fine gate the builder makes two levels, which every register's path counts on. A gate whose
# registers spread further than the given span (x plus y) would get more, and one with more than 48 registers
# gets more than eight leaf clusters, all of which the builder hangs on the tree's first buffer, over
# Liberty's fanout limit. Such a gate's loads are cut into groups, and each further group gets a copy of the
# gate on the same clock, enable and test enable nets. Every fine gate then stands at its loads' centroid.
proc ::clock_gate_split { span_um most } {
  set block [ord::get_db_block]
  set span [expr { round($span_um * [$block getDbUnitsPerMicron]) }]
  set gates {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq "sg13g2_slgcp_1" && ![regexp $::clock_coarse_pattern [$inst getName]] } {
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
        lappend loads [concat [list $iterm] [::clock_location $iterm]]
      }
    }
    if { [llength $loads] < 2 } {
      continue
    }
    set groups [::clock_leaf_groups $loads $span $most $::clock_gate_most_flops]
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
      incr number
    }
  }
  utl::info FLW 702 "Fine clock gates split for a span over $span_um um or over $::clock_gate_most_flops loads: $split, $clones copies"
}

set ::clock_gate_most_flops 48
set ::clock_shift_limit_um 100
set ::clock_shift_cuts 0
::clock_gate_split 400 16

set single_gates 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "sg13g2_slgcp_1" || [regexp $::clock_coarse_pattern [$inst getName]] } {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if { $net ne "NULL" && [llength [::clock_loads $net]] > 0 } {
    ::clock_place $inst {*}[::clock_centroid [::clock_loads $net]]
    incr single_gates [::clock_single_levels $net]
  }
}
utl::info FLW 704 "Fine clock gates with a single register, given two buffers: $single_gates"

# Pin buffers
# The port's own driver would otherwise drive the wire to the first trunk buffer (0.31 ns on route-7).
proc ::clock_pin_buffer { port } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set box [$bterm getBBox]
  return [::clock_buffer_loads $net [::clock_loads $net] sg13g2_buf_16 clkbuf_pin_$port \
    [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}
set core_pin [::clock_pin_buffer clk_core]
set ring_pin [::clock_pin_buffer clk_ring]
set core_root [[$core_pin findITerm X] getNet]
set ring_root [[$ring_pin findITerm X] getNet]
lassign [$core_pin getLocation] pin_x pin_y

# Regions
# The four coarse gates are found by name on clk_core, and each region's sinks are its gate's loads. Every
# other sink of clk_core makes up the always-on branch, and clk_ring's sinks a region of their own.
set regions [dict create]
set always_on {}
foreach iterm [::clock_loads $core_root] {
  set inst [$iterm getInst]
  if { [[$inst getMaster] getName] eq "sg13g2_slgcp_1" && [regexp $::clock_coarse_pattern [$inst getName] -> group] } {
    dict set regions $group [list $inst [::clock_loads [[$inst findITerm GCLK] getNet]]]
  } else {
    lappend always_on $iterm
  }
}
foreach group {port0 port1 engine regs} {
  if { ![dict exists $regions $group] } {
    utl::error FLW 740 "No coarse clock gate u_gate_$group (sg13g2_slgcp_1) on clk_core"
  }
}
dict set regions always_on [list "" $always_on]
dict set regions ring [list "" [::clock_loads $ring_root]]

# Flops without a fine gate
# Flops straight on a region are grouped like a fine gate's loads, up to 32 in a group, and each group gets a
# sg13g2_buf_1 at its centroid in place of a fine gate, so that the builder gives it a gate's two levels.
set leaf_nets {}
dict for {group entry} $regions {
  lassign $entry gate sinks
  set flops {}
  set others {}
  foreach iterm $sinks {
    set inst [$iterm getInst]
    if { [$inst isBlock] || [[$inst getMaster] getName] eq "sg13g2_slgcp_1" || [[$iterm getMTerm] getName] ne "CLK" } {
      lappend others $iterm
    } else {
      lappend flops [concat [list $iterm] [::clock_location $iterm]]
    }
  }
  if { [llength $flops] > 0 } {
    set net [[lindex $flops 0 0] getNet]
    foreach group_flops [::clock_leaf_groups $flops [expr { 400 * $dbu }] [llength $flops] 32] {
      set iterms [lmap load $group_flops { lindex $load 0 }]
      set buffer [::clock_buffer_loads $net $iterms sg13g2_buf_1 clkbuf_flops {*}[::clock_centroid $iterms]]
      ::clock_single_levels [[$buffer findITerm X] getNet]
      lappend others [$buffer findITerm A]
      lappend leaf_nets [[[$buffer findITerm X] getNet] getName]
    }
  }
  dict set regions $group [list $gate $others]
}
utl::info FLW 742 "Flops without a fine gate: [llength $leaf_nets] groups, each behind a stand-in buffer"
utl::info FLW 705 "Groups of fine gates and stand-ins cut since their cell would stand over $::clock_shift_limit_um um off their centroid: $::clock_shift_cuts"

# Region trees
# The builder's H-tree over a region that spans the macro column gave four to six binary levels, a different
# number to different gates (trial on route-9's placement), so each region gets a tree of its own here. From
# the head down, the sinks are cut into at most eight parts, and each part gets a buffer, which is cut again,
# so that every sink lies exactly the same number of levels below its head (two for up to 512 sinks). A
# buffer above the last level stands where its part's box is nearest to the buffer above it, so that the
# clock never runs back, and a last-level buffer at the centre of its part's box. A connection longer than
# the step gets repeaters.
proc ::clock_region_tree { net x y loads level name step } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach part [::clock_gap_parts $loads 8 [expr { int(pow(8, $level)) }] [expr { 100 * $dbu }]] {
    set iterms [lmap load $part { lindex $load 0 }]
    if { $level == 1 } {
      lassign [::clock_box_center $iterms] cx cy
    } else {
      set xs [lmap load $part { lindex $load 1 }]
      set ys [lmap load $part { lindex $load 2 }]
      set cx [expr { min(max($x, [tcl::mathfunc::min {*}$xs]), [tcl::mathfunc::max {*}$xs]) }]
      set cy [expr { min(max($y, [tcl::mathfunc::min {*}$ys]), [tcl::mathfunc::max {*}$ys]) }]
    }
    set from $net
    set distance [expr { double(abs($cx - $x) + abs($cy - $y)) / $dbu }]
    set repeaters [expr { int(ceil($distance / $step)) - 1 }]
    for { set k 1 } { $k <= $repeaters } { incr k } {
      set rx [expr { $x + ($cx - $x) * $k / ($repeaters + 1) }]
      set ry [expr { $y + ($cy - $y) * $k / ($repeaters + 1) }]
      set repeater [::clock_buffer_loads $from {} sg13g2_buf_16 clkbuf_region_${name}_repeat $rx $ry]
      set from [[$repeater findITerm X] getNet]
    }
    if { $level == 1 } {
      ::clock_buffer_loads $from $iterms sg13g2_buf_16 clkbuf_region_${name}_1 $cx $cy
    } else {
      set buffer [::clock_buffer_loads $from {} sg13g2_buf_16 clkbuf_region_${name}_$level $cx $cy]
      ::clock_region_tree [[$buffer findITerm X] getNet] $cx $cy $part [expr { $level - 1 }] $name $step
    }
  }
}

proc ::clock_levels { count } {
  set levels 1
  while { $count > int(pow(8, $levels + 1)) } {
    incr levels
  }
  return $levels
}

# Heads and trunk
# The head buffer stands at its region's entry, the point of the sinks' bounding box nearest to the pin
# buffer, with the coarse gate beside it, so that the clock runs away from the pin all the way to every
# register. The trunk from the pin buffer is cut into steps of at most the given length. The always-on branch
# has a sg13g2_buf_2 in the coarse gate's place, and clk_ring's tree hangs on its pin buffer.
set trunk_step 450
set region_levels 1
dict for {group entry} $regions {
  if { $group ne "ring" } {
    set region_levels [expr { max($region_levels, [::clock_levels [llength [lindex $entry 1]]]) }]
  }
}
dict for {group entry} $regions {
  lassign $entry gate sinks
  if { [llength $sinks] == 0 } {
    continue
  }
  set loads [lmap iterm $sinks { concat [list $iterm] [::clock_location $iterm] }]
  if { $group eq "ring" } {
    lassign [$ring_pin getLocation] ring_x ring_y
    ::clock_region_tree $ring_root $ring_x $ring_y $loads [::clock_levels [llength $sinks]] $group $trunk_step
    continue
  }
  set head_x [expr { min(max($pin_x, [tcl::mathfunc::min {*}[lmap load $loads { lindex $load 1 }]]),
                         [tcl::mathfunc::max {*}[lmap load $loads { lindex $load 1 }]]) }]
  set head_y [expr { min(max($pin_y, [tcl::mathfunc::min {*}[lmap load $loads { lindex $load 2 }]]),
                         [tcl::mathfunc::max {*}[lmap load $loads { lindex $load 2 }]]) }]
  set region_net [[lindex $sinks 0] getNet]
  set head [::clock_buffer_loads $region_net {} sg13g2_buf_16 clkbuf_head_$group $head_x $head_y]
  ::clock_region_tree [[$head findITerm X] getNet] $head_x $head_y $loads $region_levels $group $trunk_step
  if { $gate eq "" } {
    set gate [::clock_buffer_loads $core_root [list [$head findITerm A]] sg13g2_buf_2 clkbuf_head_${group}_gate \
      $head_x $head_y]
    set clock_pin [$gate findITerm A]
  } else {
    ::clock_place $gate $head_x $head_y
    set clock_pin [$gate findITerm CLK]
  }
  ::clock_trunk $core_root $pin_x $pin_y $head_x $head_y $trunk_step [list $clock_pin] clkbuf_trunk_$group
  utl::info FLW 741 [format "Clock region %s: %d sinks, %d levels, head at (%.0f, %.0f) um" $group \
    [llength $sinks] $region_levels [expr { $head_x / double($dbu) }] [expr { $head_y / double($dbu) }]]
}
detailed_placement

# Trees below the fine gates and stand-ins, built by the flow's own call
# With -clk_nets the builder leaves every other net alone and does not follow a gate on its own.
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "sg13g2_slgcp_1" && ![regexp $::clock_coarse_pattern [$inst getName]] } {
    set net [[$inst findITerm GCLK] getNet]
    if { $net ne "NULL" } {
      lappend leaf_nets [$net getName]
    }
  }
}
lappend ::env(CTS_ARGS) -clk_nets [join $leaf_nets]
utl::info FLW 743 "Nets for the tree builder: [llength $leaf_nets]"
