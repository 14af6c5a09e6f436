# Occasion stop ECO on the released top

source flow/top/setup.tcl

set ::clock_tree_built 1
read_libraries {ss ff}
read_db $::env(ECO_START)
read_constraints {ss ff}
set block [ord::get_db_block]
set db [ord::get_db]
set_routing_layers -signal M2-M7 -clock M4-M7
source $::env(ECO_DELTA_CELLS)
set prefix u_reg_port.

proc is_fill {inst} {
    return [string match FILLER* [[$inst getMaster] getName]]
}

# Note each net's pins and each cell's master and place
proc net_pins {net} {
    return [lsort [lmap iterm [$net getITerms] {
        set inst [$iterm getInst]
        list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]
    }]]
}
set start_cells [dict create]
set start_fill [dict create]
set start_touch [dict create]
foreach inst [$block getInsts] {
    set entry [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[is_fill $inst]} {
        dict set start_fill [$inst getName] $entry
    } else {
        dict set start_cells [$inst getName] $entry
        dict set start_touch [$inst getName] [$inst isDoNotTouch]
    }
}
set start_nets [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set start_nets [$net getName] [list [net_pins $net] [$net isDoNotTouch]]
}
stage_log "8_occ_stop start: [dict size $start_cells] cells, [dict size $start_fill] fill cells, [dict size $start_nets] nets"

global_route -start_incremental

# Find the start's registers by name
set registers [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm CLK] ne "NULL" && [[$inst getMaster] findMTerm QN] ne "NULL"} {
        dict set registers [string map {\\ {}} [$inst getName]] $inst
    }
}
proc register {name} {
    set pattern [string map {[ \\[ ] \\]} $name]\$*
    set found [dict keys $::registers $pattern]
    if {[llength $found] != 1} {
        error "register $name matches [llength $found] cells: [lrange $found 0 3]"
    }
    return [dict get $::registers [lindex $found 0]]
}
proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "[$inst getName]/$pin has no net"
    }
    return $net
}

# Find the synchronized core reset
# It is the net that the core reset synchronizer's output gate drives out of
# the synchronizer, and it must be one.
set reset_nets {}
foreach inst [$block getInsts] {
    if {![string match u_rst_core.* [$inst getName]] || [[$inst getMaster] findMTerm CLK] ne "NULL"} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        foreach load [$net getITerms] {
            if {![string match u_rst_core.* [[$load getInst] getName]]} {
                lappend reset_nets $net
                break
            }
        }
    }
}
if {[llength [lsort -unique $reset_nets]] != 1} {
    error "the core reset synchronizer drives [llength $reset_nets] nets out of its cells: [lmap net $reset_nets {$net getName}]"
}
set reset_net [lindex $reset_nets 0]
stage_log "8_occ_stop core reset [$reset_net getName]"

# Map the edit's ports to the start's nets
# Inputs take the inverted outputs of the released registers, the released
# next states of run_q and rdata_hold[15:0], the core reset and test_mode.
# The released next states are moved to the edit's outputs.
set port_nets [dict create]
set anchors [dict create]
proc map_register {port name} {
    set inst [register $name]
    dict set ::port_nets $port [pin_net $inst QN]
    dict set ::anchors $port $inst
}
for {set bit 0} {$bit < 14} {incr bit} { map_register "host_addr_n\[$bit\]" "u_reg_port.host_addr\[$bit\]" }
for {set bit 0} {$bit < 16} {incr bit} { map_register "host_wdata_n\[$bit\]" "u_reg_port.host_wdata\[$bit\]" }
map_register host_we_n u_reg_port.host_we
for {set bit 0} {$bit < 2} {incr bit} { map_register "core_state_n\[$bit\]" "u_reg_port.core_state\[$bit\]" }
map_register inflight_n u_reg_port.inflight
for {set bit 0} {$bit < 4} {incr bit} { map_register "sched_state_n\[$bit\]" "u_sched.state\[$bit\]" }
for {set bit 0} {$bit < 2} {incr bit} { map_register "retire_n\[$bit\]" "u_sched.retire\[$bit\]" }
dict set port_nets rst_n $reset_net
dict set port_nets test_mode [pin_net [$block findInst u_reg_port.u_gate_hold.u_icg] SE]
set moved_pins [dict create]
proc map_next {input output name} {
    set inst [register $name]
    dict set ::port_nets $input [pin_net $inst D]
    dict set ::anchors $input $inst
    dict set ::anchors $output $inst
    dict set ::moved_pins $output [$inst findITerm D]
}
map_next run_next run_next_eco u_reg_port.run_q
for {set bit 0} {$bit < 16} {incr bit} {
    map_next "read_next\[$bit\]" "read_next_eco\[$bit\]" "u_reg_port.rdata_hold\[$bit\]"
}

