# Timing ECO on sign-off's parasitics
# A second round after flow/eco.tcl. The first round repaired on the flow's own extraction, which read setup
# 0.6 ns better than sign-off's (route-7: -0.354 against -0.976 ns on the same database), and its buffers were
# timed with no wire at all (EST-0027), so that sign-off found them driving 0.38 pF and SRAM inputs at 1.66 ns
# of slew. This round reads sign-off's own parasitics for each corner (BLEAK_ECO_PARASITICS, the parasitics
# folder of a sign-off run of the same database) and repairs mostly by sizing, which keeps every net and so
# keeps its extracted wire. Buffers are added at clock pins, ahead of clock gates and for hold. Reads
# 5_route.odb and writes BLEAK_ECO_OUT (5_route_eco by default) as .odb and .sdc.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]

# Margins, each from sign-off's figures of route-7's first ECO round
# Setup: cells that are resized move their neighbours, and every net is routed again.
set setup_margin [expr { [env_var_exists_and_non_empty BLEAK_ECO_SETUP_MARGIN] ? $::env(BLEAK_ECO_SETUP_MARGIN) : 0.15 }]
# Hold: the first round left 0.3 ps at the fast corner; the typical corner is not loaded here.
set hold_margin [expr { [env_var_exists_and_non_empty BLEAK_ECO_HOLD_MARGIN] ? $::env(BLEAK_ECO_HOLD_MARGIN) : 0.05 }]
# Slew: 80% of the limit (0.476 ns is the SRAM inputs' limit at the typical corner, below their 0.595 ns at
# the slow one). Capacitance is judged against each driver's own limit: a design-wide target of 240 fF
# (80% of the smallest buffer's limit) listed long nets that no size of their driver can bring under it,
# and route-8's first round sized 400 drivers up three times over for them.
set slew_target 0.45
# Clock pins: sign-off's limit is 150 ps at the typical corner; at the slow corner the same wires read about
# 1.3 times that.
set clock_slew_target 0.17
# SRAM outputs: 95% of their 64 fF limit at the slow corner. Rerouting after the last round moves a net's
# capacitance by a few percent, and route-12 ended with B_DOUT[23] at 64.08 fF.
set sram_output_target [expr { [env_var_exists_and_non_empty BLEAK_ECO_SRAM_OUTPUT_CAP] ?
  $::env(BLEAK_ECO_SRAM_OUTPUT_CAP) : 0.0608 }]

# Constraints and sign-off's parasitics
set ::clock_tree_built 1
read_sdc $::env(BLEAK_SDC)
set_propagated_clock [all_clocks]
# Route-8's first round wrote its former design-wide capacitance target into the constraints that it saved;
# a large design-wide value leaves each driver's own limit binding again.
set_max_capacitance 1000 [current_design]
set spef_dir $::env(BLEAK_ECO_PARASITICS)
read_spef -corner slow $spef_dir/slow_1p08V_125C.spef
read_spef -corner fast $spef_dir/fast_1p32V_m40C.spef
set_dont_use $::env(DONT_USE_CELLS)
set test_controls [get_ports {scan_en test_mode}]

proc ::eco_figures { label } {
  foreach { mode value } { func 0 shift 1 } {
    set_case_analysis $value $::test_controls
    utl::info FLW 741 [format "%s, %s mode: worst setup %.3f ns, tns %.3f ns, worst hold %.3f ns" $label $mode \
      [expr { 1e9 * [sta::worst_slack_cmd max] }] [expr { 1e9 * [sta::total_negative_slack_cmd max] }] \
      [expr { 1e9 * [sta::worst_slack_cmd min] }]]
  }
  unset_case_analysis $::test_controls
}
::eco_figures "Before the ECO"

# Incremental global routing from here on: every net that the edits below make or touch is marked, and only
# those are routed again. Every other net keeps its wire, and so the extracted parasitics that this round
# repairs on. Fill cells leave first, so that changed cells have room.
remove_fillers
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# Cells before the repair
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# The next larger cell of the same function, or "" where there is none
proc ::eco_larger { master_name } {
  if { ![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $master_name -> base size] } {
    return ""
  }
  if { [string match "sg13g2_dlygate*" $master_name] || [string match "sg13g2_*gcp*" $master_name] } {
    return ""
  }
  set best ""
  set best_size 0
  foreach cell [get_lib_cells -quiet */${base}_*] {
    set name [get_name $cell]
    if { ![regexp "^${base}_(\[0-9\]+)\$" $name -> other] || $other <= $size } {
      continue
    }
    set barred 0
    foreach pattern $::env(DONT_USE_CELLS) {
      if { [string match $pattern $name] } {
        set barred 1
      }
    }
    if { $barred } {
      continue
    }
    if { $best eq "" || $other < $best_size } {
      set best $name
      set best_size $other
    }
  }
  return $best
}

