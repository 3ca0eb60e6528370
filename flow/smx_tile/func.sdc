# smx_tile in functional mode, times in ps and loads in fF
source /opt/signoff/sdc.tcl

# Core clock, 900 MHz
create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets
# Every port is registered inside the tile, and the delays count from the mean
# clock arrival at the registers, so they are the top's share of each path.
set outside [at_mean_arrival clk]

# Chunk input, read from the score buffer through the set multiplexer
set chunk_inputs [get_ports {in_valid in_data[*]}]
set_input_delay {*}$outside -max 650 $chunk_inputs
set_input_delay {*}$outside -min 0 $chunk_inputs

# Stall, broadcast, reset and scan inputs from the top's registers
set control_inputs [get_ports {stall_next bc_valid bc_half bc_max[*] bc_shift[*] rst_n scan_en scan_in}]
set_input_delay {*}$outside -max 600 $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs

# Chunk maximum, P, row sum, error pulses and scan output to the top's registers
set_output_delay {*}$outside -max 600 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