# Read the slack into rdata_hold before the edit
set read_slack [dict create]
# The new read term enters at each bit's D pin, behind the released read
# multiplexer, so it adds one gate to every path into the bit. The slack of
# the paths from the SRAM outputs is read apart, as they are the long ones.
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set sram_pins [get_pins -of_objects [get_cells {u_cfg_ram.u_ram u_rec_ram.u_ram}] -filter "direction == output"]
for {set bit 0} {$bit < 16} {incr bit} {
    set pin [get_pins "[[register u_reg_port.rdata_hold\[$bit\]] getName]/D"]
    set slack [get_property $pin slack_max]
    dict set read_slack $bit $slack
    with_output_to_variable text [list report_checks -from $sram_pins -to $pin -format end]
    set sram [regexp -all -inline {(-?[0-9.]+) \((?:MET|VIOLATED)\)} $text]
    set sram_slack [expr {$sram eq {} ? "none" : [format %.1f [tcl::mathfunc::min {*}[lmap {match value} $sram {set value}]]]}]
    set path [lindex [find_timing_paths -to $pin -sort_by_slack] 0]
    set from [get_full_name [get_property $path startpoint]]
    stage_log [format "8_occ_stop rdata_hold\[%d\] before: setup slack %.1f ps from %s, from the SRAMs %s ps" $bit $slack $from $sram_slack]
    if {$slack < 15.0} {
        error "rdata_hold\[$bit\] has [format %.1f $slack] ps, too little for the new read term at its D pin"
    }
}

# Add the edit's cells
# Registers and the clock gate keep their names from the patched RTL, under
# reg_port. Scan flops take the place of the plain flops.
# The database writes a bracket in a flat name with a backslash.
proc new_name {name master} {
    set name [string map {[ \\[ ] \\]} $name]
    if {[regexp {^(SDFH|ICG)} $master]} {
        return $::prefix$name
    }
    return ${::prefix}occ_stop.$name
}
set new_cells {}
set new_flops {}
set gate {}
set internal [dict create]
foreach entry $delta_cells {
    lassign $entry name master pins
    if {[string match DFFHQN* $master]} { set master SDFHx1_ASAP7_75t_R }
    set name [new_name $name $master]
    if {[$block findInst $name] ne "NULL"} {
        error "the start already has a cell $name"
    }
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    lappend new_cells $inst
    if {[string match SDFH* $master]} { lappend new_flops $inst }
    if {[string match ICG* $master]} { set gate $inst }
    foreach pair $pins {
        lassign $pair pin net_name
        if {[dict exists $port_nets $net_name]} {
            set net [dict get $port_nets $net_name]
        } elseif {[dict exists $moved_pins $net_name] || $net_name eq "clk"} {
            if {![dict exists $internal $net_name]} {
                dict set internal $net_name [odb::dbNet_create $block ${::prefix}occ_stop.[string map {[ _ ] _} $net_name]]
            }
            set net [dict get $internal $net_name]
        } elseif {[lsearch -exact $delta_ports [list $net_name input]] >= 0} {
            error "port $net_name of the edit has no net in the start"
        } else {
            if {![dict exists $internal $net_name]} {
                dict set internal $net_name [odb::dbNet_create $block ${::prefix}occ_stop.$net_name]
            }
            set net [dict get $internal $net_name]
        }
        [$inst findITerm $pin] connect $net
    }
}
if {$gate eq {} || [llength $new_flops] != 17} {
    error "the edit has [llength $new_flops] flops and [expr {$gate eq {} ? 0 : 1}] clock gates, not 17 and 1"
}
stage_log "8_occ_stop added [llength $new_cells] cells, [llength $new_flops] of them scan flops"

