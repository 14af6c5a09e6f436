# Scan stitching on a copy of a placed stage

# Read the copy with the level's own readers
set dft_level $::env(DFT_LEVEL)
set dft_chains $::env(DFT_CHAINS)
if {$dft_level eq "partition"} {
    source flow/partition/read.tcl
    set build $::env(DFT_BUILD)
    set reports $build/reports
    file mkdir $reports
} else {
    source flow/top/setup.tcl
}
set started [clock milliseconds]
read_stage $::env(DFT_STAGE)
set block [ord::get_db_block]

# Swap the flops that are still plain
# The top's floorplan does not swap yet, so its copy is swapped here and
# legalized below with the wider scan flops.
set places {}
foreach inst [$block getInsts] {
    if {[regexp {^DFF[HL]QNx\d_} [[$inst getMaster] getName]]} {
        dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
    }
}
if {[dict size $places] > 0} {
    puts "scan: [dict size $places] plain flops, swapping them first"
    source flow/partition/scan_swap.tcl

    # Put each scan flop where its plain flop was
    dict for {name place} $places {
        set inst [$block findInst $name]
        $inst setOrient [lindex $place 2]
        $inst setLocation [lindex $place 0] [lindex $place 1]
        $inst setPlacementStatus PLACED
    }
}

source flow/dft/stitch.tcl

# Buffer scan_en and the new chain nets
estimate_parasitics -placement
repair_design {*}$::repair_design_options

# Legalize
detailed_placement
check_placement -verbose

# Write the copy
write_db $build/scan.odb
write_def $build/scan.def
write_verilog $build/scan.v
puts "scan: stitched copy written in [format %.1f [expr {([clock milliseconds] - $started) / 1000.0}]] s"
