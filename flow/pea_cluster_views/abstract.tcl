read_db $::env(IN_DB)

# Every layer that the block uses, M1 to M5, is obstructed over the whole outline.
write_abstract_lef -bloat_occupied_layers $::env(OUT_LEF).new

# SUPPLY PINS
# The top's M6 straps land on the block's M5 straps, so both nets must come out
# as M5 pins.
set lef [open $::env(OUT_LEF).new]
set text [read $lef]
close $lef
foreach net {VDD VSS} {
  if {![regexp "PIN $net\\s+DIRECTION INOUT ;\\s+USE (POWER|GROUND) ;\\s+PORT\\s+LAYER M5 ;" $text]} {
    utl::error FLW 40 "The abstract has no M5 pin for $net"
  }
}

# ROUTING COPY FOR THE TOP
# The global router halves the capacity of the layer just above a macro's
# obstructed layer (M6 here), while the detailed router has every M6 track: over
# the clusters, where M6 is the top's only horizontal layer, the top then met
# overflow that the tracks don't justify. The top's own flow reads a copy without
# the M5 obstruction, and its floorplan obstructs M5 over each cluster in its place
# (flow/pea_top/floorplan.tcl). The hand-off abstract keeps it.
set m5_obs "    LAYER M5 ;\n     RECT  0 0 "
set at [string first $m5_obs $text]
if {$at < 0} {
  utl::error FLW 42 "The abstract has no M5 obstruction over its outline"
}
set end [string first "\n" $text [expr {$at + [string length $m5_obs]}]]
set routing_copy [string replace $text $at $end]
if {[string first "LAYER M5 ;\n     RECT  0 0 " $routing_copy] >= 0} {
  utl::error FLW 43 "The abstract has more than one M5 obstruction"
}
set out [open $::env(OUT_ROUTE_LEF).new w]
puts -nonewline $out $routing_copy
close $out
file rename -force $::env(OUT_LEF).new $::env(OUT_LEF)
file rename -force $::env(OUT_ROUTE_LEF).new $::env(OUT_ROUTE_LEF)
