# Share of flops behind a clock gate, per clock
#   GATING_DB=<database> openroad -exit -no_init scripts/gated_share.tcl
set limit 90.0

proc finish { verdict message } {
  puts "CHECK $verdict gated share: $message"
  exit [expr { $verdict eq "PASS" ? 0 : 1 }]
}

if { ![info exists ::env(GATING_DB)] || ![file exists $::env(GATING_DB)] } {
  finish FAIL "GATING_DB is not set or names no file"
}

# Clock root of a net and whether a gate lies on the way, remembered per net
proc trace { net } {
  global traced
  if { [info exists traced($net)] } {
    return $traced($net)
  }
  set result {"" 0}
  foreach bterm [$net getBTerms] {
    set result [list [$bterm getName] 0]
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^sg13g2_s?lgcp} $master] } {
      set input [[$inst findITerm CLK] getNet]
      set gate 1
    } elseif { [regexp {^sg13g2_(buf|clkbuf|inv|clkinv|dlygate)} $master] } {
      set input [[$inst findITerm A] getNet]
      set gate 0
    } else {
      set result [list "logic ($master)" 0]
      break
    }
    if { $input eq "NULL" } {
      set result {"" 0}
      break
    }
    lassign [trace $input] root gated
    set result [list $root [expr { $gated || $gate }]]
  }
  set traced($net) $result
  return $result
}

proc spare_tied { pin } {
  set net [$pin getNet]
  if { $net eq "NULL" } {
    return 0
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq "sg13g2_tielo" } {
      return 1
    }
  }
  return 0
}

set spares 0
if { [catch {
  read_db $::env(GATING_DB)
  set block [ord::get_db_block]
  set totals {}
  set behind {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || ![regexp {^sg13g2_s?df} [$master getName]] } {
      continue
    }
    set pin [$inst findITerm CLK]

    # Spare flops for metal-only changes have their clock tied low and are counted apart
    if { [string match spare_* [$inst getName]] && $pin ne "NULL" && [::spare_tied $pin] } {
      incr spares
      continue
    }
    set root "unclocked"
    set gated 0
    if { $pin ne "NULL" && [$pin getNet] ne "NULL" } {
      lassign [trace [$pin getNet]] root gated
      if { $root eq "" } {
        set root "unclocked"
      }
    }
    dict incr totals $root
    dict incr behind $root $gated
  }
} message] } {
  finish FAIL "could not trace the clocks ($message)"
}

if { [dict size $totals] == 0 } {
  finish FAIL "no flops in $::env(GATING_DB)"
}
set summary {}
set failed {}
set all 0
set all_gated 0
dict for {clock total} $totals {
  set gated [dict get $behind $clock]
  set share [expr { 100.0 * $gated / $total }]
  puts [format "%-12s %6d flops, %6d behind a clock gate, %5.1f%%" $clock $total $gated $share]
  lappend summary [format "%s %.1f%%" $clock $share]
  incr all $total
  incr all_gated $gated
  if { $clock ni {clk_core clk_ring} } {
    lappend failed $clock
  }
}

if { $spares > 0 } {
  puts "$spares spare flops with the clock tied low, not counted"
}

# The specification's share holds over all flops, so each clock's share is printed but not judged alone
set all_share [expr { 100.0 * $all_gated / $all }]
lappend summary [format "all %.1f%%" $all_share]
if { $all_share < $limit } {
  lappend failed all
}
if { [llength $failed] > 0 } {
  finish FAIL "[join $summary {, }] (limit $limit%, failing: [join $failed {, }])"
}
finish PASS "[join $summary {, }] (limit $limit%)"
