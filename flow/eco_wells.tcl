# Well spacing beside the macros, on the last ECO round's database, before the final stage
# A few cells draw their NWell further past their sides than the 0.24 um of the rest. In the first site
# beside a macro such a well lies under 1.8 um from the macro's own NWell, a different net, which NW.b1
# forbids (shrink-7: a fine clock gate at 1.78 um). Those cells move away from the macro, the cells in
# their way are placed again, and the nets of both are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set well_space [expr { round(1.8 * $dbu) }]

# NWell past the left and right side of each cell that reaches beyond 0.24 um, in um
# (from the kit's standard-cell GDS by scripts/nwell_overhang.py)
set overhang {
  sg13g2_dlhq_1 {0.25 0.3}
  sg13g2_nor2b_1 {0.27 0.24}
  sg13g2_nor2b_2 {0.27 0.24}
  sg13g2_o21ai_1 {0.24 0.29}
  sg13g2_slgcp_1 {0.3 0.3}
}

set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros [$inst getBBox]
  }
}

# Target left edge of a cell beside a macro, or "" if it is far enough
proc ::wells_target { inst } {
  global overhang macros dbu well_space
  set master [[$inst getMaster] getName]
  if { ![dict exists $overhang $master] } {
    return ""
  }
  lassign [dict get $overhang $master] left right
  if { [$inst getOrient] in {MY R180} } {
    lassign [list $right $left] left right
  }
  set box [$inst getBBox]
  set width [expr { [$box xMax] - [$box xMin] }]
  set rise [expr { round(0.39 * $dbu) }]
  foreach macro $macros {
    if { [$box yMax] <= [$macro yMin] - $rise || [$box yMin] >= [$macro yMax] + $rise } {
      continue
    }
    set need_east [expr { $well_space + round($left * $dbu) }]
    set need_west [expr { $well_space + round($right * $dbu) }]
    set gap_east [expr { [$box xMin] - [$macro xMax] }]
    set gap_west [expr { [$macro xMin] - [$box xMax] }]
    if { $gap_east >= 0 && $gap_east < $need_east } {
      return [list up [expr { [$macro xMax] + $need_east }]]
    }
    if { $gap_west >= 0 && $gap_west < $need_west } {
      return [list down [expr { [$macro xMin] - $need_west - $width }]]
    }
  }
  return ""
}

proc ::wells_snap { inst x direction } {
  set y [lindex [$inst getLocation] 1]
  foreach row [[ord::get_db_block] getRows] {
    set origin [$row getOrigin]
    if { [lindex $origin 1] == $y } {
      set step [$row getSpacing]
      set sites [expr { double($x - [lindex $origin 0]) / $step }]
      set sites [expr { $direction eq "up" ? int(ceil($sites)) : int(floor($sites)) }]
      return [expr { [lindex $origin 0] + $sites * $step }]
    }
  }
  utl::error FLW 771 "[$inst getName]: no row at y = $y"
}

set moves {}
foreach inst [$block getInsts] {
  set target [::wells_target $inst]
  if { $target ne "" } {
    lassign $target direction x
    dict set moves [$inst getName] [list $inst [::wells_snap $inst $x $direction]]
  }
}
utl::info FLW 770 "Cells whose NWell lies under 1.8 um from a macro's: [dict size $moves]"

# Macro pins that the ECO rounds left without a diode beside them
# Gates driven by a macro output keep their nets as routed here: routed again this late, an SRAM output net
# can detour past its pin's 64 fF limit, and no later step repairs that. The antenna check on the GDS judges
# those gates.
source [file join [file dirname $::env(PRE_GLOBAL_ROUTE_TCL)] macro_diodes.tcl]
set targets {}
set skipped 0
foreach target [::macro_diode_targets] {
  set inst [$block findInst [lindex [split [lindex $target 3] /] 0]]
  if { [[$inst getMaster] isBlock] } {
    lappend targets $target
  } else {
    incr skipped
  }
}
utl::info FLW 783 "Macro input pins given a diode here: [llength $targets]; gates driven by a macro output\
  left as routed: $skipped"
if { [dict size $moves] == 0 && [llength $targets] == 0 } {
  exit
}

remove_fillers
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# Moved cells are locked at their new place and every other cell too, except those that the moved
# cells now overlap, which the legalizer places again.
set status {}
set location {}
foreach inst [$block getInsts] {
  dict set status [$inst getName] [$inst getPlacementStatus]
  dict set location [$inst getName] [$inst getLocation]
}
dict for { name move } $moves {
  lassign $move inst x
  $inst setLocation $x [lindex [$inst getLocation] 1]
}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] ni {PLACED LOCKED FIRM} } {
    continue
  }
  set free 0
  if { ![dict exists $moves [$inst getName]] } {
    set box [$inst getBBox]
    dict for { name move } $moves {
      set moved [[lindex $move 0] getBBox]
      if { [$box yMin] == [$moved yMin] && [$box xMax] > [$moved xMin] && [$box xMin] < [$moved xMax] } {
        set free 1
      }
    }
  }
  $inst setPlacementStatus [expr { $free ? "PLACED" : "LOCKED" }]
}
detailed_placement
foreach inst [$block getInsts] {
  set original [dict get $status [$inst getName]]
  if { $original in {PLACED LOCKED FIRM} } {
    $inst setPlacementStatus $original
  }
}
check_placement

set touched {}
set shifted 0
foreach inst [$block getInsts] {
  if { [$inst getLocation] eq [dict get $location [$inst getName]] } {
    continue
  }
  incr shifted
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      dict set touched [$net getName] $net
    }
  }
}
dict for { name net } $touched {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 772 "Wells: $shifted cells moved, [dict size $touched] nets routed again"

foreach diode [::macro_diodes_insert $targets 1] {
  set net [[$diode findITerm A] getNet]
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}

set left 0
foreach inst [$block getInsts] {
  if { [::wells_target $inst] ne "" } {
    incr left
  }
}
if { $left > 0 } {
  utl::error FLW 773 "Wells: $left cells still lie too near a macro after the move"
}

global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_wells.rpt
set_thread_count $::env(NUM_CORES)
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
lappend route_args -verbose 1 -output_drc $::env(REPORTS_DIR)/5_route_wells_drc.rpt
detailed_route {*}$route_args
for { set round 1 } { $round <= 4 && [check_antennas] > 0 } { incr round } {
  repair_antennas -ratio_margin 30 -allow_congestion
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/5_route_wells_antennas.log
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
