# Partition timing ECO

source flow/partition/read.tcl
set ::clock_tree_built 1
read_stage 5_route {ss ff} {func}
source flow/partition/layers.tcl
source flow/partition/route_layers.tcl
set block [ord::get_db_block]

# Time the routed wires
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_corner_timing 6_eco_before

# Note each net's pins and each cell's place
proc net_pins {net} {
    return [lsort [lmap iterm [$net getITerms] {
        set inst [$iterm getInst]
        list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]
    }]]
}
set before [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set before [$net getName] [net_pins $net]
}

# Repair setup and hold on the extracted wires
# Only ends that miss are repaired. The clock tree stage keeps a 10 ps hold
# margin on estimates, and a margin here put 150 to 600 hold buffers on the
# port paths, est_ready among them, and cost 16 ps of setup. Hold cells keep
# 15 ps of setup slack on the paths that they delay: without it, those on the
# BIST input bc_bist_data left that path at -5.5 ps once routed.
remove_fillers
global_route -start_incremental
repair_timing -setup
repair_timing -hold -setup_margin 15
read_constraints {ss ff}
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
repair_timing -hold -setup_margin 15
detailed_placement
check_placement -verbose

# Free the wires of the nets that changed
# A net whose pins, cells or places differ loses its wires, so the router
# draws it again. The other nets keep theirs.
set touched 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [net_pins $net]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr touched
}
puts "6_eco: rerouted nets $touched"
global_route -end_incremental

# Route the changed nets on M2 to M6
set drc $reports/6_eco_drc.rpt
detailed_route -bottom_routing_layer M2 -top_routing_layer M6 -output_drc $drc -verbose 1

# Check antennas and fill the rows
check_antennas -report_file $reports/6_eco_antenna.rpt
puts "6_eco: [ant::antenna_violation_count] antenna violations"
filler_placement FILLER*
global_connect

# Count the router's violations
set violations 0
if {[file exists $drc]} {
    set file [open $drc]
    set violations [regexp -all {violation type} [read $file]]
    close $file
}
puts "6_eco: $violations router violations"

# Write the final layout
# The databases are written before extraction, which drops the router's patches.
write_stage 6_eco
write_verilog $build/6_eco.v

# Report on extracted wires
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
foreach corner {ss ff} { report_clock_tree 6_eco $corner }
report_corner_timing 6_eco
report_stage_timing 6_eco
report_cell_usage > $reports/6_eco_cells.rpt
report_design_area > $reports/6_eco_area.rpt
