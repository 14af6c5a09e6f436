# Partition global route

source flow/partition/read.tcl
read_stage 2_place

source flow/partition/layers.tcl

# Route
global_route -guide_file $build/3_groute.guide -congestion_report_file $reports/3_groute_congestion.rpt \
    -allow_congestion -verbose

# Report
estimate_parasitics -global_routing
report_stage_timing 3_groute
write_stage 3_groute
