# Scan shift mode

# Shift holds scan_en high for the whole load and unload.
set_case_analysis 1 [get_ports scan_en]
# The tester holds core_rst_n inactive while shifting. Its direct path to the stream
# handshake outputs cannot meet half-period budgets at both ends.
set_case_analysis 1 [get_ports core_rst_n]
