set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set side [dict get {SS max FF min} $corner]
set check [dict get {max setup min hold} $side]
set out $::env(FLAT_OUT)
file mkdir $out
sta::set_thread_count $::env(FLAT_THREADS)

set started [clock seconds]
proc stamp {label} {
  puts "STEP $label at [expr {[clock seconds] - $::started}] s"
}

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
  if {$mode eq "shift"} {
    read_sdc $::env(FLAT_SHIFT_SDC)
  }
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
stamp "slack"
set worst [worst_slack -$side]
set total [total_negative_slack -$side]
report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap input_pins fanout} -digits 1 > $out/worst_paths.rpt
report_tns -$side > $out/tns.rpt

# SRAM INSTANCES
# A path that starts or ends at an SRAM rests on its typical-only view.
set srams {}
foreach cell [get_cells -quiet -hierarchical -filter "ref_name =~ fakeram*" *] {
  dict set srams [get_full_name $cell] 1
}
proc on_sram {pin_name} {
  return [dict exists $::srams [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]]
}
proc path_on_sram {points} {
  return [expr {[on_sram [get_full_name [get_property [lindex $points 0] pin]]]
    || [on_sram [get_full_name [get_property [lindex $points end] pin]]]}]
}

# Path ends last only until the next search, so their names are taken at once.
set worst_ends {}
set worst_on_sram 0
set least ""
foreach path [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1 -endpoint_path_count 1] {
  if {$least eq "" || [get_property $path slack] < $least} {
    set least [get_property $path slack]
    set worst_ends [list [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    set worst_on_sram [path_on_sram [get_property $path points]]
  }
}

# CLOCK ARRIVAL MEANS
# Port budgets count from the mean clock arrival at a level's registers. The SDC's reference pin is taken
# at its late arrival in setup checks and its early arrival in hold checks, so each register's late and
# early arrival is averaged here as well as the midpoint that the SDC helper ranks by. Each cluster
# instance has its own mean, the top one for each clock.
stamp "clock means"
set cluster_prefixes {}
foreach inst $clusters {
  lappend cluster_prefixes "[get_full_name $inst]/"
}
proc cluster_of {name} {
  set index 0
  foreach prefix $::cluster_prefixes {
    if {[string first $prefix $name] == 0} {
      return $index
    }
    incr index
  }
  return -1
}

set arrivals {}
if {[info commands ::clock_arrival::edges] eq ""} {
  finding "clock means: the SDC did not source the clock arrival helper"
} else {
  sta::worst_slack_cmd max
  foreach pin [sta::all_registers -clock_pins] {
    if {[[[$pin instance] cell] name] in {fakeram_256x128 fakeram_256x64}} {
      continue
    }
    set vertex [lindex [$pin vertices] 0]
    set edge [::clock_arrival::active_edge $vertex]
    if {$edge eq ""} {
      continue
    }
    set times {}
    foreach limit {min max} {
      dict for {key time} [::clock_arrival::edges $vertex $edge $limit] {
        dict lappend times [list [lindex $key 0] $limit] [sta::time_sta_ui $time]
      }
    }
    set index [cluster_of [sta::get_full_name $pin]]
    foreach clock [lsort -unique [lmap key [dict keys $times] {lindex $key 0}]] {
      if {![dict exists $times [list $clock min]] || ![dict exists $times [list $clock max]]} {
        continue
      }
      set early [tcl::mathfunc::min {*}[dict get $times [list $clock min]]]
      set late [tcl::mathfunc::max {*}[dict get $times [list $clock max]]]
      set entry [list [expr {($early + $late) / 2}] $early $late]
      if {$index < 0} {
        dict lappend arrivals "top $clock" $entry
      } else {
        dict lappend arrivals "cluster $index" $entry
        dict lappend arrivals "clusters $clock" $entry
      }
    }
  }
}
set means {}
set table [open $out/means.csv w]
puts $table "mode,corner,level,clock,registers,mean_ps,early_mean_ps,late_mean_ps,earliest_ps,latest_ps"
dict for {key entries} $arrivals {
  set count [llength $entries]
  set average {}
  foreach column {0 1 2} {
    lappend average [expr {[tcl::mathop::+ {*}[lmap entry $entries {lindex $entry $column}]] / $count}]
  }
  dict set means $key $average
  lassign $key level clock
  if {$level eq "cluster"} {
    set level [string trimright [lindex $cluster_prefixes $clock] /]
    set clock clk
  }
  puts $table [format "%s,%s,%s,%s,%d,%.1f,%.1f,%.1f,%.1f,%.1f" $mode $corner $level $clock $count {*}$average \
    [tcl::mathfunc::min {*}[lmap entry $entries {lindex $entry 1}]] \
    [tcl::mathfunc::max {*}[lmap entry $entries {lindex $entry 2}]]]
}
close $table

# The mean that a check counts from: early at hold, late at setup
proc mean_of {key} {
  if {![dict exists $::means $key]} {
    finding "clock means: no registers for $key"
    return ""
  }
  return [lindex [dict get $::means $key] [expr {$::check eq "setup" ? 2 : 1}]]
}

# PORT BUDGETS
# Each level's SDC is run against stand-ins that record only its clocks, uncertainties and port delays.
set recorder {
  set ::clocks {}
  set ::uncertainty {}
  set ::delays {}
  proc objects {arguments} {
    set found {}
    foreach argument $arguments {
      if {![string match -* $argument]} {
        lappend found {*}$argument
      }
    }
    return $found
  }
  proc get_ports {args} { return [objects $args] }
  proc get_clocks {args} { return [objects $args] }
  proc all_clocks {} { return [dict keys $::clocks] }
  proc at_mean_arrival {clock} { return [list -clock $clock] }
  foreach command {source set_timing_derate get_lib_cells set_case_analysis set_driving_cell set_load
                   all_inputs all_outputs set_max_delay set_false_path} {
    proc $command {args} {}
  }
  proc unknown {args} { error "no stand-in for [lindex $args 0]" }
  proc create_clock {args} {
    set name ""
    set period ""
    set sources {}
    for {set i 0} {$i < [llength $args]} {incr i} {
      switch -- [lindex $args $i] {
        -name { set name [lindex $args [incr i]] }
        -period { set period [lindex $args [incr i]] }
        -waveform { incr i }
        -add {}
        default { lappend sources {*}[lindex $args $i] }
      }
    }
    if {$name eq ""} {
      set name [lindex $sources 0]
    }
    dict set ::clocks $name $period
  }
  proc set_clock_uncertainty {args} {
    set checks {setup hold}
    set values {}
    foreach argument $args {
      switch -- $argument {
        -setup { set checks setup }
        -hold { set checks hold }
        default { lappend values $argument }
      }
    }
    lassign $values value clocks
    foreach clock $clocks {
      foreach check $checks {
        dict set ::uncertainty $clock $check $value
      }
    }
  }
  proc port_delay {direction arguments} {
    set clock ""
    set sides {max min}
    set values {}
    for {set i 0} {$i < [llength $arguments]} {incr i} {
      switch -- [lindex $arguments $i] {
        -clock { set clock [lindex $arguments [incr i]] }
        -reference_pin { incr i }
        -max { set sides max }
        -min { set sides min }
        -add_delay - -rise - -fall - -clock_fall - -network_latency_included - -source_latency_included {}
        default { lappend values [lindex $arguments $i] }
      }
    }
    lassign $values value ports
    lappend ::delays [list $direction $clock $sides $value $ports]
  }
  proc set_input_delay {args} { port_delay input $args }
  proc set_output_delay {args} { port_delay output $args }
}

# {clocks uncertainty groups}: groups keyed by direction and port patterns, with clock, max and min
proc sdc_budgets {file} {
  set child [interp create]
  $child eval $::recorder
  $child eval [list set ::env(SIGNOFF_MODE) $::mode]
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {[catch {$child eval $text} message]} {
    interp delete $child
    finding "budgets: [file tail $file] could not be read: $message"
    return {{} {} {}}
  }
  set groups {}
  foreach entry [$child eval {set ::delays}] {
    lassign $entry direction clock sides value ports
    set key [list $direction $ports]
    dict set groups $key clock $clock
    foreach limit $sides {
      dict set groups $key $limit [expr {double($value)}]
    }
  }
  set result [list [$child eval {set ::clocks}] [$child eval {set ::uncertainty}] $groups]
  interp delete $child
  return $result
}

# Cluster pins by port name and direction, on the given instances (all by default)
proc cluster_pins {pattern direction {instances ""}} {
  if {$instances eq ""} {
    set instances $::clusters
  }
  set found {}
  foreach inst $instances {
    foreach pin [get_pins -of_objects $inst] {
      if {[get_property $pin direction] eq $direction && [string match $pattern [get_name $pin]]} {
        lappend found $pin
      }
    }
  }
  return $found
}

# SDC port patterns name bus bits with brackets, which string match reads as a set.
proc pins_of_group {patterns direction} {
  set found {}
  foreach pattern $patterns {
    lappend found {*}[cluster_pins [string map {[ \\[ ] \\]} $pattern] $direction]
  }
  return [lsort -unique $found]
}

# BUDGET USE
# The boundary point of a path is the first leaf pin inside the cluster that the path enters, or the
# last leaf pin inside the cluster that it leaves. At the top it is the port. Outside and inside are
# counted from the mean clock arrival at the registers of the level whose port it is.
stamp "budget use"
proc boundary {points direction} {
  set inside {}
  foreach point $points {
    lappend inside [cluster_of [get_full_name [get_property $point pin]]]
  }
  set last [expr {[llength $points] - 1}]
  for {set i 0} {$i <= $last} {incr i} {
    set here [lindex $inside $i]
    if {$here < 0} {
      continue
    }
    if {$direction eq "input" && $i > 0 && [lindex $inside [expr {$i - 1}]] != $here} {
      return [list $here [lindex $points $i]]
    }
    if {$direction eq "output" && $i < $last && [lindex $inside [expr {$i + 1}]] != $here} {
      return [list $here [lindex $points $i]]
    }
  }
  return {}
}

# In shift scan_en reaches every register of the eight clusters, about 42,000 endpoints in one group
set budget_paths 100000
set budget_table [open $out/budget.csv w]
puts $budget_table [join {mode corner check level ports direction clock objects paths
  outside_budget_ps outside_used_ps outside_margin_ps inside_budget_ps inside_used_ps inside_margin_ps
  worst_slack_ps worst_outside_ps worst_inside_ps worst_pin worst_startpoint worst_endpoint sram
  outside_pin inside_pin} ,]

proc csv_name {text} {
  return [string map {, ;} $text]
}

proc budget_use {level file} {
  global side check mode corner
  lassign [sdc_budgets $file] clocks uncertainty groups
  if {![dict size $groups]} {
    finding "budgets: no port delays in [file tail $file]"
    return
  }
  dict for {key limits} $groups {
    lassign $key direction patterns
    set clock [dict get $limits clock]
    if {![dict exists $clocks $clock] || ![dict exists $uncertainty $clock $check] || ![dict exists $limits $side]} {
      finding "budgets: $level group '$patterns' has no $clock period, $check uncertainty or $side delay in [file tail $file]"
      continue
    }
    set period [dict get $clocks $clock]
    set margin [dict get $uncertainty $clock $check]
    set delay [dict get $limits $side]

    # Objects and the searched paths
    if {$level eq "cluster"} {
      set objects [pins_of_group $patterns $direction]
      set selection [list -through $objects]
    } else {
      set objects {}
      foreach port [get_ports -quiet $patterns] {
        if {[get_property $port direction] eq $direction} {
          lappend objects $port
        }
      }
      set selection [list [expr {$direction eq "input" ? "-from" : "-to"}] $objects]
      set reference [mean_of "top $clock"]
    }
    if {![llength $objects]} {
      finding "budgets: $level group '$patterns' ($direction) matches no [expr {$level eq "cluster" ? "cluster pin" : "port"}]"
      continue
    }
    stamp "budget $level $patterns"
    set paths [find_timing_paths {*}$selection -path_delay $side -sort_by_slack \
      -group_path_count $::budget_paths -endpoint_path_count 1]

    # Budgets of the two sides. At setup they share the cycle after the uncertainty; at hold the
    # driving side must give at least the split and the receiving side may need at most the split.
    if {$check eq "setup"} {
      set outside_budget $delay
      set inside_budget [expr {$period - $margin - $delay}]
    } elseif {$direction eq "input"} {
      set outside_budget $delay
      set inside_budget $delay
    } else {
      set outside_budget [expr {$margin - $delay}]
      set inside_budget $outside_budget
    }

    set worst {}
    set least_outside {}
    set least_inside {}
    set unparsed 0
    set sram 0
    foreach path $paths {
      set slack [get_property $path slack]
      set points [get_property $path points]
      if {$level eq "cluster"} {
        set found [boundary $points $direction]
        if {![llength $found]} {
          incr unparsed
          continue
        }
        lassign $found index point
        set reference [mean_of "cluster $index"]
      } else {
        set point [lindex $points [expr {$direction eq "input" ? 0 : "end"}]]
      }
      if {$reference eq ""} {
        continue
      }
      set arrival [expr {[get_property $point arrival] - $reference}]

      # The side that launches gives the arrival, the other side takes the rest
      if {$check eq "setup"} {
        set rest [expr {$period - $margin - $arrival - $slack}]
      } else {
        set rest [expr {$arrival - $slack}]
      }
      if {$direction eq "input"} {
        set outside $arrival
        set inside $rest
      } else {
        set outside $rest
        set inside $arrival
      }
      if {$check eq "setup"} {
        set outside_margin [expr {$outside_budget - $outside}]
        set inside_margin [expr {$inside_budget - $inside}]
      } elseif {$direction eq "input"} {
        set outside_margin [expr {$outside - $outside_budget}]
        set inside_margin [expr {$inside_budget - $inside}]
      } else {
        set outside_margin [expr {$outside_budget - $outside}]
        set inside_margin [expr {$inside - $inside_budget}]
      }

      set pin_name [get_full_name [get_property $point pin]]
      set on_sram [path_on_sram $points]
      if {![llength $worst] || $slack < [lindex $worst 0]} {
        set worst [list $slack $outside $inside $pin_name \
          [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
      }
      if {![llength $least_outside] || $outside_margin < [lindex $least_outside 1]} {
        set least_outside [list $outside $outside_margin $pin_name]
      }
      if {![llength $least_inside] || $inside_margin < [lindex $least_inside 1]} {
        set least_inside [list $inside $inside_margin $pin_name]
      }
      set sram [expr {$sram || $on_sram}]
    }
    if {$unparsed} {
      finding "budgets: $unparsed paths through cluster group '$patterns' cross no cluster boundary"
    }
    if {[llength $paths] >= $::budget_paths} {
      finding "budgets: cluster group '$patterns' reached the limit of $::budget_paths paths"
    }

    set row [list $mode $corner $check $level [join $patterns " "] $direction $clock [llength $objects] [llength $paths]]
    if {![llength $worst]} {
      lappend row [format %.1f $outside_budget] "" "" [format %.1f $inside_budget] "" "" "" "" "" "" "" "" 0 "" ""
    } else {
      lassign $least_outside outside outside_margin outside_pin
      lassign $least_inside inside inside_margin inside_pin
      if {$level eq "top"} {
        # The outside of a top-level port is the chip's, known only as the SDC's figure
        set used_outside ""
        set outside_margin ""
        set worst_outside ""
        set outside_pin ""
      } else {
        set used_outside [format %.1f $outside]
        set outside_margin [format %.1f $outside_margin]
        set worst_outside [format %.1f [lindex $worst 1]]
      }
      lappend row [format %.1f $outside_budget] $used_outside $outside_margin \
        [format %.1f $inside_budget] [format %.1f $inside] [format %.1f $inside_margin] \
        [format %.1f [lindex $worst 0]] $worst_outside [format %.1f [lindex $worst 2]] \
        [csv_name [lindex $worst 3]] [csv_name [lindex $worst 4]] [csv_name [lindex $worst 5]] $sram \
        [csv_name $outside_pin] [csv_name $inside_pin]
    }
    puts $::budget_table [join $row ,]
  }
}

budget_use cluster $::env(FLAT_CLUSTER_SDC)
budget_use top $::env(FLAT_SDC)
close $budget_table

# BUS STAGES
# Registers of the top by instance name, escapes removed
stamp "bus stages"
set top_registers {}
foreach cell [all_registers -edge_triggered -cells] {
  set name [string map {\\ {}} [get_full_name $cell]]
  if {![regexp {^g_cluster} $name]} {
    lappend top_registers [list $name $cell]
  }
}
proc registers {args} {
  set found {}
  foreach entry $::top_registers {
    foreach pattern $args {
      if {[string match $pattern [lindex $entry 0]]} {
        lappend found [lindex $entry 1]
        break
      }
    }
  }
  return $found
}

proc cluster_number {inst} {
  if {[regexp {g_cluster\\?\[(\d+)\\?\]} [get_full_name $inst] -> number]} {
    return $number
  }
  return -1
}
proc clusters_numbered {args} {
  set found {}
  foreach inst $::clusters {
    if {[cluster_number $inst] in $args} {
      lappend found $inst
    }
  }
  return $found
}

# Plan bus, timing bus, stage and the find_timing_paths arguments of the stage; an empty object
# list leaves the stage out. The wire of a link between two clusters passes both partition pins in
# one timing edge, and a second -through on it matches nothing, so a link is chosen by the sending pins.
set stages {}
set west_column {}
foreach prefix {u_tile_slice u_distributor u_group_sync u_collector u_apb_bridge u_apb_regs u_reset_stretch u_reset_sync_core u_reset_sync_apb} {
  lappend west_column {*}[registers $prefix/*]
}
foreach station {west east} {
  foreach {bus toward back} [list tw station_$station returns cfg station_$station returns rs returns returns \
                                 sync returns returns sts returns returns rst reset reset] {
    set outgoing [registers "u_station_$station/cluster_${bus}_*"]
    set incoming [registers "u_station_$station/${bus}_*"]
    lappend stages \
      $toward $bus "west column to $station station" [list -from $west_column -to $outgoing] \
      $toward $bus "$station station to clusters" [list -from $outgoing -through [cluster_pins "${bus}_*" input]] \
      $back $bus "clusters to $station station" [list -through [cluster_pins "${bus}_*" output] -to $incoming] \
      $back $bus "$station station to west column" [list -from $incoming -to $west_column]
  }
}
set scan_ports_in [get_ports -quiet {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set scan_ports_out [get_ports -quiet {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
lappend stages \
  tile tile "input ports" [list -from [get_ports -quiet {tile_tdata* tile_tvalid tile_tlast tile_tdest* tile_tuser}]] \
  tile tile "tile_tready port" [list -to [get_ports -quiet tile_tready]] \
  result res "collector to result slice" [list -from [registers u_collector/*] -to [registers u_result_slice/*]] \
  result res "result slice to collector" [list -from [registers u_result_slice/*] -to [registers u_collector/*]] \
  result res "output ports" [list -to [get_ports -quiet {res_tdata* res_tvalid res_tlast res_tid*}]] \
  result res "res_tready port" [list -from [get_ports -quiet res_tready]] \
  chain chain "cluster to cluster" [list -through [cluster_pins chain_* output]] \
  chain chain "turnaround from cluster 3 to 4" [list -through [cluster_pins chain_next_out* output [clusters_numbered 3]]] \
  chain chain "turnaround from cluster 4 to 3" [list -through [cluster_pins chain_prev_out* output [clusters_numbered 4]]] \
  fabric fab "input ports" [list -from [get_ports -quiet fab_in_*]] \
  fabric fab "west stage to middle stage" [list -from [registers u_fabric_west/*] -to [registers u_fabric_middle/*]] \
  fabric fab "output ports" [list -to [get_ports -quiet fab_out_*]] \
  apb apb "input ports" [list -from [get_ports -quiet {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]] \
  apb apb "output ports and irq" [list -to [get_ports -quiet {apb_prdata* apb_pready apb_pslverr irq}]] \
  apb apb "pclk to clk crossing" [list -from [get_clocks -quiet pclk] -to [get_clocks -quiet clk]] \
  apb apb "clk to pclk crossing" [list -from [get_clocks -quiet clk] -to [get_clocks -quiet pclk]] \
  scan scan "scan_in ports to cluster 0" [list -from $scan_ports_in -through [cluster_pins scan_in* input]] \
  scan scan "cluster to cluster" [list -through [cluster_pins scan_out* output [clusters_numbered 0 1 2 3 4 5 6]]] \
  scan scan "cluster 7 to scan_out ports" [list -through [cluster_pins scan_out* output] -to $scan_ports_out] \
  scan scan "top chains from scan_in ports" [list -from [get_ports -quiet {scan_in[4] scan_in[5]}]] \
  scan scan "top chains to scan_out ports" [list -to [get_ports -quiet {scan_out[4] scan_out[5]}]] \
  reset rst "rst_n and presetn pins" [list -from [get_ports -quiet {rst_n presetn}]] \
  reset rst "stretch to the top's own registers" [list -from [registers u_reset_stretch/*] \
    -to [registers u_tile_slice/* u_distributor/* u_group_sync/* u_collector/* u_apb_regs/* u_result_slice/*]]

# Worst path of every stage, for the bus plan
sta::set_report_path_fields 0 1 0 0 0 0 0 0
sta::set_report_path_digits 1
set reports [open $out/bus_paths.rpt w]
set table [open $out/bus.csv w]
puts $table "mode,corner,check,bus,stage,slack_ps,startpoint,endpoint,plan"
foreach {plan bus stage selection} $stages {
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
    puts $table "$mode,$corner,$check,$bus,$stage,none,,,$plan"
    continue
  }
  set path [lindex $paths 0]
  set start [csv_name [get_full_name [get_property $path startpoint]]]
  set end [csv_name [get_full_name [get_property $path endpoint]]]
  puts $table [format "%s,%s,%s,%s,%s,%.1f,%s,%s,%s" $mode $corner $check $bus $stage \
    [get_property $path slack] $start $end $plan]
  sta::redirect_string_begin
  sta::report_path_end $path
  set report [sta::redirect_string_end]
  puts $reports "STAGE $plan|$bus|$stage"
  puts -nonewline $reports $report
}
close $table
close $reports

# BUS WIDTHS
set first [lindex $clusters 0]
set widths [list \
  station_west registers [llength [registers u_station_west/cluster_tw_* u_station_west/cluster_cfg_*]] \
  station_east registers [llength [registers u_station_east/cluster_tw_* u_station_east/cluster_cfg_*]] \
  returns out [llength [concat {*}[lmap pattern {tw_credit rs_* sts_* sync_full sync_req} {cluster_pins $pattern output $first}]]] \
  returns in [llength [concat {*}[lmap pattern {rs_credit sync_go sync_hold} {cluster_pins $pattern input $first}]]] \
  tile in [llength [get_ports -quiet {tile_tdata* tile_tvalid tile_tlast tile_tdest* tile_tuser}]] \
  tile out [llength [get_ports -quiet tile_tready]] \
  result out [llength [get_ports -quiet {res_tdata* res_tvalid res_tlast res_tid*}]] \
  result in [llength [get_ports -quiet res_tready]] \
  chain link [llength [cluster_pins chain_next_out* output $first]] \
  fabric in [llength [get_ports -quiet fab_in_*]] \
  fabric out [llength [get_ports -quiet fab_out_*]] \
  apb in [llength [get_ports -quiet {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]] \
  apb out [llength [get_ports -quiet {apb_prdata* apb_pready apb_pslverr irq}]] \
  scan link [llength [cluster_pins scan_out* output $first]] \
  scan top [llength [get_ports -quiet {scan_in[4] scan_in[5]}]] \
  reset station [llength [registers u_station_*/cluster_rst_*]]]
set table [open $out/width.csv w]
puts $table "plan,item,count"
foreach {plan item count} $widths {
  puts $table "$plan,$item,$count"
}
close $table

# FEEDTHROUGHS
# A timed path through an input and an output pin of one cluster would be a top-level signal that
# passes through the partition.
stamp "feedthroughs"
set feedthroughs 0
foreach inst $clusters {
  set inputs {}
  set outputs {}
  foreach pin [get_pins -of_objects $inst] {
    if {[get_name $pin] eq "clk"} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      lappend inputs $pin
    } else {
      lappend outputs $pin
    }
  }
  if {![llength $inputs] || ![llength $outputs]} {
    continue
  }
  set paths [find_timing_paths -through $inputs -through $outputs -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  foreach path $paths {
    finding "feedthrough: [get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]] passes through [get_full_name $inst]"
    incr feedthroughs
  }
}

# SUMMARY
stamp "summary"
set summary [open $out/summary.txt w]
puts $summary "mode $mode"
puts $summary "corner $corner"
puts $summary "check $check"
puts $summary "cells $cell_count"
puts $summary "clusters [llength $clusters]"
puts $summary [format "worst_slack_ps %.1f" $worst]
puts $summary [format "tns_ps %.1f" $total]
if {[llength $worst_ends]} {
  puts $summary "worst_startpoint [lindex $worst_ends 0]"
  puts $summary "worst_endpoint [lindex $worst_ends 1]"
}
puts $summary "worst_on_sram $worst_on_sram"
puts $summary "feedthrough_paths $feedthroughs"
close $summary
