# SETUP ECO ON THE ROUTED DATABASE
# In: route.odb and its parasitics (ECO_SPEF, from extract.tcl). Out: eco.odb,
# eco/swaps.rpt, eco/summary.txt.
# The cells of the setup paths that miss ECO_SETUP_MARGIN take the SLVT twin of their
# master. The twins share the footprint and the pins, so no cell moves and no wire
# changes, and the extracted parasitics stay valid. A swap on a hold path that falls
# under ECO_HOLD_MARGIN at either corner, with the port budgets' uncertainties of the
# hold repair (common.tcl), is undone. Then every pin over its slew limit gets the
# SLVT twin of its net's driver. Slew and hold misses that the swaps leave go to a
# routed repair, which adds or resizes cells and routes their nets again.
# Ports fed by a hardened block's output with no register between are held to the
# block's output budget at setup (ECO_SETUP_BUDGET*) in the same swaps.
source [file dirname [info script]]/common.tcl
backend_read 1

# SLVT LIBRARIES
read_lef -library $::env(ECO_LEF)
foreach lib $::env(ECO_LIBERTY) {
  read_liberty -corner slow $lib
}
foreach lib $::env(ECO_LIBERTY_FAST) {
  read_liberty -corner fast $lib
}

# PARASITICS OF THE ROUTED WIRES
file mkdir eco
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}

proc eco_twin {inst} {
  set master [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_[LR]$} $master {_ASAP7_75t_SL} twin]} {
    return ""
  }
  set cells [get_lib_cells -quiet */$twin]
  if {![llength $cells]} {
    return ""
  }
  return [lindex $cells 0]
}

proc eco_instances {path_ends} {
  set found {}
  foreach path_end $path_ends {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {$inst ne "NULL" && ![[$inst getMaster] isBlock] && [lsearch -exact $found $inst] < 0} {
        lappend found $inst
      }
    }
  }
  return $found
}

set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
set before_setup [sta::worst_slack -corner slow -max]
set before_hold [expr {min([sta::worst_slack -corner slow -min], [sta::worst_slack -corner fast -min])}]

# PORT BUDGETS AT SETUP
# A top port fed by a block's output with no register between has a path that the
# block and the top share (specification, Partition port budgets). The whole path
# is timed against the cycle, so the top's side can grow past its share while the
# path keeps its slack. ECO_SETUP_BUDGET_PORTS are such ports, ECO_SETUP_BUDGET (ps)
# is the block's output budget there, the outside share, and
# ECO_SETUP_BUDGET_UNCERTAINTY (ps) the block's setup uncertainty. As in flat timing,
# the block's side counts from its mean register arrival, taken from the clock pin's
# late arrival and the comment of the block's SS view, to its output pin, and the
# top's side is the rest of the cycle after the uncertainty and the slack. For the
# swaps each port's maximum output delay is raised by what the block's side leaves
# of its own share, so that the path's slack is what the top's side leaves of its
# share. The SDC's delays are set again after the swaps.
# The view ends the block's side at its pin, where flat timing ends it at the last
# cell inside the block, so the block's own wire to the pin counts as the top's in
# flat timing but not here. ECO_SETUP_BUDGET_MARGIN (ps) is kept below the share
# for that wire and for the difference between the view's mean register arrival
# and the flat one.

