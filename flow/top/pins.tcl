# Top level pins

source flow/top/setup.tcl

read_stage 1_floorplan
set block [ord::get_db_block]

# Sort the ports by interface
set all_ports {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
        lappend all_ports [$bterm getName]
    }
}
set placed {}
proc take_ports {pattern edge} {
    global all_ports placed
    set names {}
    foreach name $all_ports {
        if {[string match $pattern $name] && ![dict exists $placed $name]} {
            lappend names $name
            dict set placed $name $edge
        }
    }
    if {$names eq {}} {
        error "no port matches $pattern"
    }
    return $names
}

# Put each antenna's tone and estimate ports beside its partition
# Both edges use M6 only, because the SRAMs block M4 next to the west edge.
foreach inst [insts_of_master prs_antenna] {
    set antenna [string range [$inst getName] 5 end]
    set box [$inst getBBox]
    set y0 [format %.3f [um [$box yMin]]]
    set y1 [format %.3f [um [$box yMax]]]
    set_io_pin_constraint -pin_names [take_ports "tone${antenna}_*" west] -region left:$y0-$y1
    set_io_pin_constraint -pin_names [take_ports "est${antenna}_*" east] -region right:$y0-$y1
    stage_log "antenna $antenna ports between y $y0 and $y1"
}

# Put the rest on the south edge, under the column's logic
set south_x0 0.0
set south_x1 1e9
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$master getName] eq "prs_antenna"} {
        set south_x1 [expr {min($south_x1, [um [$box xMin]])}]
    } else {
        set south_x0 [expr {max($south_x0, [um [$box xMax]])}]
    }
}
set halo 1.08
set south_x0 [format %.3f [expr {$south_x0 + $halo}]]
set south_x1 [format %.3f [expr {$south_x1 - $halo}]]
set south {}
foreach pattern {clk_* rst_* test_mode mbist_en reg_* scan_*} {
    lappend south {*}[take_ports $pattern south]
}
set_io_pin_constraint -pin_names $south -region bottom:$south_x0-$south_x1
stage_log "south ports between x $south_x0 and $south_x1"

set left_over [lmap name $all_ports {expr {[dict exists $placed $name] ? [continue] : $name}}]
if {$left_over ne {}} {
    error "ports without an edge: $left_over"
}

# Place the pins
place_pins -hor_layers M6 -ver_layers M5 -corner_avoidance 2.0

# Check each pin's edge
set die [$block getDieArea]
set counts {west 0 east 0 south 0 north 0}
set wrong {}
foreach bterm [$block getBTerms] {
    if {![dict exists $placed [$bterm getName]]} {
        continue
    }
    set box [$bterm getBBox]
    if {[$box xMin] <= [$die xMin]} {
        set edge west
    } elseif {[$box xMax] >= [$die xMax]} {
        set edge east
    } elseif {[$box yMin] <= [$die yMin]} {
        set edge south
    } else {
        set edge north
    }
    dict incr counts $edge
    if {$edge ne [dict get $placed [$bterm getName]]} {
        lappend wrong [$bterm getName]
    }
}
stage_log "pins per edge: $counts"
if {$wrong ne {}} {
    error "pins on the wrong edge: [lrange $wrong 0 9]"
}

write_stage 2_pins
