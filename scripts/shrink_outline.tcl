# Outline of the shrunk block: the full-height strip off the east edge that brings utilization to the target
#   SHRINK_DB=<base 6_final.odb> [SHRINK_UTILIZATION=56] [SHRINK_ADDED_AREA=um2] \
#     openroad -exit -no_init scripts/shrink_outline.tcl
proc finish { verdict message } {
  puts "SHRINK $verdict outline: $message"
  exit [expr { $verdict eq "PASS" ? 0 : 1 }]
}

if { ![info exists ::env(SHRINK_DB)] || ![file exists $::env(SHRINK_DB)] } {
  finish FAIL "SHRINK_DB is not set or names no file"
}
set target [expr { [info exists ::env(SHRINK_UTILIZATION)] ? $::env(SHRINK_UTILIZATION) : 56.0 }]
set added [expr { [info exists ::env(SHRINK_ADDED_AREA)] ? $::env(SHRINK_ADDED_AREA) : 0.0 }]

read_db $::env(SHRINK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um { value } {
  return [expr { double($value) / $::dbu }]
}
set die [$block getDieArea]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [um [$site getWidth]]

# Cell area as the utilization check counts it
set cells 0.0
set macros 0.0
set macro_east 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [um [$master getWidth]] * [um [$master getHeight]] }]
  if { [$master isBlock] } {
    set macros [expr { $macros + $area }]
    set macro_east [expr { max($macro_east, [[$inst getBBox] xMax]) }]
  } elseif { [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} ||
             [regexp {fill|decap|tap} [$master getName]] } {
    continue
  } else {
    set cells [expr { $cells + $area }]
  }
}
set core_height [um [$core dy]]
set core_width [um [$core dx]]
set used [expr { $cells + $macros }]
puts [format "base: die %.2f x %.2f um, core (%.2f, %.2f)-(%.2f, %.2f), %.2f x %.2f um" \
  [um [$die dx]] [um [$die dy]] [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]] \
  $core_width $core_height]
puts [format "cells %.0f um2, macros %.0f um2, utilization %.2f%%" $cells $macros \
  [expr { 100.0 * $used / ($core_width * $core_height) }]]

# New core width
# The shrink's own cells (spares, and the extra repair of a narrower outline) come on top of the base's.
# Rounded up to whole sites, so utilization lands just under the target.
set width [expr { ($used + $added) / ($target / 100.0) / $core_height }]
set width [expr { ceil($width / $site_width - 1e-9) * $site_width }]
set core_east [expr { [um [$core xMin]] + $width }]
set die_east [expr { $core_east + [um [$die xMax]] - [um [$core xMax]] }]
set strip [expr { [um [$die xMax]] - $die_east }]
if { $strip <= 0 } {
  finish FAIL [format "the base is already at %.2f%%, above the %s%% target" \
    [expr { 100.0 * $used / ($core_width * $core_height) }] $target]
}
if { $core_east <= [um $macro_east] } {
  finish FAIL [format "the new core edge at %.2f um cuts the macros (east edge %.2f um)" $core_east [um $macro_east]]
}
set die_width [expr { $die_east - [um [$die xMin]] }]
puts [format "shrunk: die %.2f x %.2f um (%.0f um2), core (%.2f, %.2f)-(%.2f, %.2f), %.2f x %.2f um" \
  $die_width [um [$die dy]] [expr { $die_width * [um [$die dy]] }] [um [$core xMin]] [um [$core yMin]] \
  $core_east [um [$core yMax]] $width $core_height]
puts [format "strip %.2f um off the east edge, utilization %.2f%% with the base's cells, %.2f%% with %.0f um2 added, east region %.2f um wide beside the macros" \
  $strip [expr { 100.0 * $used / ($width * $core_height) }] [expr { 100.0 * ($used + $added) / ($width * $core_height) }] \
  $added [expr { $core_east - [um $macro_east] }]]
puts [format "east fifth of the north and south edges from x = %.2f um" \
  [expr { [um [$die xMin]] + 0.8 * $die_width }]]
puts [format "DIE_AREA = %.2f %.2f %.2f %.2f" [um [$die xMin]] [um [$die yMin]] $die_east [um [$die yMax]]]
puts [format "CORE_AREA = %.2f %.2f %.2f %.2f" [um [$core xMin]] [um [$core yMin]] $core_east [um [$core yMax]]]

# Feed points
# The same assumed TopMetal2 crossings as flow/power_sources.tcl, on the base's TopMetal1 straps that lie
# wholly inside the new core. The grid keeps its offset and pitch from the west core edge.
set pitch 150.0
set first {VDD 80.0 VSS 155.0}
set top [um [$core yMax]]
foreach name {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1" && [um [$box xMax]] <= $core_east } {
        lappend straps [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
      }
    }
  }
  puts "sources.$name = \["
  foreach x [lsort -real -unique $straps] {
    for { set y [dict get $first $name] } { $y < $top } { set y [expr { $y + $pitch }] } {
      puts [format {  ["TopMetal1", %.2f, %.2f],} $x $y]
    }
  }
  puts "\]"
}
finish PASS [format "strip %.2f um, die %.2f x %.2f um" $strip $die_width [um [$die dy]]]