# Enter the read term at a released inverter where the bit is tight
# Where a bit's released read data ends in an inverter that drives only its
# D pin, and the bit has less than 45 ps, a NAND gate of that inverter's input
# and the inverted term takes the place of the edit's OR gate, placed beside
# the inverter. The released path then passes a NAND gate instead of the
# inverter, and gains no stage. The inverter stays in place with no load.
set nand_bits {}
set nand_places [dict create]
for {set bit 2} {$bit < 16} {incr bit} {
    if {[dict get $read_slack $bit] >= 45.0} continue
    set old [dict get $port_nets "read_next\[$bit\]"]
    set driver [net_driver $old]
    if {$driver eq {} || ![regexp {^INV} [[$driver getMaster] getName]]} continue
    if {[llength [lindex [dict get $start_nets [$old getName]] 0]] != 2} continue
    set output [dict get $internal "read_next_eco\[$bit\]"]
    set gate_out [net_driver $output]
    foreach iterm [$gate_out getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] eq $output} { $iterm disconnect }
    }
    set nand [odb::dbInst_create $block [$db findMaster NAND2x1_ASAP7_75t_SL] ${prefix}occ_stop.read_nand_$bit]
    [$nand findITerm A] connect [pin_net $driver A]
    [$nand findITerm B] connect [dict get $internal "read_term_n\[$bit\]"]
    [$nand findITerm Y] connect $output
    lappend new_cells $nand
    lappend nand_bits $bit
    dict set nand_places $nand $driver
}
stage_log "8_occ_stop read term enters at the released inverter of bits: $nand_bits"

# Move the released next states behind the edit
dict for {port iterm} $moved_pins {
    set net [dict get $internal $port]
    $iterm disconnect
    $iterm connect $net
}

# Remove the edit's cells that drive nothing
# The OR gates and inverted terms that a bit does not use are removed, with
# their nets. Flops and the clock gate are kept.
set swept 0
while 1 {
    set dead {}
    foreach inst $new_cells {
        if {[regexp {^(SDFH|ICG)} [[$inst getMaster] getName]]} continue
        set used 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set net [$iterm getNet]
            if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} { set used 1 }
        }
        if {!$used} { lappend dead $inst }
    }
    if {$dead eq {}} break
    foreach inst $dead {
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
        }
        set new_cells [lsearch -all -inline -not -exact $new_cells $inst]
        odb::dbInst_destroy $inst
        foreach net $nets {
            if {[llength [$net getITerms]] == 0 && ![dict exists $start_nets [$net getName]]} {
                dict for {port value} $internal { if {$value eq $net} { dict unset internal $port } }
                odb::dbNet_destroy $net
            }
        }
        incr swept
    }
}
stage_log "8_occ_stop removed $swept unused cells of the edit, [llength $new_cells] remain"

# Place the new cells near their loads
# Each cell goes to the mean place of the registers that its ports reach, at
# 16 times the weight, and of the new cells beside it, which settles in a
# few passes. The weight keeps the read and run terms beside their registers,
# so that the released paths through them gain one gate and little wire.
proc cell_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set fixed [dict create]
set neighbours [dict create]
foreach inst $new_cells {
    set points {}
    set others {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict for {port anchor} $anchors {
            if {([dict exists $port_nets $port] && [dict get $port_nets $port] eq $net)
                || ([dict exists $internal $port] && [dict get $internal $port] eq $net)} {
                lappend points [cell_center $anchor]
            }
        }
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell ne $inst && [lsearch -exact $new_cells $cell] >= 0} { lappend others $cell }
        }
    }
    dict set fixed $inst $points
    dict set neighbours $inst $others
}
dict for {nand inverter} $nand_places {
    dict set fixed $nand [list [cell_center $inverter]]
}
set all_points [concat {*}[dict values $fixed]]
set start_x [expr {round([tcl::mathop::+ {*}[lmap point $all_points {lindex $point 0}]] / double([llength $all_points]))}]
set start_y [expr {round([tcl::mathop::+ {*}[lmap point $all_points {lindex $point 1}]] / double([llength $all_points]))}]
set target [dict create]
foreach inst $new_cells { dict set target $inst [list $start_x $start_y] }
for {set pass 0} {$pass < 30} {incr pass} {
    set next [dict create]
    foreach inst $new_cells {
        set anchored [dict get $fixed $inst]
        set points [concat {*}[lrepeat 16 $anchored] [lmap other [dict get $neighbours $inst] {dict get $target $other}]]
        if {$points eq {}} {
            dict set next $inst [dict get $target $inst]
            continue
        }
        set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points])}]
        set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points])}]
        dict set next $inst [list [expr {round($x)}] [expr {round($y)}]]
    }
    set target $next
}
foreach inst $new_cells {
    lassign [dict get $target $inst] x y
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
}
stage_log [format "8_occ_stop new cells centred at %.1f %.1f um" [um $start_x] [um $start_y]]

