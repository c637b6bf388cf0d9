# The layout flow reads this file alone, with scan enable and test mode free, so that the shift
# paths are repaired for hold too. The sign-off modes hold both by case analysis and then source
# it, and the shift mode sets its own period first.
if {![info exists period]} {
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

# Port budgets, as shares of the period. Scan enable and test mode get none, since both sign-off
# modes hold them constant. In layout their paths at the functional period would only cost
# buffers on the clock gates' test enables, while the shift paths behind them are still repaired.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs [get_ports -filter "direction == input" {rst_n job_* fill_* res_* bist_* scan_in*}]
set_input_delay {*}$outside -max [expr {0.55 * $period}] $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max [expr {0.60 * $period}] [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
