# Partition pins

# Sort the ports by edge
# Estimates leave on the east edge, and everything else comes from the top's
# west column.
set east_pins {}
set west_pins {}
foreach term [[ord::get_db_block] getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    if {[string match est_* [$term getName]]} {
        lappend east_pins [$term getName]
    } else {
        lappend west_pins [$term getName]
    }
}
set_io_pin_constraint -region left:* -pin_names $west_pins
set_io_pin_constraint -region right:* -pin_names $east_pins

# Place the pins on the horizontal layers
place_pins -hor_layers {M4 M6} -ver_layers M5 -exclude top:* -exclude bottom:* -corner_avoidance 1.0