# Clock the gate from the nearest ungated leaf
# Candidates are the buffered nets that clock registers with no clock gate
# between them and the port, apart from the root gate's enable register's own
# net. The early branch and everything behind the root gate are excluded.
set early [$block findInst [early_register]]
set early_net [pin_net $early CLK]
proc clock_path {net} {
    set path {}
    while {$net ne "NULL"} {
        lappend path $net
        set driver [net_driver $net]
        if {$driver eq {}} break
        lappend path $driver
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV)} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            error "clock path through [$driver getName] ($master)"
        }
    }
    return $path
}
set root_gate [$block findInst u_root_gate.u_icg]
lassign [dict get $target $gate] gate_x gate_y
set best {}
foreach net [$block getNets] {
    if {$net eq $early_net || ![string match clknet_* [$net getName]]} continue
    set driver [net_driver $net]
    if {$driver eq {} || ![regexp {^BUF} [[$driver getMaster] getName]]} continue
    set clocks_register 0
    foreach load [clock_loads $net] {
        set master [[$load getInst] getMaster]
        if {[[$load getMTerm] getName] eq "CLK" && ![regexp {^(BUF|ICG)} [$master getName]] && ![$master isBlock]} {
            set clocks_register 1
            break
        }
    }
    if {!$clocks_register} continue
    set ungated 1
    foreach item [clock_path $net] {
        if {[string match *dbInst* $item] && [string match ICG* [[$item getMaster] getName]]} { set ungated 0 }
    }
    if {!$ungated || [lindex [[lindex [clock_path $net] end] getBTerms] 0] ne [$block findBTerm clk_core]} continue
    lassign [cell_center $driver] x y
    set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
    if {$best eq {} || $distance < [lindex $best 1]} { set best [list $net $distance] }
}
if {$best eq {}} {
    error "no ungated leaf of clk_core"
}
set leaf [lindex $best 0]
[$gate findITerm CLK] disconnect
[$gate findITerm CLK] connect $leaf
odb::dbNet_destroy [dict get $internal clk]
dict unset internal clk
stage_log "8_occ_stop [$gate getName] clocked from [$leaf getName], [format %.1f [um [lindex $best 1]]] um from the gate"

# Size the clock gate for the earliest clock at its flops
# With the kit's smallest gate the 17 flops were clocked 80 ps after the
# leaf, which cost 70 hold buffers on their inputs.
estimate_parasitics -placement
set probe [get_pins [[lindex $new_flops 0] getName]/CLK]
set best {}
foreach master {ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L} {
    $gate swapMaster [$db findMaster $master]
    set arrival [clock_arrival $probe ss late]
    stage_log "8_occ_stop clock gate $master: late clock at the flops [format %.1f $arrival] ps"
    if {$best eq {} || $arrival < [lindex $best 1] - 2.0} { set best [list $master $arrival] }
}
$gate swapMaster [$db findMaster [lindex $best 0]]
set load [lindex [clock_loads $leaf] 0]
set leaf_arrival [clock_arrival [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]] ss late]
stage_log [format "8_occ_stop clock gate %s, late clock %.1f ps at the flops and %.1f ps at the leaf" [lindex $best 0] [lindex $best 1] $leaf_arrival]

