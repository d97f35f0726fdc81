current_design pea_top
create_clock -name clk -period 1250.0000 [get_ports {clk}]
set_clock_uncertainty -setup 35.0000 clk
set_clock_uncertainty -hold 10.0000 clk
set_propagated_clock [get_clocks {clk}]
set_input_delay 90.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {din}]
set_input_delay 600.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {din}]
set_output_delay -40.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {dout}]
set_output_delay 560.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {dout}]
set_load -pin_load 10.0000 [get_ports {dout}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} [get_ports {clk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} [get_ports {din}]
set_timing_derate -early 0.9500
set_timing_derate -late 1.0500
