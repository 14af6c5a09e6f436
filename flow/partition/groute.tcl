# Partition global route

source flow/partition/read.tcl
read_stage 2_place

source flow/partition/layers.tcl
source flow/partition/route_layers.tcl

# Route and repair setup on the routes
global_route -allow_congestion
estimate_parasitics -global_routing
repair_timing -setup
detailed_placement
check_placement -verbose

# Route again for the guides and the congestion report
# The router writes the report only where it overflows, so an empty one stands
# for a clean route.
set congestion $reports/3_groute_congestion.rpt
file delete -force $congestion
global_route -guide_file $build/3_groute.guide -congestion_report_file $congestion -allow_congestion -verbose
if {![file exists $congestion]} { close [open $congestion w] }
set file [open $congestion]
set overflow [regexp -all {violation type} [read $file]]
close $file
puts "3_groute: $overflow gcell edges over capacity"

# Report
estimate_parasitics -global_routing
report_stage_timing 3_groute
report_cell_usage > $reports/3_groute_cells.rpt
write_stage 3_groute
