# Flat timing of one mode and corner

source scripts/checks/flat_read.tcl

puts "check: $::held_open clock gate pins held at 1 are taken as rising"

# Report setup and hold
foreach {check side} {setup max hold min} {
    set worst [sta::worst_slack -$side]
    if {$worst > 1e20} {
        error "no constrained $check path"
    }
    puts "figure ${check}_wns_ps [format %.2f $worst]"
    puts "figure ${check}_tns_ps [format %.2f [sta::total_negative_slack -$side]]"
}

# Find the registers that no path reaches
# A register counts as timed if any of its data pins is. Pins that a tie or
# the case analysis holds constant need no timing, and a scan input can be
# untimed by a false path from the scan ports.
set untimed {}
foreach register [all_registers -cells] {
    set pins {}
    foreach pin [get_pins -of_objects $register -filter "direction == input"] {
        if {[get_property $pin is_clock] || [sta::pin_sim_logic_value $pin] in {0 1}} {
            continue
        }
        lappend pins $pin
    }
    if {$pins eq {}} {
        continue
    }
    set timed 0
    foreach pin $pins {
        if {[get_property $pin slack_max] ne "INF" || [get_property $pin slack_min] ne "INF"} {
            set timed 1
            break
        }
    }
    if {!$timed} {
        lappend untimed $register
    }
}

# Tell the unclocked ones from those that constants or exceptions leave untimed
# A register is unclocked where no rising edge reaches any of its clock pins.
set unclocked 0
foreach register $untimed {
    set clocked 0
    foreach pin [get_pins -of_objects $register -filter "direction == input"] {
        if {![get_property $pin is_clock]} {
            continue
        }
        sta::redirect_string_begin
        report_path -max $pin rise
        set text [sta::redirect_string_end]
        if {[string first "^ [get_full_name $pin] " $text] >= 0} {
            set clocked 1
        }
    }
    puts "check: untimed register [get_full_name $register], [expr {$clocked ? "clocked" : "unclocked"}]"
    if {!$clocked} {
        incr unclocked
    }
}
puts "figure untimed_registers [llength $untimed]"
puts "figure unclocked_registers $unclocked"

# Write the worst paths
set report $::env(CHECK_REPORT)
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $report
puts "check: worst paths in $report"
puts "check: session done"
