# Partition placement

source flow/partition/read.tcl
read_stage 1_floorplan

source flow/partition/layers.tcl

# Place the cells
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# Repair slew, load and fanout
# The layout tool's settings may add options, such as buffering the scan
# enable, which the functional mode holds by case analysis.
estimate_parasitics -placement
repair_design {*}$::repair_design_options

# Repair setup before the tree
# The edge registers sit at the pins, a lane's first stage can be 150 um
# away, and timing-driven placement leaves those drivers small.
repair_timing -setup

# Legalize
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report
report_stage_timing 2_place
report_design_area > $reports/2_place_area.rpt
report_cell_usage > $reports/2_place_cells.rpt
write_stage 2_place
