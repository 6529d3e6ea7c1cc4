# Hash partition, functional mode

# Core clock
create_clock -name core_clk -period 709 [get_ports core_clk]
set_clock_uncertainty -setup 21 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The bucket banks have only a typical view, so they get twice the derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# Hold scan and clock-gate bypass off in functional mode
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads of the top's channel buffers
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports core_clk]
set_load 10 [all_outputs]

# Port delays count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# Probe ports, one 12 um channel from the clusters
set probe_inputs [get_ports {probe*_req_*}]
set_input_delay {*}$core -max 390 $probe_inputs
set_input_delay {*}$core -min 25 $probe_inputs
set probe_outputs [get_ports {probe*_credit probe*_rsp_*}]
set_output_delay {*}$core -max 390 $probe_outputs
set_output_delay {*}$core -min 0 $probe_outputs

# Insert port, from the top's east pins along the east channel
set insert_inputs [get_ports {insert_valid insert_data*}]
set_input_delay {*}$core -max 400 $insert_inputs
set_input_delay {*}$core -min 25 $insert_inputs
set insert_outputs [get_ports {insert_ready insert_overflow}]
set_output_delay {*}$core -max 400 $insert_outputs
set_output_delay {*}$core -min 0 $insert_outputs

# Core reset, registered once at the input, from the south strip
set_input_delay {*}$core -max 470 [get_ports core_rst_n]
set_input_delay {*}$core -min 25 [get_ports core_rst_n]

# Scan ports carry no functional data. They get the top's functional
# scan budget, so that chain ends need not sit at the pins.
set_input_delay {*}$core -max 300 [get_ports scan_in*]
set_input_delay {*}$core -min 25 [get_ports scan_in*]
set_output_delay {*}$core -max 300 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
