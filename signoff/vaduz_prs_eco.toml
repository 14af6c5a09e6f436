# Release 1.1: the top after the occasion stop ECO
# The settings are the released top's. Run it from the patched copy of the
# project (make signoff-eco), with -D layout=vaduz_prs_eco, so that [files]
# name the patched RTL's netlist and the ECO's netlist and layout, and with
# -D partition_run=prs_antenna_eco, the partition's run in the patched copy.
include = "signoff/vaduz_prs.toml"

# The start is the released top's final DEF, which the layout tool writes with its
# database, since the checker reads no database of this tool's revision.
# The ECO keeps every start cell in its place. Fill is removed only where the
# new cells go, and the rows are filled again after routing. The checker
# leaves fill out of the placement comparison, and an except entry that
# matches no change fails, so the fill is not listed under except.
[frozen]
start = "build/vaduz_prs/7_eco.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "the occasion stop edit adds cells and nets only; fill under the new cells is removed and the gaps are filled again after routing"

# The edit synthesizes to 139 cells (17 flops, one clock gate, 121 logic
# cells), and repair adds up to about 60 buffers to it.
[[goal]]
figure = "cells_added"
max = 200

# No start cell moves.
[[goal]]
figure = "cells_moved"
max = 0

# About 190 new nets, some 60 start nets that gain or lose a pin, and about
# as many again that the router moves aside to reach the new pins.
[[goal]]
figure = "nets_rerouted"
max = 600
