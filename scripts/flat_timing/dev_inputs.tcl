# Netlist and placement-estimated SPEF from a placed database, standing in for the
# routed level until its final netlist and extraction exist.
read_db $::env(IN_DB)
foreach lib $::env(LIBERTY) {
  read_liberty $lib
}

# PARASITICS
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement -spef_file $::env(OUT_SPEF)

# NETLIST
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(OUT_V)
