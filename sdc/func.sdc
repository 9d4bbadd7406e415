# clocks
create_clock -name clk -period 7.14 [get_ports clk]
create_clock -name hclk -period 20.0 [get_ports hclk]
set_clock_uncertainty -setup 0.21 [get_clocks clk]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks {clk hclk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# test controls are idle in functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.02 [all_outputs]

source /opt/signoff/sdc.tcl
set compute [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# front-end link on clk
set fe_inputs [get_ports {fe_sample[*] fe_sample_valid}]
set fe_outputs [get_ports {fe_estimate[*] fe_estimate_valid}]
set_input_delay {*}$compute -max 4.64 $fe_inputs
set_input_delay {*}$compute -min 0.0 $fe_inputs
set_output_delay {*}$compute -max 4.64 $fe_outputs
set_output_delay {*}$compute -min 0.0 $fe_outputs

# AHB-Lite slave on hclk, the reset included, so that its release is timed as recovery and removal
set ahb_inputs [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fabric -max 9.0 $ahb_inputs
set_input_delay {*}$fabric -min 0.0 $ahb_inputs
set_output_delay {*}$fabric -max 9.0 $ahb_outputs
set_output_delay {*}$fabric -min 0.0 $ahb_outputs

# scan ports on the clock of their chain
# they have no functional partner, so half a period keeps them timed without binding the chain order
set compute_chains {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend compute_chains scan_in[$chain] scan_out[$chain]
}
set compute_inputs [get_ports -filter "direction == input" $compute_chains]
set compute_outputs [get_ports -filter "direction == output" $compute_chains]
set_input_delay {*}$compute -max 3.57 $compute_inputs
set_input_delay {*}$compute -min 0.0 $compute_inputs
set_output_delay {*}$compute -max 3.57 $compute_outputs
set_output_delay {*}$compute -min 0.0 $compute_outputs
set_input_delay {*}$fabric -max 10.0 [get_ports scan_in[15]]
set_input_delay {*}$fabric -min 0.0 [get_ports scan_in[15]]
set_output_delay {*}$fabric -max 10.0 [get_ports scan_out[15]]
set_output_delay {*}$fabric -min 0.0 [get_ports scan_out[15]]
set_input_delay {*}$compute -max 3.57 [get_ports {scan_en scan_mode}]
set_input_delay {*}$compute -min 0.0 [get_ports {scan_en scan_mode}]

# compute reset
# rst_n is asynchronous and only its release matters, which the reset synchronizers retime on clk and hclk.
# Its flight to their first stages is bounded, and hold has no meaning there.
set_max_delay 7.14 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# domain crossings
# clk and hclk are asynchronous. Every path between them ends at a synchronizer's first stage or on a held
# bus that the receiver samples only after its request has passed a synchronizer, and the fabric reset reaches
# clk only from an hclk reset register, through a reset synchronizer. Each path is bounded to one clk period so that a held bus settles before
# its request arrives, and hold has no meaning across the two clocks.
set_max_delay 7.14 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 7.14 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
