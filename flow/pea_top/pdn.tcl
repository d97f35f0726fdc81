read_db $::env(IN_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CLUSTER PIN FIELDS
# The clusters' bottom-edge pins face the horizontal channel on M5, where the top's
# M5 straps would block them. Temporary M5 obstructions keep the straps out of the
# channel in front of each pin field, 2 um wider on both sides.
set cluster_master [[ord::get_db] findMaster pea_cluster]
set m5 [$tech findLayer M5]
set margin [expr {2 * [$block getDbUnitsPerMicron]}]
set clusters {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $cluster_master} {
    lappend clusters $inst
  }
}
set channel_bottom 0
set channel_top [[$block getDieArea] yMax]
foreach inst $clusters {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set channel_top [expr {min($channel_top, [$box yMin])}]
  } else {
    set channel_bottom [expr {max($channel_bottom, [$box yMax])}]
  }
}
set keepouts {}
set pin_fields {}
foreach inst $clusters {
  set west {}
  set east {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      if {[[[lindex [$mpin getGeometry] 0] getTechLayer] getName] ne "M5"} {
        continue
      }
      set pin [$iterm getBBox]
      set west [expr {$west eq {} ? [$pin xMin] : min($west, [$pin xMin])}]
      set east [expr {$east eq {} ? [$pin xMax] : max($east, [$pin xMax])}]
    }
  }
  if {$west eq {}} {
    utl::error FLW 8 "[$inst getName] has no M5 signal pin"
  }
  lappend pin_fields [list $west $east]
  lappend keepouts [odb::dbObstruction_create $block $m5 \
    [expr {$west - $margin}] $channel_bottom [expr {$east + $margin}] $channel_top]
}

# CORE GRID
# Rails and M5 straps lie in the top's own areas only, since the clusters'
# obstructions cut them. M6 and M7 run over the whole die and land on the
# clusters' M5 straps. The M6 pitch is repeated in floorplan.tcl, which keeps the
# fabric pins clear of it.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 5.112 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 5.112 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 3.4 -pitch 10.8 -offset 2.0

# M9 carries two straps of a net over each bump column, centred 3 um either side
# of it. The VDD bump columns stand at x = 25 + 50k and the VSS ones at x = 50k.
foreach {net offsets} {VDD {21.0 27.0} VSS {2.0 46.0}} {
  foreach offset $offsets {
    add_pdn_stripe -grid core -layer M9 -width 2.0 -pitch 50.0 -offset $offset -nets $net
  }
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Cut pitches that the sign-off deck's via spacing needs on V6 and V8
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# CLUSTERS
# The clusters' M5 supply pins join the top's M6 straps.
define_pdn_grid -name clusters -voltage_domains CORE -macro -cells pea_cluster
add_pdn_connect -grid clusters -layers {M5 M6}

pdngen

foreach keepout $keepouts {
  odb::dbObstruction_destroy $keepout
}

# CLUSTER M5 OBSTRUCTIONS
# The routing copy of the cluster's abstract has no M5 obstruction (see
# flow/pea_cluster_views/abstract.tcl). These stand in for it, laid after the grid
# so that its vias onto the clusters' M5 straps are not refused: the whole outline
# but a strip 0.2 um deep along the channel edge, in front of the pin field and
# 1 um beyond it on both sides.
set strip_depth [expr {round(0.2 * [$block getDbUnitsPerMicron])}]
set pin_margin [expr {round(1.0 * [$block getDbUnitsPerMicron])}]
foreach inst $clusters field $pin_fields {
  lassign $field west east
  set west [expr {$west - $pin_margin}]
  set east [expr {$east + $pin_margin}]
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set strip [list [$box yMin] [expr {[$box yMin] + $strip_depth}]]
    set rest [list [expr {[$box yMin] + $strip_depth}] [$box yMax]]
  } else {
    set strip [list [expr {[$box yMax] - $strip_depth}] [$box yMax]]
    set rest [list [$box yMin] [expr {[$box yMax] - $strip_depth}]]
  }
  odb::dbObstruction_create $block $m5 [$box xMin] [lindex $rest 0] [$box xMax] [lindex $rest 1]
  odb::dbObstruction_create $block $m5 [$box xMin] [lindex $strip 0] $west [lindex $strip 1]
  odb::dbObstruction_create $block $m5 $east [lindex $strip 0] [$box xMax] [lindex $strip 1]
}

# The platform gives M8 and M9 no resistance, which stops the grid check.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
check_power_grid -net VDD -error_file logs/pdn_vdd_errors.rpt
check_power_grid -net VSS -error_file logs/pdn_vss_errors.rpt

write_db pdn.odb
