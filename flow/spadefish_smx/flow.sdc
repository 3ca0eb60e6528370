# Spadefish-SMX top, constraints for the flow (ps, fF)

source $::env(TOP_FLOW_DIR)/func.sdc

# Scan enable
# The flow leaves scan_en free, so that the shift paths behind it get their hold repair.
# Its setup is timed from the clock edge here, since it is constant in func and has half
# of the 10 ns period in shift.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core -max 0 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]

# Margins of the flow's own repair
# Flat timing read the hold of the path into u_tile0/rst_n 12.9 ps worse than the top did with
# the tile's view (run closure-1: -2.2 ps inside the tile against +10.7 ps at its pin), so hold
# into the tiles is repaired with 15 ps more uncertainty than the functional constraints carry.
set_clock_uncertainty -hold 23 [get_pins u_tile*/clk]
# Sign-off read p_ready's worst path 20.1 ps worse than the flow's own extraction of the same
# layout (run closure-1: -7.3 ps against +12.8 ps), so the clock pins of the cells that p_ready
# reaches carry 25 ps more setup uncertainty in the flow.
set ready_clock_pins {}
foreach pin [get_fanout -from [get_ports p_ready] -endpoints_only -flat] {
  set cell [get_cells -of_objects $pin]
  set clock_pin [get_pins -quiet -of_objects $cell -filter "name == CLK"]
  if {[llength $clock_pin]} {
    lappend ready_clock_pins $clock_pin
  }
}
set_clock_uncertainty -setup 60 $ready_clock_pins
# Flat timing read the hold of paths from the tiles' outputs into the top's registers up to 9.7 ps
# worse than the top did with the tile's view (run closure-2: u_tile6/sum_out[11] into
# u_row_stats.capture_sums[185]_reg/D at -10.0 ps flat against -0.6 ps; the view's clock-to-output
# arc of that pin is 172.9 ps at FF). The tiles' arcs therefore take 6% more early derate in the
# flow, about 10 ps on that arc, so that only the paths that leave a tile are repaired for it. Run
# closure-3 gave the 4,154 registers that the tiles' outputs reach 15 ps more hold uncertainty
# instead, which took their scan-in paths along: 1,861 hold endpoints in the repair after global
# routing, which ran 65 minutes.
set_timing_derate -early 0.89 -cell_delay [get_cells u_tile*]
# Sign-off counts each input's minimum delay from the register nearest the mean arrival of the
# layout it reads, and the routed tree moves that register and the input registers apart from
# where the flow's repair left them. Hold from the inputs therefore fell from the repair's 10 ps
# margin at global routing to misses at FF in sign-off: -1.6 ps from p_ready in run closure-4 and
# -3.7 ps from score_data[1015] into u_score_input.g_slice[7].slice_q[119]_reg/D in trial
# closure-5, 13.7 ps below the figure that the repair had left. Once the tree stands, the registers
# that the inputs reach take 20 ps more hold uncertainty in the flow. The two ready inputs are
# left out: their paths into clock gates' enables bind setup at SS (p_ready takes 10 ps above). Run closure-6 took stat_ready
# in, and its repair put two HB4 delay cells on stat_ready's path, which sign-off then read 20.4 ps
# short of setup at SS into u_row_stats.g_skid[1].u_gate_skid.u_icg/ENA (the flow's own view read
# every setup path at SS +10.9 ps or better).
# p_ready's own hold into the bank's gates read -1.4 ps at FF in trial closure-7 (into
# u_p_output.u_gate_valid.u_icg/ENA), where the flow's view read +6.5 ps after the ECO's swaps:
# once the tree stands, the cells that p_ready reaches take 10 ps more hold uncertainty, half the
# other inputs' figure, under the 25 ps of setup uncertainty above that keeps the repair's delay
# cells off its setup.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_clock_uncertainty -hold 18 $ready_clock_pins
}
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set input_hold_pins {}
  set held_inputs [get_ports {score_valid score_row[*] score_half score_first score_last
    score_data[*] reg_req reg_we reg_addr[*] reg_wdata[*] scan_in[*]}]
  foreach pin [get_fanout -from $held_inputs -endpoints_only -flat] {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq ""} {
      continue
    }
    set clock_pin [get_pins -quiet -of_objects $cell -filter "name == CLK"]
    if {[llength $clock_pin]} {
      lappend input_hold_pins $clock_pin
    }
  }
  set_clock_uncertainty -hold 28 $input_hold_pins
}
