# Path repair on sign-off's parasitics, after the timing ECO rounds
# The rounds (flow/eco_signoff.tcl) repair setup by sizing and pin swaps, and their buffering stops on
# nets without a global route (RSZ-0075). Their own view times every changed net without its wire, so it
# reads better than the rerouted result: shrink-8's second and third rounds closed to -0.017 and
# -0.023 ns there, while sign-off's parasitics of the second round's rerouted database read -0.351 ns
# (u_port1.u_link.u_tx.crc[6]_reg, behind an a22oi_1 that drove 0.090 pF at a slew of 1.19 ns).
# This stage reads sign-off's parasitics of the last round's database (BLEAK_ECO_PARASITICS) and walks
# each path under the setup margin, in functional and in shift mode. At each stage of a path's data part
# whose output slew is over the target, the driver is sized up, or, where it has no larger size, it gets a
# buffer beside it that drives its whole net, so that the driver itself drives only a stub. Each driver is
# changed once. Hold is repaired after, as in the rounds.
# This view is not the rerouted result: insert_buffer leaves the old net, with its extracted wire, between
# the driver and the new buffer, and the buffer's new net to the loads has no wire. The figures after the
# edits therefore read the driver's old load plus the buffer, and only sign-off's parasitics of the
# rerouted database tell what the stage gained. Reads 5_route.odb and writes BLEAK_ECO_OUT as
# .odb and .sdc; with nothing under the margin it writes the database unchanged.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]

set setup_margin [expr { [env_var_exists_and_non_empty BLEAK_ECO_SETUP_MARGIN] ? $::env(BLEAK_ECO_SETUP_MARGIN) : 0.1 }]
set hold_margin [expr { [env_var_exists_and_non_empty BLEAK_ECO_HOLD_MARGIN] ? $::env(BLEAK_ECO_HOLD_MARGIN) : 0.05 }]
# A stage is judged slow where its output slew at the slow corner is over this target and the stage takes
# more than the delay floor; a well-sized gate of this library drives a local net at 0.1 to 0.3 ns.
set slew_target 0.35
set delay_floor 0.25
# A driver without a larger size gets a buffer only where its load is at least this: below it, the buffer's
# own delay takes what the driver gains. Register outputs get none: their scan hop to the next register
# would get faster, and it is short already.
set buffer_load 0.045

set ::clock_tree_built 1
read_sdc $::env(BLEAK_SDC)
set_propagated_clock [all_clocks]
set_max_capacitance 1000 [current_design]
set spef_dir $::env(BLEAK_ECO_PARASITICS)
read_spef -corner slow $spef_dir/slow_1p08V_125C.spef
read_spef -corner fast $spef_dir/fast_1p32V_m40C.spef
set_dont_use $::env(DONT_USE_CELLS)
set test_controls [get_ports {scan_en test_mode}]

proc ::paths_figures { label } {
  foreach { mode value } { func 0 shift 1 } {
    set_case_analysis $value $::test_controls
    utl::info FLW 774 [format "%s, %s mode: worst setup %.3f ns, tns %.3f ns, worst hold %.3f ns" $label $mode \
      [expr { 1e9 * [sta::worst_slack_cmd max] }] [expr { 1e9 * [sta::total_negative_slack_cmd max] }] \
      [expr { 1e9 * [sta::worst_slack_cmd min] }]]
  }
  unset_case_analysis $::test_controls
}
::paths_figures "Before the path repair"

# The next larger cell of the same function, or "" where there is none
proc ::paths_larger { master_name } {
  if { ![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $master_name -> base size] } {
    return ""
  }
  if { [string match "sg13g2_dlygate*" $master_name] || [string match "sg13g2_*gcp*" $master_name] } {
    return ""
  }
  set best ""
  set best_size 0
  foreach cell [get_lib_cells -quiet */${base}_*] {
    set name [get_name $cell]
    if { ![regexp "^${base}_(\[0-9\]+)\$" $name -> other] || $other <= $size } {
      continue
    }
    set barred 0
    foreach pattern $::env(DONT_USE_CELLS) {
      if { [string match $pattern $name] } {
        set barred 1
      }
    }
    if { !$barred && ($best eq "" || $other < $best_size) } {
      set best $name
      set best_size $other
    }
  }
  return $best
}

# Slow stages of the paths under the margin: one entry for each driver pin, from the report's data part
# (-format full shows the launch clock as one line, so every pin line with a load is a data stage)
proc ::paths_slow_stages { margin slew_target delay_floor } {
  sta::redirect_string_begin
  report_checks -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin \
    -fields {cap slew} -digits 3 -format full
  set text [sta::redirect_string_end]
  set stages [dict create]
  set paths 0
  set in_data 0
  foreach line [split $text "\n"] {
    if { [string match "Startpoint:*" $line] } {
      incr paths
      set in_data 0
    } elseif { [string match "*clock network delay*" $line] } {
      set in_data 1
    } elseif { [string match "*data arrival time*" $line] } {
      set in_data 0
    } elseif { $in_data &&
               [regexp {^\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)} $line \
                  -> cap slew delay time pin cell] } {
      if { $slew > $slew_target && $delay > $delay_floor && ![dict exists $stages $pin] } {
        dict set stages $pin [list $cell $cap $slew $delay]
      }
    }
  }
  return [list $paths $stages]
}

