# Global-route capacity by layer
# The macro column leaves no vertical layer over the SRAMs, so every net from a channel to logic north or
# south of the column detours through the west strip or the east region on Metal2 and Metal4. With Metal2
# derated by 0.65 and Metal3 by 0.5, global routing overflowed over the macros instead (route-1, route-2),
# so the derating is lighter on the lower layers.
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1

# Metal4 over the macros
# The SRAMs' abstracts block only about half of Metal4, between upright supply pins on the same layer, so
# global routing counted room there that the detailed router could not use: route-3 left 354 Metal4 shorts
# with the supply pins, all over the port 0 transmit SRAMs where the guides crossed them, also once the
# obstruction was added before detailed routing only. A routing obstruction over each macro, made here,
# keeps the guides off Metal4 over the column, and detailed routing reads the same obstruction.
set block [ord::get_db_block]
set metal4 [[ord::get_db_tech] findLayer Metal4]
# A database that already has them (the ECO sources this file again) gets no second copy.
set existing {}
foreach obs [$block getObstructions] {
  set box [$obs getBBox]
  if { [$box getTechLayer] eq $metal4 } {
    lappend existing [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set count 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    set area [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if { [lsearch -exact $existing $area] < 0 } {
      odb::dbObstruction_create $block $metal4 {*}$area
      incr count
    }
  }
}
utl::info FLW 720 "Metal4 routing obstructions made over $count macros before global routing"
