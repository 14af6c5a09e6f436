# Partition libraries and netlist

set design prs_antenna
set build build/prs_antenna
set reports $build/reports
file mkdir $reports

# Read the slow corner
proc read_libraries {} {
    foreach lib $::env(LIB_SS) { read_liberty $lib }
}

# Read the layout of an earlier stage
proc read_stage {stage} {
    read_libraries
    read_db $::build/$stage.odb
    read_sdc constraints/prs_antenna/func.sdc
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_dont_use $::env(DONT_USE)
    set ::repair_design_options {}
    if {[info exists ::env(PNR_HOOK)] && $::env(PNR_HOOK) ne ""} { source $::env(PNR_HOOK) }
}

# Write a stage's database and DEF
proc write_stage {stage} {
    write_db $::build/$stage.odb
    write_def $::build/$stage.def
}

# Write setup and hold figures and the worst paths
proc report_stage_timing {stage} {
    set file $::reports/${stage}_timing.rpt
    report_worst_slack -max > $file
    report_tns -max >> $file
    report_worst_slack -min >> $file
    report_tns -min >> $file
    report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $file
    report_checks -path_delay min -group_path_count 5 -digits 1 >> $file
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
    puts "$stage: WNS [format %.1f [sta::worst_slack -max]] TNS [format %.1f [sta::total_negative_slack -max]] hold WNS [format %.1f [sta::worst_slack -min]]"
}
