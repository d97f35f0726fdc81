foreach lib $::env(LIBERTY) {
  read_liberty $lib
}
read_db $::env(IN_DB)
read_spef $::env(SPEF)

# The committed SDC files of the mode, read in order
set sdc_files [lmap path $::env(SDC) {file normalize $path}]
set scratch [file tail $::env(OUT_SDC)].part
set sdc_lines [dict create]
foreach path $sdc_files {
  set in [open $path]
  dict set sdc_lines $path [split [read $in] \n]
  close $in
}

# Statements of a written SDC: continuation lines joined, spaces collapsed
proc written_statements {path} {
  set in [open $path]
  set text [string map [list "\\\n" " "] [read $in]]
  close $in
  set statements {}
  foreach line [split $text \n] {
    set line [regsub -all {\s+} [string trim $line] " "]
    if {$line ne "" && ![string match "#*" $line]} {
      lappend statements $line
    }
  }
  return $statements
}

# The comment lines right above a line of the committed SDC and the comment at
# its end, without the capital section labels
proc reason_at {path line} {
  set lines [dict get $::sdc_lines $path]
  set reason {}
  for {set index [expr {$line - 2}]} {$index >= 0} {incr index -1} {
    set text [string trim [lindex $lines $index]]
    if {![string match "#*" $text]} {
      break
    }
    if {![regexp {^#\s*[A-Z0-9 ,/-]+$} $text]} {
      set reason [linsert $reason 0 $text]
    }
  }
  if {[regexp {;\s*(#.*)$} [lindex $lines [expr {$line - 1}]] -> tail]} {
    lappend reason $tail
  }
  return $reason
}

proc sdc_line {} {
  for {set level [info frame]} {$level > 0} {incr level -1} {
    set frame [info frame $level]
    if {[dict get $frame type] eq "source" && [file normalize [dict get $frame file]] in $::sdc_files} {
      return [list [file normalize [dict get $frame file]] [dict get $frame line]]
    }
  }
  utl::error FLW 61 "An exception was set outside [join $::sdc_files {, }]"
}

# EXCEPTION REASONS
# The constraints are written before and after each exception command. The
# statements that the command added take the comment above it in the committed
# SDC, where its written reason stands.
set reasons [dict create]
proc exception_enter {command op} {
  write_sdc -no_timestamp $::scratch
  set ::before [dict create]
  foreach statement [written_statements $::scratch] {
    dict set ::before $statement 1
  }
}
proc exception_leave {command code result op} {
  lassign [sdc_line] path line
  set reason [reason_at $path $line]
  if {![llength $reason]} {
    utl::error FLW 62 "No reason above line $line of $path: $command"
  }
  write_sdc -no_timestamp $::scratch
  set added 0
  foreach statement [written_statements $::scratch] {
    if {![dict exists $::before $statement]} {
      dict set ::reasons $statement $reason
      incr added
    }
  }
  if {!$added} {
    utl::error FLW 63 "Line $line of $path wrote no statement: $command"
  }
}
set exception_commands {set_case_analysis set_false_path set_max_delay set_min_delay set_multicycle_path
  set_disable_timing set_clock_groups}
foreach command $exception_commands {
  trace add execution $command enter exception_enter
  trace add execution $command leave exception_leave
}

# CONSTRAINTS
# As sign-off reads them: parasitics first, a built tree, the clocks propagated
set ::env(SIGNOFF_MODE) $::env(MODE)
set ::clock_tree_built 1
foreach path $sdc_files {
  source $path
}
foreach command $exception_commands {
  trace remove execution $command enter exception_enter
  trace remove execution $command leave exception_leave
}
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $scratch

# PORT DELAYS
# OpenSTA counts a delay with a reference pin from the clock's arrival at that pin,
# the late one for -max and the early one for -min, with no reconvergence credit.
# An input delay therefore becomes the budget plus that arrival, and an output
# delay the budget less it.
set references [dict create]
set out {}
set delays 0
foreach statement [written_statements $scratch] {
  if {[regexp {^(set_(input|output)_delay) (-?[0-9.]+) (.*) -reference_pin (\[get_pins \{[^\}]+\}\]) (.*)$} \
         $statement -> command direction budget head reference tail]} {
    set flags "$head $tail"
    if {![regexp {(^| )-(max|min)( |$)} $flags -> - side]} {
      utl::error FLW 64 "No -max or -min in: $statement"
    }
    set pin [eval [string range $reference 1 end-1]]
    if {[llength $pin] != 1} {
      utl::error FLW 65 "Reference pin not found: $reference"
    }
    set arrival [get_property $pin arrival_${side}_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      utl::error FLW 66 "No clock arrival at [get_full_name $pin]"
    }
    regexp -- {-clock \[get_clocks \{([^\}]+)\}\]} $flags -> clock
    dict set references [list $clock $side [get_full_name $pin]] $arrival
    set delay [expr {$direction eq "input" ? $budget + $arrival : $budget - $arrival}]
    lappend out [format "%s %.4f %s %s" $command $delay $head $tail]
    incr delays
  } elseif {[string match "*-reference_pin*" $statement]} {
    utl::error FLW 67 "Unread reference pin in: $statement"
  } else {
    if {[dict exists $reasons $statement]} {
      lappend out {*}[dict get $reasons $statement]
    }
    lappend out $statement
  }
}
if {!$delays} {
  utl::error FLW 68 "No port delay with a reference pin in [join $sdc_files {, }]"
}

# HEADER
set header [list \
  "# Generated by flow/handoff/sdc.tcl from $::env(SOURCE_LABEL) at $::env(CORNER), mode $::env(MODE)" \
  "# Port delays are the budgets of the committed SDC, moved by the clock arrival at one register near the mean:"]
dict for {key arrival} $references {
  lassign $key clock side pin
  lappend header [format "#   %s at %s, %s %.4f ps" $clock $pin [dict get {max late min early} $side] $arrival]
}
lappend header "# Inputs add the arrival to the budget and outputs take it away. The reasons for exceptions are the committed SDC's."
set file [open $scratch w]
puts $file [join [concat $header $out] \n]
close $file
file rename -force $scratch $::env(OUT_SDC)
utl::report "Port delays written as numbers: $delays, exceptions with reasons: [dict size $reasons]"
