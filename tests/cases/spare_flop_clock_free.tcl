# Bad input for the spare-flop exemption of the clock and gated-share checks: one spare flop's clock pin is
# taken off its tie cell and left unconnected, so it is no longer a tied spare
#   CASE_DB=<database> CASE_OUT=<new .odb> openroad -exit -no_init tests/cases/spare_flop_clock_free.tcl
read_db $::env(CASE_DB)
set freed ""
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match spare_* [$inst getName]] && [[$inst getMaster] getName] eq "sg13g2_sdfrbpq_1" } {
    [[$inst findITerm CLK] getNet] setDoNotTouch 0
    $inst setDoNotTouch 0
    [$inst findITerm CLK] disconnect
    set freed [$inst getName]
    break
  }
}
if { $freed eq "" } {
  puts "no spare flop in $::env(CASE_DB)"
  exit 1
}
puts "clock pin of $freed disconnected"
write_db $::env(CASE_OUT)
