# MODE
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# CLOCK
set period [dict get {func 40 shift 40} $mode]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
set_timing_derate -cell_delay -net_delay -early 0.95
set_timing_derate -cell_delay -net_delay -late 1.05

# PORTS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [get_ports din]
set_load 10 [all_outputs]
source /opt/signoff/sdc.tcl
set on_clk [at_mean_arrival clk]
set_input_delay {*}$on_clk -max 500 [get_ports din]
set_input_delay {*}$on_clk -min 30 [get_ports din]
set_output_delay {*}$on_clk -max 500 [get_ports dout]
set_output_delay {*}$on_clk -min 0 [get_ports dout]