# Check each new flop's clock path
# A path through the root gate or the early branch fails the stage.
set clock_net [pin_net $gate GCLK]
foreach flop $new_flops {
    set path [clock_path [pin_net $flop CLK]]
    if {[lindex $path 1] ne $gate} {
        error "[$flop getName] is not clocked by [$gate getName]"
    }
    foreach item $path {
        if {$item eq $root_gate || $item eq $early_net} {
            error "[$flop getName] is clocked through [expr {$item eq $root_gate ? {the root gate} : {the early branch}}]"
        }
    }
    if {[$block findBTerm clk_core] ne [lindex [[lindex $path end] getBTerms] 0]} {
        error "[$flop getName] is not clocked from the clk_core port"
    }
}
stage_log "8_occ_stop clock path of the new flops: [llength [clock_path $clock_net]] steps to clk_core, no root gate, no early branch"

# Route the new clock net as the leaf is routed
set rule [$leaf getNonDefaultRule]
if {$rule eq "NULL"} {
    foreach net [$block getNets] {
        if {[$net getSigType] eq "CLOCK" && [$net getNonDefaultRule] ne "NULL"} {
            set rule [$net getNonDefaultRule]
            break
        }
    }
}
$clock_net setSigType CLOCK
if {$rule ne "NULL"} {
    $clock_net setNonDefaultRule $rule
    stage_log "8_occ_stop [$clock_net getName] routed with rule [$rule getName]"
} else {
    stage_log "8_occ_stop [$clock_net getName] routed with the default rule, as every clock net of the start"
}

# Stitch the new flops into a chain of clk_core
# They go after the clk_core member of a top segment that lies nearest to them,
# ordered nearest first, so that the segment grows by 17 flops.
set chains {}
set chain {}
set file [open $::env(ECO_START_CHAINS)]
foreach line [split [read $file] "\n"] {
    if {[regexp {^chain (\d+)} $line -> number]} {
        if {$chain ne {}} { lappend chains $chain }
        set chain [list $number]
    } elseif {[regexp {^  (\S+) (\S+)$} $line -> name domain] && $chain ne {}} {
        lappend chain [list [string map {\\ {}} $name] $domain]
    }
}
close $file
if {$chain ne {}} { lappend chains $chain }
set flops_x [expr {[tcl::mathop::+ {*}[lmap flop $new_flops {lindex [dict get $target $flop] 0}]] / 17.0}]
set flops_y [expr {[tcl::mathop::+ {*}[lmap flop $new_flops {lindex [dict get $target $flop] 1}]] / 17.0}]
set best {}
foreach chain $chains {
    set members [lrange $chain 1 end]
    for {set index 0} {$index < [llength $members] - 1} {incr index} {
        lassign [lindex $members $index] name domain
        lassign [lindex $members [expr {$index + 1}]] next_name next_domain
        if {$domain ne "clk_core" || $next_domain ne "clk_core"} continue
        set inst [$block findInst $name]
        set next [$block findInst $next_name]
        if {$inst eq "NULL" || $next eq "NULL" || [pin_net $next SI] ne [pin_net $inst QN]} continue
        lassign [cell_center $inst] x y
        set distance [expr {abs($x - $flops_x) + abs($y - $flops_y)}]
        if {$best eq {} || $distance < [lindex $best 0]} {
            set best [list $distance [lindex $chain 0] $inst $next]
        }
    }
}
if {$best eq {}} {
    error "no pair of clk_core flops in a top segment to stitch between"
}
lassign $best distance chain_number after before
set order {}
set left $new_flops
lassign [cell_center $after] x y
while {$left ne {}} {
    set nearest {}
    foreach flop $left {
        lassign [dict get $target $flop] fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$nearest eq {} || $distance < [lindex $nearest 1]} { set nearest [list $flop $distance] }
    }
    set flop [lindex $nearest 0]
    lappend order $flop
    set left [lsearch -all -inline -not -exact $left $flop]
    lassign [dict get $target $flop] x y
}
set scan_enable [pin_net $after SE]
set previous [pin_net $after QN]
foreach flop $order {
    [$flop findITerm SI] connect $previous
    [$flop findITerm SE] connect $scan_enable
    set previous [pin_net $flop QN]
}
[$before findITerm SI] disconnect
[$before findITerm SI] connect $previous
stage_log "8_occ_stop scan: 17 flops into segment $chain_number after [$after getName], before [$before getName]"

