# allier_ecm timing model constraints

set_units -time ps -capacitance fF

# Clocks
# No port has a driver, load or budget here. A driver on the clock port can be counted into every arc of the
# timing model, and port budgets and loads do not enter it.
create_clock -name core -period 1111 [get_ports clk]
create_clock -name apb -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_propagated_clock [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The macros have a typical view only, so they take 10% where cells take 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Test controls
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Asynchronous resets
set_false_path -hold -from [get_ports rst_n]
set_false_path -hold -from [get_ports presetn]
