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