remove_fillers
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

set dbu [$block getDbUnitsPerMicron]
set ::paths_changed [dict create]
set sized 0
set buffered 0
set serial 0
for { set pass 1 } { $pass <= 3 } { incr pass } {
  set count 0
  set found 0
  foreach { mode value } { func 0 shift 1 } {
    set_case_analysis $value $test_controls
    lassign [::paths_slow_stages $setup_margin $slew_target $delay_floor] paths stages
    incr found $paths
    dict for { pin entry } $stages {
      lassign $entry cell cap slew delay
      set sta_pin [get_pins -quiet $pin]
      if { $sta_pin eq "" } {
        continue
      }
      set inst [sta::sta_to_db_inst [$sta_pin instance]]
      set name [$inst getName]
      if { [dict exists $::paths_changed $name] || [[$inst getMaster] isBlock] ||
           [string match "sg13g2_*gcp*" $cell] } {
        continue
      }
      set net [[sta::sta_to_db_pin $sta_pin] getNet]
      if { $net eq "NULL" || [$net getSigType] eq "CLOCK" } {
        continue
      }
      set larger [::paths_larger $cell]
      if { $larger eq "" && ($cap < $buffer_load || [string match "sg13g2_*df*" $cell]) } {
        continue
      }
      dict set ::paths_changed $name 1
      if { $larger ne "" } {
        replace_cell $name $larger
        utl::info FLW 775 [format "%s: %s (%.3f pF, slew %.3f ns, %.3f ns) sized up to %s" $pin $cell $cap $slew \
          $delay $larger]
        incr sized
      } else {
        incr serial
        while { [$block findInst "eco_pathbuf_$serial"] ne "NULL" || [$block findNet "eco_pathnet_$serial"] ne "NULL" } {
          incr serial
        }
        set buffer [expr { $cap > 0.1 ? "sg13g2_buf_8" : "sg13g2_buf_4" }]
        lassign [$inst getLocation] x y
        insert_buffer -buffer_cell $buffer -net [$net getName] \
          -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] \
          -buffer_name eco_pathbuf_$serial -net_name eco_pathnet_$serial
        utl::info FLW 776 [format "%s: %s (%.3f pF, slew %.3f ns, %.3f ns) has no larger size, %s eco_pathbuf_%d beside it" \
          $pin $cell $cap $slew $delay $buffer $serial]
        incr buffered
      }
      incr count
    }
  }
  unset_case_analysis $test_controls
  utl::info FLW 777 "Path repair pass $pass: $found paths under [format %.3f $setup_margin] ns, $count drivers changed"
  if { $count == 0 } {
    break
  }
}
utl::info FLW 778 "Path repair: $sized drivers sized up, $buffered buffered"

if { $sized + $buffered == 0 } {
  # Nothing to change: the last round's database goes on as it is
  utl::info FLW 779 "Path repair: nothing under the margin with a slow stage, database unchanged"
  global_route -end_incremental -allow_congestion
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  set out [expr { [env_var_exists_and_non_empty BLEAK_ECO_OUT] ? $::env(BLEAK_ECO_OUT) : "5_route_paths" }]
  orfs_write_db $::env(RESULTS_DIR)/$out.odb
  orfs_write_sdc $::env(RESULTS_DIR)/$out.sdc
  exit
}

if { [env_var_exists_and_non_empty BLEAK_ECO_DRY_RUN] } {
  ::paths_figures "After the setup edits, before hold repair (dry run)"
  report_checks -path_delay max -fields {cap slew} -digits 3 -format full
}
# Hold with the test controls free, as in the rounds
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations -verbose
::paths_figures "After the path repair, on sign-off's parasitics (changed nets without wire)"
if { [env_var_exists_and_non_empty BLEAK_ECO_DRY_RUN] } {
  utl::info FLW 780 "Dry run: nothing written"
  exit
}

# Changed cells only are legalized, as in the rounds
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] &&
       [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]] } {
    $inst setPlacementStatus LOCKED
  } elseif { [$inst getPlacementStatus] eq "FIRM" } {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "LOCKED" } {
    $inst setPlacementStatus PLACED
  }
}
check_placement

set changed 0
set added 0
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $before $name] } {
    incr added
  } elseif { [dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]] } {
    incr changed
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      dict set touched [$net getName] $net
    }
  }
}
set destroyed 0
dict for { name net } $touched {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
utl::info FLW 781 "Path repair: $changed cells changed or moved, $added added, [dict size $touched] nets touched, $destroyed of them had a wire"
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_paths.rpt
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
lappend route_args -verbose 1 -output_drc $::env(REPORTS_DIR)/5_route_paths_drc.rpt
detailed_route {*}$route_args
for { set round 1 } { $round <= 4 && [check_antennas] > 0 } { incr round } {
  repair_antennas -ratio_margin 30 -allow_congestion
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/5_route_paths_antennas.log
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
set out [expr { [env_var_exists_and_non_empty BLEAK_ECO_OUT] ? $::env(BLEAK_ECO_OUT) : "5_route_paths" }]
orfs_write_db $::env(RESULTS_DIR)/$out.odb
orfs_write_sdc $::env(RESULTS_DIR)/$out.sdc
