read_db $::env(IN_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CLUSTER PIN FIELDS
# The clusters' bottom-edge pins face the horizontal channel on M5, where the top's
# M5 straps would block them. Temporary M5 obstructions keep the straps out of a
# band 2 um deep along each pin field, 2 um wider on both sides, so that a wire
# leaving a pin can turn onto M4 or M6 before it meets a strap. The middle of the
# channel keeps its straps: without them, the cells there hang on the rails alone
# and the static drop reached 2.8% (runs/r12).
set cluster_master [[ord::get_db] findMaster pea_cluster]
set m5 [$tech findLayer M5]
set margin [expr {2 * [$block getDbUnitsPerMicron]}]
set band [expr {2 * [$block getDbUnitsPerMicron]}]
set clusters {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $cluster_master} {
    lappend clusters $inst
  }
}
set keepouts {}
set cluster_pins {}
foreach inst $clusters {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      if {[[[lindex [$mpin getGeometry] 0] getTechLayer] getName] ne "M5"} {
        continue
      }
      set pin [$iterm getBBox]
      lappend pins [list [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]]
    }
  }
  if {$pins eq {}} {
    utl::error FLW 8 "[$inst getName] has no M5 signal pin"
  }
  set pins [lsort -integer -index 0 $pins]
  lappend cluster_pins $pins
  set west [lindex $pins 0 0]
  set east [lindex $pins end 2]
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set edge [list [expr {[$box yMin] - $band}] [$box yMin]]
  } else {
    set edge [list [$box yMax] [expr {[$box yMax] + $band}]]
  }
  lappend keepouts [odb::dbObstruction_create $block $m5 \
    [expr {$west - $margin}] [lindex $edge 0] [expr {$east + $margin}] [lindex $edge 1]]
}

# CLUSTER M5 OBSTRUCTIONS
# The routing copy of the cluster's abstract has no M5 obstruction (see
# flow/pea_cluster_views/abstract.tcl). These stand in for it: the whole outline
# but the M5 signal pins' own shapes, so that top-level wires reach a pin only on
# the pin and nothing of the top's M5 lies over a cluster's own wires. They are
# laid before the grid, which then keeps its M5 straps off the clusters; its vias
# onto the clusters' M5 supply pins are not refused by them.
set obstruction_count 0
foreach inst $clusters pins $cluster_pins {
  set box [$inst getBBox]
  set depth 0
  foreach pin $pins {
    lassign $pin x0 y0 x1 y1
    set depth [expr {max($depth, $y1 - $y0)}]
    if {$y0 != [$box yMin] && $y1 != [$box yMax]} {
      utl::error FLW 9 "[$inst getName]: an M5 pin at x [expr {$x0 / 1000.0}] is not on the channel edge"
    }
  }
  if {[$inst getOrient] eq "R0"} {
    set strip [list [$box yMin] [expr {[$box yMin] + $depth}]]
    set rest [list [expr {[$box yMin] + $depth}] [$box yMax]]
  } else {
    set strip [list [expr {[$box yMax] - $depth}] [$box yMax]]
    set rest [list [$box yMin] [expr {[$box yMax] - $depth}]]
  }
  odb::dbObstruction_create $block $m5 [$box xMin] [lindex $rest 0] [$box xMax] [lindex $rest 1]
  incr obstruction_count
  # In the strip, the gaps between pins; a pin shallower than the strip is
  # covered behind its own shape.
  set x [$box xMin]
  foreach pin $pins {
    lassign $pin x0 y0 x1 y1
    if {$x0 > $x} {
      odb::dbObstruction_create $block $m5 $x [lindex $strip 0] $x0 [lindex $strip 1]
      incr obstruction_count
    }
    if {$y1 - $y0 < $depth} {
      if {[$inst getOrient] eq "R0"} {
        odb::dbObstruction_create $block $m5 $x0 $y1 $x1 [lindex $strip 1]
      } else {
        odb::dbObstruction_create $block $m5 $x0 [lindex $strip 0] $x1 $y0
      }
      incr obstruction_count
    }
    set x [expr {max($x, $x1)}]
  }
  if {$x < [$box xMax]} {
    odb::dbObstruction_create $block $m5 $x [lindex $strip 0] [$box xMax] [lindex $strip 1]
    incr obstruction_count
  }
}
utl::report "Cluster M5 obstructions: $obstruction_count"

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

