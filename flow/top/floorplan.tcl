# Top level floorplan

source flow/top/setup.tcl

read_lefs
read_libraries
read_verilog $build/synth.v
link_design $design
read_constraints
set block [ord::get_db_block]

# Find the partitions
set partitions [insts_of_master prs_antenna]
set partition_names {}
foreach inst $partitions {
    lappend partition_names [$inst getName]
}
if {$partition_names ne {u_ant0 u_ant1 u_ant2 u_ant3}} {
    error "expected partitions u_ant0 to u_ant3 of prs_antenna, found: $partition_names"
}
set partition_master [[lindex $partitions 0] getMaster]
set partition_w [um [$partition_master getWidth]]
set partition_h [um [$partition_master getHeight]]
stage_log "partition abstract [format %.3f $partition_w] x [format %.3f $partition_h] um"

# Size the die
# The column takes its least width and the channels take up the 1.4:1 outline.
# A channel outside its range is clamped, and the column then absorbs the difference.
# The upper clamp stays 0.5 um under the limit, because rows and tracks snap the channels.
set aspect 1.4
set margin 1.08
set row_h 0.27
set site_w 0.054
set column_min 38.0
set strip 5.0
set channel_min 2.0
set channel_max 12.0

set column $column_min
set die_w [expr {2 * $margin + $column + $partition_w + $strip}]
set channel [expr {($die_w / $aspect - 2 * $margin - 4 * $partition_h) / 3.0}]
if {$channel < $channel_min || $channel > $channel_max} {
    set channel [expr {$channel < $channel_min ? $channel_min : $channel_max - 0.5}]
    set die_w [expr {$aspect * (2 * $margin + 4 * $partition_h + 3 * $channel)}]
}

# Snap the core to whole rows and sites
set core_h [expr {ceil((4 * $partition_h + 3 * $channel) / $row_h - 1e-6) * $row_h}]
set die_h [expr {$core_h + 2 * $margin}]
set core_w [expr {ceil(($aspect * $die_h - 2 * $margin) / $site_w - 1e-6) * $site_w}]
set die_w [expr {$core_w + 2 * $margin}]
set channel [expr {($core_h - 4 * $partition_h) / 3.0}]
set column [expr {$core_w - $partition_w - $strip}]
set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$margin + $core_w}]
set core_y1 [expr {$margin + $core_h}]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_w $die_h] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
stage_log "die [format %.3f $die_w] x [format %.3f $die_h] um, aspect [format %.3f [expr {$die_w / $die_h}]]"

# Stack the partitions north to south
# place_macro snaps each copy onto the routing tracks, so the real edges are read back.
set index 0
foreach inst $partitions {
    set y [expr {$core_y1 - ($index + 1) * $partition_h - $index * $channel}]
    place_macro -macro_name [$inst getName] -location [list [expr {$core_x0 + $column}] $y] -orientation R0
    $inst setPlacementStatus FIRM
    incr index
}

set partition_x0 1e9
set partition_x1 -1e9
set partition_boxes {}
foreach inst $partitions {
    set box [$inst getBBox]
    set partition_x0 [expr {min($partition_x0, [um [$box xMin]])}]
    set partition_x1 [expr {max($partition_x1, [um [$box xMax]])}]
    lappend partition_boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    stage_log "[$inst getName] at [format {%.3f %.3f} [um [$box xMin]] [um [$box yMin]]]"
}

# Place the SRAMs at the column's south end
# Both are mirrored so that their pins, on the macro's west edge in R0, face the column's logic.
# A halo's height lies between them, because the upper SRAM's lowest pin sits 48 nm above
# its edge and its wire broke M4 spacing to the lower SRAM when the two abutted.
set sram_gap 1.08
set sram_y $core_y0
foreach master_name {fakeram_256x64 fakeram_256x128} {
    set srams [insts_of_master $master_name]
    if {[llength $srams] != 1} {
        error "expected one $master_name, found [llength $srams]"
    }
    set sram [lindex $srams 0]
    place_macro -macro_name [$sram getName] -location [list $core_x0 $sram_y] -orientation MY
    $sram setPlacementStatus FIRM
    set box [$sram getBBox]
    set sram_y [expr {[um [$box yMax]] + $sram_gap}]
    stage_log "[$sram getName] ($master_name) at [format {%.3f %.3f} [um [$box xMin]] [um [$box yMin]]] MY"
}

