# Partition timing ECO

source flow/partition/read.tcl
set ::clock_tree_built 1
read_stage 5_route {ss ff} {func}
source flow/partition/layers.tcl
source flow/partition/route_layers.tcl
set block [ord::get_db_block]
set rcx_rules $::env(PLATFORM_DIR)/rcx_patterns.rules

# Time the routed wires
extract_parasitics -for_timing -ext_model_file $rcx_rules
report_corner_timing 6_eco_before

# Note each net's pins and each cell's place
proc net_pins {net} {
    return [lsort [lmap iterm [$net getITerms] {
        set inst [$iterm getInst]
        list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]
    }]]
}

proc note_nets {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        dict set pins [$net getName] [net_pins $net]
    }
    return $pins
}

# Reroute the nets that a repair changed
# A net whose pins, cells or places differ loses its wires, so the router
# draws it again on M2 to M6. The other nets keep theirs.
proc reroute_changed {round before} {
    detailed_placement
    check_placement -verbose
    set touched 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set name [$net getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [net_pins $net]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        incr touched
    }
    puts "6_eco: round $round rerouted nets $touched"
    global_route -end_incremental
    detailed_route -bottom_routing_layer M2 -top_routing_layer M6 -output_drc $::reports/6_eco_drc.rpt -verbose 1
    filler_placement FILLER*
    global_connect
}

proc worst_slacks {} {
    set setup 1e9
    set hold 1e9
    foreach scene [lmap scene [get_scenes] {get_name $scene}] {
        set setup [expr {min($setup, [sta::worst_slack -max -scene $scene])}]
        set hold [expr {min($hold, [sta::worst_slack -min -scene $scene])}]
    }
    return [list $setup $hold]
}

# Size the port buffers to their loads
# Port buffers are dont_touch, so repair cannot size them. The BIST enable's
# BUFx2 drove five pins across the bank row, 36.6 fF, at 0.355 ns in the
# sign-off run, over the 0.32 ns limit. The other port buffers drive 8 fF or
# less.
set before [note_nets]
set sized 0
foreach inst [$block getInsts] {
    if {![string match port_* [$inst getName]] || ![$inst isDoNotTouch]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set name [string map {\[ \\[ \] \\]} [[$iterm getNet] getName]]
        with_output_to_variable text [list report_net -digits 2 $name]
        if {![regexp {Total capacitance:\s*([0-9.]+)} $text -> load] || $load <= 20.0} continue
        $inst setDoNotTouch 0
        $inst swapMaster [[ord::get_db] findMaster BUFx6f_ASAP7_75t_R]
        $inst setDoNotTouch 1
        puts "6_eco: port buffer [$inst getName] drives [format %.1f $load] fF, now BUFx6f"
        incr sized
    }
}
puts "6_eco: port buffers sized $sized"

# Repair setup, slew and hold on the extracted wires
# Every mode holds scan_en, test_mode and mbist_en constant, so no mode times
# their buffer trees, and repair sees no slew there. The functional mode drops
# those constants for the slew repair. In the sign-off run an INVx1 of the
# scan enable's tree drove nine inverters at 0.335 ns. Only timing ends that
# miss are repaired. The clock tree stage keeps a 10 ps hold
# margin on estimates, and a margin here put 150 to 600 hold buffers on the
# port paths, est_ready among them, and cost 16 ps of setup. Hold cells keep
# 25 ps of setup slack on the paths that they delay, because their wires are
# only estimated here. Routed, the hold cells on the BIST input bc_bist_data
# lost more than 15 ps, and those on the step input bc_step_cos 20 ps.
remove_fillers
global_route -start_incremental
repair_timing -setup
repair_timing -hold -setup_margin 25
read_constraints {ss ff}
extract_parasitics -for_timing -ext_model_file $rcx_rules
set_mode func
unset_case_analysis [get_ports {scan_en test_mode mbist_en}]
repair_design -slew_margin 10 {*}$::repair_design_options
set_case_analysis 0 [get_ports {scan_en test_mode mbist_en}]
repair_timing -hold -setup_margin 25
reroute_changed 1 $before

# Repair again on the routed wires
# The new cells' wires were estimates in the first round, and a port path can
# still miss by a few picoseconds once they are routed. The second round
# sees every wire but the new cells' own, so a smaller setup margin serves.
extract_parasitics -for_timing -ext_model_file $rcx_rules
lassign [worst_slacks] setup hold
puts [format "6_eco: round 1 setup WNS %.1f hold WNS %.1f" $setup $hold]
if {$setup < 0.0 || $hold < 0.0} {
    set before [note_nets]
    remove_fillers
    global_route -start_incremental
    if {$setup < 0.0} { repair_timing -setup -skip_pin_swap }
    repair_timing -hold -setup_margin 5
    reroute_changed 2 $before
}

# Check antennas
check_antennas -report_file $reports/6_eco_antenna.rpt
puts "6_eco: [ant::antenna_violation_count] antenna violations"

# Count the router's violations
set violations 0
set drc $reports/6_eco_drc.rpt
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
extract_parasitics -for_timing -ext_model_file $rcx_rules
foreach corner {ss ff} { report_clock_tree 6_eco $corner }
report_corner_timing 6_eco
report_stage_timing 6_eco
report_cell_usage > $reports/6_eco_cells.rpt
report_design_area > $reports/6_eco_area.rpt