# CHANNEL M3 STRAPS
# In front of a pin field the M5 straps stop 2 um short of the clusters, and their
# via stacks with them, so the horizontal channel's three outer rails on each side
# reached M5 only along the M2 rails, up to 30 um, and dropped 2.8% (runs/r13).
# Each stack column in the channel is joined into an M3 strap of its pads' width
# across every rail of its net in the channel, with a via onto each rail that had
# none. The M3 track under a stack column is taken by its pads already.
set channel_lo [[$block getDieArea] yMin]
set channel_hi [[$block getDieArea] yMax]
foreach inst $clusters {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set channel_hi [expr {min($channel_hi, [$box yMin])}]
  } else {
    set channel_lo [expr {max($channel_lo, [$box yMax])}]
  }
}
set m3 [$tech findLayer M3]
set joined_columns 0
set added_vias 0
foreach net_name {VDD VSS} {
  set rails {}
  set columns [dict create]
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getBlockVia]
        if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M2" || [[$via getTopLayer] getName] ne "M3"} {
          continue
        }
        lassign [$sbox getViaXY] x y
        if {$y > $channel_lo && $y < $channel_hi} {
          dict lappend columns $x [list $y $via $swire]
        }
      } elseif {[[$sbox getTechLayer] getName] eq "M2"
                && [$sbox yMin] > $channel_lo && [$sbox yMax] < $channel_hi} {
        lappend rails [list [expr {([$sbox yMin] + [$sbox yMax]) / 2}] [$sbox xMin] [$sbox xMax]]
      }
    }
  }
  dict for {x stack} $columns {
    lassign [lindex $stack 0] - via swire
    set have {}
    foreach level $stack {
      lappend have [lindex $level 0]
    }
    set ys {}
    foreach rail $rails {
      lassign $rail y x0 x1
      if {$x0 < $x && $x < $x1} {
        lappend ys $y
      }
    }
    if {[llength $ys] <= [llength $have]} {
      continue
    }
    foreach box [$via getBoxes] {
      if {[$box getTechLayer] eq $m3} {
        set pad $box
      }
    }
    set ys [lsort -integer $ys]
    odb::dbSBox_create $swire $m3 [expr {$x + [$pad xMin]}] [expr {[lindex $ys 0] + [$pad yMin]}] \
      [expr {$x + [$pad xMax]}] [expr {[lindex $ys end] + [$pad yMax]}] STRIPE
    incr joined_columns
    foreach y $ys {
      if {$y ni $have} {
        odb::dbSBox_create $swire $via $x $y STRIPE
        incr added_vias
      }
    }
  }
}
if {$joined_columns == 0} {
  utl::error FLW 11 "No via stack column in the horizontal channel was joined"
}
utl::report "Channel M3 straps: $joined_columns columns, $added_vias vias onto outer rails"

# No M5 strap of the top's may lie over a cluster.
set over 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M5"} {
        continue
      }
      foreach inst $clusters {
        set box [$inst getBBox]
        if {[$sbox xMax] > [$box xMin] && [$sbox xMin] < [$box xMax]
            && [$sbox yMax] > [$box yMin] && [$sbox yMin] < [$box yMax]} {
          incr over
        }
      }
    }
  }
}
if {$over > 0} {
  utl::error FLW 10 "$over M5 strap shapes of the top lie over the clusters"
}
utl::report "Top M5 straps over the clusters: none"

# The platform gives M8 and M9 no resistance, which stops the grid check.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
check_power_grid -net VDD -error_file logs/pdn_vdd_errors.rpt
check_power_grid -net VSS -error_file logs/pdn_vss_errors.rpt

write_db pdn.odb
