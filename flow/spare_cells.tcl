# Spare cells for metal-only changes
# A group of spares stands on each point of a square lattice over the core, where a row has room for it
# outside the macros and the blocked gaps and channel cores. Every input is tied low and no output is
# connected. The tie net must not take the tie cell's name, or the netlist written from the database
# holds a wire and a cell of one name, which Yosys refuses. The cells and their tie nets are dont_touch, so repair, remove_buffers and the tree builder
# leave them alone. The detailed placement that follows legalizes them near their points.
source [file join [file dirname [info script]] resize_pre.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set pitch [expr { round(250.0 * $dbu) }]
set kit {sg13g2_inv_2 sg13g2_inv_2 sg13g2_buf_4 sg13g2_nand2_2 sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_nor2_2
  sg13g2_mux2_2 sg13g2_sdfrbpq_1}
set tie [[ord::get_db] findMaster sg13g2_tielo]

set width [$tie getWidth]
foreach name $kit {
  set master [[ord::get_db] findMaster $name]
  if { $master eq "NULL" } {
    utl::error FLW 760 "Spare cell $name is not in the library"
  }
  set width [expr { $width + [$master getWidth] }]
}

# Room for a group
proc spare_room { x y width } {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { $y == [$box yMin] && $x >= [$box xMin] && $x + $width <= [$box xMax] } {
      foreach blockage [$block getBlockages] {
        set hard [$blockage getBBox]
        if { $x < [$hard xMax] && $x + $width > [$hard xMin] && $y < [$hard yMax] && $y > [$hard yMin] - [$box dy] } {
          return 0
        }
      }
      return 1
    }
  }
  return 0
}

set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [$row_height dy]
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set groups 0
set spares {}
set tie_nets {}
for { set y [expr { [$core yMin] + $pitch / 2 }] } { $y < [$core yMax] } { incr y $pitch } {
  for { set x [expr { [$core xMin] + $pitch / 2 }] } { $x + $width < [$core xMax] } { incr x $pitch } {
    set row_y [expr { [$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height }]
    set row_x [expr { [$core xMin] + (($x - [$core xMin]) / $site) * $site }]
    if { ![spare_room $row_x $row_y $width] } {
      continue
    }

    set prefix spare_$groups
    set net [odb::dbNet_create $block ${prefix}_low]
    set tie_inst [odb::dbInst_create $block $tie ${prefix}_tie]
    [$tie_inst findITerm L_LO] connect $net
    set cells [list $tie_inst]
    set index 0
    foreach name $kit {
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $name] ${prefix}_$index]
      foreach iterm [$inst getITerms] {
        if { [$iterm isInputSignal] } {
          $iterm connect $net
        }
      }
      lappend cells $inst
      incr index
    }

    set along $row_x
    foreach inst $cells {
      $inst setLocation $along $row_y
      $inst setPlacementStatus PLACED
      set along [expr { $along + [[$inst getMaster] getWidth] }]
    }
    lappend spares {*}$cells
    lappend tie_nets $net
    incr groups
  }
}

# Supplies first, since global_connect skips cells that are already dont_touch
global_connect
foreach inst $spares {
  $inst setDoNotTouch 1
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}
utl::info FLW 761 "Spare cells: $groups groups of [llength $kit] cells and a tie cell, [expr { $groups * ([llength $kit] + 1) }] in all"
