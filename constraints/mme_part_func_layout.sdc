# The layout flow reads this file alone, at the functional period with scan enable and test mode
# free, so that the shift paths are repaired too. The sign-off modes set their own period and case
# analysis first and then source it.
set alone [expr {![info exists period]}]
if {$alone} {
  set period 943
}

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM has a typical view only, so its arcs get twice the cells' derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# port budgets as shares of the period, none for test mode, which reaches no logic
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs [get_ports -filter "direction == input" {rst_n job_* fill_* res_* bist_* scan_in*}]
set_input_delay {*}$outside -max [expr {0.55 * $period}] $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max [expr {0.60 * $period}] [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# scan enable
set_input_delay {*}$outside -max [expr {0.3 * $period}] [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]

# Scan enable changes only while the tester runs the clock at the 10 ns shift period, so in layout
# its paths are bounded by that period less its 30% budget, not by one functional period. The shift
# mode times the same paths at 10 ns with no exception, and hold keeps the minimum of 0 here.
if {$alone} {
  set_max_delay [expr {0.7 * 10000}] -from [get_ports scan_en]
}