# Hold the start fixed
# Every start cell and net is dont_touch, and every start cell is firm, from
# here until the edit is routed, so that repair can size and buffer only the
# new cells and nets, and legalization moves none of the start. Fill stays
# movable, because repair finds no room for hold cells in firm fill. The edit's
# own connections above are made first, because the database refuses them on
# a dont_touch net.
set start_status [dict create]
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]]} continue
    dict set start_status [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus FIRM
    if {![is_fill $inst] && [dict exists $start_cells [$inst getName]]} { $inst setDoNotTouch 1 }
}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [dict exists $start_nets [$net getName]]} { $net setDoNotTouch 1 }
}

# Repair the new nets
# Start cells and nets are dont_touch, so repair sizes and buffers only the
# edit. The new flops are clocked about 35 ps after the registers that
# launch into them, through their own gate, so hold needs buffers at their D
# pins, which also lengthen the write path into them. Setup is repaired first
# to 40 ps on the placement's estimates, to leave room for those buffers.
if {[info exists ::env(ECO_REPAIR_HOOK)] && $::env(ECO_REPAIR_HOOK) ne ""} { source $::env(ECO_REPAIR_HOOK) }
estimate_parasitics -placement
repair_design {*}$::repair_design_options
repair_timing -setup -setup_margin 40
repair_timing -hold -hold_margin 5
set added {}
set added_names [dict create]
foreach inst [$block getInsts] {
    if {![is_fill $inst] && ![dict exists $start_cells [$inst getName]]} {
        lappend added $inst
        dict set added_names [$inst getName] 1
    }
}
stage_log "8_occ_stop cells after repair [llength $added]"

# Legalize new cells into the fill
# A cell goes to the nearest free span of a row, outside the east strip,
# and only the fill under it is removed. Rows are filled again after routing.
set rows [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box yMin] [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
    set row_height [$box dy]
}
set row_base [tcl::mathfunc::min {*}[dict keys $rows]]
lassign [strip_box] strip_x0
set removed_fill 0
proc rows_of {box} {
    set rows {}
    set first [expr {([$box yMin] - $::row_base) / $::row_height}]
    set last [expr {([$box yMax] - 1 - $::row_base) / $::row_height}]
    for {set index $first} {$index <= $last} {incr index} {
        set y [expr {$::row_base + $index * $::row_height}]
        if {[dict exists $::rows $y]} { lappend rows $y }
    }
    return $rows
}
proc free_spans {row} {
    lassign $row y x0 x1
    set spans {}
    set at $x0
    set taken [expr {[dict exists $::blocked $y] ? [lsort -integer -index 0 [dict get $::blocked $y]] : {}}]
    foreach span $taken {
        lassign $span a b
        if {$b <= $x0 || $a >= $x1} continue
        if {$a > $at} { lappend spans [list $at $a] }
        set at [expr {max($at, $b)}]
    }
    if {$at < $x1} { lappend spans [list $at $x1] }
    return $spans
}
proc legalize {cells} {
    set names [dict create]
    foreach inst $cells { dict set names [$inst getName] 1 }
    set ::blocked [dict create]
    set fill_of [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $names [$inst getName]]} continue
        set box [$inst getBBox]
        set fill [is_fill $inst]
        foreach y [rows_of $box] {
            if {$fill} {
                dict lappend fill_of $y [list [$box xMin] [$box xMax] $inst]
            } else {
                dict lappend ::blocked $y [list [$box xMin] [$box xMax]]
            }
        }
    }
    foreach blockage [[ord::get_db_block] getBlockages] {
        set box [$blockage getBBox]
        foreach y [rows_of $box] {
            dict lappend ::blocked $y [list [$box xMin] [$box xMax]]
        }
    }
    set displacement 0.0
    foreach inst [lsort -command {apply {{a b} {expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}}}} $cells] {
        set width [[$inst getMaster] getWidth]
        lassign [cell_center $inst] target_x target_y
        set best {}
        set nearest [lsort -integer -index 1 [lmap y [dict keys $::rows] {list $y [expr {abs($y + $::row_height / 2 - $target_y)}]}]]
        foreach pair $nearest {
            lassign $pair y distance_y
            if {$best ne {} && $distance_y >= [lindex $best 0]} break
            foreach row [dict get $::rows $y] {
                lassign $row y x0 x1 site orient
                foreach span [free_spans $row] {
                    lassign $span a b
                    set b [expr {min($b, $::strip_x0)}]
                    if {$b - $a < $width} continue
                    set x [expr {min(max($target_x - $width / 2, $a), $b - $width)}]
                    set x [expr {$x0 + (($x - $x0) / $site) * $site}]
                    if {$x < $a} { set x [expr {$x + $site}] }
                    if {$x + $width > $b} continue
                    set distance [expr {abs($x + $width / 2 - $target_x) + $distance_y}]
                    if {$best eq {} || $distance < [lindex $best 0]} { set best [list $distance $y $x $orient] }
                }
            }
        }
        if {$best eq {}} {
            error "no free span for [$inst getName] of width $width at $target_x $target_y"
        }
        lassign $best distance y x orient
        set kept {}
        foreach entry [expr {[dict exists $fill_of $y] ? [dict get $fill_of $y] : {}}] {
            lassign $entry a b fill
            if {$a < $x + $width && $b > $x} {
                odb::dbInst_destroy $fill
                incr ::removed_fill
            } else {
                lappend kept $entry
            }
        }
        dict set fill_of $y $kept
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        dict lappend ::blocked $y [list $x [expr {$x + $width}]]
        set displacement [expr {$displacement + [um $distance]}]
    }
    return [expr {[llength $cells] ? $displacement / [llength $cells] : 0.0}]
}

