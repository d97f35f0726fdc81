set out $::env(WIRES_OUT)
file mkdir $out
read_db $::env(WIRES_ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "Error: no block in $::env(WIRES_ODB)"
  exit 1
}
set dbu [$block getDbUnitsPerMicron]
set cluster_master $::env(WIRES_CLUSTER_MODULE)

proc finding {text} {
  set file [open $::out/findings.txt a]
  puts $file $text
  close $file
  puts "FINDING: $text"
}

# NAMES
proc plain {name} {
  return [string map {\\ {}} $name]
}
proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)[^_]*_ASAP7} [[$inst getMaster] getName]]
}
proc is_register {inst} {
  return [regexp {^(ASYNC_)?(DFF|SDF)} [[$inst getMaster] getName]]
}
proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set clusters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $cluster_master} {
    if {![regexp {g_cluster\[(\d+)\]} [plain [$inst getName]] -> number]} {
      finding "cluster instance [$inst getName] has no number"
      continue
    }
    dict set clusters [$inst getName] $number
  }
}
if {![dict size $clusters]} {
  finding "no instance of $cluster_master in [$block getName]"
}

set registers {}
foreach inst [$block getInsts] {
  if {[is_register $inst]} {
    lappend registers [list [plain [$inst getName]] $inst]
  }
}

# Signal terms of the top's registers whose names match: outputs, or D inputs
proc register_terms {patterns direction} {
  set found {}
  foreach entry $::registers {
    lassign $entry name inst
    if {![matches $name $patterns]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL"} {
        continue
      }
      if {$direction eq "OUTPUT" ? [$iterm isOutputSignal] : [[$iterm getMTerm] getName] eq "D"} {
        lappend found $iterm
      }
    }
  }
  return $found
}

proc cluster_terms {patterns direction} {
  set found {}
  foreach inst [$::block getInsts] {
    if {![dict exists $::clusters [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq $direction && [$iterm getNet] ne "NULL" && [matches [plain [[$iterm getMTerm] getName]] $patterns]} {
        lappend found $iterm
      }
    }
  }
  return $found
}

proc port_terms {patterns} {
  set found {}
  foreach bterm [$::block getBTerms] {
    if {[matches [plain [$bterm getName]] $patterns] && [$bterm getNet] ne "NULL"} {
      lappend found $bterm
    }
  }
  return $found
}

# TRACING
# Forward from a driver through buffers and inverters: {nets repeaters sinks}, where a sink is an
# instance term or a port that is not a repeater.
proc trace_forward {net} {
  set nets {}
  set repeaters {}
  set sinks {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $nets [$net getId]]} {
      continue
    }
    dict set nets [$net getId] $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_repeater $inst]} {
        dict set repeaters [$inst getId] [$inst getName]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } else {
        lappend sinks $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend sinks $bterm
      }
    }
  }
  return [list $nets $repeaters $sinks]
}

# Backward from a sink through buffers and inverters to its first other driver: {nets repeaters}
proc trace_backward {net} {
  set nets {}
  set repeaters {}
  while {$net ne "NULL" && ![dict exists $nets [$net getId]]} {
    dict set nets [$net getId] $net
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} {
      break
    }
    set inst [$driver getInst]
    dict set repeaters [$inst getId] [$inst getName]
    set net NULL
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        set net [$input getNet]
      }
    }
  }
  return [list $nets $repeaters]
}

# Whether a sink is what the stage aims at: a pattern on its instance name, or "cluster" with a pattern
# on the cluster pin, or "any"
proc aimed {sink target} {
  lassign $target kind patterns
  if {$kind eq "any"} {
    return 1
  }
  if {[string match *dbBTerm* $sink]} {
    return [expr {$kind eq "port" && [matches [plain [$sink getName]] $patterns]}]
  }
  set inst [$sink getInst]
  if {$kind eq "cluster"} {
    return [expr {[dict exists $::clusters [$inst getName]] && [matches [plain [[$sink getMTerm] getName]] $patterns]}]
  }
  return [expr {$kind eq "instance" && [matches [plain [$inst getName]] $patterns]}]
}

