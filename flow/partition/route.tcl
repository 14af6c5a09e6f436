# Partition routing

source flow/partition/read.tcl
set ::clock_tree_built 1
read_stage 4_cts {ss ff} {func}
source flow/partition/layers.tcl
source flow/partition/route_layers.tcl

# Route globally and stop on overflow
# Capacity here is what is left after the router's reserve (25% of each layer,
# 10% of M6). A few edges one track into that reserve are left to the detailed
# router, whose violations are counted below. More edges, or any edge two
# tracks in, stop the stage.
set congestion $reports/5_groute_congestion.rpt
file delete -force $congestion
global_route -guide_file $build/5_groute.guide -congestion_report_file $congestion -allow_congestion -verbose
set overflow 0
set excess 0
if {[file exists $congestion]} {
    set file [open $congestion]
    foreach {match capacity usage} [regexp -all -inline {capacity:(\d+) usage:(\d+)} [read $file]] {
        incr overflow
        set excess [expr {max($excess, $usage - $capacity)}]
    }
    close $file
}
puts "5_route: global route $overflow gcell edges over capacity, at most $excess tracks over"
if {$overflow > 4 || $excess > 1} { error "global route overflows on $overflow gcell edges, see $congestion" }

# Repair slew and setup on the global routes
# Hold is repaired at the clock tree stage (placed estimates, 10 ps margin) and
# on the extracted wires of the ECO stage. Global routes read the tree about
# 29 ps slower at FF than extraction does (insertion 243.9 ps against 214.7),
# and a hold repair here put 859 buffers in for margins that the routed wires
# already had.
estimate_parasitics -global_routing
foreach corner {ss ff} { report_clock_tree 5_groute $corner }
repair_design {*}$::repair_design_options
repair_timing -setup
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
report_corner_timing 5_groute

# Route in detail on M2 to M6
# M7 and above belong to the top, which crosses the partition there.
set drc $reports/5_route_drc.rpt
detailed_route -bottom_routing_layer M2 -top_routing_layer M6 -output_drc $drc -verbose 1

# Check antennas and repair what the router left
check_antennas -report_file $reports/5_route_antenna.rpt
set antennas [ant::antenna_violation_count]
puts "5_route: $antennas antenna violations"
if {$antennas > 0} {
    repair_antennas
    detailed_route -bottom_routing_layer M2 -top_routing_layer M6 -output_drc $drc -verbose 1
    check_antennas -report_file $reports/5_route_antenna.rpt
}

# Fill the rows
filler_placement FILLER*
global_connect

# Count the router's violations
set violations 0
if {[file exists $drc]} {
    set file [open $drc]
    set violations [regexp -all {violation type} [read $file]]
    close $file
}
puts "5_route: $violations router violations"

# Report on extracted wires
write_stage 5_route
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
foreach corner {ss ff} { report_clock_tree 5_route $corner }
report_corner_timing 5_route
report_stage_timing 5_route
report_cell_usage > $reports/5_route_cells.rpt
report_design_area > $reports/5_route_area.rpt
write_verilog $build/5_route.v
