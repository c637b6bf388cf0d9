set core_period 943
set fabric_period 2500

create_clock -name clk -period $core_period [get_ports clk]
create_clock -name hclk -period $fabric_period [get_ports hclk]
set_clock_uncertainty -setup 28 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# job input
set inputs [get_ports {job_valid job_last job_data[*]}]
set_input_delay {*}$core -max 425 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 425 [get_ports job_ready]
set_output_delay {*}$core -min 0 [get_ports job_ready]

# reference fill input
set inputs [get_ports {fill_valid fill_last fill_part[*] fill_list fill_col[*] fill_row[*] fill_data[*]}]
set_input_delay {*}$core -max 470 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 470 [get_ports fill_ready]
set_output_delay {*}$core -min 0 [get_ports fill_ready]

# results
set outputs [get_ports {res_valid res_last res_data[*]}]
set_output_delay {*}$core -max 380 $outputs
set_output_delay {*}$core -min 0 $outputs
set_input_delay {*}$core -max 380 [get_ports res_ready]
set_input_delay {*}$core -min 0 [get_ports res_ready]

# AHB-Lite slave, with hresetn, which the bus releases on hclk
set inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready hresetn}]
set outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$fabric -max 1000 $inputs
set_input_delay {*}$fabric -min 0 $inputs
set_output_delay {*}$fabric -max 1000 $outputs
set_output_delay {*}$fabric -min 0 $outputs

# Scan and test, 30% of the chain's clock period. Chain 33 holds the hclk registers and the others
# are on clk. Scan enable is timed against both clocks, so that its paths into the hclk registers
# keep their hold check.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 33} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max [expr {0.3 * $core_period}] [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$fabric -max [expr {0.3 * $fabric_period}] -add_delay [get_ports scan_en]
set_input_delay {*}$fabric -min 0 -add_delay [get_ports scan_en]
set_input_delay {*}$core -max [expr {0.3 * $core_period}] $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max [expr {0.3 * $core_period}] $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$fabric -max [expr {0.3 * $fabric_period}] [get_ports {scan_in[33]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[33]}]
set_output_delay {*}$fabric -max [expr {0.3 * $fabric_period}] [get_ports {scan_out[33]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[33]}]

# rst_n is asynchronous. Every path from it is bounded to one clk period whatever the tree, and its
# input delay of 0 only makes its endpoints count as timed. With test mode low it reaches only the
# first stages of the two reset synchronizers, which sample it at any time, so none of its paths
# has a hold check. Synthesis folds the test bypass into gates (an OA222 at the time of writing)
# through which the timer still traces rst_n into the reset tree, although their output does not
# depend on it there. The equivalence check, with test mode low, proves that netlist equal to the
# RTL, whose reset tree takes the second stage alone.
set_input_delay 0 -clock clk [get_ports rst_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# clk and hclk are asynchronous. Register values cross by request and acknowledge handshakes
# behind two-flop synchronizers, so each crossing is bounded to one clk period with no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
