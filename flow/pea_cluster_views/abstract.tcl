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
file rename -force $::env(OUT_LEF).new $::env(OUT_LEF)
