# Session set-up shared by the clock tree, routing and finishing stages of both levels.
#
# Environment: IN_DB, SDC, PLATFORM_DIR, LIBERTY (SS views), LIBERTY_FAST (FF views),
# DONT_USE, SIGNAL_LAYERS, CLOCK_LAYERS.
#
# Setup is repaired at SS and hold at SS and FF. The SRAMs have a typical view
# only, which serves both corners; the SDC derates it by 10%.

proc backend_read {{built 0}} {
  read_db $::env(IN_DB)
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  define_corners slow fast
  foreach lib $::env(LIBERTY) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(LIBERTY_FAST) {
    read_liberty -corner fast $lib
  }
  backend_sdc $built
  source $::env(PLATFORM_DIR)/setRC.tcl
  # The platform's clock wire estimate is M2's; the tree runs on M4 and M5.
  # CLOCK_WIRE_RC (kohm/um, fF/um) replaces it with a level's own figures.
  if {[info exists ::env(CLOCK_WIRE_RC)]} {
    lassign $::env(CLOCK_WIRE_RC) resistance capacitance
    set_wire_rc -clock -resistance $resistance -capacitance $capacitance
  } else {
    set_wire_rc -clock -layer M5
  }
  set_dont_use $::env(DONT_USE)
  set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
}

# With the tree built, the SDC measures the budgets' reference from the propagated
# clock (at_mean_arrival), so it is read again after clock_tree_synthesis.
proc backend_sdc {built} {
  set ::clock_tree_built $built
  utl::teeStringBegin
  read_sdc $::env(SDC)
  set log [utl::teeStringEnd]
  if {[regexp {not found|no valid objects} $log]} {
    utl::error FLW 50 "A constraint in $::env(SDC) matches nothing"
  }
  if {$built} {
    set_propagated_clock [all_clocks]
  }
}

# Slack and counts of one stage, one line each, for the stage's summary file.
proc backend_summary {path stage} {
  set out [open $path.new w]
  puts $out "stage $stage"
  # The session's time unit is the kit's picosecond.
  puts $out [format "setup_wns_ns %.3f" [expr {[sta::worst_slack -corner slow -max] / 1000.0}]]
  puts $out [format "setup_tns_ns %.3f" [expr {[sta::total_negative_slack -corner slow -max] / 1000.0}]]
  foreach corner {slow fast} {
    puts $out [format "hold_wns_ns_$corner %.3f" [expr {[sta::worst_slack -corner $corner -min] / 1000.0}]]
  }
  set cells 0
  set buffers 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isPad] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} {
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
    if {[regexp {^(hold|clkbuf|clkload|rebuffer|split|wire)} [$inst getName]]} {
      incr buffers
    }
  }
  puts $out "cells $cells"
  puts $out "flow_buffers $buffers"
  puts $out [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
  close $out
  file rename -force $path.new $path
}

# Hold endpoints under the margin at FF, counted by the pin that ends the path
proc hold_endpoints {path} {
  report_checks -corner fast -path_delay min -slack_max $::env(HOLD_MARGIN) -group_path_count 100000 \
    -format end > $path.ends
  set in [open $path.ends]
  set counts {}
  foreach line [split [read $in] \n] {
    if {[regexp {^(\S+)/(\w+) +\S+ +\S+ +(-?[0-9.]+)} $line -> inst pin slack]} {
      dict incr counts $pin
    }
  }
  close $in
  set out [open $path w]
  dict for {pin count} $counts {
    puts $out "$pin $count"
  }
  close $out
}

# PORT BUDGETS AT HOLD
# A partition port's hold budget splits a path between the two levels. Repair meets
# the whole path's slack and leaves the split open, so a side that gives more than
# its share lets the other need more than its own. Two settings hold each level's
# side to its share (specification, Partition port budgets).
#
# HOLD_BUDGET_PORTS (ports) and HOLD_BUDGET_PORT_EXTRA (ps): ports that the repair
# takes against a minimum input or output delay that much lower than the SDC's, so
# that the level's own side keeps to its budget with that much to spare.
#
# HOLD_BUDGET_PINS, HOLD_BUDGET_UNCERTAINTY, HOLD_BUDGET_LAUNCH and
# HOLD_BUDGET_DERATE: clock pins of registers that capture a hardened block's
# outputs, repaired against a larger hold uncertainty than the SDC's. The base is
# HOLD_BUDGET_UNCERTAINTY (ps). Where the block's side of a path gives more than
# HOLD_BUDGET_LAUNCH (ps, the block's output budget) over the block's mean register
# arrival at FF, the pin takes the excess on top, so that the capture side is held
# to its share whatever the block gives. The mean is the comment that the block's FF
# view carries (flow/pea_cluster_views/liberty.tcl); HOLD_BUDGET_DERATE is the SDC's
# early cell derate, which flat timing applies to the block's own clock tree.

