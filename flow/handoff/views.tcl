# Hand-off views of one level

set level $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set view $::env(HANDOFF_VIEW)
set out $::env(HANDOFF_OUT)
file mkdir $out

# Read one corner and the final layout
# A session reads one corner only, because a view written beside other
# corners takes the slow clock-to-output.
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_db $::env(HANDOFF_ODB)

# Copy the constraints without the port drivers for the timing model
# A driving cell on the clock port would count into every arc of the model.
set sdc constraints/$level/$mode.sdc
if {$view eq "model"} {
    set sdc $out/${level}_${corner}_model.sdc
    set source [open constraints/$level/$mode.sdc]
    set text [read $source]
    close $source
    set output [open $sdc w]
    foreach line [split $text "\n"] {
        if {[regexp {^source (constraints/\S+)} $line -> included]} {
            set channel [open $included]
            set line [read $channel]
            close $channel
        }
        puts $output [join [lsearch -all -inline -not -regexp [split $line "\n"] {^\s*set_driving_cell}] "\n"]
    }
    close $output
}

# Time the routed layout on extracted wires
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# Write the view
# The written constraints hold the port budgets as numbers, where the
# project's constraints measure them from the mean clock arrival with a
# helper of the sign-off command.
switch $view {
    model {
        write_timing_model -library_name ${level}_$corner $out/${level}_$corner.lib
        file delete $sdc
        puts "handoff: wrote $out/${level}_$corner.lib"
    }
    constraints {
        write_sdc -no_timestamp $out/${level}_$mode.sdc
        puts "handoff: wrote $out/${level}_$mode.sdc"
    }
    abstract {
        write_abstract_lef -bloat_occupied_layers $out/$level.lef
        puts "handoff: wrote $out/$level.lef"
    }
    default {
        error "unknown view $view"
    }
}
