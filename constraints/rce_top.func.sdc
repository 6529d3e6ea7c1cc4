# Raycaster top level, functional mode

# Core and fabric clocks
create_clock -name core_clk -period 709 [get_ports core_clk]
set_clock_uncertainty -setup 21 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name fabric_clk -period 2500 [get_ports fabric_clk]
set_clock_uncertainty -setup 75 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks fabric_clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Hold scan and clock-gate bypass off in functional mode
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads outside the die
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {core_clk fabric_clk}]
set_load 10 [all_outputs]

# Port delays count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival fabric_clk]

# AXI4 masters to the accelerator NoC
set axi_inputs [get_ports {fetch_axi_arready fetch_axi_rvalid fetch_axi_rid* fetch_axi_rdata* fetch_axi_rresp* fetch_axi_rlast
  out_axi_awready out_axi_wready out_axi_bvalid out_axi_bid* out_axi_bresp*}]
set_input_delay {*}$core -max 320 $axi_inputs
set_input_delay {*}$core -min 0 $axi_inputs
set axi_outputs [get_ports {fetch_axi_arvalid fetch_axi_arid* fetch_axi_araddr* fetch_axi_arlen* fetch_axi_arsize*
  fetch_axi_arburst* fetch_axi_rready out_axi_awvalid out_axi_awid* out_axi_awaddr* out_axi_awlen* out_axi_awsize*
  out_axi_awburst* out_axi_wvalid out_axi_wdata* out_axi_wstrb* out_axi_wlast out_axi_bready}]
set_output_delay {*}$core -max 320 $axi_outputs
set_output_delay {*}$core -min 0 $axi_outputs

# Insert port from the fusion engine
set_input_delay {*}$core -max 285 [get_ports {insert_valid insert_data*}]
set_input_delay {*}$core -min 0 [get_ports {insert_valid insert_data*}]
set_output_delay {*}$core -max 285 [get_ports insert_ready]
set_output_delay {*}$core -min 0 [get_ports insert_ready]

# Keyframe pass-through
set_input_delay {*}$core -max 355 [get_ports keyframe_in_*]
set_input_delay {*}$core -min 0 [get_ports keyframe_in_*]
set_output_delay {*}$core -max 355 [get_ports keyframe_out_*]
set_output_delay {*}$core -min 0 [get_ports keyframe_out_*]

# AHB-Lite slave and interrupt
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set_input_delay {*}$fabric -max 1000 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata* irq}]
set_output_delay {*}$fabric -max 1000 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# Scan ports carry no functional data. Each chain passes through a
# partition, whose own scan ports take 300 ps of the cycle in functional
# mode, and the wire between a cluster's outer edge and the south edge
# takes most of the rest, so the outside keeps 50 ps. The last two chains
# are on the fabric clock.
set chains [llength [get_ports scan_in*]]
set core_scan {}
set fabric_scan {}
for {set chain 0} {$chain < $chains} {incr chain} {
  if {$chain < $chains - 2} {
    lappend core_scan "scan_in\[$chain\]" "scan_out\[$chain\]"
  } else {
    lappend fabric_scan "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
}
set_input_delay {*}$core -max 50 [get_ports [lsearch -all -inline $core_scan scan_in*]]
set_input_delay {*}$core -min 0 [get_ports [lsearch -all -inline $core_scan scan_in*]]
set_output_delay {*}$core -max 50 [get_ports [lsearch -all -inline $core_scan scan_out*]]
set_output_delay {*}$core -min 0 [get_ports [lsearch -all -inline $core_scan scan_out*]]
set_input_delay {*}$fabric -max 50 [get_ports [lsearch -all -inline $fabric_scan scan_in*]]
set_input_delay {*}$fabric -min 0 [get_ports [lsearch -all -inline $fabric_scan scan_in*]]
set_output_delay {*}$fabric -max 50 [get_ports [lsearch -all -inline $fabric_scan scan_out*]]
set_output_delay {*}$fabric -min 0 [get_ports [lsearch -all -inline $fabric_scan scan_out*]]

# Asynchronous reset pins. Each pin meets only the first stages of its
# synchronizers: core_rst_n on core_clk, fabric_rst_n on fabric_clk and on
# core_clk. A zero input delay on each of those clocks, at the clock's
# source rather than at the registers' mean arrival, times the first
# stages, and the wire is bounded by one core period. Hold does not apply.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock fabric_clk 0 [get_ports fabric_rst_n]
set_input_delay -clock core_clk 0 -add_delay [get_ports fabric_rst_n]
set_max_delay 709 -ignore_clock_latency -from [get_ports {core_rst_n fabric_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n fabric_rst_n}]

# Configuration crosses to the core as held data behind a synchronized
# toggle. The core loads its copy on the fifth core edge after the toggle
# (two synchronizer stages, two settling stages, then the load), so data
# launched with the toggle or earlier has four core periods, less the setup
# uncertainty. The toggle and the other synchronizer inputs on core_clk get
# the same bound. Hold does not apply.
set_max_delay [expr {4 * 709 - 21}] -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# Status crosses back the same way without settling stages. The fabric side
# loads its copy on the third fabric edge after the toggle, so the snapshot
# has two fabric periods, less the setup uncertainty. The acknowledge and
# the reset view on fabric_clk get the same bound.
set_max_delay [expr {2 * 2500 - 75}] -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
