# DETAILED ROUTING AND ANTENNA REPAIR
# In: grt.odb with its route guides. Out: route.odb, drt/drc.rpt, drt/antennas.rpt.
source [file dirname [info script]]/common.tcl
backend_read 1

file mkdir drt
set arguments [list -output_drc drt/drc.rpt -output_maze drt/maze.log -droute_end_iter 64 \
  -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$arguments

# Each round of diodes needs the router again.
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$arguments
}
check_antennas -report_file drt/antennas.rpt
if {![design_is_routed]} {
  write_db route_unfinished.odb
  utl::error FLW 54 "Detailed routing left nets unrouted"
}
write_db route.odb
