set period 943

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

# port budgets, alike for every interface
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max [expr {0.55 * $period}] $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max [expr {0.60 * $period}] [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
