# allier_ecm timing model constraints

set_units -time ps -capacitance fF

# Clocks
# No port has a driver, load or budget here, and no clock has uncertainty or derate. A driver on the clock port
# would be counted into every arc of the model, and the chip applies its own margins to the arcs.
create_clock -name core -period 1111 [get_ports clk]
create_clock -name apb -period 10000 [get_ports pclk]
set_propagated_clock [all_clocks]

# Test controls
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Asynchronous resets
set_false_path -hold -from [get_ports rst_n]
set_false_path -hold -from [get_ports presetn]
