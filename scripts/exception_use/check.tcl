# Each set_false_path of the exceptions file must name timed paths before it is applied and leave none after.
proc fail {message} {
  puts "EXCEPTION_USE FAIL $message"
  exit 1
}

foreach lib $::env(USE_LIBERTY) {
  read_liberty $lib
}
foreach netlist $::env(USE_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(USE_TOP)
if {$::env(USE_SPEF) ne ""} {
  read_spef $::env(USE_SPEF)
}

# CONSTRAINTS
# The base file is read as it is, and the exceptions file with its false paths held back.
set ::env(SIGNOFF_MODE) $::env(USE_MODE)
set ::clock_tree_built 1
read_sdc $::env(USE_SDC)
set held {}
rename set_false_path apply_false_path
proc set_false_path {args} {
  set line ?
  for {set level [info frame]} {$level > 0} {incr level -1} {
    set frame [info frame $level]
    if {[dict get $frame type] eq "source" && [file normalize [dict get $frame file]] eq [file normalize $::env(USE_EXCEPTIONS)]} {
      set line [dict get $frame line]
      break
    }
  }
  lappend ::held [list $line $args]
}
source $::env(USE_EXCEPTIONS)
rename set_false_path {}
rename apply_false_path set_false_path
set_propagated_clock [all_clocks]
if {![llength $held]} {
  fail "no set_false_path in [file tail $::env(USE_EXCEPTIONS)]"
}

# USE
set index 0
set results {}
foreach entry $held {
  lassign $entry line arguments
  incr index
  set before [llength [find_timing_paths {*}$arguments -path_delay max -group_path_count 100000 -endpoint_path_count 1]]
  set_false_path {*}$arguments
  set after [llength [find_timing_paths {*}$arguments -path_delay max -group_path_count 100000 -endpoint_path_count 1]]
  puts "exception $index, line $line of [file tail $::env(USE_EXCEPTIONS)]: $before endpoints timed before, $after after"
  if {!$before || $after} {
    fail "the exception at line $line names $before timed endpoints before and leaves $after after"
  }
  lappend results "line $line: $before"
}
puts "EXCEPTION_USE PASS [llength $held] exceptions, endpoints at [join $results {, }]"
