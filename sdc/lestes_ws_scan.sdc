# Lestes-WS scan ports in functional mode

# The scan ports carry no data in functional mode, where the chip ties them.
# These budgets replace the zero delays of the functional SDC, so that every
# port keeps a real budget: a quarter of its clock's period each way.
# Read after the functional SDC, whose procedures and clocks this file uses.
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival fabric_clk]

# core chains
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
    scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
    scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12]}]
set_input_delay {*}$core -max 294 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 294 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out

# fabric chain
set_input_delay {*}$fabric -max 625 [get_ports {scan_in[13]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[13]}]
set_output_delay {*}$fabric -max 625 [get_ports {scan_out[13]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[13]}]