proc ::eco_upsize { inst } {
  set master [$inst getMaster]
  set larger [::eco_larger [$master getName]]
  if { $larger eq "" } {
    return 0
  }
  replace_cell [$inst getName] $larger
  return 1
}

# Pins that a report lists as violations
proc ::eco_violators { report_args } {
  sta::redirect_string_begin
  report_check_types {*}$report_args -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if { [regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name] } {
      lappend pins $name
    }
  }
  return [lsort -unique $pins]
}

proc ::eco_driver_inst { pin_name } {
  set pin [get_pins -quiet $pin_name]
  if { $pin eq "" } {
    return "NULL"
  }
  set net [get_nets -quiet -of_objects $pin]
  if { $net eq "" } {
    return "NULL"
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
    return [sta::sta_to_db_inst [$driver instance]]
  }
  return "NULL"
}

# Slew and capacitance, by sizing the driver of each net over its target: every pin over its own limit and
# SRAM inputs over the slew target. A design-wide slew target would take in thousands of ordinary pins,
# whose limit is 2.5 ns.
proc ::eco_net_capacitance { net } {
  sta::redirect_string_begin
  report_net -corner slow -digits 5 [get_full_name $net]
  set text [sta::redirect_string_end]
  if { ![regexp {Total capacitance:\s+(\S+)} $text -> capacitance] } {
    utl::error FLW 763 "No capacitance reported for net [get_full_name $net]"
  }
  return $capacitance
}
proc ::eco_electrical_pins { slew_target output_target } {
  set pins [::eco_violators {-max_slew -max_capacitance}]
  set near 0
  foreach inst [get_cells -quiet -hierarchical *] {
    if { ![string match "RM_IHPSG13_*" [get_property $inst ref_name]] } {
      continue
    }
    foreach pin [get_pins -quiet -of_objects $inst -filter "direction==input"] {
      if { [get_property $pin slew_max] > $slew_target } {
        lappend pins [get_full_name $pin]
      }
    }
    foreach pin [get_pins -quiet -of_objects $inst -filter "direction==output"] {
      set net [get_nets -quiet -of_objects $pin]
      if { $net ne "" && [::eco_net_capacitance $net] > $output_target } {
        lappend pins [get_full_name $pin]
        incr near
      }
    }
  }
  utl::info FLW 764 "SRAM outputs over [format %.4f $output_target] pF at the slow corner: $near"
  return [lsort -unique $pins]
}
# Where an SRAM pin stays over its limit and its driver cannot be sized up (the SRAM itself, or the
# largest buffer), a buffer beside the pin takes the load: route-11's first round left
# u_port1.u_txbuf.u_odd B_DOUT[24] at 87.2 fF against the SRAM's 64 fF and u_port0.u_txbuf.u_odd A_CLK at
# 0.656 ns against 0.595 ns. At an SRAM output the buffer drives the whole net; at an SRAM input, that pin
# alone. It stands just outside the macro's edge that holds the pin, and the legalization below moves it
# to a free site.
proc ::eco_pin_site { iterm } {
  set inst [$iterm getInst]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set pin_box [$iterm getBBox]
  set x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu }]
  set y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu }]
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    set low [expr { double([$box yMin]) / $dbu }]
    set high [expr { double([$box yMax]) / $dbu }]
    set y [expr { $y - $low < $high - $y ? $low - 4.0 : $high + 1.0 }]
  }
  return [list $x $y]
}
proc ::eco_electrical_repair { pins } {
  set block [ord::get_db_block]
  set done {}
  set count 0
  foreach pin $pins {
    set inst [::eco_driver_inst $pin]
    if { $inst eq "NULL" } {
      continue
    }
    # An SRAM drives many pins, each judged on its own
    set key [expr { [[$inst getMaster] isBlock] ? $pin : [$inst getName] }]
    if { [dict exists $done $key] } {
      continue
    }
    dict set done $key 1
    if { [::eco_upsize $inst] } {
      incr count
      continue
    }
    set iterm [sta::sta_to_db_pin [get_pins $pin]]
    set net [$iterm getNet]
    if { $net eq "NULL" || ![[[$iterm getInst] getMaster] isBlock] || [dict exists $::eco_pins_buffered $pin] } {
      continue
    }
    dict set ::eco_pins_buffered $pin 1
    set serial [incr ::eco_pin_buffers]
    while { [$block findInst "eco_pinbuf_$serial"] ne "NULL" || [$block findNet "eco_pinnet_$serial"] ne "NULL" } {
      set serial [incr ::eco_pin_buffers]
    }
    set clock [expr { [$net getSigType] eq "CLOCK" }]
    set cell [expr { $clock ? "sg13g2_buf_8" : "sg13g2_buf_4" }]
    if { [$iterm isOutputSignal] } {
      insert_buffer -buffer_cell $cell -net [$net getName] -location [::eco_pin_site $iterm] \
        -buffer_name eco_pinbuf_$serial -net_name eco_pinnet_$serial
    } else {
      insert_buffer -buffer_cell $cell -load_pins [list $pin] -location [::eco_pin_site $iterm] \
        -buffer_name eco_pinbuf_$serial -net_name eco_pinnet_$serial
    }
    utl::info FLW 759 "Pin $pin: [$inst getName] cannot be sized up, buffer eco_pinbuf_$serial beside the pin"
    incr count
  }
  return $count
}
# A pin is buffered once a round. The old net keeps its extracted wire until it is routed again, so the pin
# still reads over its limit, and route-12's first round chained three buffers on B_DOUT[24].
set ::eco_pin_buffers 0
set ::eco_pins_buffered [dict create]
set resized_electrical 0
for { set pass 1 } { $pass <= 4 } { incr pass } {
  set pins [::eco_electrical_pins $slew_target $sram_output_target]
  set count [::eco_electrical_repair $pins]
  utl::info FLW 742 "Electrical pass $pass: [llength $pins] pins over a target, $count drivers sized up or buffered"
  incr resized_electrical $count
  if { $count == 0 } {
    break
  }
}

