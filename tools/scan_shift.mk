# Scan shift simulation

# The runner fills in the testbench top and the file list. The cell models
# run without their specify blocks, from X.
SCAN_SHIFT_SIM = $(SIM_TOOL) sim -nospecify --seed 1 --top {top} -f {files}
