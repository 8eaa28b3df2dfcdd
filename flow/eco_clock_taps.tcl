# Late registers behind a clock-pin buffer, after the timing ECO rounds
# Route-14's third round left six port registers of axis_rx up to 0.534 ns after the mean clock arrival
# (sign-off's port skew limit is 0.5 ns). Each hung on a buffer that an ECO round had put beside the register
# for clock slew, at the far end of a long leaf wire: the buffer saw 0.33 ns of slew and took 0.20 ns. Such a
# buffer is moved beside the leaf's driver, so that it drives the long wire itself and its input sees a short
# stub. Nothing else changes, and only the nets of the moved buffers are routed again. Reads 5_route.odb and
# writes 5_route_taps.odb, with sign-off's slow parasitics of 5_route.odb in BLEAK_ECO_PARASITICS.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
read_sdc $::env(BLEAK_SDC)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(BLEAK_ECO_PARASITICS)/slow_1p08V_125C.spef
read_spef -corner fast $::env(BLEAK_ECO_PARASITICS)/fast_1p32V_m40C.spef

# Registers over the target, as the late-clock step of the ECO rounds counts them
set target [expr { [env_var_exists_and_non_empty BLEAK_ECO_TAP_TARGET] ? $::env(BLEAK_ECO_TAP_TARGET) : 2.92 }]
set moves {}
set late 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  if { [string match RM_IHPSG13* [get_property [get_cells -of_objects $pin] ref_name]] } {
    continue
  }
  if { [llength [get_property $pin clocks]] == 0 } {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if { $arrival <= $target } {
    continue
  }
  incr late
  set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
  if { $driver eq "NULL" } {
    continue
  }
  set buffer [$driver getInst]
  if { ![string match eco_clkbuf_* [$buffer getName]] } {
    continue
  }
  set leaf [[[$buffer findITerm A] getNet] getFirstOutput]
  if { $leaf eq "NULL" } {
    continue
  }
  lappend moves [list $buffer [$leaf getInst] [get_full_name $pin] $arrival]
}
utl::info FLW 770 [format "Registers over %.3f ns: %d, behind a clock-pin buffer: %d" $target $late [llength $moves]]

remove_fillers
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# Each buffer goes to its driver's position and the detailed placer finds it the nearest free site
set touched {}
foreach move $moves {
  lassign $move buffer driver pin arrival
  lassign [$driver getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  utl::info FLW 771 [format "%s (%.3f ns): %s moved beside %s" $pin $arrival [$buffer getName] [$driver getName]]
  foreach iterm [$buffer getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      dict set touched [$net getName] $net
    }
  }
}
set moved {}
foreach move $moves {
  dict set moved [[lindex $move 0] getName] 1
}
foreach inst [$block getInsts] {
  if { ![dict exists $moved [$inst getName]] && [$inst getPlacementStatus] ne "NONE" } {
    set status([$inst getName]) [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if { [info exists status([$inst getName])] } {
    $inst setPlacementStatus $status([$inst getName])
  }
}
check_placement

set destroyed 0
dict for { name net } $touched {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
utl::info FLW 772 "Clock taps: [llength $moves] buffers moved, [dict size $touched] nets routed again ($destroyed had a wire)"
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_taps.rpt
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
lappend route_args -verbose 1 -output_drc $::env(REPORTS_DIR)/5_route_taps_drc.rpt
detailed_route {*}$route_args
for { set round 1 } { $round <= 4 && [check_antennas] > 0 } { incr round } {
  repair_antennas -ratio_margin 30 -allow_congestion
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/5_route_taps_antennas.log
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/5_route_taps.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route_taps.sdc
