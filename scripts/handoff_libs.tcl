# Liberty and LEF files of the block at one corner, as the flow and sign-off read them
# Liberty comes from the kit, cells and SRAMs alike, as in the flow settings' corners. The LEFs are the
# platform's, which the flow builds with.
set macros {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}

proc corner_liberty { corner } {
  set cells $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
  set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
  # The SRAMs' fast view is characterized at -55 C, the cells' at -40 C
  set sram_corner [string map {m40C m55C} $corner]
  set files [list $cells/sg13g2_stdcell_$corner.lib]
  foreach macro $::macros {
    lappend files $srams/${macro}_$sram_corner.lib
  }
  foreach file $files {
    if { ![file exists $file] } {
      error "no Liberty file $file"
    }
  }
  return $files
}

proc block_lefs {} {
  set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
  set files [list $platform/sg13g2_tech.lef $platform/sg13g2_stdcell.lef]
  foreach macro $::macros {
    lappend files $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$macro.lef
  }
  return $files
}
