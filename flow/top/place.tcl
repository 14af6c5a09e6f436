# Top level placement

source flow/top/setup.tcl

read_stage 3_pdn
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7

# Buffer the ports
# Every switching port needs a cell of its own. The estimate port buffers go to the east strip.
buffer_ports -buffer_cell BUFx2_ASAP7_75t_R

# Place globally
stage_log "placing [llength [$block getInsts]] instances"
global_placement -timing_driven -density 0.65

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design

# Find the ports left bare
# Timing-driven placement drops buffers, and port buffering skips inputs under case analysis,
# so some ports can still face a macro pin alone. Each gets a buffer at its pin.
# A port that reaches no pin at all (an unused address bit, a chain not yet stitched) gets none.
proc bare_ports {} {
    set bare {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {[$net getSigType] in {POWER GROUND CLOCK} || [$net getITerms] eq {}} {
            continue
        }
        set cells [lmap iterm [$net getITerms] {
            expr {[[[$iterm getInst] getMaster] isBlock] ? [continue] : $iterm}
        }]
        if {$cells eq {}} {
            lappend bare $bterm
        }
    }
    return $bare
}

# List the ports that reach no pin
set unused {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getITerms] eq {}} {
        lappend unused [$bterm getName]
    }
}
if {$unused ne {}} {
    stage_log "ports that reach no pin: $unused"
}

# Buffer each bare port beside its pin
set core [$block getCoreArea]
set inset 1.0
foreach bterm [bare_ports] {
    set box [$bterm getBBox]
    set x [expr {min(max([um [$box xMin]], [um [$core xMin]] + $inset), [um [$core xMax]] - $inset)}]
    set y [expr {min(max([um [$box yMin]], [um [$core yMin]] + $inset), [um [$core yMax]] - $inset)}]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [[$bterm getNet] getName] -location [list $x $y] \
        -buffer_name port_buffer -net_name port_net
    stage_log "buffered port [$bterm getName]"
}
set bare [lmap bterm [bare_ports] {$bterm getName}]
if {$bare ne {}} {
    error "ports without a buffer: $bare"
}

# Legalize
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report area and timing
report_utilization 4_place
set file $reports/4_place_timing.rpt
report_worst_slack -max > $file
report_tns -max >> $file
report_worst_slack -min >> $file
report_tns -min >> $file
report_checks -path_delay max -group_path_count 10 -format end >> $file
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $file
report_checks -path_delay min -group_path_count 5 -digits 1 >> $file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
stage_log "4_place WNS [format %.1f [sta::worst_slack -max]] TNS [format %.1f [sta::total_negative_slack -max]] hold WNS [format %.1f [sta::worst_slack -min]]"

write_stage 4_place
