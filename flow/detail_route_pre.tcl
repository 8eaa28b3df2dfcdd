# Metal4 over the macros
# The obstructions are made before global routing (flow/global_route_pre.tcl) and stored in the database.
# This step only checks that each macro has one, so that detailed routing never starts without them.
set block [ord::get_db_block]
set metal4 [[ord::get_db_tech] findLayer Metal4]
set covered {}
foreach obs [$block getObstructions] {
  set box [$obs getBBox]
  if { [$box getTechLayer] eq $metal4 } {
    lappend covered [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set count 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    if { [lsearch -exact $covered [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]] < 0 } {
      utl::error FLW 722 "Macro [$inst getName] has no Metal4 routing obstruction"
    }
    incr count
  }
}
utl::info FLW 721 "Metal4 routing obstructions found over $count macros"
