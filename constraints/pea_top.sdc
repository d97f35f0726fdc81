# MODE
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
    error "pea_top.sdc: no constraints for mode $mode"
}

# CLOCKS
set clk_period [dict get {func 1250 shift 10000} $mode]
set pclk_period [dict get {func 5000 shift 10000} $mode]
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# DERATES
set_timing_derate -cell_delay -net_delay -early 0.95
set_timing_derate -cell_delay -net_delay -late 1.05

# The SRAMs have a typical view only and take 10% in place of 5%. They are seen here only when both levels are read flat.
set srams [get_lib_cells -quiet {*/fakeram_256x128 */fakeram_256x64}]
if {[llength $srams]} {
    set_timing_derate -cell_delay -early 0.90 $srams
    set_timing_derate -cell_delay -late 1.10 $srams
}

# TEST MODE
if {$mode eq "shift"} {
    # Held at 1 in shift, where it keeps the reset synchronizers' outputs inactive so that their flops shift like any other.
    set_case_analysis 1 [get_ports scan_mode]
    # scan_en is left free here and timed from its input delay below, because it switches in this mode, between shift and capture.
} else {
    # Tied low in functional use, so the reset synchronizers' bypass, which reaches the port gating at both edges of the die, carries no functional path.
    set_case_analysis 0 [get_ports scan_mode]
    # Tied low in functional use, where it never switches. Its transition to every scan flop and clock gate is timed in shift.
    set_case_analysis 0 [get_ports scan_en]
}

# PORT ENVIRONMENT
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 10 [all_outputs]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set on_clk [at_mean_arrival clk]
set on_pclk [at_mean_arrival pclk]
set budget [dict get {
    func  {tile 560 result 625 fabric 500 apb 2250}
    shift {tile 4000 result 4000 fabric 4000 apb 4000}
} $mode]

# TILE STREAM
set tile_in [get_ports {tile_tdata* tile_tvalid tile_tlast tile_tdest* tile_tuser}]
set_input_delay {*}$on_clk -max [dict get $budget tile] $tile_in
set_input_delay {*}$on_clk -min 0 $tile_in
set_output_delay {*}$on_clk -max [dict get $budget tile] [get_ports tile_tready]
set_output_delay {*}$on_clk -min 0 [get_ports tile_tready]

# RESULT STREAM
set result_out [get_ports {res_tdata* res_tvalid res_tlast res_tid*}]
set_input_delay {*}$on_clk -max [dict get $budget result] [get_ports res_tready]
set_input_delay {*}$on_clk -min 0 [get_ports res_tready]
set_output_delay {*}$on_clk -max [dict get $budget result] $result_out
set_output_delay {*}$on_clk -min 0 $result_out

# FABRIC BUS
set fabric_in [get_ports {fab_in_data* fab_in_side* fab_in_valid}]
set fabric_out [get_ports {fab_out_data* fab_out_side* fab_out_valid}]
set_input_delay {*}$on_clk -max [dict get $budget fabric] $fabric_in
set_input_delay {*}$on_clk -min 0 $fabric_in
set_output_delay {*}$on_clk -max [dict get $budget fabric] $fabric_out
set_output_delay {*}$on_clk -min 0 $fabric_out

# APB AND INTERRUPT
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_out [get_ports {apb_prdata* apb_pready apb_pslverr irq}]
set_input_delay {*}$on_pclk -max [dict get $budget apb] $apb_in
set_input_delay {*}$on_pclk -min 0 $apb_in
set_output_delay {*}$on_pclk -max [dict get $budget apb] $apb_out
set_output_delay {*}$on_pclk -min 0 $apb_out

# TEST PORTS
set core_test_in [get_ports {scan_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set core_test_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set_input_delay {*}$on_clk -max [expr {0.4 * $clk_period}] $core_test_in
set_input_delay {*}$on_clk -min 0 $core_test_in
set_output_delay {*}$on_clk -max [expr {0.4 * $clk_period}] $core_test_out
set_output_delay {*}$on_clk -min 0 $core_test_out

set_input_delay {*}$on_pclk -max [expr {0.4 * $pclk_period}] [get_ports {scan_in[5]}]
set_input_delay {*}$on_pclk -min 0 [get_ports {scan_in[5]}]
set_output_delay {*}$on_pclk -max [expr {0.4 * $pclk_period}] [get_ports {scan_out[5]}]
set_output_delay {*}$on_pclk -min 0 [get_ports {scan_out[5]}]

# RESET INPUTS
# rst_n and presetn assert asynchronously and are released by their own synchronizers. Bound each to one core cycle, so that an assertion reaches every synchronizer flop within a cycle, instead of timing it against a clock.
set_max_delay 1250 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# The reset inputs have no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_n presetn}]

# CLOCK DOMAIN CROSSINGS
# APB requests enter the core through two-flop synchronizers, and the held address and data stay stable until the core acknowledges. Bound these paths to one core cycle, ignoring the clock trees, in place of a synchronous check between unrelated clocks.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# The acknowledge, read data, core reset flag and irq return into pclk the same way, and take the same bound.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# pclk and clk are asynchronous, so a hold check between them means nothing.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# Likewise for paths from clk into pclk.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