# Register clock pins over the target at the slow corner: the driver is sized up, and a pin still over gets
# a buffer of its own beside it, fed from the same net.
proc ::eco_clock_pins_over { target } {
  set over {}
  foreach pin [get_pins -quiet -hierarchical */CLK] {
    if { ![string match "sg13g2_*df*" [get_property [$pin instance] ref_name]] } {
      continue
    }
    if { [get_property $pin slew_max] > $target } {
      lappend over $pin
    }
  }
  return $over
}
set over [::eco_clock_pins_over $clock_slew_target]
utl::info FLW 743 "Register clock pins over [format %.3f $clock_slew_target] ns at the slow corner: [llength $over]"
set done {}
foreach pin $over {
  set inst [::eco_driver_inst [get_full_name $pin]]
  if { $inst ne "NULL" && ![dict exists $done [$inst getName]] } {
    dict set done [$inst getName] 1
    ::eco_upsize $inst
  }
}
set clock_buffers 0
foreach pin [::eco_clock_pins_over $clock_slew_target] {
  set name [get_full_name $pin]
  set inst [sta::sta_to_db_inst [$pin instance]]
  set box [$inst getBBox]
  set dbu [$block getDbUnitsPerMicron]
  set x [expr { double([$box xMin]) / $dbu }]
  set y [expr { double([$box yMin]) / $dbu }]
  incr clock_buffers
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [list $name] -location [list $x $y] \
    -buffer_name eco_clkbuf_$clock_buffers -net_name eco_clknet_$clock_buffers
}
set still [llength [::eco_clock_pins_over $clock_slew_target]]
utl::info FLW 744 "Clock pins: $clock_buffers buffers added at their registers, $still pins still over"

# Slow clock-gate stages
# Route-11's routed tree (3.713 ns, skew 1.643 ns before its first round) had one fine gate 150 um from the
# root buffer of its subtree with a macro between: the gate's output net was routed round the macro
# (0.144 pF) and the gate's stage, from its clock pin to the last pin of that net, took 0.938 ns, where the
# tree stage's estimate had a straight wire. A gate whose stage takes longer than the limit gets a strong
# buffer beside it that drives the whole net, so the weak gate drives only a short stub. The gates are
# collected first and changed after, since an insertion times the rest again.
set gate_stage_limit [expr { [env_var_exists_and_non_empty BLEAK_ECO_GATE_STAGE_LIMIT] ?
  $::env(BLEAK_ECO_GATE_STAGE_LIMIT) : 0.45 }]
