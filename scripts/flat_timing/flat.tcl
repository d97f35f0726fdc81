set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set side [dict get {SS max FF min} $corner]
set out $::env(FLAT_OUT)
file mkdir $out
sta::set_thread_count $::env(FLAT_THREADS)

proc finding {text} {
  set file [open $::out/findings.txt a]
  puts $file $text
  close $file
  puts "FINDING: $text"
}

# Warnings from a step, caught so that a step that matched nothing fails the run
proc quiet_step {label pattern script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} message]
  set log [sta::redirect_string_end]
  puts -nonewline $log
  if {$failed} {
    error "$label: $message"
  }
  set matches [lsearch -all -inline -regexp [split $log \n] $pattern]
  foreach line [lrange $matches 0 9] {
    finding "$label: [string trim $line]"
  }
  if {[llength $matches] > 10} {
    finding "$label: [llength $matches] warnings in all"
  }
}

# LIBRARIES
foreach lib $::env(FLAT_LIBERTY) {
  read_liberty $lib
}

# NETLISTS
read_verilog $::env(FLAT_CLUSTER_V)
read_verilog $::env(FLAT_TOP_V)
quiet_step link {[Ww]arning} {
  link_design -no_black_boxes $::env(FLAT_TOP_MODULE)
}

set cluster_module $::env(FLAT_CLUSTER_MODULE)
set clusters {}
foreach inst [get_cells *] {
  if {[get_property $inst ref_name] eq $cluster_module} {
    if {![get_property $inst is_hierarchical]} {
      finding "[get_full_name $inst] is linked to a library cell, not to the $cluster_module netlist"
    }
    lappend clusters $inst
  }
}
if {![llength $clusters]} {
  finding "no instance of $cluster_module in $::env(FLAT_TOP_MODULE)"
}

set leaves [get_cells -hierarchical * -filter "is_hierarchical == 0"]
set unlinked 0
foreach inst $leaves {
  if {[get_property $inst liberty_cell] in {"" NULL}} {
    incr unlinked
  }
}
if {$unlinked} {
  finding "$unlinked leaf instances have no library cell"
}
set cell_count [llength $leaves]
puts "leaf instances $cell_count, $cluster_module instances [llength $clusters]"

# PARASITICS
# Each cluster instance takes the one cluster extraction under its own path.
quiet_step read_spef {[Ww]arning} {
  read_spef $::env(FLAT_TOP_SPEF)
  foreach inst $clusters {
    read_spef -path [get_full_name $inst] $::env(FLAT_CLUSTER_SPEF)
  }
}

# Drivers without parasitics; a driver without loads is left out, such as an unused
# address bit at a port.
proc has_loads {name} {
  set object [get_pins -quiet $name]
  set port [get_ports -quiet $name]
  if {$object eq "" && $port ne ""} {
    set object [sta::get_port_pin $port]
  }
  foreach net [get_nets -quiet -of_objects $object] {
    if {$net eq "NULL"} {
      continue
    }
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
set file [open $out/annotation.rpt w]
puts -nonewline $file $annotation
close $file
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
  finding "no parasitic annotation report"
}
set section ""
set unannotated 0
set unloaded 0
set partial 0
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ (partially )?unannotated} $line -> part]} {
    set section [expr {$part eq "" ? "full" : "partial"}]
  } elseif {$section eq "full" && [regexp {^ (\S.*)$} $line -> name]} {
    if {[has_loads $name]} {
      incr unannotated
    } else {
      incr unloaded
    }
  } elseif {$section eq "partial" && [regexp {^ (\S.*)$} $line]} {
    incr partial
  }
}
puts "parasitics: $unannotated drivers unannotated, $partial partially, $unloaded unloaded drivers left out"
if {$unannotated || $partial} {
  finding "drivers without full parasitics: $unannotated unannotated, $partial partially (annotation.rpt)"
}

# CONSTRAINTS
# The SDC sees a built tree, so at_mean_arrival returns reference pins and every clock is propagated.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
quiet_step read_sdc {not found|no valid objects|[Ee]rror} {
  read_sdc $::env(FLAT_SDC)
}
foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} {
    finding "clock [get_name $clock] is not propagated"
  }
}
if {![llength [all_clocks]]} {
  finding "no clock defined"
}

# CHECKS
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set setup_log [sta::redirect_string_end]
set setup_file [open $out/check_setup.rpt w]
puts -nonewline $setup_file $setup_log
close $setup_file
if {[regexp -line {^Warning: There (?:is|are) (\d+) (unclocked register/latch pins?)} $setup_log -> count what]} {
  finding "check_setup: $count $what"
}