# WIRE LENGTH
# Routed length per layer, from the wire's path points
proc wire_lengths {net} {
  set lengths {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $lengths
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set last {}
  while {1} {
    set code [$decoder next]
    if {$code == $::odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$code in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
      set layer [[$decoder getLayer] getName]
      set last {}
    } elseif {$code == $::odb::dbWireDecoder_POINT || $code == $::odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [expr {$code == $::odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
      if {[llength $last]} {
        set length [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
        dict incr lengths $layer $length
      }
      set last $point
    } elseif {$code == $::odb::dbWireDecoder_VIA || $code == $::odb::dbWireDecoder_TECH_VIA} {
      set layer [[$decoder getLayer] getName]
    }
  }
  return $lengths
}

# STAGES
# Plan bus, stage, how the stage is traced and what it aims at. "forward" starts at the named
# terms and keeps a tree only if it reaches the target; "backward" starts at the named sinks.
set station_out {u_station_*/cluster_tw_* u_station_*/cluster_cfg_*}
set station_back {u_station_*/tw_credit* u_station_*/rs_* u_station_*/sts_* u_station_*/sync_*}
set station_level {u_station_*/cluster_rs_credit* u_station_*/cluster_sync_*}
set west_column {u_tile_slice/* u_distributor/* u_group_sync/* u_collector/* u_apb_bridge/* u_apb_regs/* u_reset_stretch/* u_reset_sync_core/* u_reset_sync_apb/*}
set stages {}
foreach station {west east} {
  set outgoing [list u_station_$station/cluster_tw_* u_station_$station/cluster_cfg_*]
  lappend stages \
    station_$station "west column to $station station" [list backward [register_terms $outgoing INPUT]] {} \
    station_$station "$station station to clusters" [list forward [register_terms $outgoing OUTPUT]] {cluster {tw_* cfg_*}}
}
lappend stages \
  returns "clusters to stations" [list backward [register_terms $station_back INPUT]] {} \
  returns "stations to west column" [list forward [register_terms $station_back OUTPUT]] [list instance $west_column] \
  returns "west column to stations" [list backward [register_terms $station_level INPUT]] {} \
  returns "stations to clusters" [list forward [register_terms $station_level OUTPUT]] {cluster {rs_credit sync_*}} \
  tile "input ports" [list forward [port_terms {tile_tdata* tile_tvalid tile_tlast tile_tdest* tile_tuser}]] {any} \
  tile "tile_tready port" [list backward [port_terms tile_tready]] {} \
  result "collector to result slice" [list forward [register_terms u_collector/* OUTPUT]] {instance u_result_slice/*} \
  result "result slice to collector" [list forward [register_terms u_result_slice/* OUTPUT]] {instance u_collector/*} \
  result "output ports" [list backward [port_terms {res_tdata* res_tvalid res_tlast res_tid*}]] {} \
  result "res_tready port" [list forward [port_terms res_tready]] {any} \
  chain "cluster to cluster" [list forward [cluster_terms chain_*_out* OUTPUT]] {any} \
  fabric "input ports" [list forward [port_terms fab_in_*]] {any} \
  fabric "west stage to middle stage" [list forward [register_terms u_fabric_west/* OUTPUT]] {instance u_fabric_middle/*} \
  fabric "output ports" [list backward [port_terms fab_out_*]] {} \
  apb "input ports" [list forward [port_terms {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]] {any} \
  apb "output ports and irq" [list backward [port_terms {apb_prdata* apb_pready apb_pslverr irq}]] {} \
  scan "scan_in ports" [list forward [port_terms scan_in*]] {any} \
  scan "cluster to cluster and scan_out ports" [list forward [cluster_terms scan_out* OUTPUT]] {any} \
  scan "scan_out ports" [list backward [port_terms scan_out*]] {} \
  scan "scan_en and scan_mode" [list forward [port_terms {scan_en scan_mode}]] {any} \
  reset "rst_n and presetn pins" [list forward [port_terms {rst_n presetn}]] {any} \
  reset "stretch to stations and the top's own registers" [list forward [register_terms u_reset_stretch/* OUTPUT]] {any} \
  reset "stations to clusters" [list forward [register_terms u_station_*/cluster_rst_* OUTPUT]] {cluster rst_n}

set layers {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend layers [$layer getName]
  }
}
# Buffers and inverters by origin: the flow's hold buffers, the flow's other repeaters, and those that
# synthesis left inside a unit (such as the inverters beside flops with only an inverted output)
proc origins {repeaters} {
  set counts {repeaters 0 hold 0 synthesized 0}
  dict for {id name} $repeaters {
    set name [plain $name]
    if {[string match hold* $name]} {
      dict incr counts hold
    } elseif {[string first / $name] >= 0} {
      dict incr counts synthesized
    } else {
      dict incr counts repeaters
    }
  }
  return [dict values $counts]
}

proc microns {lengths layer} {
  if {![dict exists $lengths $layer]} {
    return 0.0
  }
  return [format %.1f [expr {double([dict get $lengths $layer]) / $::dbu}]]
}

set table [open $out/bus_wires.csv w]
puts $table [join [concat plan stage seeds nets repeaters hold_buffers synthesized [lmap layer $layers {string cat $layer _um}]] ,]
set plan_nets {}
set plan_repeaters {}
foreach {plan stage seeds target} $stages {
  lassign $seeds direction terms
  if {![llength $terms]} {
    finding "$plan, $stage: no terms to trace from"
    continue
  }
  set nets {}
  set repeaters {}
  foreach term $terms {
    if {$direction eq "forward"} {
      lassign [trace_forward [$term getNet]] tree_nets tree_repeaters sinks
      set kept 0
      foreach sink $sinks {
        if {[aimed $sink $target]} {
          set kept 1
          break
        }
      }
      if {!$kept} {
        continue
      }
    } else {
      lassign [trace_backward [$term getNet]] tree_nets tree_repeaters
    }
    set nets [dict merge $nets $tree_nets]
    set repeaters [dict merge $repeaters $tree_repeaters]
  }
  if {![dict size $nets]} {
    finding "$plan, $stage: no net reaches its target"
  }
  set lengths {}
  dict for {id net} $nets {
    dict for {layer length} [wire_lengths $net] {
      dict incr lengths $layer $length
    }
  }
  set row [list $plan $stage [llength $terms] [dict size $nets] {*}[origins $repeaters]]
  foreach layer $layers {
    lappend row [microns $lengths $layer]
  }
  puts $table [join $row ,]
  dict for {id net} $nets {
    dict set plan_nets $plan $id $net
  }
  dict for {id name} $repeaters {
    dict set plan_repeaters $plan $id $name
  }
}

# Each plan bus once, nets shared by its stages counted once
dict for {plan nets} $plan_nets {
  set lengths {}
  set unrouted 0
  dict for {id net} $nets {
    if {[$net getWire] eq "NULL"} {
      incr unrouted
    }
    dict for {layer length} [wire_lengths $net] {
      dict incr lengths $layer $length
    }
  }
  if {$unrouted} {
    finding "$plan: $unrouted nets have no routed wire"
  }
  set repeaters [expr {[dict exists $plan_repeaters $plan] ? [dict get $plan_repeaters $plan] : {}}]
  set row [list $plan all {} [dict size $nets] {*}[origins $repeaters]]
  foreach layer $layers {
    lappend row [microns $lengths $layer]
  }
  puts $table [join $row ,]
}
close $table

# FEEDTHROUGHS
# Every net on a cluster output, through its repeaters, may end only at the top's own cells and ports
# or at the neighbour's chain or scan input that faces it.
set checked 0
set passing 0
foreach iterm [cluster_terms * OUTPUT] {
  set from [dict get $clusters [[$iterm getInst] getName]]
  set pin [plain [[$iterm getMTerm] getName]]
  switch -glob -- $pin {
    chain_next_out* { set allowed {1 chain_prev_in} }
    chain_prev_out* { set allowed {-1 chain_next_in} }
    scan_out* { set allowed {1 scan_in} }
    default { set allowed {} }
  }
  incr checked
  lassign [trace_forward [$iterm getNet]] nets repeaters sinks
  foreach sink $sinks {
    if {[string match *dbBTerm* $sink] || ![dict exists $clusters [[$sink getInst] getName]]} {
      continue
    }
    set to [dict get $clusters [[$sink getInst] getName]]
    set sink_pin [plain [[$sink getMTerm] getName]]
    lassign $allowed step neighbour_port
    if {![llength $allowed] || $to != $from + $step || ![string match "${neighbour_port}*" $sink_pin]
        || [regsub {^[a-z_]+} $pin {}] ne [regsub {^[a-z_]+} $sink_pin {}]} {
      finding "feedthrough: cluster $from $pin drives cluster $to $sink_pin through wire and repeaters only"
      incr passing
    }
  }
}
set summary [open $out/summary.txt w]
puts $summary "clusters [dict size $clusters]"
puts $summary "cluster_outputs_checked $checked"
puts $summary "cluster_to_cluster_other $passing"
puts $summary "layers [join $layers " "]"
close $summary