proc ::eco_arrival { pin_name } {
  return [get_property [get_pins $pin_name] arrival_max_rise]
}
proc ::eco_clock_slow_gates { limit } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set slow {}
  foreach gate [$block getInsts] {
    if { [[$gate getMaster] getName] ne "sg13g2_slgcp_1" } {
      continue
    }
    set out [[$gate findITerm GCLK] getNet]
    if { $out eq "NULL" } {
      continue
    }
    set start [::eco_arrival "[$gate getName]/CLK"]
    set end -1e9
    foreach iterm [$out getITerms] {
      if { [$iterm isInputSignal] } {
        set end [expr { max($end, [::eco_arrival "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]) }]
      }
    }
    if { $end - $start > $limit } {
      lappend slow [list $gate $out [expr { $end - $start }]]
    }
  }
  set serial 0
  foreach entry $slow {
    lassign $entry gate out stage
    while { [$block findInst "eco_gatebuf_$serial"] ne "NULL" || [$block findNet "eco_gatenet_$serial"] ne "NULL" } {
      incr serial
    }
    lassign [$gate getLocation] x y
    insert_buffer -buffer_cell sg13g2_buf_16 -net [$out getName] \
      -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] \
      -buffer_name eco_gatebuf_$serial -net_name eco_gatenet_$serial
    utl::info FLW 757 [format "Clock gate %s: stage %.3f ns, buffer eco_gatebuf_%d beside it" \
      [$gate getName] $stage $serial]
    incr serial
  }
  utl::info FLW 758 "Slow clock-gate stages over [format %.3f $limit] ns: [llength $slow] gates buffered"
}
::eco_clock_slow_gates $gate_stage_limit

# Late clock branches
# The tree builder balances each branch with delay buffers (delaybuf_*) against its own estimate of the
# branch's latency. Route-8's latest registers (3.05 ns at the slow corner after global routing, against
# the 3.0 ns insertion limit) sat below a clock gate under six such buffers, so the gate's branch had been
# estimated short. While a register's clock pin stands over the target, the lowest delay buffer above it
# is removed whose subtree, less that buffer's own delay, still comes no earlier than the earliest
# register of the clock, so that skew does not grow. Its loads move to its input net. The tree stage's own
# pads (clkbuf_pad_*) and earlier rounds' early-clock buffers (eco_clkearly_*) count as delay buffers too:
# shrink-5's latest routed branch (port 1, 3.057 ns) carried three pads that the tree stage had set against
# its estimate, and no delay buffer.
# The target leaves 80 ps for rerouting: route-8's first round took its latest register to 2.949 ns, and
# sign-off's parasitics of the rerouted database read 3.002 ns.
set insertion_target [expr { [env_var_exists_and_non_empty BLEAK_ECO_INSERTION_TARGET] ?
  $::env(BLEAK_ECO_INSERTION_TARGET) : 2.92 }]
proc ::eco_clock_flop_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master] ||
         [string match sg13g2_dlygate* $master] } {
      set out [$inst getFirstOutput]
      if { $out ne "NULL" && [$out getNet] ne "NULL" } {
        lappend pins {*}[::eco_clock_flop_pins [$out getNet]]
      }
    } elseif { $master eq "sg13g2_slgcp_1" } {
      set out [[$inst findITerm GCLK] getNet]
      if { $out ne "NULL" } {
        lappend pins {*}[::eco_clock_flop_pins $out]
      }
    } elseif { ![$inst isBlock] } {
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $pins
}
proc ::eco_clock_late { target rounds } {
  set block [ord::get_db_block]
  set removed 0
  for { set round 1 } { $round <= $rounds } { incr round } {
    set earliest [dict create]
    set late {}
    set latest 0.0
    foreach pin [all_registers -edge_triggered -clock_pins] {
      if { [string match RM_IHPSG13* [get_property [get_cells -of_objects $pin] ref_name]] } {
        continue
      }
      # Spare flops have their clock pin tied low
      set clocks [get_property $pin clocks]
      if { [llength $clocks] == 0 } {
        continue
      }
      set clock [get_name [lindex $clocks 0]]
      set arrival [get_property $pin arrival_max_rise]
      if { ![dict exists $earliest $clock] || $arrival < [dict get $earliest $clock] } {
        dict set earliest $clock $arrival
      }
      set latest [expr { max($latest, $arrival) }]
      if { $arrival > $target } {
        lappend late [list $pin $clock]
      }
    }
    utl::info FLW 751 [format "Late clock round %d: %d register clock pins over %.3f ns, latest %.3f ns" \
      $round [llength $late] $target $latest]
    set chosen [dict create]
    set judged [dict create]
    foreach entry $late {
      lassign $entry pin clock
      set net [[sta::sta_to_db_pin $pin] getNet]
      while { $net ne "NULL" } {
        set driver [$net getFirstOutput]
        if { $driver eq "NULL" } {
          break
        }
        set inst [$driver getInst]
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if { [string match delaybuf* $name] || [string match clkbuf_pad_* $name] || [string match eco_clkearly_* $name] } {
          if { [dict exists $chosen $name] } {
            break
          }
          if { ![dict exists $judged $name] } {
            set delay [expr { [::eco_arrival $name/X] - [::eco_arrival $name/A] }]
            set low 1e9
            foreach below [::eco_clock_flop_pins [$driver getNet]] {
              set low [expr { min($low, [::eco_arrival $below]) }]
            }
            dict set judged $name [expr { $low - $delay >= [dict get $earliest $clock] }]
          }
          if { [dict get $judged $name] } {
            dict set chosen $name $inst
            break
          }
        }
        if { $master eq "sg13g2_slgcp_1" } {
          set net [[$inst findITerm CLK] getNet]
        } elseif { [string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master] ||
                   [string match sg13g2_dlygate* $master] } {
          set net [[$inst findITerm A] getNet]
        } else {
          break
        }
      }
    }
    if { [dict size $chosen] == 0 } {
      break
    }
    # A chosen buffer below another chosen one is kept for the next round, once the upper one is gone
    dict for { name inst } $chosen {
      set net [[$inst findITerm A] getNet]
      set nested 0
      while { $net ne "NULL" && [$net getFirstOutput] ne "NULL" } {
        set upper [[$net getFirstOutput] getInst]
        if { [dict exists $chosen [$upper getName]] } {
          set nested 1
          break
        }
        set input [$upper findITerm A]
        if { $input eq "NULL" } {
          set input [$upper findITerm CLK]
        }
        if { $input eq "NULL" || [[$upper getMaster] isBlock] || [string match *df* [[$upper getMaster] getName]] } {
          break
        }
        set net [$input getNet]
      }
      if { $nested } {
        continue
      }
      set in [[$inst findITerm A] getNet]
      set out [[$inst findITerm X] getNet]
      foreach iterm [$out getITerms] {
        if { [$iterm getInst] ne $inst } {
          $iterm disconnect
          $iterm connect $in
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $out
      incr removed
    }
  }
  utl::info FLW 752 "Late clock branches: $removed delay buffers or pads removed"
}
::eco_clock_late $insertion_target 4

# Early clock branches
# Route-8's first round ended with clk_core's skew at 0.731 ns on the routed tree (limit 0.6 ns): 379
# registers below a few clock gates, whose branch had no delay buffer and a long-wire buffer instead, were
# clocked under 2.40 ns against a latest register near 3.0 ns. A gate whose registers' earliest arrival
# lies more than the window ahead of the clock's latest register gets a buffer ahead of its clock pin,
# beside the gate, as long as its own latest register stays under the insertion target; one buffer a gate
# a round, with the arrivals timed again between rounds. A buffer that would take the branch over the
# target is taken out again. The reference is the latest register or the insertion target, whichever is
# earlier: route-11's first round aimed at a latest register of 3.713 ns behind one slow gate and put
# 1,346 buffers into the rest of the tree, which then missed hold behind three of them.
# Registers without a fine gate hang below the tree stage's stand-in buffers (clkbuf_flops_*), which take the
# same buffer ahead of their input. On route-18's routed tree the earliest 111 registers (from 2.241 ns, against a
# latest register of 2.967 ns) were all below stand-ins, so skew stayed at 0.726 ns after three rounds.
set skew_window [expr { [env_var_exists_and_non_empty BLEAK_ECO_SKEW_WINDOW] ?
  $::env(BLEAK_ECO_SKEW_WINDOW) : 0.5 }]
proc ::eco_clock_early { window target rounds } {
  set block [ord::get_db_block]
  set added 0
  set serial 0
  for { set round 1 } { $round <= $rounds } { incr round } {
    set latest [dict create]
    foreach pin [all_registers -edge_triggered -clock_pins] {
      if { [string match RM_IHPSG13* [get_property [get_cells -of_objects $pin] ref_name]] } {
        continue
      }
      # Spare flops have their clock pin tied low
      set clocks [get_property $pin clocks]
      if { [llength $clocks] == 0 } {
        continue
      }
      set clock [get_name [lindex $clocks 0]]
      set arrival [get_property $pin arrival_max_rise]
      if { ![dict exists $latest $clock] || $arrival > [dict get $latest $clock] } {
        dict set latest $clock $arrival
      }
    }
    set early 0
    foreach gate [$block getInsts] {
      if { [[$gate getMaster] getName] eq "sg13g2_slgcp_1" } {
        set input_pin CLK
        set output_pin GCLK
      } elseif { [string match clkbuf_flops_* [$gate getName]] } {
        set input_pin A
        set output_pin X
      } else {
        continue
      }
      if { [$gate findITerm $output_pin] eq "NULL" || [[$gate findITerm $output_pin] getNet] eq "NULL" } {
        continue
      }
      set pins [::eco_clock_flop_pins [[$gate findITerm $output_pin] getNet]]
      if { [llength $pins] == 0 } {
        continue
      }
      set low 1e9
      set high -1e9
      foreach pin $pins {
        set arrival [::eco_arrival $pin]
        set low [expr { min($low, $arrival) }]
        set high [expr { max($high, $arrival) }]
      }
      set clock [get_name [lindex [get_property [get_pins [lindex $pins 0]] clocks] 0]]
      set need [expr { min([dict get $latest $clock], $target) - $window - $low }]
      if { $need <= 0.02 } {
        continue
      }
      # About 0.12 ns for a buffer and 0.3 ns for the shorter delay cell at the slow corner
      set master [expr { $need > 0.25 ? "sg13g2_dlygate4sd1_1" : "sg13g2_buf_4" }]
      set clock_pin [$gate findITerm $input_pin]
      set above [$clock_pin getNet]
      while { [$block findInst "eco_clkearly_$serial"] ne "NULL" || [$block findNet "eco_clkearlynet_$serial"] ne "NULL" } {
        incr serial
      }
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] "eco_clkearly_$serial"]
      set net [odb::dbNet_create $block "eco_clkearlynet_$serial"]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $above
      $clock_pin disconnect
      $clock_pin connect $net
      [$buffer findITerm X] connect $net
      lassign [$gate getLocation] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set over 0
      foreach pin $pins {
        if { [::eco_arrival $pin] > $target } {
          set over 1
          break
        }
      }
      if { $over } {
        $clock_pin disconnect
        $clock_pin connect $above
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        continue
      }
      incr added
      incr early
    }
    utl::info FLW 755 "Early clock round $round: $early gates given a buffer ahead of their clock pin"
    if { $early == 0 } {
      break
    }
  }
  utl::info FLW 756 "Early clock branches: $added buffers added"
}
::eco_clock_early $skew_window $insertion_target 3

