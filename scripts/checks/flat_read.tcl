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
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    set lines [split $annotation "\n"]
    set header [lsearch -inline -regexp $lines {Found \d+ unannotated drivers}]
    if {![regexp {Found (\d+) unannotated drivers} $header -> listed]} {
        error "unread parasitic annotation report: [lrange $lines 0 5]"
    }

    # Count only the drivers that have loads
    # A driver with no load (an unused sum output, an unread input port) has
    # no wire, so no parasitics are missing there.
    set unannotated 0
    set unloaded 0
    set names {}
    set partial 0
    foreach line [lrange $lines [expr {[lsearch -exact $lines $header] + 1}] end] {
        set line [string trim $line]
        if {[regexp {^Found (\d+) partially unannotated drivers} $line -> partial]} break
        if {$line ne ""} { lappend names $line }
    }
    if {[llength $names] != $listed} {
        error "the annotation report lists [llength $names] drivers, not $listed"
    }
    foreach name $names {
        set object [get_pins -quiet $name]
        if {$object ne ""} {
            set net [get_nets -quiet -of_objects $object]
        } elseif {[get_ports -quiet $name] ne ""} {
            set net [get_nets -quiet $name]
        } else {
            error "unannotated driver $name is neither a pin nor a port"
        }
        set loads {}
        if {$net ne ""} {
            set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                [get_ports -quiet -of_objects $net -filter "direction == output"]]
        }
        if {$loads eq ""} { incr unloaded } else { incr unannotated }
    }
    # A partly annotated driver counts as missing parasitics
    incr unannotated $partial
    puts "check: parasitics read, $unannotated drivers with loads but without full parasitics ($unloaded without loads)"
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

# Let the clock through the gates that a mode holds open
# The timer passes no rising edge through a clock gate whose enable or test
# enable is held at 1, so the registers behind it would go untimed in the
# shift, capture and BIST modes, and the SDC would measure the port
# registers' mean clock arrival without them. Such a pin is declared rising
# as soon as the case analysis holds it, which takes it out of the constants,
# and the clock then passes the gate as it passes an enabled one.
set ::held_open 0
proc release_held_gates {} {
    foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
        foreach name {ENA SE} {
            set pin [get_pins [get_full_name $gate]/$name]
            if {[sta::pin_sim_logic_value $pin] eq "1"} {
                ::check_set_case_analysis rising $pin
                incr ::held_open
            }
        }
    }
}

# Note the case analysis as the SDC sets it
set ::case_objects {}
rename set_case_analysis ::check_set_case_analysis
proc set_case_analysis {value objects} {
    lappend ::case_objects $objects
    uplevel 1 [list ::check_set_case_analysis $value $objects]
    release_held_gates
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