# Mean register arrival at SS of each hardened block, from its SS view: {cell ps}
proc eco_block_means_slow {} {
  set means {}
  foreach lib $::env(LIBERTY) {
    if {[file extension $lib] eq ".gz"} {
      continue
    }
    set in [open $lib]
    set text [read $in]
    close $in
    if {[regexp {/\* mean_register_arrival : ([-0-9.]+) \*/} $text -> mean]} {
      if {![regexp {\mcell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $text -> cell]} {
        utl::error FLW 92 "$lib gives a mean register arrival but no cell"
      }
      dict set means $cell $mean
    }
  }
  return $means
}

# One port: {outside_ps inside_ps slack_ps block_pin period_ps}, or {} with no path through a block
proc eco_budget_sides {port means} {
  set ends [find_timing_paths -to $port -path_delay max -corner slow -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    return {}
  }
  set path [lindex $ends 0]
  set slack [get_property $path slack]
  set period [get_property [get_property $path endpoint_clock] period]
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set block [get_cells -of_objects $pin]
    set cell [get_property $block ref_name]
    if {![dict exists $means $cell]} {
      continue
    }
    set clocks [get_pins -of_objects $block -filter "direction == input && is_clock == 1"]
    if {[llength $clocks] != 1} {
      utl::error FLW 93 "[get_full_name $block]: [llength $clocks] clock pins, where one was expected"
    }
    set reference [expr {[get_property $clocks arrival_max_rise] + [dict get $means $cell]}]
    set inside [expr {[get_property $point arrival] - $reference}]
    set outside [expr {$period - $::env(ECO_SETUP_BUDGET_UNCERTAINTY) - $inside - $slack}]
    return [list $outside $inside $slack [get_full_name $pin] $period]
  }
  return {}
}

# Worst margin of the top's side over the ports, and a report line for each port
proc eco_budget_report {ports means} {
  set worst ""
  set lines {}
  foreach port $ports {
    lassign [eco_budget_sides $port $means] outside inside slack pin
    if {$outside eq ""} {
      utl::error FLW 97 "ECO_SETUP_BUDGET_PORTS: no path to [get_full_name $port] passes a block output"
    }
    set margin [expr {$::env(ECO_SETUP_BUDGET) - $outside}]
    if {$worst eq "" || $margin < $worst} {
      set worst $margin
    }
    lappend lines [format "%-16s %-44s outside %7.1f of %s ps, margin %+7.1f; inside %7.1f; slack %7.1f" \
      [get_full_name $port] $pin $outside $::env(ECO_SETUP_BUDGET) $margin $inside $slack]
  }
  return [list $worst $lines]
}

set budget_ports {}
set budget_restore {}
if {[info exists ::env(ECO_SETUP_BUDGET_PORTS)] && $::env(ECO_SETUP_BUDGET_PORTS) ne ""} {
  set budget_ports [get_ports $::env(ECO_SETUP_BUDGET_PORTS)]
  if {[llength $budget_ports] != [llength $::env(ECO_SETUP_BUDGET_PORTS)]} {
    utl::error FLW 94 "ECO_SETUP_BUDGET_PORTS: [llength $::env(ECO_SETUP_BUDGET_PORTS)] names, [llength $budget_ports] ports"
  }
  set budget_means [eco_block_means_slow]
  if {![dict size $budget_means]} {
    utl::error FLW 95 "ECO_SETUP_BUDGET_PORTS: no view in LIBERTY gives a mean register arrival"
  }
  # The SDC's maximum output delays of those ports, as commands that set them again
  set names [lmap port $budget_ports {get_full_name $port}]
  set path [file normalize eco/setup_budget_ports.sdc]
  write_sdc -digits 4 $path
  set in [open $path]
  set lines [split [read $in] \n]
  close $in
  file delete $path
  foreach line $lines {
    if {![regexp {^set_output_delay (\S+) (.* -max .*) \[get_ports \{([^\}]+)\}\]$} $line -> value words name]} {
      continue
    }
    if {$name ni $names} {
      continue
    }
    regsub { -add_delay} $words {} words
    dict set budget_restore $name [list $value $words]
  }
  if {[dict size $budget_restore] != [llength $names]} {
    utl::error FLW 96 "ECO_SETUP_BUDGET_PORTS: [llength $names] ports, [dict size $budget_restore] with a maximum output delay"
  }
  lassign [eco_budget_report $budget_ports $budget_means] budget_before budget_lines_before
  dict for {name setting} $budget_restore {
    lassign $setting value words
    lassign [eco_budget_sides [get_ports $name] $budget_means] outside inside slack pin period
    if {$outside eq ""} {
      utl::error FLW 97 "ECO_SETUP_BUDGET_PORTS: no path to $name passes a block output"
    }
    set share [expr {$::env(ECO_SETUP_BUDGET) - $::env(ECO_SETUP_BUDGET_MARGIN)}]
    set left [expr {$period - $::env(ECO_SETUP_BUDGET_UNCERTAINTY) - $share - $inside}]
    if {$left > 0} {
      uplevel #0 "set_output_delay [expr {$value + $left}] $words \[get_ports \{$name\}\]"
    }
  }
  utl::report [format "Setup budget: %d ports, least margin of the top's side %+.1f ps" \
    [llength $budget_ports] $budget_before]
}