# Setup in functional mode, then in shift mode (the merged constraints with the test controls high, whose
# reset paths carry sign-off's 7 ns bound), by sizing and pin swaps only
foreach value { 0 1 } {
  set_case_analysis $value $test_controls
  repair_timing -setup -sequence "sizeup,swap" -setup_margin $setup_margin -repair_tns 100 -verbose
}
# What sizing leaves in functional mode (on route-7's copy, one clock-gate enable at -0.22 ns) may take
# buffers and clones. Their new nets have no extracted wire here, so the margin is kept.
# The rebuffering can stop with RSZ-0074 on a net whose global route the sizing above left out of date (route-15,
# second round). What it repaired until then stays, and the round goes on with hold repair.
set_case_analysis 0 $test_controls
if { [catch { repair_timing -setup -sequence "sizeup,swap,buffer,clone,split" -setup_margin $setup_margin \
                -repair_tns 100 -verbose } message] } {
  utl::warn FLW 765 "Setup repair with buffers stopped early: $message"
}
unset_case_analysis $test_controls

# Registers clocked through a net, across clock buffers and inverters
proc ::eco_gated_registers { net } {
  set registers {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
    set inst [$pin instance]
    set master [get_property $inst ref_name]
    if { [string match "sg13g2_*df*" $master] } {
      lappend registers [get_full_name $inst]
    } elseif { [string match "sg13g2_buf_*" $master] || [string match "sg13g2_inv_*" $master] } {
      foreach out [get_pins -quiet -of_objects $inst -filter "direction==output"] {
        lappend registers {*}[::eco_gated_registers [get_nets -of_objects $out]]
      }
    }
  }
  return $registers
}
# Room that the gated registers' own launch paths must keep
set gate_delay_room 0.6

