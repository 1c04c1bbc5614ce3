# allier_ecm scan shift mode

set_units -time ps -capacitance fF

# Clocks
# The tester runs both clocks at 100 MHz. They stay asynchronous to each other.
create_clock -name core -period 10000 [get_ports clk]
create_clock -name apb -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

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
# Test mode bypasses the reset synchronizers. scan_en stays free, so shift and capture are both timed.
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
# The clock pins get the same driver, so that the tree's root sees a real slew at sign-off.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {clk pclk}]
set_load 3 [all_outputs]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core]
set apb_outside [at_mean_arrival apb]

# Scan enable
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
set_input_delay {*}$core_outside -max 2000 [get_ports scan_en]
set_input_delay {*}$apb_outside -min 0 -add_delay [get_ports scan_en]
set_input_delay {*}$apb_outside -max 2000 -add_delay [get_ports scan_en]

# Scan chains
# Chains 0 to 6 are clocked by core and chain 7 by apb, and each takes the budget of its clock's interface.
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_outside -max 500 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_outside -max 500 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[7]}]
set_input_delay {*}$apb_outside -max 4000 [get_ports {scan_in[7]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[7]}]
set_output_delay {*}$apb_outside -max 4000 [get_ports {scan_out[7]}]

# Link layers, receive and transmit
set link_inputs [get_ports {rx_valid[*] rx_data[*] rx_tag[*] tx_ready[*]}]
set link_outputs [get_ports {rx_ready[*] tx_valid[*] tx_data[*] tx_tag[*]}]
set_input_delay {*}$core_outside -min 0 $link_inputs
set_input_delay {*}$core_outside -max 500 $link_inputs
set_output_delay {*}$core_outside -min 0 $link_outputs
set_output_delay {*}$core_outside -max 500 $link_outputs

# OPEN and response buses
set function_inputs [get_ports {open_valid open_data[*] open_last open_src_phy[*] open_dst_port[*] resp_ready}]
set function_outputs [get_ports {open_ready resp_valid resp_data[*]}]
set_input_delay {*}$core_outside -min 0 $function_inputs
set_input_delay {*}$core_outside -max 555 $function_inputs
set_output_delay {*}$core_outside -min 0 $function_outputs
set_output_delay {*}$core_outside -max 555 $function_outputs

# APB
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_input_delay {*}$apb_outside -max 4000 $apb_inputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs
set_output_delay {*}$apb_outside -max 4000 $apb_outputs

# Asynchronous resets
# rst_n and presetn change at any time. In test mode they pass the synchronizers straight to every register of
# their domain, so their paths are bounded to one shift period, and hold is not checked.
set_input_delay 0 -clock core [get_ports rst_n]
set_input_delay 0 -clock apb [get_ports presetn]
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# Clock domain crossings
# core and apb are asynchronous. Every crossing starts at a register and goes through a two-flop
# synchronizer or a held bank qualified by one, so its delay is bounded to one shift period and hold is
# not checked. The exceptions start at the registers, so that no port path takes them.
set core_registers [all_registers -clock core -clock_pins]
set apb_registers [all_registers -clock apb -clock_pins]
set_max_delay 10000 -ignore_clock_latency -from $core_registers -to [get_clocks apb]
set_false_path -hold -from $core_registers -to [get_clocks apb]
set_max_delay 10000 -ignore_clock_latency -from $apb_registers -to [get_clocks core]
set_false_path -hold -from $apb_registers -to [get_clocks core]

# Scan enable in the other domain
# scan_en has an input delay for each clock, so that the scan enable of every register is timed against
# its own clock. The copy of each delay that reaches the scan enables of the other clock's registers is no
# path of the tester, which times scan_en to each clock alone: it is bounded to one shift period, and hold
# is not checked. Every clock gate is in the core domain.
set core_scan_enables [concat [get_pins -of_objects [all_registers -clock core] -filter "lib_pin_name == SE"] \
    [get_pins -hierarchical *u_icg/SE]]
set apb_scan_enables [get_pins -of_objects [all_registers -clock apb] -filter "lib_pin_name == SE"]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks apb] -to $core_scan_enables
set_false_path -hold -from [get_clocks apb] -to $core_scan_enables
set_max_delay 10000 -ignore_clock_latency -from [get_clocks core] -to $apb_scan_enables
set_false_path -hold -from [get_clocks core] -to $apb_scan_enables
