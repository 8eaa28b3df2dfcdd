# Protection diodes at the macros
# check_antennas sees neither the SRAMs' own wire nor their gates, so a net into a macro input can break the
# cumulative rule in the GDS while the router's check passes (route-20: 230 against 200 at one SRAM address pin), and a
# gate driven by a macro output is joined to the macro's driver only at the pin's metal. Every macro input
# gets an sg13g2_antennanp beside its pin, and every gate that a macro output drives gets one beside its pin.
# An input driven by a tie cell beside it needs none: the tie's output diffusion (0.30 or 0.39 um2) joins the
# net at Metal1 inside the cell, which the rule counts as a diode.
# Sourced by the global routing step and by the final stage. A diode counts when it sits on the pin's net
# within 30 um of the pin, so a stage that runs this again adds only those that ECO edits made necessary.

proc ::macro_diode_targets {} {
  set block [ord::get_db_block]
  set reach [expr { 30 * [$block getDbUnitsPerMicron] }]
  set targets {}
  set tied 0
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net isSpecial] || [[$iterm getMTerm] getSigType] in {POWER GROUND} } {
        continue
      }
      if { [$iterm isInputSignal] } {
        lassign [::macro_diode_center $iterm] x y
        if { [::macro_diode_tie_beside $net $x $y $reach] } {
          incr tied
        } elseif { ![::macro_diode_beside $net $x $y $reach] } {
          lappend targets [list $net $x $y [$inst getName]/[[$iterm getMTerm] getName]]
        }
      } elseif { [$iterm isOutputSignal] } {
        foreach load [$net getITerms] {
          set master [[$load getInst] getMaster]
          if { ![$load isInputSignal] || [$master isBlock] || [$master getName] eq "sg13g2_antennanp" } {
            continue
          }
          lassign [::macro_diode_center $load] x y
          if { ![::macro_diode_beside $net $x $y $reach] } {
            lappend targets [list $net $x $y [[$load getInst] getName]/[[$load getMTerm] getName]]
          }
        }
      }
    }
  }
  utl::info FLW 780 "Macro pins and macro-driven gates without a diode beside them: [llength $targets]\
    (inputs with a tie cell beside them: $tied)"
  return $targets
}

proc ::macro_diode_center { iterm } {
  set box [$iterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc ::macro_diode_near { inst x y reach } {
  set box [$inst getBBox]
  set dx [expr { max([$box xMin] - $x, $x - [$box xMax], 0) }]
  set dy [expr { max([$box yMin] - $y, $y - [$box yMax], 0) }]
  return [expr { $dx <= $reach && $dy <= $reach }]
}

proc ::macro_diode_beside { net x y reach } {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [[$inst getMaster] getName] eq "sg13g2_antennanp" && [$inst isPlaced]
         && [::macro_diode_near $inst $x $y $reach] } {
      return 1
    }
  }
  return 0
}

proc ::macro_diode_tie_beside { net x y reach } {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isOutputSignal] && [[$inst getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}
         && [$inst isPlaced] && [::macro_diode_near $inst $x $y $reach] } {
      return 1
    }
  }
  return 0
}

# New diodes at their pins, then legalized. On a routed database every other cell is held in place.
proc ::macro_diodes_insert { targets hold } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set half_width [expr { [$master getWidth] / 2 }]
  set diodes {}
  set index 0
  foreach target $targets {
    lassign $target net x y pin
    while { [$block findInst macro_diode_$index] ne "NULL" } {
      incr index
    }
    set inst [odb::dbInst_create $block $master macro_diode_$index]
    [$inst findITerm A] connect $net
    $inst setLocation [expr { $x - $half_width }] $y
    $inst setPlacementStatus PLACED
    lappend diodes [list $inst $x $y $pin]
  }
  if { [llength $diodes] == 0 } {
    return {}
  }

  set status {}
  set added {}
  foreach diode $diodes {
    dict set added [[lindex $diode 0] getName] 1
  }
  foreach inst [expr { $hold ? [$block getInsts] : {} }] {
    if { [$inst getPlacementStatus] eq "PLACED" && ![dict exists $added [$inst getName]] } {
      dict set status [$inst getName] PLACED
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for { name original } $status {
    [$block findInst $name] setPlacementStatus $original
  }
  check_placement

  # Distance from each pin after legalization
  set dbu [$block getDbUnitsPerMicron]
  set far 0
  set worst 0.0
  foreach diode $diodes {
    lassign $diode inst x y pin
    set box [$inst getBBox]
    set distance [expr { (abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y))
                         / double($dbu) }]
    set worst [expr { max($worst, $distance) }]
    if { ![::macro_diode_near $inst $x $y [expr { 30 * $dbu }]] } {
      incr far
      utl::warn FLW 782 "Diode [$inst getName] of $pin lies [format %.1f $distance] um from the pin"
    }
  }
  utl::info FLW 781 "Diodes added at macro pins: [llength $diodes], farthest [format %.1f $worst] um from its\
    pin, $far beyond 30 um"
  global_connect
  return [lmap diode $diodes { lindex $diode 0 }]
}