# Clock-gate enables
# A gate sits above its registers in the tree, so its clock pin is reached up to 1.3 ns before the flops
# that launch its enable. A gate whose enable still misses setup after sizing gets a delay cell ahead of
# its clock pin, so that the gate and its registers are clocked later, where the paths from those
# registers leave room for it. Hold into them is repaired below.
# A delay cell that takes one of the gate's registers over the insertion target is taken out again and the
# next shorter one is tried. Shrink-7's third round put delay cells ahead of six gates after the late-clock
# step, and its routed tree ended at 3.150 ns against the 3.0 ns limit.
set_case_analysis 0 $test_controls
set gate_delays 0
set gate_refused 0
set gate_serial 0
foreach gate [get_cells -quiet -hierarchical -filter "ref_name==sg13g2_slgcp_1"] {
  set name [get_full_name $gate]
  set gate_slack [get_property [get_pins $name/GATE] slack_max]
  if { $gate_slack >= 0.0 } {
    continue
  }
  set out_slack 1e9
  foreach register [::eco_gated_registers [get_nets -of_objects [get_pins $name/GCLK]]] {
    set q [get_pins -quiet $register/Q]
    if { $q ne "" } {
      set out_slack [expr { min($out_slack, [get_property $q slack_max]) }]
    }
  }
  if { $out_slack < $gate_delay_room } {
    utl::info FLW 749 "Clock gate $name: its registers launch with [format %.3f $out_slack] ns of slack, no delay added"
    continue
  }

  set db_gate [sta::sta_to_db_inst $gate]
  set clock_pin [$db_gate findITerm CLK]
  set above [$clock_pin getNet]
  set registers [::eco_clock_flop_pins [[$db_gate findITerm GCLK] getNet]]
  lassign [$db_gate getLocation] x y

  # About 0.7, 0.4 and 0.3 ns at the slow corner, the longest only where the enable misses by more than a quarter
  set delay_cells {sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1}
  if { $gate_slack < -0.25 } {
    set delay_cells [linsert $delay_cells 0 sg13g2_dlygate4sd3_1]
  }
  set placed ""
  foreach delay_cell $delay_cells {
    while { [$block findInst "eco_gatedelay_$gate_serial"] ne "NULL" ||
            [$block findNet "eco_gateclk_$gate_serial"] ne "NULL" } {
      incr gate_serial
    }
    set delay [odb::dbInst_create $block [[ord::get_db] findMaster $delay_cell] "eco_gatedelay_$gate_serial"]
    set net [odb::dbNet_create $block "eco_gateclk_$gate_serial"]
    $net setSigType CLOCK
    [$delay findITerm A] connect $above
    $clock_pin disconnect
    $clock_pin connect $net
    [$delay findITerm X] connect $net
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    set latest 0.0
    foreach pin $registers {
      set latest [expr { max($latest, [::eco_arrival $pin]) }]
    }
    if { $latest <= $insertion_target } {
      set placed $delay_cell
      break
    }
    $clock_pin disconnect
    $clock_pin connect $above
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $net
  }
  if { $placed eq "" } {
    incr gate_refused
    utl::info FLW 766 [format "Clock gate %s: enable slack %.3f ns, every delay cell takes a register over %.3f ns" \
      $name $gate_slack $insertion_target]
    continue
  }
  incr gate_delays
}
utl::info FLW 750 "Clock gates with a delay ahead of their clock pin: $gate_delays, refused at the insertion target: $gate_refused"
unset_case_analysis $test_controls

