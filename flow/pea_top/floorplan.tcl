read_db $::env(IN_DB)
set block [ord::get_db_block]
set db [ord::get_db]

proc dbu {um} {
  return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# CLUSTERS BY QUERY
# Cluster c is g_cluster[c].u_cluster, the only instances of pea_cluster.
set cluster_master [$db findMaster pea_cluster]
set clusters {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $cluster_master} {
    continue
  }
  if {![regexp {^g_cluster\\?\[(\d+)\\?\]\.u_cluster$} [$inst getName] -> index]} {
    utl::error FLW 1 "Cluster [$inst getName] has no index in its name"
  }
  dict set clusters $index $inst
}
if {[lsort -integer [dict keys $clusters]] ne {0 1 2 3 4 5 6 7}} {
  utl::error FLW 2 "Clusters found: [lsort -integer [dict keys $clusters]], expected 0 to 7"
}

# OUTLINE
# West column, four clusters a row with three channels between them, east strip.
# Two rows with a channel between them and a strip along the north and south edges.
set cluster_width [um [$cluster_master getWidth]]
set cluster_height [um [$cluster_master getHeight]]
set west_column 25.0
set channel 12.0
set east_strip 10.0
set edge_strip 1.0
set site_width 0.054
set row_height 0.27

set die_width [expr {$west_column + 4 * $cluster_width + 3 * $channel + $east_strip}]
set die_width [expr {round($die_width / $site_width) * $site_width}]
set die_height [expr {2 * $edge_strip + 2 * $cluster_height + $channel}]
set die_height [um [dbu $die_height]]
set core_bottom [expr {ceil($edge_strip / $row_height) * $row_height}]
set core_top [expr {floor(($die_height - $edge_strip) / $row_height) * $row_height}]
utl::report [format "Cluster %.3f x %.3f um, die %.3f x %.3f um" \
  $cluster_width $cluster_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $core_bottom $die_width $core_top]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# CLUSTER PLACEMENT
# Top row west to east: 0, 1, 2, 3 in R0. Bottom row west to east: 7, 6, 5, 4 in
# R180, so that the master's bottom edge faces the horizontal channel in both rows.
# Each corner moves west or south to the nearest point that puts the cluster's M4
# and M5 pins on the top's tracks (offset 0.012, pitch 0.048 on both layers). The
# clusters reach into the north and south strips, which have no rows, so they are
# placed by odb: place_macro keeps a macro inside the core.
set track_pitch [dbu 0.048]
set track_offset [dbu 0.012]
proc pin_centre {master layer_name axis} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq $layer_name} {
          return [expr {$axis eq "x" ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
        }
      }
    }
  }
  utl::error FLW 3 "[$master getName] has no signal pin on $layer_name"
}
set pin_x [pin_centre $cluster_master M5 x]
set pin_y [pin_centre $cluster_master M4 y]

# Rounded down, so that no channel grows beyond its width
proc on_track {value residue} {
  global track_pitch
  set residue [expr {($residue % $track_pitch + $track_pitch) % $track_pitch}]
  return [expr {$residue + int(floor(double($value - $residue) / $track_pitch)) * $track_pitch}]
}

set width [$cluster_master getWidth]
set height [$cluster_master getHeight]
set bottom_y [on_track [dbu $edge_strip] [expr {$track_offset + $pin_y - $height}]]
set top_y [on_track [expr {$bottom_y + $height + [dbu $channel]}] [expr {$track_offset - $pin_y}]]
foreach row {top bottom} {
  set x [dbu $west_column]
  for {set column 0} {$column < 4} {incr column} {
    if {$row eq "top"} {
      set index $column
      set orient R0
      set x [on_track $x [expr {$track_offset - $pin_x}]]
      set y $top_y
    } else {
      set index [expr {7 - $column}]
      set orient R180
      set x [on_track $x [expr {$track_offset + $pin_x - $width}]]
      set y $bottom_y
    }
    set inst [dict get $clusters $index]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    if {[$box xMin] != $x || [$box yMin] != $y} {
      utl::error FLW 7 "Cluster $index is not at its planned corner"
    }
    utl::report [format "Cluster %d at %.3f %.3f %s" $index [um $x] [um $y] $orient]
    set x [expr {$x + $width + [dbu $channel]}]
  }
}

