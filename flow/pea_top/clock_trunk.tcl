# TOP CLOCK TRUNK
# The top's clock tree as the specification's floorplan plans it: a trunk of our
# own along the horizontal channel, one subtree for each fenced group of registers,
# and one driver for each cluster's clock pin.
#
# clock_trunk_build runs before the tree builder. It lays a root buffer beside the
# clk pin and a line of repeaters east along the channel, with a node wherever a
# group of loads sits. The farthest loads set the latency that every other is
# delayed to, so the line is as short as the die allows. Each fence's registers move to a tap net of their own, whose
# driver stands among them; each cluster's clock pin gets a driver in the channel
# beside the pin. It returns the tap nets, which are the only nets that the tree
# builder is given (-clk_nets), so that the trunk is kept as laid.
#
# clock_trunk_balance runs after the tree builder. The top's registers are all to
# share one mean arrival, and each cluster's pin is to arrive earlier than that by
# the cluster's own insertion delay, so that the registers inside the cluster are
# clocked with the top's (the specification's clock plan). The insertion delay is
# the mean register arrival that the cluster's timing view of the corner carries. Each tap driver that arrives early gets buffers ahead of it, at SS and
# FF together, until no further buffer brings it nearer the latest arrival of
# both corners, and each cluster pin driver likewise until its registers are
# nearest the mean of the top's registers, or the rounds run out.

namespace eval trunk {
  variable groups {west_column station_west fabric_middle station_east result_slice}
  # Tap group -> list of sink pins (instance/pin), cluster index -> clock pin
  variable sinks {}
  variable cluster_pins {}
  # Item (group name or cluster index) -> the driver whose input takes the delay
  variable drivers {}
  variable segment_um 45.0
  variable trunk_master BUFx12f_ASAP7_75t_L
  variable tap_master BUFx12f_ASAP7_75t_L
  variable pin_master BUFx4f_ASAP7_75t_L
  # Delay cells and their delay in the trunk at each corner (ps). A BUFx12 keeps
  # 0.59 of its SS delay at FF and a BUFx2 0.55, so a mix of the two can match a
  # path at both corners. Wires do not speed up at all, and the clusters' trees
  # keep 0.65.
  variable delay_masters {
    BUFx12_ASAP7_75t_L {slow 22.8 fast 13.5}
    BUFx2_ASAP7_75t_L {slow 19.4 fast 10.6}
  }
  variable views {slow SS fast FF}
  variable rounds 6
}

proc trunk::dbu {um} {
  return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc trunk::um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc trunk::net {name} {
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} {
    utl::error FLW 70 "Clock trunk net $name exists already"
  }
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  return $net
}

# A buffer centred on (x, y) in database units, from in_net to out_net
proc trunk::buffer {name master_name x y in_net out_net} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 71 "No master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $in_net
  [$inst findITerm Y] connect $out_net
  return $inst
}

proc trunk::clusters {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    if {![regexp {^g_cluster\\?\[(\d+)\\?\]\.u_cluster$} [$inst getName] -> index]} {
      utl::error FLW 72 "Block [$inst getName] has no cluster index in its name"
    }
    dict set found $index $inst
  }
  if {[lsort -integer [dict keys $found]] ne {0 1 2 3 4 5 6 7}} {
    utl::error FLW 73 "Clusters found: [dict keys $found], expected 0 to 7"
  }
  return $found
}

proc trunk::centroid {iterms} {
  set sx 0.0
  set sy 0.0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set n [llength $iterms]
  return [list [expr {round($sx / $n)}] [expr {round($sy / $n)}]]
}

