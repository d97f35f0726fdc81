# Read after pea_top.sdc in shift only. The layout flow times func and never reads it.
if {![info exists ::env(SIGNOFF_MODE)] || $::env(SIGNOFF_MODE) ne "shift"} {
    error "pea_top_shift.sdc: read in mode shift only"
}

# SCAN ENABLE
# scan_en reaches the registers of both clocks. Each register takes it from its own clock's mean arrival with the test ports' 40% of the period.
source /opt/signoff/sdc.tcl
set shift_pclk_period [get_property [get_clocks pclk] period]
set_input_delay {*}[at_mean_arrival pclk] -max [expr {0.4 * $shift_pclk_period}] -add_delay [get_ports scan_en]
set_input_delay {*}[at_mean_arrival pclk] -min 0 -add_delay [get_ports scan_en]

# Every path from the port passes the loads of its net, where the exceptions below pick the enable's paths.
set enable_loads [get_pins -of_objects [get_nets scan_en] -filter "direction == input"]
# The enable's delay from clk does not apply at the pclk registers, which time it from pclk, so that pair is no crossing and takes no crossing bound.
set_false_path -from [get_clocks clk] -through $enable_loads -to [get_clocks pclk]
# Likewise its delay from pclk at the clk registers and the clusters, which time it from clk.
set_false_path -from [get_clocks pclk] -through $enable_loads -to [get_clocks clk]
