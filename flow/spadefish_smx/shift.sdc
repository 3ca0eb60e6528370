# Spadefish-SMX top, scan shift (ps, fF)

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Shift mode
# scan_en stays free, so that its paths into the scan flops, the clock gates' test enables and the
# tiles are timed here, with half of the period like the other ports.
# Test mode is on, so the resets come straight from their pins through the synchronizers' bypass
set_case_analysis 1 [get_ports scan_mode]
# and both resets are held inactive for the whole shift
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports reg_rst_n]

# Tile outputs
# P is never negative, so every tile drives the sign bit of each of its eight lanes low, and the
# tile's view has no arc on those constant pins
set_case_analysis 0 [get_pins {u_tile*/p_data_out[15] u_tile*/p_data_out[31] u_tile*/p_data_out[47]
  u_tile*/p_data_out[63] u_tile*/p_data_out[79] u_tile*/p_data_out[95] u_tile*/p_data_out[111]
  u_tile*/p_data_out[127]}]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM and register file have a typical view only, so they get twice the margin
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets, half a period from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival reg_clk]

set core_inputs [get_ports {rst_n scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
  score_valid score_row[*] score_half score_first score_last score_data[*] p_ready stat_ready}]
set core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
  score_ready p_valid p_row[*] p_half p_first p_shift[*] p_data[*] stat_valid stat_row[*] stat_data[*]}]
set register_inputs [get_ports {reg_rst_n reg_req reg_we reg_addr[*] reg_wdata[*] scan_in[8]}]
set register_outputs [get_ports {reg_ack reg_rdata[*] scan_out[8]}]

set_input_delay {*}$core -max 5000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 5000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$register -max 5000 $register_inputs
set_input_delay {*}$register -min 0 $register_inputs
set_output_delay {*}$register -max 5000 $register_outputs
set_output_delay {*}$register -min 0 $register_outputs

# scan_en against both clocks
# The tester drives scan_en and both clocks from one 100 MHz timing set, with scan_en half a period
# ahead of their shift edges, so scan_en is timed as synchronous to each clock.
set_input_delay {*}$register -max 5000 -add_delay [get_ports scan_en]
set_input_delay {*}$register -min 0 -add_delay [get_ports scan_en]

# Crossings between clk and reg_clk
# clk to reg_clk: done and rst_n pass two-flop synchronizers and the read data waits for done,
# so one core period from launch to capture bounds them. The bound starts at the registers, so that
# scan_en keeps its own timing into the other clock's flops.
set_max_delay -ignore_clock_latency 1111 -from [all_registers -clock clk] -to [get_clocks reg_clk]
# The clocks are unrelated, so a hold check between them means nothing
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
# reg_clk to clk: the request passes a synchronizer, and the address and data it qualifies are
# held meanwhile
set_max_delay -ignore_clock_latency 1111 -from [all_registers -clock reg_clk] -to [get_clocks clk]
# No hold check this way either
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