proc clock_trunk_build {} {
  set block [ord::get_db_block]
  set clusters [trunk::clusters]

  # Channel centre line
  set channel_bottom [[[dict get $clusters 7] getBBox] yMax]
  set channel_top [[[dict get $clusters 0] getBBox] yMin]
  set yc [expr {($channel_bottom + $channel_top) / 2}]

  # SINKS
  set clk [$block findNet clk]
  if {$clk eq "NULL"} {
    utl::error FLW 74 "No net clk"
  }
  set by_group {}
  set cluster_pins {}
  foreach iterm [$clk getITerms] {
    if {![$iterm isInputSignal] && [$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      foreach {index cluster} $clusters {
        if {$cluster eq $inst} {
          dict set cluster_pins $index $iterm
        }
      }
      continue
    }
    set group [$inst getGroup]
    if {$group eq "NULL" || [$group getName] ni $trunk::groups} {
      utl::error FLW 75 "Clock sink [$inst getName] lies in no fence of the trunk's groups"
    }
    dict lappend by_group [$group getName] $iterm
  }
  if {[dict size $cluster_pins] != 8} {
    utl::error FLW 76 "clk reaches [dict size $cluster_pins] cluster pins, expected 8"
  }

  # LOADS OF THE TRUNK: one tap driver for each group, one driver for each cluster pin
  # Each load is {x name} and becomes an input pin on a trunk node.
  set loads {}
  set trunk::drivers {}
  set trunk::sinks {}
  foreach group $trunk::groups {
    if {![dict exists $by_group $group]} {
      utl::error FLW 77 "Fence $group has no clock sink"
    }
    set iterms [dict get $by_group $group]
    lassign [trunk::centroid $iterms] x y
    set tap_net [trunk::net clk_tap_$group]
    set names {}
    foreach iterm $iterms {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      $iterm disconnect
      $iterm connect $tap_net
    }
    dict set trunk::sinks $group $names
    lappend loads [list $x $y $group $trunk::tap_master clktap_$group $tap_net]
    utl::report [format "Clock tap %s: %d sinks about (%.1f, %.1f)" $group [llength $iterms] [trunk::um $x] [trunk::um $y]]
  }
  dict for {index iterm} $cluster_pins {
    lassign [$iterm getAvgXY] ok x y
    set pin_net [trunk::net clk_cluster_$index]
    $iterm disconnect
    $iterm connect $pin_net
    dict set trunk::cluster_pins $index "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    # The driver stands in the channel straight below or above the pin.
    lappend loads [list $x [expr {$y > $yc ? $y - [trunk::dbu 1.5] : $y + [trunk::dbu 1.5]}] $index \
      $trunk::pin_master clkpin_$index $pin_net]
  }

  # ROOT AND TRUNK
  # The trunk runs east from a root buffer beside the clk pin, along the channel's
  # centre line. Loads within 30 um of each other share a node at the first one's
  # x, and a gap longer than the segment length is cut into repeaters.
  # Segments are kept short because wire delay is the same at SS and FF while cell
  # delay nearly halves. With 90 um segments the routed result slice and west
  # column were 14 ps apart at SS and 75 ps apart at FF (runs/r15).
  set port [$block findBTerm clk]
  set port_box [$port getBBox]
  set root_x [trunk::dbu 3.0]
  set root_net [trunk::net clk_trunk_root]
  trunk::buffer clktrunk_root $trunk::trunk_master $root_x [expr {([$port_box yMin] + [$port_box yMax]) / 2}] $clk $root_net
  set merge [trunk::dbu 30.0]
  set segment [trunk::dbu $trunk::segment_um]
  set node_loads {}
  set net $root_net
  set node_x $root_x
  set node 0
  foreach load [lsort -integer -index 0 $loads] {
    set x [lindex $load 0]
    if {$node == 0 || $x - $node_x > $merge} {
      set pieces [expr {max(1, int(ceil(($x - $node_x) / double($segment))))}]
      set from_x $node_x
      for {set piece 1} {$piece <= $pieces} {incr piece} {
        incr node
        set next [trunk::net clk_trunk_$node]
        trunk::buffer clktrunk_$node $trunk::trunk_master [expr {$from_x + ($x - $from_x) * $piece / $pieces}] $yc $net $next
        set net $next
      }
      set node_x $x
    }
    dict lappend node_loads $net $load
  }

  # Loads on their nodes
  dict for {net loads_here} $node_loads {
    foreach load $loads_here {
      lassign $load x y item master name out_net
      set driver [trunk::buffer $name $master $x $y $net $out_net]
      dict set trunk::drivers $item $driver
    }
  }
  global_connect

  # pclk keeps the stock tree from its port.
  set tap_nets {pclk}
  foreach group $trunk::groups {
    lappend tap_nets clk_tap_$group
  }
  return $tap_nets
}

# Rising clock arrival (ps) of a pin in one corner, midway between its early and
# late arrivals, as sign-off reads the registers' mean. The pin's arrival
# properties take the latest over all corners, so the corner is read from each
# path's tag.
proc trunk::arrival {pin corner} {
  set times {}
  foreach side {min max} {
    set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) } [$path tag] -> path_corner] && $path_corner eq $corner} {
        dict lappend times $side [sta::time_sta_ui [$path arrival]]
      }
    }
    $paths finish
  }
  if {[dict size $times] != 2} {
    utl::error FLW 81 "No clock arrival at [get_full_name $pin] in corner $corner"
  }
  set early [tcl::mathfunc::min {*}[dict get $times min]]
  set late [tcl::mathfunc::max {*}[dict get $times max]]
  return [expr {($early + $late) / 2.0}]
}

