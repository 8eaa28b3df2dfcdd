# Insertion delay and skew of the built clock tree at the slow corner
#   CLOCK_DB=<database> CLOCK_SDC=<its .sdc> CLOCK_STAGE=cts \
#     openroad -exit -no_init scripts/clock_tree.tcl
#   CLOCK_DB=<routed database> CLOCK_SDC=<its .sdc> CLOCK_STAGE=routed CLOCK_SPEF=<slow-corner .spef> \
#     openroad -exit -no_init scripts/clock_tree.tcl
# Without CLOCK_STAGE the stage is "routed" when CLOCK_SPEF is given and "cts" otherwise. The tree stage is
# held to 0.2 ns less insertion and 0.1 ns less skew than the routed tree, which leaves that much for the
# routed parasitics.
proc finish { verdict message } {
  puts "CHECK $verdict clock tree: $message"
  exit [expr { $verdict eq "PASS" ? 0 : 1 }]
}

foreach name {CLOCK_DB CLOCK_SDC} {
  if { ![info exists ::env($name)] || ![file exists $::env($name)] } {
    finish FAIL "$name is not set or names no file"
  }
}
if { [info exists ::env(CLOCK_STAGE)] } {
  set check_stage $::env(CLOCK_STAGE)
} elseif { [info exists ::env(CLOCK_SPEF)] } {
  set check_stage routed
} else {
  set check_stage cts
}
switch -- $check_stage {
  cts {
    set insertion_limit 2.8
    set skew_limit 0.5
    if { [info exists ::env(CLOCK_SPEF)] } {
      finish FAIL "CLOCK_SPEF is given for the cts stage, which is judged on estimated parasitics"
    }
  }
  routed {
    set insertion_limit 3.0
    set skew_limit 0.6
    if { ![info exists ::env(CLOCK_SPEF)] || ![file exists $::env(CLOCK_SPEF)] } {
      finish FAIL "CLOCK_SPEF is not set or names no file (needed for the routed stage)"
    }
  }
  default {
    finish FAIL "CLOCK_STAGE is '$check_stage', not cts or routed"
  }
}

# Slow corner
set libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set liberty [list $libs/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
  lappend liberty $libs/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
foreach file $liberty {
  if { ![file exists $file] } {
    finish FAIL "Liberty file $file is missing"
  }
}

if { [catch {
  foreach file $liberty {
    read_liberty $file
  }
  read_db $::env(CLOCK_DB)
  set ::clock_tree_built 1
  read_sdc $::env(CLOCK_SDC)
  set_propagated_clock [all_clocks]

  # Parasitics from extraction, or estimated from placement with the platform's layer values
  if { $check_stage eq "routed" } {
    read_spef $::env(CLOCK_SPEF)
    set parasitics "SPEF"
  } else {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement"
  }

  # Late clock arrival at every register clock pin
  set arrivals {}
  set macros {}
  set latest_pin {}
  set spares 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set clocks [get_property $pin clocks]

    # Spare flops for metal-only changes have their clock tied low
    if { [llength $clocks] == 0 && [string match spare_* [get_full_name $pin]] &&
         [llength [get_cells -of_objects [get_nets -of_objects $pin] -filter "ref_name == sg13g2_tielo"]] > 0 } {
      incr spares
      continue
    }
    if { [llength $clocks] != 1 } {
      error "[get_full_name $pin] has [llength $clocks] clocks"
    }
    set clock [get_name [lindex $clocks 0]]
    set arrival [get_property $pin arrival_max_rise]
    if { ![string is double -strict $arrival] } {
      error "no arrival at [get_full_name $pin]"
    }
    if { [string match RM_IHPSG13* [get_property [get_cells -of_objects $pin] ref_name]] } {
      dict lappend macros $clock [list [get_full_name $pin] $arrival]
    } else {
      dict lappend arrivals $clock $arrival
      if { ![dict exists $latest_pin $clock] || $arrival > [lindex [dict get $latest_pin $clock] 1] } {
        dict set latest_pin $clock [list $pin $arrival]
      }
    }
  }
} message] } {
  finish FAIL "could not time the clock pins ($message)"
}

