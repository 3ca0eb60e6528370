# Spadefish-SMX top, constraints for the flow (ps, fF)

source $::env(TOP_FLOW_DIR)/func.sdc

# Scan enable
# The flow leaves scan_en free, so that the shift paths behind it get their hold repair.
# Its setup is timed from the clock edge here, since it is constant in func and has half
# of the 10 ns period in shift.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core -max 0 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
