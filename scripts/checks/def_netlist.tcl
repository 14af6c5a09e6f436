# Netlist of a placed layout

# Read the layout
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(CHECK_EXTRA_LEFS)] {
    read_lef $lef
}
read_def $::env(CHECK_DEF)

# Write its netlist
write_verilog $::env(CHECK_NETLIST)
puts "check: wrote $::env(CHECK_NETLIST) from $::env(CHECK_DEF)"