# Channel edges, from the placed clusters
proc cluster_box {index} {
  global clusters
  return [[dict get $clusters $index] getBBox]
}
set channel_bottom [[cluster_box 7] yMax]
set channel_top [[cluster_box 0] yMin]

# ROWS AND TAPS
# Rows remain only in the west column, the channels and the east strip. They stop
# 0.54 um short of the clusters, which keeps the rails and cell pins clear of the
# clusters' obstructions.
set halo 0.54
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

# The tap step may leave the short rows of the vertical channels and the east strip
# without a tap. Any row left so gets one at each end.
set tap_master [$db findMaster TAPCELL_ASAP7_75t_L]
set tap_width [$tap_master getWidth]
set tap_rows {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap_master} {
    set tap_box [$inst getBBox]
    dict lappend tap_rows [$tap_box yMin] [list [$tap_box xMin] [$tap_box xMax]]
  }
}
set short_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set covered 0
  foreach span [expr {[dict exists $tap_rows [$box yMin]] ? [dict get $tap_rows [$box yMin]] : {}}] {
    if {[lindex $span 0] >= [$box xMin] && [lindex $span 1] <= [$box xMax]} {
      set covered 1
      break
    }
  }
  if {$covered} {
    continue
  }
  incr short_rows
  foreach x [list [$box xMin] [expr {[$box xMax] - $tap_width}]] {
    set tap [odb::dbInst_create $block $tap_master "TAP_SHORT_ROW_${short_rows}_$x"]
    $tap setOrient [$row getOrient]
    $tap setLocation $x [$box yMin]
    $tap setPlacementStatus LOCKED
  }
}
utl::report "Short rows given taps: $short_rows"

# ROUTING BLOCKAGES
# Over the clusters the top routes on M6 and M7 only. The blockages on M1 to M3
# cover the outline. On M4 they stop 0.2 um inside it, short of the chain pins
# (0.084 deep). M5 has no obstruction in the routing copy of the cluster's
# abstract that the top reads (see flow/pea_cluster_views/abstract.tcl): pdn.tcl
# lays one in its place once the grid is built.
set pin_clearance [dbu 0.2]
dict for {index inst} $clusters {
  set box [$inst getBBox]
  foreach layer {M1 M2 M3 M4} {
    set inset [expr {$layer eq "M4" ? $pin_clearance : 0}]
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
      [expr {[$box xMin] + $inset}] [expr {[$box yMin] + $inset}] \
      [expr {[$box xMax] - $inset}] [expr {[$box yMax] - $inset}]
  }
}

# PINS
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name]} {
        if {![regexp {\[(\d+)\]$} $name -> index]} {
          set index 0
        }
        lappend group [list $name $index]
      }
    }
    if {![llength $group]} {
      utl::error FLW 4 "No port matches $pattern"
    }
    foreach item [lsort -integer -index 1 [lsort -index 0 $group]] {
      lappend names [lindex $item 0]
    }
  }
  return $names
}

# Pins are placed by their centres on M4 and M6 tracks (M4 offset 0.012, pitch
# 0.048; M6 offset 0.016, pitch 0.064), 0.084 deep into the die.
set pin_depth 0.084
set west [expr {$pin_depth / 2}]
set east [expr {$die_width - $pin_depth / 2}]
set channel_centre [expr {([um $channel_bottom] + [um $channel_top]) / 2}]

# Fabric pins sit on M6 over the top row, at the same heights on both edges. They
# keep clear of the M6 straps that pdn.tcl lays out (width 0.288, one every 5.4 um
# from 1.0 um above the core's bottom).
set strap_pitch 5.4
set strap_offset [expr {$core_bottom + 1.0}]
set strap_width 0.288
set strap_clearance 0.08
proc on_strap {y} {
  global strap_pitch strap_offset strap_width strap_clearance
  set reach [expr {0.016 + $strap_clearance}]
  set phase [expr {fmod($y - $strap_offset + $reach, $strap_pitch)}]
  return [expr {$phase < $strap_width + 2 * $reach}]
}