# SWAPS
set swapped [dict create]
for {set round 0} {$round < 30} {incr round} {
  set misses [find_timing_paths -path_delay max -corner slow -slack_max $setup_margin \
    -group_path_count 500 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $misses]} {
    break
  }
  set count 0
  foreach inst [eco_instances $misses] {
    set twin [eco_twin $inst]
    if {$twin ne "" && ![dict exists $swapped [$inst getName]]} {
      dict set swapped [$inst getName] [[$inst getMaster] getName]
      replace_cell [get_cells [$inst getName]] $twin
      incr count
    }
  }
  puts "ECO round $round: [llength $misses] endpoints under the margin, $count cells swapped"
  if {!$count} {
    break
  }
}

if {[dict size $budget_restore]} {
  dict for {name setting} $budget_restore {
    lassign $setting value words
    uplevel #0 "set_output_delay $value $words \[get_ports \{$name\}\]"
  }
}

# HOLD
# A swapped cell whose worst hold path falls under the margin at either corner goes
# back to its master. The capture pins of the port budgets keep the larger
# uncertainty that their repair took. Each swapped cell is timed on its own, because
# those capture pins can fill any list of the worst endpoints.
set budget_pins [backend_hold_budget_set]
for {set round 0} {$round < 10} {incr round} {
  set count 0
  dict for {name master} $swapped {
    if {$master eq ""} {
      continue
    }
    set outputs [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    foreach corner {slow fast} {
      set ends [find_timing_paths -through $outputs -path_delay min -corner $corner \
        -group_path_count 1 -endpoint_path_count 1]
      if {[llength $ends] && [get_property [lindex $ends 0] slack] < $hold_margin} {
        replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
        dict set swapped $name ""
        incr count
        break
      }
    }
  }
  puts "ECO hold round $round: $count swaps undone"
  if {!$count} {
    break
  }
}

backend_hold_budget_unset $budget_pins {}

# SLEW
# A pin over its slew limit takes the SLVT twin of its net's driver, which drives
# the same wire harder on the same footprint. These swaps are not undone for hold;
# the summary gives the hold slack after them.
proc eco_slew_pins {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
      lappend pins $name
    }
  }
  return $pins
}
set slew_before [llength [eco_slew_pins]]
set slew_swapped {}
for {set round 0} {$round < 5} {incr round} {
  set count 0
  foreach name [eco_slew_pins] {
    set pin [get_pins $name]
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    set twin [eco_twin $inst]
    if {$twin ne ""} {
      lappend slew_swapped [list [$inst getName] [[$inst getMaster] getName] $name]
      replace_cell [get_cells [$inst getName]] $twin
      incr count
    }
  }
  if {!$count} {
    break
  }
}

