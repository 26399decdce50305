# every port delay here lost its -reference_pin, as at_mean_arrival leaves it before the clock tree is built.
# The budgets then count from the ideal clock edge instead of the mean register arrival, about 250 ps early
# at SS, so scripts/check_views_sdc.tcl must refuse this copy.

# core clock
create_clock -name core_clk -period 909 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# fabric clock
create_clock -name fabric_clk -period 3333 [get_ports fabric_clk]
set_clock_uncertainty -setup 100 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks fabric_clk]

# scan is off in functional use
set_case_analysis 0 [get_ports scan_en]
# reset synchronizers are not bypassed in functional use
set_case_analysis 0 [get_ports scan_mode]

# drivers and loads
set_load 5 [all_outputs]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
# the SRAM views are typical only, so their arcs carry twice the usual derate
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late 1.10 $sram_cells

# the port budgets below count from a register of the propagated tree
set_propagated_clock [all_clocks]

# sample port
set sample_inputs [get_ports {smp_valid smp_data[*] smp_last}]
set_input_delay -clock core_clk -max 360 $sample_inputs
set_input_delay -clock core_clk -min 0 $sample_inputs
set_output_delay -clock core_clk -max 360 [get_ports smp_ready]
set_output_delay -clock core_clk -min 0 [get_ports smp_ready]

# prior and extrinsic ports
set decoder_inputs [get_ports {pri_valid pri_llr[*] pri_tag[*] pri_last ext_ready}]
set decoder_outputs [get_ports {pri_ready ext_valid ext_llr[*] ext_tag[*] ext_pass[*] ext_last}]
set_input_delay -clock core_clk -max 450 $decoder_inputs
set_input_delay -clock core_clk -min 0 $decoder_inputs
set_output_delay -clock core_clk -max 450 $decoder_outputs
set_output_delay -clock core_clk -min 0 $decoder_outputs

# ahb-lite slave
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] ahb_irq}]
set_input_delay -clock fabric_clk -max 1500 $ahb_inputs
set_input_delay -clock fabric_clk -min 0 $ahb_inputs
set_output_delay -clock fabric_clk -max 1500 $ahb_outputs
set_output_delay -clock fabric_clk -min 0 $ahb_outputs

# scan ports
# scan_out follows the last flop of its chain in functional use too, so the scan ports are timed against
# their chain's clock with a small outside delay rather than left open
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay -clock core_clk -max 100 $core_scan_in
set_input_delay -clock core_clk -min 0 $core_scan_in
set_output_delay -clock core_clk -max 100 $core_scan_out
set_output_delay -clock core_clk -min 0 $core_scan_out
set_input_delay -clock fabric_clk -max 100 [get_ports {scan_in[15]}]
set_input_delay -clock fabric_clk -min 0 [get_ports {scan_in[15]}]
set_output_delay -clock fabric_clk -max 100 [get_ports {scan_out[15]}]
set_output_delay -clock fabric_clk -min 0 [get_ports {scan_out[15]}]

# resets
# the reset ports are asynchronous and only reach the reset synchronizers and the async-clear port flops,
# so their paths are bounded to one core period and carry no hold check
set_max_delay 909 -ignore_clock_latency -from [get_ports {core_rst_n fabric_rst_n}]
# no hold relation exists to an asynchronous reset input
set_false_path -hold -from [get_ports {core_rst_n fabric_rst_n}]

# clock domain crossings
# every crossing is a four-phase handshake with two-flop synchronizers and data held until the acknowledge,
# so the path is bounded to one core period for a consistent word at the far side
set_max_delay 909 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# same handshake in the other direction
set_max_delay 909 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# the two clocks are asynchronous, so no hold relation exists between them
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# same for the other direction
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
