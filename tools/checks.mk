# Simulator of the project's own checks (scripts/scan_shift.py, scripts/reset_x.py). The
# scripts fill in {top}, the testbench module, and {files}, a file list. The kit's cell models
# run without their specify blocks, whose delays are all zero.
CHECK_SIMULATE = $(SIM_TOOL) sim --threads $(THREADS) --build-threads $(THREADS) -nospecify --top {top} -f {files}
