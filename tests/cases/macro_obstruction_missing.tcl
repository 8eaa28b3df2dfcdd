# Bad input for the detailed-routing guard: a global-routed database whose macros lost their Metal4 obstructions
# The guard in flow/detail_route_pre.tcl must stop with FLW-722.
#   CASE_DB=<5_1_grt.odb> openroad -exit -no_init tests/cases/macro_obstruction_missing.tcl
read_db $::env(CASE_DB)
set block [ord::get_db_block]
set removed 0
foreach obs [$block getObstructions] {
  if { [[[$obs getBBox] getTechLayer] getName] eq "Metal4" } {
    odb::dbObstruction_destroy $obs
    incr removed
  }
}
puts "Metal4 obstructions removed: $removed"
if { [catch { source flow/detail_route_pre.tcl } message] } {
  puts "guard stopped as expected: $message"
} else {
  puts "CASE FAIL: the guard passed a database without obstructions"
  exit 1
}