set m6_track 0.064
set fabric_in [port_names {fab_in_data* fab_in_side* fab_in_valid}]
set fabric_out [port_names {fab_out_data* fab_out_side* fab_out_valid}]
set fabric_step [expr {6 * $m6_track}]
set fabric_span [expr {[llength $fabric_in] * $fabric_step * 1.1}]
set y [expr {([um $channel_top] + $die_height - $fabric_span) / 2}]
set y [expr {0.016 + round(($y - 0.016) / $m6_track) * $m6_track}]
foreach in $fabric_in out $fabric_out {
  while {[on_strap $y]} {
    set y [expr {$y + $m6_track}]
  }
  place_pin -pin_name $in -layer M6 -location [list $west $y] -pin_size [list $pin_depth 0.032]
  place_pin -pin_name $out -layer M6 -location [list $east $y] -pin_size [list $pin_depth 0.032]
  set y [expr {$y + $fabric_step}]
}

# The other pins sit on M4 and are centred on the horizontal channel, where the
# clock trunk, the stations and the result output slice are.
set m4_track 0.048
set pin_step [expr {4 * $m4_track}]
proc edge_pins {names x centre} {
  global m4_track pin_step pin_depth
  set y [expr {$centre - [llength $names] * $pin_step / 2}]
  set y [expr {0.012 + round(($y - 0.012) / $m4_track) * $m4_track}]
  foreach name $names {
    place_pin -pin_name $name -layer M4 -location [list $x $y] -pin_size [list $pin_depth 0.024]
    set y [expr {$y + $pin_step}]
  }
}
edge_pins [port_names {tile_* clk rst_n scan_* pclk presetn apb_* irq}] $west $channel_centre
edge_pins [port_names {res_*}] $east $channel_centre

foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 5 "Port [$bterm getName] has no planned edge"
  }
}

# PLACEMENT FENCES
# Each block of the top's logic is held in its area by an exclusive region.
proc fence {name modules boxes} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  foreach box $boxes {
    odb::dbBox_create $region {*}$box
  }
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    foreach module $modules {
      if {[string match $module/* [$inst getName]]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  if {!$members} {
    utl::error FLW 6 "Fence $name has no cells"
  }
  utl::report "Fence $name: $members cells"
}

# West column: tile input slice, distributor, group logic, collector, APB block,
# reset logic and the first fabric stage.
set column_east [expr {min([[cluster_box 0] xMin], [[cluster_box 7] xMin])}]
fence west_column {u_tile_slice u_distributor u_group_sync u_collector u_apb_bridge u_apb_regs
    u_reset_sync_core u_reset_sync_apb u_reset_stretch u_fabric_west} \
  [list [list 0 [dbu $core_bottom] $column_east [dbu $core_top]]]

# Stations: in the horizontal channel, each across its crossing with the first or
# third vertical channel and 10 um beyond it on both sides.
set reach [dbu 10.0]
foreach {name module west_of east_of} {
  station_west u_station_west 0 1
  station_east u_station_east 2 3
} {
  set west_edge [expr {[[cluster_box $west_of] xMax] - $reach}]
  set east_edge [expr {[[cluster_box $east_of] xMin] + $reach}]
  fence $name $module [list [list $west_edge $channel_bottom $east_edge $channel_top]]
}

# Second fabric stage: the middle vertical channel beside the top row, at the
# fabric pins' heights
set west_edge [[cluster_box 1] xMax]
set east_edge [[cluster_box 2] xMin]
fence fabric_middle u_fabric_middle \
  [list [list $west_edge [[cluster_box 1] yMin] $east_edge [[cluster_box 1] yMax]]]

# Result output slice and its reset synchronizer: the east end of the horizontal channel
set die_east [dbu $die_width]
fence result_slice {u_result_slice u_reset_sync_east} \
  [list [list [expr {$die_east - [dbu 30.0]}] $channel_bottom $die_east $channel_top]]

set_routing_layers -signal M2-M7 -clock M4-M7
write_db floorplan.odb
