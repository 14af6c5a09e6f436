# Top level routing

source flow/top/setup.tcl

set ::clock_tree_built 1
read_stage 5_cts {ss ff}
set block [ord::get_db_block]

# Keep the port buffers through repair
keep_port_buffers

# Keep signals on M2 to M7
# M1 only reaches pins, and M8 and M9 carry the power mesh alone.
set_routing_layers -signal M2-M7 -clock M4-M7

# Route globally and stop on overflow
global_route -guide_file $build/6_groute.guide -congestion_report_file $reports/6_groute_congestion.rpt \
    -allow_congestion -verbose
set overflow 0
if {[file exists $reports/6_groute_congestion.rpt]} {
    set file [open $reports/6_groute_congestion.rpt]
    foreach line [split [read $file] "\n"] {
        if {[string match "violation type*" $line]} { incr overflow }
    }
    close $file
}
stage_log "6_groute overflow $overflow"
if {$overflow > 0} {
    error "global route overflows in $overflow places, see $reports/6_groute_congestion.rpt"
}

# Repair slew and setup on global routes
# Hold is repaired on the extracted wires of the ECO stage instead. Global
# routes read the top's clock tree about 35 ps slower at FF than extraction
# does, so a hold repair here buffered every estimate output for a margin
# that the routed wires already had.
estimate_parasitics -global_routing
repair_design {*}$::repair_design_options
repair_timing -setup
detailed_placement
check_placement -verbose
check_strip
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
report_stage_timing 6_groute

# Route in detail
detailed_route -output_drc $reports/6_route_drc.rpt -verbose 1

# Check antennas and bridge any that the router left
check_antennas -report_file $reports/6_route_antenna.rpt
set antennas [ant::antenna_violation_count]
stage_log "6_route antenna violations $antennas"
if {$antennas > 0} {
    repair_antennas -jumper_only
    detailed_route -output_drc $reports/6_route_drc.rpt -verbose 1
    check_antennas -report_file $reports/6_route_antenna.rpt
}

# Fill the rows
filler_placement FILLER*
global_connect

# Count the router's violations
set violations 0
if {[file exists $reports/6_route_drc.rpt]} {
    set file [open $reports/6_route_drc.rpt]
    foreach line [split [read $file] "\n"] {
        if {[string match "violation type*" $line]} { incr violations }
    }
    close $file
}
stage_log "6_route DRC violations $violations"

# Write the routed layout
# The database is written before extraction, which drops the router's patches.
write_stage 6_route

# Report on extracted wires
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
foreach corner {ss ff} {
    report_clock_tree 6_route $corner [list [early_register]]
}
report_utilization 6_route
report_stage_timing 6_route
