# Bad input for the fanout split after the tree: a limit of 2, which the clones' input nets cannot meet
# The split in flow/clock_fanout.tcl must stop with FLW-731 instead of leaving a net over the limit.
#   CASE_DB=<4_cts.odb> openroad -exit -no_init tests/cases/clock_fanout_tight_limit.tcl
read_db $::env(CASE_DB)
set source [open flow/clock_fanout.tcl]
set script [read $source]
close $source
regsub {\n::clock_gates_beside_branch [0-9]+\n::clock_fanout_split [0-9]+\nglobal_connect\n} $script "\n" script
eval $script
if { [catch { ::clock_fanout_split 2 } message] } {
  puts "split stopped as expected: $message"
} else {
  puts "CASE FAIL: the split left clock nets over a fanout of 2"
  exit 1
}