# Keep rows in the column and the east strip only
set site [[lindex [$block getRows] 0] getSite]
set site_dbu [$site getWidth]
set column_sites [expr {int(([dbu $partition_x0] - [dbu $core_x0]) / $site_dbu)}]
set strip_x [expr {[dbu $core_x0] + int(ceil(double([dbu $partition_x1] - [dbu $core_x0]) / $site_dbu)) * $site_dbu}]
set strip_sites [expr {([dbu $core_x1] - $strip_x) / $site_dbu}]
set row_index 0
foreach row [$block getRows] {
    set y [lindex [$row getOrigin] 1]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    odb::dbRow_create $block column_$row_index $site [dbu $core_x0] $y $orient HORIZONTAL $column_sites $site_dbu
    odb::dbRow_create $block strip_$row_index $site $strip_x $y $orient HORIZONTAL $strip_sites $site_dbu
    incr row_index
}
stage_log "column [format %.3f [expr {$partition_x0 - $core_x0}]] um, strip [format %.3f [expr {$core_x1 - $partition_x1}]] um"

# Block the channels between partitions
set sorted_boxes [lsort -real -index 1 $partition_boxes]
set channels {}
for {set i 0} {$i < 3} {incr i} {
    set lower [lindex $sorted_boxes $i]
    set upper [lindex $sorted_boxes [expr {$i + 1}]]
    lappend channels [expr {[lindex $upper 1] - [lindex $lower 3]}]
    if {[lindex $upper 1] > [lindex $lower 3]} {
        odb::dbBlockage_create $block [dbu [lindex $lower 0]] [dbu [lindex $lower 3]] \
            [dbu [lindex $lower 2]] [dbu [lindex $upper 1]]
    }
}
set channel [tcl::mathfunc::max {*}$channels]
if {$channel > $channel_max} {
    error "channel of [format %.3f $channel] um is over $channel_max um"
}
stage_log "channels [join [lmap gap $channels {format %.3f $gap}] {, }] um"

# Cut rows at the macros and insert taps
set halo 1.08
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $halo \
    -halo_width_y $halo

# Check that every row piece has a tap
# The tap inserter may drop row pieces under 14 um beside a macro, and the east strip is narrower.
set tap_master [[ord::get_db] findMaster TAPCELL_ASAP7_75t_R]
set tapped {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $tap_master} {
        set box [$inst getBBox]
        dict set tapped [$box yMin],[$box xMin] 1
    }
}
set untapped 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {![dict exists $tapped [$box yMin],[$box xMin]]} {
        incr untapped
    }
}
if {$untapped > 0} {
    error "$untapped row pieces start without a tap"
}

# Swap the flops for scan flops
source flow/partition/scan_swap.tcl

# Report the plan
set file [open $reports/1_floorplan.rpt w]
puts $file "die_um [format %.3f $die_w] x [format %.3f $die_h]"
puts $file "partition_um [format %.3f $partition_w] x [format %.3f $partition_h]"
puts $file "column_um [format %.3f [expr {$partition_x0 - $core_x0}]]"
puts $file "strip_um [format %.3f [expr {$core_x1 - $partition_x1}]]"
puts $file "channel_um [format %.3f $channel]"
foreach inst [concat $partitions [insts_of_master fakeram_256x64] [insts_of_master fakeram_256x128]] {
    set box [$inst getBBox]
    puts $file "macro [$inst getName] [[$inst getMaster] getName] [$inst getOrient] [format {%.3f %.3f} [um [$box xMin]] [um [$box yMin]]]"
}
close $file
report_utilization 1_floorplan

write_stage 1_floorplan
