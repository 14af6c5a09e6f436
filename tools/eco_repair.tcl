# Repair settings of the ECO stage

# The edit adds about 150 cells to a top of 31,000, so area counts for
# little against period. Near misses are closed too.
set_opt_config -area_per_period 20 -close_reachable 1