# Mean arrival (ps) of the pins in names in one corner. Pins are looked up once.
proc trunk::mean_arrival {names corner} {
  variable pins
  set sum 0.0
  foreach name $names {
    if {![info exists pins($name)]} {
      set pins($name) [get_pins $name]
      if {[llength $pins($name)] != 1} {
        utl::error FLW 80 "Clock sink $name is not one pin"
      }
    }
    set sum [expr {$sum + [trunk::arrival $pins($name) $corner]}]
  }
  return [expr {$sum / [llength $names]}]
}

# The cluster's insertion delay in one corner: the mean arrival at its registers,
# which flow/pea_cluster_views/liberty.tcl writes into that corner's view. The
# middle of the view's clock tree paths was 202.1 ps at SS against a mean of
# 228.5 ps, so the clusters' registers were clocked after the top's (runs/r17).
proc trunk::cluster_insertion {corner} {
  set name [dict get $trunk::views $corner]
  set view {}
  foreach lib [concat $::env(LIBERTY) $::env(LIBERTY_FAST)] {
    if {[string match *pea_cluster_$name.lib $lib]} {
      set view $lib
    }
  }
  if {$view eq {}} {
    utl::error FLW 78 "No $name view of the cluster among the Liberty files"
  }
  set in [open $view]
  set text [read $in]
  close $in
  if {![regexp {/\* mean_register_arrival : ([0-9.]+) \*/} $text -> value]} {
    utl::error FLW 79 "The cluster's $name view has no mean register arrival"
  }
  return $value
}

# Arrival of each item in one corner: a group's registers, or a cluster's
# registers by its pin and insertion delay. The item "top" is the mean of all the
# top's registers.
proc trunk::arrivals {corner insertion} {
  set arrivals {}
  set sum 0.0
  set count 0
  dict for {group names} $trunk::sinks {
    set mean [trunk::mean_arrival $names $corner]
    dict set arrivals $group $mean
    set sum [expr {$sum + $mean * [llength $names]}]
    incr count [llength $names]
  }
  dict for {index name} $trunk::cluster_pins {
    dict set arrivals $index [expr {[trunk::mean_arrival [list $name] $corner] + $insertion}]
  }
  dict set arrivals top [expr {$sum / $count}]
  return $arrivals
}

# Most cells of one master that an item can take before it passes every target
proc trunk::most {master offsets} {
  set most 0
  dict for {corner offset} $offsets {
    set step [dict get $trunk::delay_masters $master $corner]
    set most [expr {max($most, int(ceil($offset / $step)))}]
  }
  return $most
}

