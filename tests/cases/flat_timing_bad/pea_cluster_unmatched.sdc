# MODE
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# CLOCK
set period [dict get {func 1250 shift 10000} $mode]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# PORTS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 15 [all_outputs]
source /opt/signoff/sdc.tcl
set on_clk [at_mean_arrival clk]
set half [expr {$period / 2}]
set_input_delay {*}$on_clk -max [expr {$half + 40}] [get_ports d]
set_input_delay {*}$on_clk -min 30 [get_ports d]
set_output_delay {*}$on_clk -max [expr {$half - 35}] [get_ports q]
set_output_delay {*}$on_clk -min -55 [get_ports q]
set_input_delay {*}$on_clk -max [expr {$half + 40}] [get_ports tw_data*]
