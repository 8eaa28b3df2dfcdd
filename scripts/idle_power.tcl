# Standard-cell power of the idle run over that of the workload run, typical corner
#   POWER_DB=<6_final.odb> POWER_SDC=<its .sdc> POWER_IDLE=<.vcd or .saif> POWER_WORKLOAD=<.vcd or .saif> \
#     [POWER_SCOPE=power_dump/bench/dut] [POWER_SPEF=<typical .spef>] openroad -exit -no_init scripts/idle_power.tcl
# Each activity file is read in a session of its own, so that no annotation of one run is left in the other.
set limit 15.0

proc finish { verdict message } {
  puts "CHECK $verdict idle power: $message"
  exit [expr { $verdict eq "PASS" ? 0 : 1 }]
}

foreach name {POWER_DB POWER_SDC POWER_IDLE POWER_WORKLOAD} {
  if { ![info exists ::env($name)] || ![file exists $::env($name)] } {
    finish FAIL "$name is not set or names no file"
  }
}
if { [info exists ::env(POWER_SPEF)] && ![file exists $::env(POWER_SPEF)] } {
  finish FAIL "POWER_SPEF names no file"
}
if { ![info exists ::env(POWER_SCOPE)] } {
  set ::env(POWER_SCOPE) power_dump/bench/dut
}

# One run: cell power with one activity file
if { [info exists ::env(POWER_RUN)] } {
  set libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
  read_liberty $libs/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
  foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
    read_liberty $libs/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
  }
  read_db $::env(POWER_DB)
  set ::clock_tree_built 1
  read_sdc $::env(POWER_SDC)
  set_propagated_clock [all_clocks]
  if { [info exists ::env(POWER_SPEF)] } {
    read_spef $::env(POWER_SPEF)
  } else {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement
  }

  set activity $::env(POWER_RUN)
  if { [string match *.saif $activity] } {
    read_saif -scope $::env(POWER_SCOPE) $activity
  } else {
    read_vcd -scope $::env(POWER_SCOPE) $activity
  }
  # A file that names no pin of this netlist leaves the default activity in place, which is no measurement
  sta::redirect_string_begin
  report_activity_annotation
  set annotation [sta::redirect_string_end]
  puts $annotation
  if { ![regexp {(?:vcd|saif)\s+([0-9]+)} $annotation -> annotated] || $annotated == 0 } {
    puts "RUN NO ACTIVITY $activity"
    exit 1
  }
  report_power

  # Groups of four figures (internal, switching, leakage, total): all, sequential, combinational, clock,
  # macro, pad. Standard cells are all but macros and pads.
  set groups [sta::design_power [sta::cmd_scene]]
  if { [llength $groups] != 24 } {
    error "power groups not understood: $groups"
  }
  set cells [expr { [lindex $groups 3] - [lindex $groups 19] - [lindex $groups 23] }]
  puts "RUN POWER $cells"
  exit 0
}

# Both runs
set figures {}
foreach run {IDLE WORKLOAD} {
  set log [file rootname [file tail $::env(POWER_$run)]].power.log
  if { [info exists ::env(POWER_WORK)] } {
    file mkdir $::env(POWER_WORK)
    set log [file join $::env(POWER_WORK) $log]
  }
  set status [catch { exec env POWER_RUN=$::env(POWER_$run) openroad -exit -no_init -threads 4 [info script] \
    > $log 2>@1 } message]
  set file [open $log]
  set text [read $file]
  close $file
  if { $status || ![regexp {RUN POWER ([-+0-9.eE]+)} $text -> power] || ![string is double -strict $power] } {
    finish FAIL "the [string tolower $run] run gave no power figure, see $log"
  }
  puts [format "%-8s standard cells %.4f mW (%s)" [string tolower $run] [expr { 1000.0 * $power }] $::env(POWER_$run)]
  dict set figures $run $power
}

if { [dict get $figures WORKLOAD] <= 0.0 } {
  finish FAIL "workload power is not positive"
}
set ratio [expr { 100.0 * [dict get $figures IDLE] / [dict get $figures WORKLOAD] }]
set figure [format "%.1f%% (idle %.3f mW, workload %.3f mW, limit %.0f%%)" $ratio \
  [expr { 1000.0 * [dict get $figures IDLE] }] [expr { 1000.0 * [dict get $figures WORKLOAD] }] $limit]
if { $ratio > $limit } {
  finish FAIL $figure
}
finish PASS $figure