# Ports: the SDC's minimum port delays, as commands that set them again.
proc backend_port_budget_set {} {
  if {![info exists ::env(HOLD_BUDGET_PORTS)]} {
    return {}
  }
  set names [lmap port [get_ports $::env(HOLD_BUDGET_PORTS)] {get_full_name $port}]
  if {![llength $names]} {
    utl::error FLW 85 "HOLD_BUDGET_PORTS: no port matches '$::env(HOLD_BUDGET_PORTS)'"
  }
  set path [file normalize hold_budget_ports.sdc]
  write_sdc -digits 4 $path
  set in [open $path]
  set lines [split [read $in] \n]
  close $in
  file delete $path
  set restore {}
  foreach line $lines {
    if {![regexp {^(set_(?:input|output)_delay) (\S+) (.* -min .*) \[get_ports \{([^\}]+)\}\]$} $line -> command value words port]} {
      continue
    }
    if {$port ni $names} {
      continue
    }
    regsub { -add_delay} $words {} words
    dict set restore $port "$command $value $words \[get_ports \{$port\}\]"
    uplevel #0 "$command [expr {$value - $::env(HOLD_BUDGET_PORT_EXTRA)}] $words \[get_ports \{$port\}\]"
  }
  if {[dict size $restore] != [llength $names]} {
    utl::error FLW 86 "HOLD_BUDGET_PORTS: [llength $names] ports, [dict size $restore] with a minimum port delay"
  }
  utl::report "Hold budget: [dict size $restore] ports repaired $::env(HOLD_BUDGET_PORT_EXTRA) ps beyond the SDC"
  return $restore
}

# Mean register arrival at FF of each hardened block, from its FF view: {cell ps}
proc backend_block_means {} {
  set means {}
  foreach lib $::env(LIBERTY_FAST) {
    if {[file extension $lib] eq ".gz"} {
      continue
    }
    set in [open $lib]
    set text [read $in]
    close $in
    if {[regexp {/\* mean_register_arrival : ([-0-9.]+) \*/} $text -> mean]} {
      if {![regexp {\mcell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $text -> cell]} {
        utl::error FLW 87 "$lib gives a mean register arrival but no cell"
      }
      dict set means $cell $mean
    }
  }
  return $means
}

# Capture registers: the uncertainty of each budget pin, set on the pin; the pins.
proc backend_hold_budget_set {} {
  if {![info exists ::env(HOLD_BUDGET_PINS)]} {
    return {}
  }
  set budget_pins [get_pins $::env(HOLD_BUDGET_PINS)]
  if {![llength $budget_pins]} {
    utl::error FLW 62 "HOLD_BUDGET_PINS: no pin matches '$::env(HOLD_BUDGET_PINS)'"
  }
  set base $::env(HOLD_BUDGET_UNCERTAINTY)
  if {![info exists ::env(HOLD_BUDGET_LAUNCH)]} {
    set_clock_uncertainty -hold $base $budget_pins
    return $budget_pins
  }
  set means [backend_block_means]
  if {![dict size $means]} {
    utl::error FLW 88 "HOLD_BUDGET_LAUNCH: no view in LIBERTY_FAST gives a mean register arrival"
  }
  set budget $::env(HOLD_BUDGET_LAUNCH)
  set derate $::env(HOLD_BUDGET_DERATE)
  set raised 0
  set worst 0.0
  foreach clock_pin $budget_pins {
    set excess 0.0
    set inst [get_cells -of_objects $clock_pin]
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
      if {[get_full_name $pin] eq [get_full_name $clock_pin]} {
        continue
      }
      set ends [find_timing_paths -to $pin -path_delay min -corner fast -group_path_count 1 -endpoint_path_count 1]
      if {![llength $ends]} {
        continue
      }
      set points [get_property [lindex $ends 0] points]
      foreach point $points {
        set out [get_property $point pin]
        set block [get_cells -of_objects $out]
        set cell [get_property $block ref_name]
        if {![dict exists $means $cell] || [get_property $out direction] ne "output"} {
          continue
        }
        set clocks [get_pins -of_objects $block -filter "direction == input && is_clock == 1"]
        if {[llength $clocks] != 1} {
          utl::error FLW 89 "[get_full_name $block]: [llength $clocks] clock pins, where one was expected"
        }
        set given [expr {[get_property $point arrival] - [get_property $clocks arrival_min_rise] - $derate * [dict get $means $cell]}]
        set excess [expr {max($excess, $given - $budget)}]
        break
      }
    }
    set_clock_uncertainty -hold [expr {$base + $excess}] $clock_pin
    if {$excess > 0} {
      incr raised
      set worst [expr {max($worst, $excess)}]
    }
  }
  utl::report [format "Hold budget: %d capture pins, %d of them %.1f ps at most over %s ps" [llength $budget_pins] $raised $worst $base]
  return $budget_pins
}

