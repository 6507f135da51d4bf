# Scan shift mode

# Shift holds scan_en high for the whole load and unload.
set_case_analysis 1 [get_ports scan_en]
# The tester holds core_rst_n inactive while shifting, so the reset synchronizers shift
# and capture like any other flops.
set_case_analysis 1 [get_ports core_rst_n]
