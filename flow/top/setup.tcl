# Top level libraries and stages

set design vaduz_prs
set build $::env(TOP_BUILD)
set reports $build/reports
file mkdir $reports

proc stage_log {text} {
    puts "vaduz_prs: $text"
}

# Read the cell, SRAM and partition abstracts
proc read_lefs {} {
    read_lef $::env(TECH_LEF)
    foreach lef $::env(CELL_LEFS) { read_lef $lef }
    read_lef $::env(PARTITION_LEF)
}

# Read the slow corner, partitions included
proc read_libraries {} {
    foreach lib $::env(LIB_SS) { read_liberty $lib }
    read_liberty $::env(PARTITION_LIB_SS)
}

proc read_constraints {} {
    read_sdc constraints/vaduz_prs/func.sdc
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_dont_use $::env(DONT_USE)
    if {[info exists ::env(PNR_HOOK)] && $::env(PNR_HOOK) ne ""} { source $::env(PNR_HOOK) }
}

# Read the layout of an earlier stage
proc read_stage {stage} {
    read_libraries
    read_db $::build/$stage.odb
    read_constraints
}

# Write a stage's database and DEF
proc write_stage {stage} {
    write_db $::build/$stage.odb
    write_def $::build/$stage.def
    stage_log "wrote $::build/$stage.odb"
}

proc um {dbu} {
    return [ord::dbu_to_microns $dbu]
}

proc dbu {microns} {
    return [ord::microns_to_dbu $microns]
}

# Find the instances of a master, sorted by name
proc insts_of_master {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap entry [lsort -index 0 -dictionary $found] {lindex $entry 1}]
}

# Report the standard cells' share of the rows and of the core
proc report_utilization {stage} {
    set block [ord::get_db_block]
    set row_area 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
    }
    set cell_area 0.0
    set macro_area 0.0
    set cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } else {
            set cell_area [expr {$cell_area + $area}]
            incr cells
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
    set file [open $::reports/${stage}_utilization.rpt w]
    foreach {key value} [list \
        cells $cells \
        cell_area_um2 [format %.1f $cell_area] \
        macro_area_um2 [format %.1f $macro_area] \
        row_area_um2 [format %.1f $row_area] \
        row_utilization_pct [format %.1f [expr {100.0 * $cell_area / $row_area}]] \
        core_utilization_pct [format %.1f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]] {
        puts $file "$key $value"
        stage_log "$stage $key $value"
    }
    close $file
}
