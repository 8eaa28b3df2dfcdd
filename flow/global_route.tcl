# Global routing with the residual overflow allowed
# The stock step routes again after its power recovery without -allow_congestion and stops on the few
# hundred edges that stay overflowed beside the macro column, so this step replaces it.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(PRE_GLOBAL_ROUTE_TCL)

pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Slew repair on global-route parasitics
# Routes that detour round the macro column load some placement buffers with 0.4 pF (route-3: 2.4 ns of
# slew and -3.4 ns of setup at one buffer), which the estimate from placement never showed. Slew is
# repaired here on the routed lengths, and the moved cells routed again. Setup repair here stalled at
# -0.63 ns on 1,164 endpoints after 25 minutes (route-4), so setup is left to the ECO on the routed database.
set_dont_use $::env(DONT_USE_CELLS)
repair_design -slew_margin 60
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
check_placement
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
