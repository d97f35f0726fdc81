foreach lib $::env(LIBERTY) {
  read_liberty $lib
}
read_db $::env(IN_DB)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# The SDC copy has no set_driving_cell, because the model would otherwise carry
# the clock driver's delay in every arc.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# Both clock pins take the slew of a BUFx4-class driver outside the block.
set slew [dict get {SS 40 TT 27 FF 20} $::env(CORNER)]
set_input_transition $slew [get_ports {clk pclk}]

write_timing_model -library_name pea_top_$::env(CORNER) -cell_name pea_top $::env(OUT_LIB)

# DERATED CHECKS
# write_timing_model leaves the SDC's 5% derates out of its setup and hold values.
# Each value is searched again with the derates, from the input to the registers
# of the clock that the model relates it to, and written over the model's. The
# same search without derates must give the model's own value. Uncertainty stays
# out, because the parent adds its own.
set clock_of_pin [dict create]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_of_pin [get_full_name $source] $clock
  }
}

proc check_value {port clock type edge} {
  set side [dict get {hold_rising min setup_rising max} $type]
  set ends [find_timing_paths -${edge}_from $port -to $clock -path_delay $side \
              -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    return ""
  }
  set end [lindex $ends 0]
  set arrival [get_property [lindex [get_property $end points] 0] arrival]
  set slack [get_property $end slack]
  if {$side eq "min"} {
    return [expr {$arrival - $slack}]
  }
  return [expr {[get_property $clock period] - $arrival - $slack}]
}

set in [open $::env(OUT_LIB)]
set lines [split [read $in] \n]
close $in

# Each check value's line in the model, with its pin, clock pin, type and edge
set checks {}
set pin ""
set related ""
set type ""
set edge ""
set number 0
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set type ""
  } elseif {[regexp {^\s*timing\(\)} $line]} {
    set related ""
    set type ""
  } elseif {[regexp {related_pin : "([^"]+)";} $line -> related]} {
  } elseif {[regexp {timing_type : (\w+);} $line -> type]} {
    if {$type in {setup_falling hold_falling}} {
      utl::error FLW 71 "$pin has a $type check, which the search below does not cover"
    }
  } elseif {[regexp {(rise|fall)_constraint\(scalar\)} $line -> edge]} {
  } elseif {$type in {hold_rising setup_rising} && $edge ne ""
            && [regexp {^\s*values\("([-0-9.]+)"\);$} $line -> model]} {
    lappend checks [list $number $pin $related $type $edge $model]
    set edge ""
  }
  incr number
}
if {![llength $checks]} {
  utl::error FLW 72 "No setup or hold value found in $::env(OUT_LIB)"
}

# Inputs that start a path exception, such as the resets' set_max_delay, are
# bounded by it and not by their clock, so the search cannot find the model's
# check. Their values stay as modelled.
proc exception_ports {} {
  set path exceptions_$::env(CORNER).sdc
  write_sdc -no_timestamp $path
  set in [open $path]
  set text [string map [list "\\\n" " "] [read $in]]
  close $in
  file delete $path
  set ports {}
  foreach line [split $text \n] {
    if {![regexp {^set_(max_delay|min_delay|false_path|multicycle_path) } $line]} {
      continue
    }
    set at [string first " -from " $line]
    if {$at < 0} {
      continue
    }
    set from [string range $line $at end]
    foreach stop {" -through " " -to "} {
      set end [string first $stop $from]
      if {$end > 0} {
        set from [string range $from 0 $end]
      }
    }
    foreach {- name} [regexp -all -inline {get_ports \{([^\}]+)\}} $from] {
      lappend ports $name
    }
  }
  return [lsort -unique $ports]
}
set excepted [exception_ports]

set_clock_uncertainty 0 [all_clocks]
set derated {}
foreach check $checks {
  lassign $check number pin related type edge model
  if {![dict exists $clock_of_pin $related]} {
    utl::error FLW 73 "$pin: $type relates to $related, which is no clock source"
  }
  lappend derated [check_value [get_ports $pin] [dict get $clock_of_pin $related] $type $edge]
}
unset_timing_derate
set values {}
set kept {}
foreach check $checks value $derated {
  lassign $check number pin related type edge model
  set plain [check_value [get_ports $pin] [dict get $clock_of_pin $related] $type $edge]
  if {$value eq "" || $plain eq ""} {
    utl::error FLW 74 "No $type $edge check found from $pin to $related"
  }
  if {abs($plain - $model) > 1.0 && $pin in $excepted} {
    lappend kept "$pin $type $edge"
    set value $model
  } elseif {abs($plain - $model) > 1.0} {
    utl::error FLW 75 [format "%s %s %s: searched %.2f against the model's %.2f" $pin $type $edge $plain $model]
  }
  lappend values $value
}

foreach check $checks value $values {
  set number [lindex $check 0]
  regexp {^(\s*values\(")[-0-9.]+("\);)$} [lindex $lines $number] -> head tail
  lset lines $number [format "%s%.5f%s" $head $value $tail]
}
# MEAN REGISTER ARRIVAL
# The port budgets count from these means, which the model's clock tree paths do
# not give: those end at the clusters' clock pins.
foreach clock {clk pclk} {
  lappend lines [format "/* mean_register_arrival %s : %.3f */" $clock [mean_clock_arrival $clock]]
}
set file [open $::env(OUT_LIB) w]
puts $file [join $lines \n]
close $file
utl::report "Setup and hold values derated: [expr {[llength $values] - [llength $kept]}], kept as modelled: [join $kept {, }]"
