read_db $::env(IN_DB)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(LIBERTY) {
  read_liberty $lib
}

# The SDC leaves the drivers out when TIMING_VIEWS is set, because the model
# would otherwise carry the clock driver's delay in every arc.
if {![info exists ::env(TIMING_VIEWS)]} {
  utl::error FLW 41 "TIMING_VIEWS is not set"
}

# With the tree built, the SDC propagates the clock and counts the port budgets
# from the registers' mean arrival. The clock pin's insertion delay goes into the
# view as its clock tree path, which the top's tree builder balances against.
# Without parasitics the wires are estimated, for views that let the top start
# early, and the clock is ideal unless the tree is built.
set ::clock_tree_built $::env(CLOCK_TREE)
read_sdc $::env(SDC)
if {$::env(CLOCK_TREE)} {
  set_propagated_clock [all_clocks]
}
if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

write_timing_model -library_name pea_cluster_$::env(CORNER) -cell_name pea_cluster $::env(OUT_LIB)
