# Metal4 over the macros
# The SRAMs' abstracts block only about half of Metal4, between upright supply pins on the same layer. Where
# global routing had overflowed across a macro, the detailed router ran signal wires through those gaps and
# left them shorted to the supply pins (route-3: 157 Metal4 shorts, all inside the port 0 transmit SRAMs).
# A routing obstruction over each macro keeps signals off Metal4 there, as the floorplan assumes.
set block [ord::get_db_block]
set metal4 [[ord::get_db_tech] findLayer Metal4]
set count 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    odb::dbObstruction_create $block $metal4 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    incr count
  }
}
utl::info FLW 721 "Metal4 routing obstructions over $count macros"