# ROUTED REPAIR
# Slew misses that the SLVT twin leaves, and hold misses under ECO_HOLD_REPAIR_MARGIN
# against the SDC alone, as sign-off times them, get new or larger cells. Every
# placed cell is locked first, so that only those are placed. The nets on their pins
# lose their wires and take new guides, and the router routes them again among the
# wires that stay.
proc eco_hold_worst {} {
  return [expr {min([sta::worst_slack -corner slow -min], [sta::worst_slack -corner fast -min])}]
}
set slew_left [eco_slew_pins]
set hold_left [eco_hold_worst]
set repair_margin $::env(ECO_HOLD_REPAIR_MARGIN)
set routed_cells 0
set routed_nets 0
if {[llength $slew_left] || $hold_left < $repair_margin} {
  utl::report [format "Routed repair: %d slew pins, worst hold %.1f ps" [llength $slew_left] $hold_left]
  set block [ord::get_db_block]
  set masters [dict create]
  set locked {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }

  set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(GRT_ADJUSTMENT)
  if {[info exists ::env(GRT_LAYER_ADJUSTMENTS)]} {
    foreach {layers adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
      set_global_routing_layer_adjustment $layers $adjustment
    }
  }
  global_route -start_incremental
  if {[llength $slew_left]} {
    set ::env(SLEW_MARGIN) $::env(ECO_SLEW_MARGIN)
    backend_repair_design 1
  }
  if {[eco_hold_worst] < $repair_margin} {
    repair_timing -hold -hold_margin $repair_margin
  }
  backend_legalize

  set nets {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      continue
    }
    incr routed_cells
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $nets $net] < 0} {
        lappend nets $net
      }
    }
  }
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set routed_nets [llength $nets]
  global_route -end_incremental -verbose
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  detailed_route -output_drc eco/drc.rpt -output_maze eco/maze.log -droute_end_iter 64 \
    -drc_report_iter_step 5 -verbose 1
  check_antennas -report_file eco/antennas.rpt
  if {![design_is_routed]} {
    write_db eco_unfinished.odb
    utl::error FLW 91 "The routed repair left nets unrouted"
  }
}

set slew_after [eco_slew_pins]
if {[llength $slew_after]} {
  utl::warn FLW 90 "[llength $slew_after] pins stay over their slew limit: [lrange $slew_after 0 4]"
}

# REPORTS
set out [open eco/swaps.rpt w]
set kept 0
dict for {name master} $swapped {
  if {$master ne ""} {
    set inst [[ord::get_db_block] findInst $name]
    puts $out [format "%-70s %-28s %s" $name $master [[$inst getMaster] getName]]
    incr kept
  }
}
foreach swap $slew_swapped {
  lassign $swap name master pin
  set inst [[ord::get_db_block] findInst $name]
  puts $out [format "%-70s %-28s %s (slew at %s)" $name $master [[$inst getMaster] getName] $pin]
  incr kept
}
close $out
set after_setup [sta::worst_slack -corner slow -max]
set after_hold [expr {min([sta::worst_slack -corner slow -min], [sta::worst_slack -corner fast -min])}]
set out [open eco/summary.txt w]
puts $out [format "setup_wns_ps_before %.1f" $before_setup]
puts $out [format "setup_wns_ps_after %.1f" $after_setup]
puts $out [format "hold_wns_ps_before %.1f" $before_hold]
puts $out [format "hold_wns_ps_after %.1f" $after_hold]
puts $out "cells_swapped $kept"
puts $out "slew_pins_before $slew_before"
puts $out "slew_pins_after [llength $slew_after]"
puts $out "routed_repair_cells $routed_cells"
puts $out "routed_repair_nets $routed_nets"
if {[llength $budget_ports]} {
  lassign [eco_budget_report $budget_ports $budget_means] budget_after budget_lines_after
  puts $out [format "setup_budget_margin_ps_before %.1f" $budget_before]
  puts $out [format "setup_budget_margin_ps_after %.1f" $budget_after]
  set report [open eco/setup_budget.rpt w]
  puts $report "Before the swaps\n[join $budget_lines_before \n]\n\nAfter the ECO\n[join $budget_lines_after \n]"
  close $report
  if {$budget_after < 0} {
    utl::warn FLW 98 [format "The top's side of a budget port is %.1f ps past its share (eco/setup_budget.rpt)" [expr {-$budget_after}]]
  }
}
close $out
report_checks -corner slow -path_delay max -group_path_count 10 -digits 3 > eco/paths_max.rpt
write_db eco.odb
