set out $::env(CHECK_OUT)
file mkdir [file dirname $out]
set summary [open $out.new w]
sta::set_thread_count $::env(CHECK_THREADS)

proc finding {text} {
  puts $::summary "finding $text"
  puts "FINDING: $text"
}

# Warnings from a step, caught so that a step that matched nothing fails the run
proc quiet_step {label pattern script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} message]
  set log [sta::redirect_string_end]
  puts -nonewline $log
  if {$failed} {
    finding "$label: $message"
    return 0
  }
  set matches [lsearch -all -inline -regexp [split $log \n] $pattern]
  foreach line [lrange $matches 0 9] {
    finding "$label: [string trim $line]"
  }
  if {[llength $matches] > 10} {
    finding "$label: [llength $matches] warnings in all"
  }
  return 1
}

# LIBRARIES AND NETLIST
foreach lib $::env(CHECK_LIBERTY) {
  read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
if {![quiet_step link {[Ww]arning} {link_design -no_black_boxes $::env(CHECK_TOP)}]} {
  close $summary
  exit 1
}
set leaves [get_cells -hierarchical * -filter "is_hierarchical == 0"]
set unlinked 0
set blocks 0
foreach inst $leaves {
  set cell [get_property $inst liberty_cell]
  if {$cell in {"" NULL}} {
    incr unlinked
  } elseif {[get_property $inst ref_name] eq $::env(CHECK_BLOCK)} {
    incr blocks
  }
}
if {$unlinked} {
  finding "$unlinked leaf instances have no library cell"
}
puts $summary "cells [llength $leaves]"
puts $summary "blocks $blocks"

# PARASITICS
# A driver without parasitics counts only when it has loads, which an unused
# address bit at a port has not.
quiet_step read_spef {[Ww]arning} {
  read_spef $::env(CHECK_SPEF)
}

proc has_loads {name} {
  set object [get_pins -quiet $name]
  set port [get_ports -quiet $name]
  if {$object eq "" && $port ne ""} {
    set object [sta::get_port_pin $port]
  }
  foreach net [get_nets -quiet -of_objects $object] {
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin direction] in {input bidirect}} {
        return 1
      }
    }
    foreach port [get_ports -quiet -of_objects $net] {
      if {[get_property $port direction] in {output bidirect}} {
        return 1
      }
    }
  }
  return 0
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
  finding "no parasitic annotation report"
}
set section ""
set unannotated 0
set partial 0
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ (partially )?unannotated} $line -> part]} {
    set section [expr {$part eq "" ? "full" : "partial"}]
  } elseif {$section eq "full" && [regexp {^ (\S.*)$} $line -> name]} {
    if {[has_loads $name]} {
      incr unannotated
    }
  } elseif {$section eq "partial" && [regexp {^ (\S.*)$} $line]} {
    incr partial
  }
}
puts $summary "unannotated $unannotated"
puts $summary "partial $partial"

# CONSTRAINTS
foreach sdc $::env(CHECK_SDC) {
  quiet_step "source [file tail $sdc]" {not found|no valid objects|[Ww]arning|[Ee]rror} {
    source $sdc
  }
}
foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} {
    finding "clock [get_name $clock] is not propagated"
  }
}

# SLACK
# Over every check, register and port alike, as sign-off's figures take it
puts $summary [format "setup %.4f" [worst_slack -max]]
puts $summary [format "hold %.4f" [worst_slack -min]]
close $summary
file rename -force $out.new $out
