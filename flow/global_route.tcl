# Global routing with the residual overflow allowed
# The stock step routes again after its power recovery without -allow_congestion and stops on the few
# hundred edges that stay overflowed beside the macro column, so this step replaces it.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(PRE_GLOBAL_ROUTE_TCL)

# Diodes at the macros
source [file join [file dirname $::env(PRE_GLOBAL_ROUTE_TCL)] macro_diodes.tcl]
::macro_diodes_insert [::macro_diode_targets] 0

pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Slew repair on global-route parasitics
# Routes that detour round the macro column load some placement buffers with 0.4 pF (route-3: 2.4 ns of
# slew and -3.4 ns of setup at one buffer), which the estimate from placement never showed. Slew is
# repaired here on the routed lengths, and the moved cells routed again.
# Setup and hold are repaired here too. On route-4 setup repair here stalled at -0.63 ns on 1,164 endpoints
# after 25 minutes; the tree hooks since then left route-6 at -0.58 ns and -8.1 ns of TNS after the tree, and
# the ECO on the routed database, which routes every net again, took over two hours on route-5. The database
# before this repair is written first, so that a repair that does not converge can be left out.
# Capacitance is repaired to 60% of each limit: on route-5, 45 SRAM data outputs drove more than their 64 fF
# once extracted (up to 105.6 fF).
set_dont_use $::env(DONT_USE_CELLS)
repair_design -slew_margin 60 -cap_margin 40
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
check_placement
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
orfs_write_db $::env(RESULTS_DIR)/5_1_grt_unrepaired.odb

# Setup is repaired in functional mode: with scan_en free, the repair spent its passes on scan-enable paths
# into the ring node's output registers (route-7), which sign-off times in shift mode at 25 MHz. Hold is
# repaired with the test controls free again, so that shift paths keep their hold repair.
if { ![env_var_equals BLEAK_GRT_SKIP_TIMING 1] } {
  set test_controls [get_ports {scan_en test_mode}]
  set_case_analysis 0 $test_controls
  repair_timing_helper -setup -repair_tns 100
  unset_case_analysis $test_controls
  repair_timing_helper -hold -allow_setup_violations
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_post_timing.rpt
  check_placement
  estimate_parasitics -global_routing
  report_worst_slack -max -digits 3
  report_tns -max -digits 3
  report_worst_slack -min -digits 3
}

# Antennas on the global routes
# Each antenna round after detailed routing reruns the router's first passes: on route-5 three rounds took an
# hour. Diodes are placed on the global routes first, so that fewer rounds are left after detailed routing.
# A margin of 30% leaves room for the detours of detailed routing.
repair_antennas -iterations 3 -ratio_margin 30 -allow_congestion
check_placement

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
