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
  # HOLD_BUDGET_PINS and HOLD_BUDGET_UNCERTAINTY (ps): registers repaired against a
  # larger hold uncertainty than the SDC's, where a port budget gives their side of
  # the path less than the whole slack
  set budget_pins {}
  if {[info exists ::env(HOLD_BUDGET_PINS)]} {
    set budget_pins [get_pins $::env(HOLD_BUDGET_PINS)]
    if {![llength $budget_pins]} {
      utl::error FLW 62 "HOLD_BUDGET_PINS: no pin matches '$::env(HOLD_BUDGET_PINS)'"
    }
    set_clock_uncertainty -hold $::env(HOLD_BUDGET_UNCERTAINTY) $budget_pins
  }
  set failed [catch {repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -allow_setup_violations} message]
  if {[llength $budget_pins]} {
    unset_clock_uncertainty -hold $budget_pins
  }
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
