# Spadefish-SMX top, functional mode (ps, fF)

# Clocks
create_clock -name clk -period 1111 [get_ports clk]
create_clock -name reg_clk -period 4000 [get_ports reg_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Functional mode
# scan_mode is low in normal operation, so the reset synchronizers drive the resets, not their
# test bypass from the reset pins
set_case_analysis 0 [get_ports scan_mode]
# scan_en is low outside shift, so every scan flop takes its functional input and every clock
# gate follows its own enable; its timing belongs to the shift mode
set_case_analysis 0 [get_ports scan_en]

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

# Port budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival reg_clk]

# Score port
set score_inputs [get_ports {score_valid score_row[*] score_half score_first score_last score_data[*]}]
set_input_delay {*}$core -max 500 $score_inputs
set_input_delay {*}$core -min 0 $score_inputs
set_output_delay {*}$core -max 500 [get_ports score_ready]
set_output_delay {*}$core -min 0 [get_ports score_ready]

# P port
set p_outputs [get_ports {p_valid p_row[*] p_half p_first p_shift[*] p_data[*]}]
set_output_delay {*}$core -max 720 $p_outputs
set_output_delay {*}$core -min 0 $p_outputs
set_input_delay {*}$core -max 720 [get_ports p_ready]
set_input_delay {*}$core -min 0 [get_ports p_ready]

# Statistics port
set stat_outputs [get_ports {stat_valid stat_row[*] stat_data[*]}]
set_output_delay {*}$core -max 450 $stat_outputs
set_output_delay {*}$core -min 0 $stat_outputs
set_input_delay {*}$core -max 450 [get_ports stat_ready]
set_input_delay {*}$core -min 0 [get_ports stat_ready]

# Register port
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$register -max 2000 $register_inputs
set_input_delay {*}$register -min 0 $register_inputs
set_output_delay {*}$register -max 2000 $register_outputs
set_output_delay {*}$register -min 0 $register_outputs

# Resets
# Both resets enter only their two-flop reset synchronizers in this mode (scan_mode at 0 blocks
# the test bypass), so they are asynchronous inputs. Each keeps a one-period bound from the pin,
# and their release is timed by the synchronizers, not by an input delay on a clock.
set_max_delay -ignore_clock_latency 1111 -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# Scan, half a period
set core_side [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core -max 555.5 $core_side
set_input_delay {*}$core -min 0 $core_side
set_input_delay {*}$register -max 2000 [get_ports {scan_in[8]}]
set_input_delay {*}$register -min 0 [get_ports {scan_in[8]}]
set core_chains [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core -max 555.5 $core_chains
set_output_delay {*}$core -min 0 $core_chains
set_output_delay {*}$register -max 2000 [get_ports {scan_out[8]}]
set_output_delay {*}$register -min 0 [get_ports {scan_out[8]}]

# Crossings between clk and reg_clk
# clk to reg_clk: done passes a two-flop synchronizer and the read data waits for done,
# so one core period from launch to capture bounds them
set_max_delay -ignore_clock_latency 1111 -from [get_clocks clk] -to [get_clocks reg_clk]
# The clocks are unrelated, so a hold check between them means nothing
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
# reg_clk to clk: the request passes a synchronizer, and the address and data it qualifies are
# held meanwhile
set_max_delay -ignore_clock_latency 1111 -from [get_clocks reg_clk] -to [get_clocks clk]
# No hold check this way either
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
