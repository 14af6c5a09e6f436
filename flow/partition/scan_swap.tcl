# Scan flop swap

# Replace each plain flop with the scan flop of the same drive and Vt. SI
# takes the flop's own D for now, so the flop loads D in either state of SE
# until the chains are stitched, and SE takes scan_en.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_term [$block findBTerm scan_en]
set scan_net [$scan_term getNet]
if {$scan_net eq "NULL"} {
    set scan_net [odb::dbNet_create $block scan_en]
    $scan_term connect $scan_net
}

set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> edge drive vt]} continue
    set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
    }
    [$flop findITerm SI] connect [dict get $nets D]
    [$flop findITerm SE] connect $scan_net
    incr swapped
}
puts "scan swap: $swapped flops"

# Count what is left without a scan twin
set plain 0
foreach inst [$block getInsts] {
    if {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]} { incr plain }
}
puts "scan swap: $plain flops and latches left without scan"