# Slew and capacitance again, after the sizing
for { set pass 1 } { $pass <= 3 } { incr pass } {
  set count [::eco_electrical_repair [::eco_electrical_pins $slew_target $sram_output_target]]
  utl::info FLW 745 "Electrical pass $pass after setup: $count drivers sized up or buffered"
  if { $count == 0 } {
    break
  }
}

# Hold with the test controls free, as in global routing
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations -verbose
# Endpoints that the hold repair leaves under 20 ps (RSZ-0064 can leave a few in each round) get a delay
# cell at the pin itself, where their setup slack leaves room for it (about 0.35 ns at the slow corner).
# They are collected first and changed after.
proc ::eco_hold_leftovers { setup_room } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set left {}
  foreach pin [all_registers -data_pins] {
    if { [get_property $pin slack_min] < 0.02 } {
      lappend left [list $pin [get_property $pin slack_min] [get_property $pin slack_max]]
    }
  }
  set added 0
  foreach entry $left {
    lassign $entry pin hold setup
    set name [get_full_name $pin]
    if { $setup < $setup_room } {
      utl::info FLW 761 [format "Hold at %s: %.3f ns left, setup slack %.3f ns leaves no room" $name $hold $setup]
      continue
    }
    set serial [incr ::eco_hold_cells]
    while { [$block findInst "eco_holddly_$serial"] ne "NULL" || [$block findNet "eco_holdnet_$serial"] ne "NULL" } {
      set serial [incr ::eco_hold_cells]
    }
    lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] x y
    insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins [list $pin] \
      -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] \
      -buffer_name eco_holddly_$serial -net_name eco_holdnet_$serial
    incr added
  }
  utl::info FLW 762 "Hold left after the repair at [llength $left] endpoints: $added delay cells at the pins"
}
set ::eco_hold_cells 0
::eco_hold_leftovers 0.6
::eco_figures "After the repair, on sign-off's parasitics (changed nets without wire)"
set_case_analysis 1 $test_controls
report_checks -path_delay max -from [get_ports rst_core_n] -format end -group_path_count 3
unset_case_analysis $test_controls
report_check_types -max_slew -max_capacitance -violators
if { [env_var_exists_and_non_empty BLEAK_ECO_DRY_RUN] } {
  utl::info FLW 748 "Dry run: nothing written"
  exit
}

