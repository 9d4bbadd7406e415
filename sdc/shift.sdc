# clocks
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name hclk -period 40.0 [get_ports hclk]
set_clock_uncertainty -setup 0.21 [get_clocks clk]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks {clk hclk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# scan shift holds every flip-flop on its scan input and every clock gate open
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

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

# ports of the compute domain on clk
set compute_inputs [get_ports {fe_sample[*] fe_sample_valid rst_n scan_en scan_mode}]
set compute_outputs [get_ports {fe_estimate[*] fe_estimate_valid}]
for {set chain 0} {$chain < 15} {incr chain} {
    lappend compute_inputs [get_ports scan_in[$chain]]
    lappend compute_outputs [get_ports scan_out[$chain]]
}
set_input_delay {*}$compute -max 10.0 $compute_inputs
set_input_delay {*}$compute -min 0.0 $compute_inputs
set_output_delay {*}$compute -max 10.0 $compute_outputs
set_output_delay {*}$compute -min 0.0 $compute_outputs

# ports of the fabric domain on hclk
set fabric_inputs [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready scan_in[15]}]
set fabric_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp scan_out[15]}]
set_input_delay {*}$fabric -max 10.0 $fabric_inputs
set_input_delay {*}$fabric -min 0.0 $fabric_inputs
set_output_delay {*}$fabric -max 10.0 $fabric_outputs
set_output_delay {*}$fabric -min 0.0 $fabric_outputs

# the reset synchronizers pass both resets straight through in scan mode, so each reaches the other clock
set_input_delay {*}$fabric -max 10.0 -add_delay [get_ports rst_n]
set_input_delay {*}$fabric -min 0.0 -add_delay [get_ports rst_n]
set_input_delay {*}$compute -max 10.0 -add_delay [get_ports ahb_hresetn]
set_input_delay {*}$compute -min 0.0 -add_delay [get_ports ahb_hresetn]

# domain crossings
# The two trees are not balanced against each other, so paths from registers of one clock to registers of
# the other keep the functional bound and lose their hold check, as in functional mode. The tester drives
# every port on one 40 ns period, so paths from ports are timed against either clock as they stand.
set_max_delay 7.14 -ignore_clock_latency -from [all_registers -clock clk] -to [get_clocks hclk]
set_max_delay 7.14 -ignore_clock_latency -from [all_registers -clock hclk] -to [get_clocks clk]
set_false_path -hold -from [all_registers -clock clk] -to [get_clocks hclk]
set_false_path -hold -from [all_registers -clock hclk] -to [get_clocks clk]

# sender reset combiners
# In scan mode the reset synchronizers pass rst_n and ahb_hresetn straight through, so both ports reach the
# functional input of each combiner's first stage. Shift holds scan_en high, so that flip-flop takes its scan
# input and never captures D, and the tester holds both resets released for the whole shift, as the scan
# shift simulation does. Hold on these two D pins therefore has no meaning here, and their reset and scan
# pins keep every check.
set_false_path -hold -from [get_ports {rst_n ahb_hresetn}] -to [get_pins {u_register_block.u_*_reset.stage1*/D}]
