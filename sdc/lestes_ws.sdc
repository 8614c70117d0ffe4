# Lestes-WS functional mode

# clocks
create_clock -name core_clk -period 1176 [get_ports core_clk]
create_clock -name fabric_clk -period 2500 [get_ports fabric_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
set_clock_uncertainty -setup 75 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks fabric_clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The register files have a typical view only, so they get twice the cell derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_*]

# Hold scan_en low, which selects the functional input of every scan flop and clock gate.
set_case_analysis 0 [get_ports scan_en]

# drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival fabric_clk]

# issue ports
set issue_out [get_ports {iss*_valid iss*_warp* iss*_split* iss*_pc* iss*_mask*}]
set_output_delay {*}$core -max 470 $issue_out
set_output_delay {*}$core -min 0 $issue_out
set_input_delay {*}$core -max 530 [get_ports iss*_ready]
set_input_delay {*}$core -min 0 [get_ports iss*_ready]

# returns from decode
set_input_delay {*}$core -max 590 [get_ports ret*]
set_input_delay {*}$core -min 0 [get_ports ret*]

# scoreboard events
set_input_delay {*}$core -max 530 [get_ports sb*]
set_input_delay {*}$core -min 0 [get_ports sb*]

# warp launch
set launch_in [get_ports {launch_valid launch_sched launch_warp* launch_pc* launch_mask*}]
set_input_delay {*}$core -max 640 $launch_in
set_input_delay {*}$core -min 0 $launch_in
set_output_delay {*}$core -max 470 [get_ports launch_ready]
set_output_delay {*}$core -min 0 [get_ports launch_ready]

# AHB-Lite
set ahb_in [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready}]
set ahb_out [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]
set_input_delay {*}$fabric -max 1250 $ahb_in
set_input_delay {*}$fabric -min 0 $ahb_in
set_output_delay {*}$fabric -max 1250 $ahb_out
set_output_delay {*}$fabric -min 0 $ahb_out

# scan ports
# The scan ports carry no data in functional mode. They are timed with no
# outside delay, so that every port is constrained in this mode too.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
    scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
    scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12]}]
set_input_delay {*}$core 0 $core_scan_in
set_output_delay {*}$core 0 $core_scan_out
set_input_delay {*}$fabric 0 [get_ports {scan_in[13]}]
set_output_delay {*}$fabric 0 [get_ports {scan_out[13]}]

# resets
# The zero input delay only marks each reset as timed. Its bound is the
# set_max_delay below.
set_input_delay {*}$core 0 [get_ports core_rst_n]
set_input_delay {*}$fabric 0 [get_ports fabric_rst_n]

# Both resets are asynchronous. Bound each to one core period from the pin and drop its hold check.
set_max_delay 1176 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay 1176 -ignore_clock_latency -from [get_ports fabric_rst_n]
set_false_path -hold -from [get_ports fabric_rst_n]

# clock domain crossings
# Every crossing is in the control unit. A four-phase request and acknowledge
# pass through two-flop synchronizers, the payload of each is held stable
# while it is high, and the fabric side also synchronizes the core's reset.
set fabric_to_core [get_cells {u_control.request$* u_control.request_address* u_control.request_write*
    u_control.request_wdata*}]
set core_to_fabric [get_cells {u_control.acknowledge* u_control.response_data* u_control.response_error*
    u_core_reset.rst_n*}]

# Bound the request and its held address and data to one core period, without a hold check.
set_max_delay 1176 -ignore_clock_latency -from $fabric_to_core -to [get_clocks core_clk]
set_false_path -hold -from $fabric_to_core -to [get_clocks core_clk]

# Bound the acknowledge, its held response and the core's reset to one core period, without a hold check.
set_max_delay 1176 -ignore_clock_latency -from $core_to_fabric -to [get_clocks fabric_clk]
set_false_path -hold -from $core_to_fabric -to [get_clocks fabric_clk]
