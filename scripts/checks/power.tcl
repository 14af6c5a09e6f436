# Standard-cell power of one activity run

source scripts/checks/flat_read.tcl

# Read the activity of every cell pin
with_output_to_variable annotation { read_saif -scope vaduz_prs $::env(CHECK_ACTIVITY) }
if {![regexp {Annotated (\d+) pin activities} $annotation -> annotated]} {
    error "unread activity annotation: $annotation"
}
puts "figure annotated_pins $annotated"

# Report power by group
report_power -format json -digits 6 > $::env(CHECK_POWER_JSON)
puts "check: power in $::env(CHECK_POWER_JSON)"
puts "check: session done"
