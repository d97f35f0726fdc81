# FILL, EXTRACTION AND HAND-OFF FILES
# In: route.odb, or eco.odb where a level has a setup ECO. Out: final.odb, final.def, final.v,
# final.spef, final/*.rpt.
source [file dirname [info script]]/common.tcl
backend_read 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db final.odb
write_def final.def
# Physical-only cells have no Liberty view; they stay out of the netlist.
write_verilog -remove_cells $::env(PHYSICAL_CELLS) final.v

# EXTRACTION
# The kit has one set of extraction rules; both corners read the same parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef final.spef

# REPORTS
file mkdir final
foreach corner {slow fast} {
  read_spef -corner $corner final.spef
}
report_checks -corner slow -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > final/paths_max.rpt
report_checks -corner fast -path_delay min -group_path_count 10 -digits 3 > final/paths_min_fast.rpt
report_checks -corner slow -path_delay min -group_path_count 10 -digits 3 > final/paths_min_slow.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > final/drv.rpt
report_clock_skew > final/skew.rpt
backend_summary final/summary.txt final
