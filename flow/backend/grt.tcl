# GLOBAL ROUTING, REPAIR ON ROUTED WIRES AND ANTENNA DIODES
# In: cts.odb. Out: grt.odb, grt/summary.txt, grt/*.rpt.
# The stage stops with an error, after writing its reports, if any overflow is left.
source [file dirname [info script]]/common.tcl
backend_read 1

file mkdir grt
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(GRT_ADJUSTMENT)
# GRT_LAYER_ADJUSTMENTS: pairs of layers and adjustment that override the above
if {[info exists ::env(GRT_LAYER_ADJUSTMENTS)]} {
  foreach {layers adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layers $adjustment
  }
}
pin_access
utl::teeStringBegin
global_route -verbose -congestion_iterations 50 -allow_congestion -congestion_report_file grt/congestion.rpt

# REPAIR
# Each repair moves cells; the nets that it touches are routed again.
estimate_parasitics -global_routing
global_route -start_incremental
backend_repair_design 1
backend_legalize
global_route -end_incremental -verbose -allow_congestion -congestion_report_file grt/congestion_repair_design.rpt

estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
if {![info exists ::env(REPAIR_HOLD)] || $::env(REPAIR_HOLD)} {
  lassign [backend_repair_hold] failed message
  if {$failed} {
    utl::error FLW 60 "Hold repair failed: $message"
  }
}
backend_legalize
global_route -end_incremental -verbose -allow_congestion -congestion_report_file grt/congestion_repair_timing.rpt

# A second electrical round. On the top of runs/r21 the timing repair and its
# rerouting left 225 pins over the margin, one of which ended over the limit once
# routed. Hold is repaired again behind it, since upsizing speeds up short paths.
if {[info exists ::env(REPAIR_DESIGN_AGAIN)] && $::env(REPAIR_DESIGN_AGAIN)} {
  estimate_parasitics -global_routing
  global_route -start_incremental
  backend_repair_design 1
  lassign [backend_repair_hold] failed message
  if {$failed} {
    utl::error FLW 61 "Hold repair failed: $message"
  }
  backend_legalize
  global_route -end_incremental -verbose -allow_congestion -congestion_report_file grt/congestion_repair_design_again.rpt
}

set ::grt_log [utl::teeStringEnd]
puts $::grt_log

# ANTENNAS
repair_antennas -iterations 5 -ratio_margin 10
check_placement -verbose
check_antennas -report_file grt/antennas.rpt

# REPORTS
estimate_parasitics -global_routing
report_checks -corner slow -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > grt/paths_max.rpt
report_checks -corner fast -path_delay min -group_path_count 10 -digits 3 > grt/paths_min_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > grt/drv.rpt
backend_summary grt/summary.txt grt
write_db grt.odb
backend_slew_margin grt/slew_margin.rpt

# OVERFLOW
# Every routing call's congestion table is kept; the last one decides. A log
# without one fails the stage.
set tables [regexp -all -inline -line {^Total\s.*\s(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$} $::grt_log]
if {![llength $tables]} {
  utl::error FLW 55 "No congestion table was found in the global router's output"
}
set overflow [lindex $tables end]
set out [open grt/summary.txt a]
puts $out "overflow $overflow"
close $out
if {$overflow} {
  utl::error FLW 53 "Global routing left an overflow of $overflow (grt/congestion*.rpt)"
}
