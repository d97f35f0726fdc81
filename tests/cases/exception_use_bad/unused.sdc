# No timed path ends at an input port, so this exception names none.
set_false_path -from [get_clocks clk] -to [get_ports din]
