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

# Report each leaf cell's power, from which the hand-off sums each level's
# groups (scripts/handoff/power_groups.py)
if {[info exists ::env(CHECK_POWER_CELLS_JSON)]} {
    # The partitions are the only hierarchical cells (flat_read.tcl checks them)
    set leaves [get_cells -hierarchical -filter "ref_name != prs_antenna" *]
    report_power -instances $leaves -format json -digits 9 > $::env(CHECK_POWER_CELLS_JSON)
    puts "check: power of [llength $leaves] cells in $::env(CHECK_POWER_CELLS_JSON)"
}
puts "check: session done"
