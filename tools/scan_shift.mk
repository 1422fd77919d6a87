# SCAN SHIFT SIMULATION
# Poppy runs the scan shift bench on the placed netlist, four-state from X, with the cells' specify blocks
# off. scripts/scan_shift.py fills in the file list and the bench's top.
SCAN_SIMULATE = poppy sim -f {files} --top {top} --seed 1 -nospecify --threads 4 --build-threads 4
