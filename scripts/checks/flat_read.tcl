# Flat design of both levels

# Read the corner's libraries
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}

# Link the top with the partition netlist
read_verilog $::env(CHECK_PARTITION_NETLIST)
read_verilog $::env(CHECK_TOP_NETLIST)
link_design vaduz_prs
set partitions [lsort [lmap cell [get_cells -filter "ref_name == prs_antenna" *] {get_full_name $cell}]]
if {$partitions ne {u_ant0 u_ant1 u_ant2 u_ant3}} {
    error "expected partitions u_ant0 to u_ant3 of prs_antenna, found: $partitions"
}
puts "check: linked [llength [get_cells -hierarchical *]] instances, partitions $partitions"

# Read each level's parasitics
# The partition's own SPEF is read once for every copy, under its instance.
set parasitics 0
if {$::env(CHECK_TOP_SPEF) ne "" || $::env(CHECK_PARTITION_SPEF) ne ""} {
    read_spef $::env(CHECK_TOP_SPEF)
    foreach partition $partitions {
        read_spef -path $partition $::env(CHECK_PARTITION_SPEF)
    }
    set parasitics 1
    with_output_to_variable annotation { report_parasitic_annotation }
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
        error "unread parasitic annotation report: $annotation"
    }
    puts "check: parasitics read, $unannotated drivers without parasitics"
    puts "figure unannotated_drivers $unannotated"
} else {
    puts "check: NO PARASITICS: wires are not timed, so every figure is optimistic"
}

# Note the slew limits on clock paths as the SDC sets them
set ::clock_slew_limits {}
rename set_max_transition ::check_set_max_transition
proc set_max_transition {args} {
    if {"-clock_path" in $args} {
        set words [lsearch -all -inline -not -glob $args -*]
        set clocks [lmap object [lindex $words 1] {get_name $object}]
        lappend ::clock_slew_limits [list [lindex $words 0] $clocks]
    }
    uplevel 1 [list ::check_set_max_transition {*}$args]
}

# Note the case analysis as the SDC sets it
set ::case_objects {}
rename set_case_analysis ::check_set_case_analysis
proc set_case_analysis {value objects} {
    lappend ::case_objects $objects
    uplevel 1 [list ::check_set_case_analysis $value $objects]
}

# Read the mode's constraints
# The SDC measures the mean clock arrival only once a tree is built.
set ::clock_tree_built $::env(CHECK_CLOCK_TREE)
read_sdc $::env(CHECK_SDC)
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
} else {
    puts "check: NO CLOCK TREE: clocks are ideal in timing"
}
