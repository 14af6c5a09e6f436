# Flat timing of one mode and corner

source scripts/checks/flat_read.tcl

# Report setup and hold
foreach {check side} {setup max hold min} {
    set worst [sta::worst_slack -$side]
    if {$worst > 1e20} {
        error "no constrained $check path"
    }
    puts "figure ${check}_wns_ps [format %.2f $worst]"
    puts "figure ${check}_tns_ps [format %.2f [sta::total_negative_slack -$side]]"
}

# Write the worst paths
set report $::env(CHECK_REPORT)
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $report
puts "check: worst paths in $report"
puts "check: session done"