# Free the wires of the nets whose pins changed, then route them
# A net whose pins are as they were keeps its wires.
proc route_changed {pins_before label} {
    set freed 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set name [$net getName]
        if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        incr freed
    }
    stage_log "8_occ_stop $label: nets to route $freed"
    global_route -end_incremental
    detailed_route -output_drc $::reports/8_occ_stop_drc.rpt -verbose 1
}
proc all_net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        dict set pins [$net getName] [net_pins $net]
    }
    return $pins
}
proc new_cell_state {} {
    set state [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_fill $inst] && ![dict exists $::start_cells [$inst getName]]} {
            dict set state [$inst getName] [list $inst [[$inst getMaster] getWidth]]
        }
    }
    return $state
}

# Place and route the edit
set move [legalize $added]
stage_log [format "8_occ_stop placed %d cells, fill removed %d, mean move from the target %.1f um" \
    [llength $added] $removed_fill $move]
check_placement -verbose
check_strip
set pins_before [dict map {name entry} $start_nets {lindex $entry 0}]
route_changed $pins_before "first route"

# Repair the edit on its routed wires
# Hold goes first here and setup after it, with 15 ps, because the hold
# buffers at the new flops' D pins also lengthen the write path into them. Cells that repair
# adds, or widens, go into the fill as before, and only their nets are
# routed again.
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set cells_before [new_cell_state]
set pins_before [all_net_pins]
global_route -start_incremental
repair_timing -hold -hold_margin 5
repair_timing -setup -setup_margin 15
set changed {}
dict for {name entry} [new_cell_state] {
    lassign $entry inst width
    if {![dict exists $cells_before $name] || [lindex [dict get $cells_before $name] 1] != $width} { lappend changed $inst }
}
set move [legalize $changed]
stage_log [format "8_occ_stop repair on routed wires: %d cells placed again or added, mean move %.1f um" [llength $changed] $move]
check_placement -verbose
route_changed $pins_before "second route"

# Check antennas and fill the rows again
check_antennas -report_file $reports/8_occ_stop_antenna.rpt
stage_log "8_occ_stop antenna violations [ant::antenna_violation_count]"
filler_placement -prefix FILLER_ECO_ FILLER*
global_connect
check_placement -verbose

