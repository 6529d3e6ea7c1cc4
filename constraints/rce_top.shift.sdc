# Raycaster top level, scan shift

# Both clocks at the shift rate
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 21 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name fabric_clk -period 10000 [get_ports fabric_clk]
set_clock_uncertainty -setup 75 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks fabric_clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Shift through the chains with every clock gate open
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads outside the die
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {core_clk fabric_clk}]
set_load 10 [all_outputs]

# Port delays count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival fabric_clk]

# Every port leaves 30% of the shift period to the outside. The AHB port,
# the interrupt and the last two chains are on the fabric clock, all
# other ports on the core clock.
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

set core_inputs [get_ports [concat {fetch_axi_arready fetch_axi_rvalid fetch_axi_rid* fetch_axi_rdata*
  fetch_axi_rresp* fetch_axi_rlast out_axi_awready out_axi_wready out_axi_bvalid out_axi_bid* out_axi_bresp*
  insert_valid insert_data* keyframe_in_*} [lsearch -all -inline $core_scan scan_in*]]]
set core_outputs [get_ports [concat {fetch_axi_arvalid fetch_axi_arid* fetch_axi_araddr* fetch_axi_arlen*
  fetch_axi_arsize* fetch_axi_arburst* fetch_axi_rready out_axi_awvalid out_axi_awid* out_axi_awaddr*
  out_axi_awlen* out_axi_awsize* out_axi_awburst* out_axi_wvalid out_axi_wdata* out_axi_wstrb* out_axi_wlast
  out_axi_bready insert_ready keyframe_out_*} [lsearch -all -inline $core_scan scan_out*]]]
set_input_delay {*}$core -max 3000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 3000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

set fabric_inputs [get_ports [concat {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata*
  ahb_hready} [lsearch -all -inline $fabric_scan scan_in*]]]
set fabric_outputs [get_ports [concat {ahb_hreadyout ahb_hresp ahb_hrdata* irq} [lsearch -all -inline $fabric_scan scan_out*]]]
set_input_delay {*}$fabric -max 3000 $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs
set_output_delay {*}$fabric -max 3000 $fabric_outputs
set_output_delay {*}$fabric -min 0 $fabric_outputs

# The test controls reach both domains
set_input_delay {*}$core -max 3000 [get_ports {test_mode scan_en}]
set_input_delay {*}$core -min 0 [get_ports {test_mode scan_en}]
set_input_delay {*}$fabric -max 3000 -add_delay [get_ports {test_mode scan_en}]
set_input_delay {*}$fabric -min 0 -add_delay [get_ports {test_mode scan_en}]

# Crossings keep their functional bounds, four core periods to the core and
# two fabric periods back, each less the setup uncertainty, since the held
# data behind each toggle is the same
set_max_delay [expr {4 * 709 - 21}] -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_max_delay [expr {2 * 2500 - 75}] -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# Both reset pins are held released while the chains shift. In test mode
# each reset synchronizer hands its pin straight to the registers, so a pin
# that moved during shift would reset the chains' contents.
set_case_analysis 1 [get_ports {core_rst_n fabric_rst_n}]