# SLACK
set worst [worst_slack -$side]
set total [total_negative_slack -$side]
report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap input_pins fanout} -digits 1 > $out/worst_paths.rpt
report_tns -$side > $out/tns.rpt

# BUS STAGES
# Registers of the top by instance name, escapes removed
set top_registers {}
foreach cell [all_registers -edge_triggered -cells] {
  set name [string map {\\ {}} [get_full_name $cell]]
  if {![regexp {^g_cluster} $name]} {
    lappend top_registers [list $name $cell]
  }
}
proc registers {pattern} {
  set found {}
  foreach entry $::top_registers {
    if {[string match $pattern [lindex $entry 0]]} {
      lappend found [lindex $entry 1]
    }
  }
  return $found
}

# Cluster pins by port name and direction
proc cluster_pins {pattern direction} {
  set found {}
  foreach inst $::clusters {
    foreach pin [get_pins -of_objects $inst] {
      if {[get_property $pin direction] eq $direction && [string match $pattern [get_name $pin]]} {
        lappend found $pin
      }
    }
  }
  return $found
}

# Bus, stage and the find_timing_paths arguments of the stage; an empty object list
# leaves the stage out.
set stages {}
set stations [registers u_station_*]
set west_column {}
foreach prefix {u_tile_slice u_distributor u_group_sync u_collector u_apb_bridge u_apb_regs u_reset_stretch u_reset_sync_core u_reset_sync_apb} {
  lappend west_column {*}[registers $prefix/*]
}
foreach bus {tw cfg rs sync sts rst} {
  lappend stages $bus "west column to station" [list -from $west_column -to [registers "u_station_*/cluster_${bus}_*"]]
  lappend stages $bus "station to cluster" [list -from $stations -through [cluster_pins "${bus}_*" input]]
  lappend stages $bus "cluster to station" [list -through [cluster_pins "${bus}_*" output] -to $stations]
  lappend stages $bus "station to west column" [list -from [registers "u_station_*/${bus}_*"] -to $west_column]
}
lappend stages \
  chain "cluster to cluster" [list -through [cluster_pins chain_* output]] \
  scan "cluster scan out" [list -through [cluster_pins scan_out* output]] \
  tile "tile input ports" [list -from [get_ports -quiet {tile_t* tile_tdest*}]] \
  tile "tile_tready port" [list -to [get_ports -quiet tile_tready]] \
  res "collector to result slice" [list -from [registers u_collector/*] -to [registers u_result_slice/*]] \
  res "result slice to collector" [list -from [registers u_result_slice/*] -to [registers u_collector/*]] \
  res "result output ports" [list -to [get_ports -quiet {res_tdata* res_tvalid res_tlast res_tid*}]] \
  res "res_tready port" [list -from [get_ports -quiet res_tready]] \
  fab "fabric input ports" [list -from [get_ports -quiet fab_in_*]] \
  fab "west stage to middle stage" [list -from [registers u_fabric_west/*] -to [registers u_fabric_middle/*]] \
  fab "fabric output ports" [list -to [get_ports -quiet fab_out_*]] \
  apb "APB input ports" [list -from [get_ports -quiet {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]] \
  apb "APB and irq output ports" [list -to [get_ports -quiet {apb_prdata* apb_pready apb_pslverr irq}]]

set table [open $out/bus.csv w]
puts $table "mode,corner,check,bus,stage,slack_ps,startpoint,endpoint"
set check [dict get {max setup min hold} $side]
foreach {bus stage selection} $stages {
  set empty 0
  foreach {option objects} $selection {
    if {![llength $objects]} {
      set empty 1
    }
  }
  if {$empty} {
    continue
  }
  set paths [find_timing_paths {*}$selection -path_delay $side -sort_by_slack \
    -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    puts $table "$mode,$corner,$check,$bus,$stage,none,,"
    continue
  }
  set path [lindex $paths 0]
  set start [string map {, ;} [get_full_name [get_property $path startpoint]]]
  set end [string map {, ;} [get_full_name [get_property $path endpoint]]]
  puts $table [format "%s,%s,%s,%s,%s,%.1f,%s,%s" $mode $corner $check $bus $stage \
    [get_property $path slack] $start $end]
}
close $table

# SUMMARY
set summary [open $out/summary.txt w]
puts $summary "mode $mode"
puts $summary "corner $corner"
puts $summary "check $check"
puts $summary "cells $cell_count"
puts $summary "clusters [llength $clusters]"
puts $summary [format "worst_slack_ps %.1f" $worst]
puts $summary [format "tns_ps %.1f" $total]
close $summary