# Give the start its dont_touch marks and placement status back
foreach inst [$block getInsts] {
    if {[dict exists $start_touch [$inst getName]]} { $inst setDoNotTouch [dict get $start_touch [$inst getName]] }
    if {[dict exists $start_status [$inst getName]]} { $inst setPlacementStatus [dict get $start_status [$inst getName]] }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $start_nets $name]} { $net setDoNotTouch [lindex [dict get $start_nets $name] 1] }
}

# Count the router's violations and the changes
set violations 0
if {[file exists $reports/8_occ_stop_drc.rpt]} {
    set file [open $reports/8_occ_stop_drc.rpt]
    foreach line [split [read $file] "\n"] {
        if {[string match "violation type*" $line]} { incr violations }
    }
    close $file
}
stage_log "8_occ_stop DRC violations $violations"
set rerouted 0
set new_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $start_nets $name]} {
        incr new_nets
    } elseif {[lindex [dict get $start_nets $name] 0] ne [net_pins $net]} {
        incr rerouted
    }
}
set moved 0
set added_cells 0
set inserted_fill 0
set kept_fill 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set entry [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[is_fill $inst]} {
        if {[dict exists $start_fill $name] && [dict get $start_fill $name] eq $entry} {
            incr kept_fill
        } else {
            incr inserted_fill
        }
    } elseif {![dict exists $start_cells $name]} {
        incr added_cells
    } elseif {[dict get $start_cells $name] ne $entry} {
        incr moved
        stage_log "8_occ_stop start cell changed: $name from [dict get $start_cells $name] to $entry"
    }
}
set file [open $reports/8_occ_stop_changes.rpt w]
foreach {key value} [list cells_added $added_cells cells_moved $moved fill_removed [expr {[dict size $start_fill] - $kept_fill}] \
        fill_inserted $inserted_fill nets_new $new_nets start_nets_rerouted $rerouted drc_violations $violations] {
    puts $file "$key $value"
    stage_log "8_occ_stop $key $value"
}
close $file
if {$moved > 0} {
    error "$moved start cells moved"
}

# Write the stitched flops with the wire they add to their segment
set hops [concat [list $after] $order [list $before]]
set wire [expr {-[um [tcl::mathop::+ {*}[lmap value [cell_center $after] other [cell_center $before] {expr {abs($value - $other)}}]]]}]
set longest 0.0
for {set index 0} {$index < [llength $hops] - 1} {incr index} {
    set hop [um [tcl::mathop::+ {*}[lmap value [cell_center [lindex $hops $index]] other [cell_center [lindex $hops [expr {$index + 1}]]] {expr {abs($value - $other)}}]]]
    set wire [expr {$wire + $hop}]
    set longest [expr {max($longest, $hop)}]
}
set file [open $reports/scan_insert.rpt w]
puts $file [format "chain %d after %s before %s wire_um %.1f longest_hop_um %.1f" $chain_number [$after getName] [$before getName] $wire $longest]
foreach flop $order { puts $file "flop [$flop getName] clk_core" }
close $file
stage_log [format "8_occ_stop scan: segment %d grows by 17 flops and %.1f um of wire, longest hop %.1f um" $chain_number $wire $longest]

# Write the layout
write_stage 8_occ_stop
write_def $build/final.def
write_verilog $build/final.v

# Report on extracted wires
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
foreach corner {ss ff} {
    report_clock_tree 8_occ_stop $corner [list [early_register]]
}
report_utilization 8_occ_stop
report_stage_timing 8_occ_stop
for {set bit 0} {$bit < 16} {incr bit} {
    set pin [get_pins "[[register u_reg_port.rdata_hold\[$bit\]] getName]/D"]
    stage_log [format "8_occ_stop rdata_hold\[%d\] after: setup slack %.1f ps" $bit [get_property $pin slack_max]]
}
foreach flop [list [register u_reg_port.run_q] {*}$new_flops] {
    set pin [get_pins [$flop getName]/D]
    stage_log [format "8_occ_stop %s setup %.1f hold %.1f ps" [$flop getName] [get_property $pin slack_max] [get_property $pin slack_min]]
}