proc backend_hold_budget_unset {budget_pins restore} {
  if {[llength $budget_pins]} {
    unset_clock_uncertainty -hold $budget_pins
  }
  dict for {port command} $restore {
    uplevel #0 $command
  }
}

# Hold repair. HOLD_CELLS names delay cells that the platform's dont-use list bars
# (ASAP7's HB*xp67 fall under *xp*) and that hold repair alone may take: the
# resizer picks the buffer with the most hold delay per area, and one delay cell
# then stands where a string of BUFx2 would. They are barred again afterwards, so
# that no other repair uses them.
proc backend_repair_hold {} {
  set cells {}
  if {[info exists ::env(HOLD_CELLS)] && $::env(HOLD_CELLS) ne ""} {
    set cells [get_lib_cells $::env(HOLD_CELLS)]
    if {![llength $cells]} {
      utl::error FLW 59 "HOLD_CELLS: no cell matches '$::env(HOLD_CELLS)'"
    }
    unset_dont_use $cells
  }
  set restore [backend_port_budget_set]
  set budget_pins [backend_hold_budget_set]
  set failed [catch {repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -allow_setup_violations} message]
  backend_hold_budget_unset $budget_pins $restore
  if {[llength $cells]} {
    set_dont_use $cells
  }
  return [list $failed $message]
}

# Driver pins over the slew target of repair_design (SLEW_MARGIN). The target is
# taken from the worst pin's limit, and the design's limit is lowered to it only
# for the report, so the stage runs this last of all.
proc backend_slew_margin {path} {
  report_check_types -max_slew > $path.worst
  set in [open $path.worst]
  set report [read $in]
  close $in
  if {![regexp -line {^\S+\s+([0-9.]+)\s+[0-9.]+\s+-?[0-9.]+} $report -> limit]} {
    utl::error FLW 63 "No slew limit found in the slew report"
  }
  set margin 0
  if {[info exists ::env(SLEW_MARGIN)]} {
    set margin $::env(SLEW_MARGIN)
  }
  set target [expr {$limit * (100 - $margin) / 100.0}]
  set_max_transition $target [current_design]
  report_check_types -max_slew -violators > $path.all
  set in [open $path.all]
  set rows {}
  foreach line [split [read $in] \n] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+} $line -> name slew]} {
      # Macros' pins are left out, since repair cannot reach their drivers
      set pin [get_pins -quiet $name]
      set inst [[ord::get_db_block] findInst [file dirname $name]]
      if {[llength $pin] && [get_property $pin direction] eq "output" && $inst ne "NULL"
          && ![[$inst getMaster] isBlock]} {
        lappend rows [format "%-60s %8.1f" $name $slew]
      }
    }
  }
  close $in
  set out [open $path w]
  puts $out [format "drivers over %.1f ps (limit %.1f less %s%%): %d" $target $limit $margin [llength $rows]]
  puts $out [join $rows \n]
  close $out
  file delete $path.worst $path.all
}

# Legalization after repair. A level with fences names the script that gives new
# cells their fence (NEW_CELLS_TCL).
proc backend_legalize {} {
  if {[info exists ::env(NEW_CELLS_TCL)]} {
    source $::env(NEW_CELLS_TCL)
    place_new_cells
  }
  detailed_placement
}

# Electrical repair. The SDC holds the test controls (scan_en, scan_mode) constant
# by case analysis, and the repair then skips their nets: their slews go untimed,
# while sign-off measures them. REPAIR_FREE_PORTS names the ports whose case
# analysis is lifted for repair_design alone; their paths are false meanwhile, and
# the SDC is read again afterwards.
proc backend_repair_design {built} {
  set free {}
  if {[info exists ::env(REPAIR_FREE_PORTS)]} {
    set free $::env(REPAIR_FREE_PORTS)
  }
  if {[llength $free]} {
    set ports [get_ports $free]
    if {[llength $ports] != [llength $free]} {
      utl::error FLW 58 "REPAIR_FREE_PORTS: not every port of '$free' exists"
    }
    unset_case_analysis $ports
    set_false_path -from $ports
  }
  # SLEW_MARGIN (%) leaves room for extracted wires, which are slower than estimated
  if {[info exists ::env(SLEW_MARGIN)]} {
    repair_design -slew_margin $::env(SLEW_MARGIN)
  } else {
    repair_design
  }
  # Read again without backend_sdc's capture of the log, which may be active
  # around this call. That check passed at the session's first reading.
  if {[llength $free]} {
    set ::clock_tree_built $built
    read_sdc $::env(SDC)
    if {$built} {
      set_propagated_clock [all_clocks]
    }
  }
}
