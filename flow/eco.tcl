# Timing ECO on the routed database
# Repairs slew, setup and hold on extracted parasitics, legalizes the changed cells among fixed ones and
# routes every signal net again from its updated guides. Reads 5_route.odb and writes 5_route_eco.odb.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]

# Constraints and parasitics
set ::clock_tree_built 1
read_sdc $::env(BLEAK_SDC)
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_route_pre_eco.spef
read_spef $::env(RESULTS_DIR)/5_route_pre_eco.spef
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3

# Cells before the repair
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set nets_before {}
foreach net [$block getNets] {
  dict set nets_before [$net getName] 1
}

# Repair
# Incremental global routing starts ahead of the edits, so that it sees which nets change.
remove_fillers
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
repair_design -slew_margin 60 -cap_margin 40
# Setup in functional mode and hold with the test controls free, as in global routing
set test_controls [get_ports {scan_en test_mode}]
set_case_analysis 0 $test_controls
repair_timing_helper -setup -repair_tns 100
# Setup in shift mode as well, where each reset synchronizer passes rst_core_n straight to its flops under the
# 7 ns bound from the pin. That path exists only with test_mode high, and on route-5 it missed recovery by
# 0.474 ns through a buf_1 and two buf_2 each driving 0.1 to 0.3 pF.
set_case_analysis 1 $test_controls
repair_timing_helper -setup -repair_tns 100
unset_case_analysis $test_controls
repair_timing_helper -hold -allow_setup_violations

# Changed cells only are legalized: the rest stay where they were routed. A resized cell is left free too,
# since it may now overlap a neighbour (with every earlier cell locked, legalization failed its own check).
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] &&
       [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]] } {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "LOCKED" } {
    $inst setPlacementStatus PLACED
  }
}
check_placement

# Nets that lost their routing: pins added, cells moved or resized
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if { [dict exists $before $name] && [dict get $before $name] eq $now } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      dict set touched [$net getName] $net
    }
  }
}
# With BLEAK_ECO_REROUTE=all every signal net is routed again from its guides, as on route-5's ECO (75
# minutes). With only the touched nets' wires destroyed, the detailed router stopped on route-3's ECO with
# DRT-1010 (a non-orthogonal wire) on nets whose stored wires it read back wrongly (output ports among
# them), 14 minutes into its first round. BLEAK_ECO_REROUTE=touched routes the touched nets and the
# macros' and ports' nets again; on route-7's copy its first round still ended with 773,704 violations.
# The wires at the SRAMs' pins and at the block's ports, which stand off the routing grid, are read back as
# non-orthogonal (75 times DRT-1010 on route-7's ECO), so those nets are always routed again.
proc ::eco_macro_net { net } {
  if { [llength [$net getBTerms]] > 0 } {
    return 1
  }
  foreach iterm [$net getITerms] {
    if { [[[$iterm getInst] getMaster] isBlock] } {
      return 1
    }
  }
  return 0
}
set reroute [expr { [env_var_exists_and_non_empty BLEAK_ECO_REROUTE] ? $::env(BLEAK_ECO_REROUTE) : "all" }]
set destroyed 0
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  if { $reroute eq "touched" && ![dict exists $touched [$net getName]] && ![::eco_macro_net $net] } {
    continue
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
utl::info FLW 711 "ECO: [dict size $touched] nets touched, $destroyed routed nets to route again"

# Routing of the touched nets, then fill
global_route -end_incremental -allow_congestion
# The stock step's router settings, then antenna repair as in the stock step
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
lappend route_args -verbose 1 -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt
detailed_route {*}$route_args
# The incremental global route inside antenna repair must accept the congestion that the ECO's own global
# route accepted: without it the router refused the guides (DRT-0352) on route-5's ECO, after 75 minutes.
for { set round 1 } { $round <= 2 && [repair_antennas -allow_congestion] } { incr round } {
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/5_route_eco_antennas.log
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Slack after the ECO
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_route_eco.spef
read_spef $::env(RESULTS_DIR)/5_route_eco.spef
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
orfs_write_db $::env(RESULTS_DIR)/5_route_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route_eco.sdc