# The delay cells of each master that leave an item's worst offset over the
# corners least. Offsets are target minus arrival (ps), one for each corner.
proc trunk::delay_counts {offsets} {
  lassign [dict keys $trunk::delay_masters] first second
  set best {}
  set best_error {}
  for {set a 0} {$a <= [trunk::most $first $offsets]} {incr a} {
    for {set b 0} {$b <= [trunk::most $second $offsets]} {incr b} {
      set error 0.0
      dict for {corner offset} $offsets {
        set delay [expr {$a * [dict get $trunk::delay_masters $first $corner] + $b * [dict get $trunk::delay_masters $second $corner]}]
        set error [expr {max($error, abs($offset - $delay))}]
      }
      if {$best_error eq {} || $error < $best_error} {
        set best [dict create $first $a $second $b]
        set best_error $error
      }
    }
  }
  return $best
}

proc trunk::report {title arrivals} {
  set line $title
  dict for {item value} $arrivals {
    append line [format " %s=%.0f" $item $value]
  }
  utl::report $line
}

proc clock_trunk_balance {} {
  set insertion {}
  dict for {corner name} $trunk::views {
    dict set insertion $corner [trunk::cluster_insertion $corner]
    utl::report [format "Cluster mean register arrival from its %s view: %.1f ps" $name [dict get $insertion $corner]]
  }
  set block [ord::get_db_block]
  set added 0
  set targets {}
  for {set round 0} {$round <= $trunk::rounds} {incr round} {
    estimate_parasitics -placement
    sta::find_timing
    set arrivals {}
    dict for {corner name} $trunk::views {
      dict set arrivals $corner [trunk::arrivals $corner [dict get $insertion $corner]]
      trunk::report "Clock arrivals (ps) at $name, round $round:" [dict get $arrivals $corner]
    }
    # Each corner's target is its latest arrival before any delay is added. It is
    # not raised when a driver overshoots it, or every other would chase it.
    if {$targets eq {}} {
      dict for {corner values} $arrivals {
        dict set targets $corner [tcl::mathfunc::max {*}[dict values [dict remove $values top]]]
      }
    }
    # Buffers ahead of each early driver. Each driver takes the mix of delay cells
    # whose worse corner is nearest its target. The first round takes nine tenths
    # of each count, rounded down, so that no driver passes the targets. A cluster
    # pin's target is the mean of the top's registers in the round, as the clock
    # plan asks. The clusters do not move that mean, so it needs no fixing.
    set late {}
    foreach item [dict keys $trunk::drivers] {
      set offsets {}
      dict for {corner values} $arrivals {
        set target [expr {[dict exists $trunk::sinks $item] ? [dict get $targets $corner] : [dict get $values top]}]
        dict set offsets $corner [expr {$target - [dict get $values $item]}]
      }
      set counts [trunk::delay_counts $offsets]
      if {$round == 0} {
        set counts [dict map {master count} $counts {expr {int(floor(0.9 * $count))}}]
      }
      if {[tcl::mathop::+ {*}[dict values $counts]] > 0} {
        dict set late $item $counts
      }
    }
    if {![dict size $late] || $round == $trunk::rounds} {
      break
    }
    dict for {item counts} $late {
      dict for {master_name count} $counts {
        set master [[ord::get_db] findMaster $master_name]
        for {set i 0} {$i < $count} {incr i} {
          set driver [dict get $trunk::drivers $item]
          set input [$driver findITerm A]
          set net [$input getNet]
          incr added
          set mid [trunk::net clk_delay_$added]
          lassign [$driver getLocation] x y
          $input disconnect
          $input connect $mid
          set inst [odb::dbInst_create $block $master clkdelay_$added]
          $inst setLocation $x $y
          $inst setPlacementStatus PLACED
          [$inst findITerm A] connect $net
          [$inst findITerm Y] connect $mid
          dict set trunk::drivers $item $inst
        }
      }
    }
    global_connect
    backend_legalize
  }
  set spreads {}
  dict for {corner values} $arrivals {
    set values [dict values [dict remove $values top]]
    dict set spreads [dict get $trunk::views $corner] [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
  }
  utl::report [format "Clock trunk: %d delay buffers, spread %.1f ps at SS and %.1f ps at FF" $added \
    [dict get $spreads SS] [dict get $spreads FF]]
  return [tcl::mathfunc::max {*}[dict values $spreads]]
}
