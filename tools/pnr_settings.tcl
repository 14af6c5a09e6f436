# Layout tool settings

# Keep the netlist's cones in timing repair at every effort, so that
# equivalence can be proved cone by cone.
set_opt_config -keep_cones 1

# Buffer the nets of ports under case analysis too, so that scan_en, which
# the functional mode holds at 0, gets its buffer tree.
set ::repair_design_options {-case_ports}
