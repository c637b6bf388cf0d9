set period 10000

create_clock -name clk -period $period [get_ports clk]
create_clock -name hclk -period $period [get_ports hclk]
set_clock_uncertainty -setup 28 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

# Test mode is held high through the shift and the capture, so the reset synchronizers are
# bypassed. Scan enable stays free, so that the shift, the capture and scan enable's own paths are
# all timed.
set_case_analysis 1 [get_ports test_mode]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# port budgets, 30% of the period on the clock of the logic behind the port
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]
set budget [expr {0.3 * $period}]

# core ports
set inputs [get_ports {job_valid job_last job_data[*] fill_valid fill_last fill_part[*] fill_list fill_col[*] fill_row[*] fill_data[*] res_ready}]
set outputs [get_ports {job_ready fill_ready res_valid res_last res_data[*]}]
for {set chain 0} {$chain < 33} {incr chain} {
  lappend inputs [get_ports "scan_in\[$chain\]"]
  lappend outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max $budget $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max $budget $outputs
set_output_delay {*}$core -min 0 $outputs

# fabric ports
set inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready hresetn scan_in[33]}]
set outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] scan_out[33]}]
set_input_delay {*}$fabric -max $budget $inputs
set_input_delay {*}$fabric -min 0 $inputs
set_output_delay {*}$fabric -max $budget $outputs
set_output_delay {*}$fabric -min 0 $outputs

# Scan enable, against both clocks. Besides the clk registers it reaches the SE pins of the hclk
# registers (chain 33 and the AHB request gate), whose hold a budget on clk alone would leave under
# the false hold paths between the clocks.
set_input_delay {*}$core -max $budget [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_input_delay {*}$fabric -max $budget -add_delay [get_ports scan_en]
set_input_delay {*}$fabric -min 0 -add_delay [get_ports scan_en]

# rst_n is asynchronous. Every path from it is bounded to one clk period whatever the tree. In test
# mode it also bypasses the reset synchronizers and reaches the registers directly, so its input
# delay of 0 counts from the mean clock arrival, as every port's budget does, and its hold is judged
# against the tree. The synchronizers' first stages sample it at any time, so hold is not checked
# there. Its other paths keep theirs.
set_input_delay 0 {*}$core [get_ports rst_n]
set_max_delay $period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n] -to [get_pins {u_reset_sync.stage1*/D u_port_reset_sync.stage1*/D}]

# clk and hclk stay asynchronous in shift and capture, and no chain mixes them. Each capture cycle
# pulses the clock of one domain only, and patterns must follow that protocol. Their mean insertions
# differ by about 620 ps at SS, so a cycle that pulsed both could take a value launched on hclk into
# clk registers in the same cycle. Under the protocol the functional crossings keep their bound of
# one period with no hold check.
set_max_delay $period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay $period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