# Changed cells only are legalized: the rest stay where they were routed. A resized cell is left free too,
# also a tree cell that the tree step fixed: in route-11's first round, tree buffers sized up for clock slew
# stayed FIRM, and the placement check then found 18 overlaps and stopped the round.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] &&
       [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]] } {
    $inst setPlacementStatus LOCKED
  } elseif { [$inst getPlacementStatus] eq "FIRM" } {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "LOCKED" } {
    $inst setPlacementStatus PLACED
  }
}
check_placement

# Nets of every added, resized or moved cell lose their wire and are routed again; the rest keep theirs.
# (Route-7's second and third ECO copies routed every net again, and sign-off then read setup 0.15 to
# 0.26 ns worse than this repair had.)
set changed 0
set added 0
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $before $name] } {
    incr added
  } elseif { [dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]] } {
    incr changed
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      dict set touched [$net getName] $net
    }
  }
}
utl::info FLW 746 "ECO on sign-off's parasitics: $resized_electrical sized for slew or capacitance, $changed cells changed or moved in all, $added added"
set destroyed 0
dict for { name net } $touched {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
utl::info FLW 747 "ECO: [dict size $touched] nets touched, $destroyed of them had a wire and are routed again"
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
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
# Antennas: repaired only where the check finds a net over the rule (repair_antennas reports a repair even
# when it finds none, which cost a whole detailed-routing pass). Route-10's second round left five input
# nets over the rule after three repairs at no margin (209 to 246 against 200): the repair aims 30% under it.
for { set round 1 } { $round <= 4 && [check_antennas] > 0 } { incr round } {
  repair_antennas -ratio_margin 30 -allow_congestion
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/5_route_eco_antennas.log
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
set out [expr { [env_var_exists_and_non_empty BLEAK_ECO_OUT] ? $::env(BLEAK_ECO_OUT) : "5_route_eco" }]
orfs_write_db $::env(RESULTS_DIR)/$out.odb
orfs_write_sdc $::env(RESULTS_DIR)/$out.sdc