if { [dict size $arrivals] == 0 } {
  finish FAIL "no flop clock pins found"
}

proc mean { values } {
  return [expr { [::tcl::mathop::+ 0.0 {*}$values] / [llength $values] }]
}

# Stage of a tree cell, from its cell and the names that the flow gives
proc stage_of { name master } {
  if { $master eq "sg13g2_slgcp_1" } {
    return [expr { [regexp {^u_gate_(port0|port1|engine|regs)([./].*)?$} $name] ? "coarse gate" : "fine gate" }]
  }
  foreach {pattern stage} {
    clkbuf_pin_* "pin buffer" clkbuf_port_* "pin buffer" clkbuf_trunk_* "trunk buffer"
    clkbuf_head_*_gate_* "coarse gate stand-in" clkbuf_head_* "head buffer"
    clkbuf_region_*_repeat_* "region repeater" clkbuf_region_* "region tree" clkbuf_pad_* "pad buffer"
    clkbuf_flops_* "fine gate stand-in" clkbuf_single_* "single-register level" delaybuf* "delay buffer" eco_clkearly_* "early-clock buffer"
    eco_clkbuf_* "ECO clock buffer"
  } {
    if { [string match $pattern $name] } {
      return $stage
    }
  }
  return "tree buffer"
}

# Stages of the tree
# Each buffer or gate is counted once, with its depth below the clock port; its delay runs from its input to
# the latest pin that it drives, so it includes its output wire.
proc level_table { port } {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  set rows [dict create]
  set first_input ""
  set level 1
  set nets [list $net]
  while { [llength $nets] > 0 } {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if { $master eq "sg13g2_slgcp_1" } {
          set output [$inst findITerm GCLK]
        } elseif { [string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master] ||
                   [string match sg13g2_dly* $master] } {
          set output [$inst getFirstOutput]
        } else {
          continue
        }
        if { $output eq "NULL" || [$output getNet] eq "NULL" } {
          continue
        }
        set input [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
        if { $first_input eq "" } {
          set first_input $input
        }
        set latest ""
        foreach load [[$output getNet] getITerms] {
          if { ![$load isInputSignal] } {
            continue
          }
          set load_master [[[$load getInst] getMaster] getName]
          if { [string match sg13g2_antenna* $load_master] || [string match sg13g2_fill* $load_master] } {
            continue
          }
          set arrival [get_property [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"] \
            arrival_max_rise]
          if { [string is double -strict $arrival] && ($latest eq "" || $arrival > $latest) } {
            set latest $arrival
          }
        }
        if { $latest eq "" || ![string is double -strict $input] } {
          error "no arrival on the tree at [$inst getName]"
        }
        dict lappend rows [stage_of [$inst getName] $master] [list $level [expr { $latest - $input }]]
        lappend next [$output getNet]
      }
    }
    set nets $next
    incr level
  }
  return [list $first_input $rows]
}

puts "Stage $check_stage: slow corner, parasitics $parasitics, late arrivals with the SDC's derating"
if { $spares > 0 } {
  puts "$spares spare flops with the clock tied low, not counted"
}
set summary {}
set failed {}
dict for {clock values} $arrivals {
  set values [lsort -real $values]
  set high [lindex $values end]
  set low [lindex $values 0]
  set skew [expr { $high - $low }]
  puts [format "%-9s %6d flops  insertion max %.3f ns  mean %.3f ns  min %.3f ns  skew %.3f ns" \
    $clock [llength $values] $high [mean $values] $low $skew]
  lappend summary [format "%s insertion %.3f ns (mean %.3f), skew %.3f ns" $clock $high [mean $values] $skew]
  if { $high > $insertion_limit } {
    lappend failed "$clock insertion"
  }
  if { $skew > $skew_limit } {
    lappend failed "$clock skew"
  }
}

# SRAM clock pins, reported against the flops of their clock and not judged
dict for {clock pins} $macros {
  set times [lmap entry $pins { lindex $entry 1 }]
  set flop_mean [expr { [dict exists $arrivals $clock] ? [mean [dict get $arrivals $clock]] : 0.0 }]
  puts [format "%-9s %6d SRAM clock pins  arrival max %.3f ns  mean %.3f ns  min %.3f ns  (%+.3f ns from the flops' mean)" \
    $clock [llength $times] [tcl::mathfunc::max {*}$times] [mean $times] [tcl::mathfunc::min {*}$times] \
    [expr { [mean $times] - $flop_mean }]]
  foreach entry [lsort -real -index 1 $pins] {
    lassign $entry name arrival
    puts [format "  %-60s %.3f ns" $name $arrival]
  }
}

# Path to the latest register of a clock, from the port down
proc latest_path { pin } {
  set iterm [sta::sta_to_db_pin $pin]
  set path {}
  while { 1 } {
    set inst [$iterm getInst]
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    set path [linsert $path 0 [list [stage_of [$inst getName] [[$inst getMaster] getName]] $name \
      [get_property [get_pins $name] arrival_max_rise]]]
    set driver [[$iterm getNet] getFirstOutput]
    if { $driver eq "NULL" } {
      break
    }
    set above [$driver getInst]
    set iterm [expr { [[$above getMaster] getName] eq "sg13g2_slgcp_1" ? [$above findITerm CLK] : [$above findITerm A] }]
    if { $iterm eq "NULL" } {
      error "no clock input on [$above getName]"
    }
  }
  return $path
}

# Stage tables
foreach clock [dict keys $arrivals] {
  set port [get_name [lindex [get_property [get_clocks $clock] sources] 0]]
  if { [catch { level_table $port } result] } {
    finish FAIL "could not walk the tree of $clock ($result)"
  }
  lassign $result first rows
  puts "\n$clock stages, in the order of their mean level below the port (delay from a cell's input to the latest pin it drives, ns)"
  puts [format "%-22s %7s %6s %7s %7s %7s" stage levels cells min mean max]
  puts [format "%-22s %7s %6d %7s %7.3f %7s" "clock port" 0 1 "" $first ""]
  set order {}
  dict for {stage entries} $rows {
    lappend order [list $stage [mean [lmap entry $entries { lindex $entry 0 }]]]
  }
  foreach item [lsort -real -index 1 $order] {
    set stage [lindex $item 0]
    set entries [dict get $rows $stage]
    set levels [lmap entry $entries { lindex $entry 0 }]
    set delays [lmap entry $entries { lindex $entry 1 }]
    set span [tcl::mathfunc::min {*}$levels]
    if { [tcl::mathfunc::max {*}$levels] > $span } {
      append span "-[tcl::mathfunc::max {*}$levels]"
    }
    puts [format "%-22s %7s %6d %7.3f %7.3f %7.3f" $stage $span [llength $delays] \
      [tcl::mathfunc::min {*}$delays] [mean $delays] [tcl::mathfunc::max {*}$delays]]
  }
}

# Latest registers
dict for {clock entry} $latest_pin {
  if { [catch { latest_path [lindex $entry 0] } path] } {
    finish FAIL "could not trace the path to the latest register of $clock ($path)"
  }
  puts "\n$clock latest register, stage by stage (arrival at each input, ns)"
  foreach step $path {
    lassign $step stage name arrival
    puts [format "  %-22s %7.3f  %s" [expr { [string match */CLK $name] && $stage eq "tree buffer" ? "register" : $stage }] $arrival $name]
  }
}
puts ""

set figure "[join $summary {; }] (stage $check_stage, limits $insertion_limit ns, $skew_limit ns)"
if { [llength $failed] > 0 } {
  finish FAIL "$figure, over: [join $failed {, }]"
}
finish PASS $figure
