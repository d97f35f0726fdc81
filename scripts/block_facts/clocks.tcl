proc fail {message} {
  puts "BLOCK_FACTS FAIL $message"
  exit 1
}

# READ
read_db $::env(FACTS_DB)
foreach lib $::env(FACTS_LIBERTY) {
  read_liberty $lib
}
set block [ord::get_db_block]

# Every logic cell must have a timing view, or the clock would stop at it unseen.
set physical_types {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
set checked {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[dict exists $checked $name]} {
    continue
  }
  dict set checked $name 1
  if {[$master getType] in $physical_types || [string match TAPCELL* $name] || [string match FILLER* $name]
      || [string match DECAP* $name]} {
    continue
  }
  if {![llength [get_lib_cells -quiet */$name]]} {
    fail "no Liberty cell for $name"
  }
}

set ::clock_tree_built 1
read_sdc $::env(FACTS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(FACTS_SPEF)

# The cluster's clock pin takes the slew that its timing views were written with.
if {$::env(FACTS_CLOCK_SLEW) ne ""} {
  set_input_transition $::env(FACTS_CLOCK_SLEW) [get_ports clk]
}

# PARASITICS
# A driver without parasitics counts only if its net has a load. The cluster's
# unused inputs cfg_wdata[31:16] have no net in the SPEF.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
  fail "no parasitic annotation report"
}
set unannotated 0
set lines [split $annotation \n]
foreach line [lrange $lines [lsearch -regexp $lines {unannotated drivers}]+1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    break
  }
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL"} {
    set net [$bterm getNet]
  } else {
    set iterm [$block findITerm $name]
    set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
  }
  if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    puts "UNANNOTATED $name"
    incr unannotated
  }
}
puts "ANNOTATION unannotated $unannotated of $listed listed"

# ARRIVALS
# Rising clock arrival (ps) of a pin from the clock's rising edge, midway between
# its earliest early and latest late arrival, as the port budgets count.
proc arrival {pin} {
  set times {}
  foreach side {min max} {
    set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ \S+ \S+ \S+ \^ \(clock (?:prop|ideal)\)} [$path tag]]} {
        dict lappend times $side [sta::time_sta_ui [$path arrival]]
      }
    }
    $paths finish
  }
  if {[dict size $times] != 2} {
    fail "no clock arrival at [get_full_name $pin]"
  }
  return [expr {([tcl::mathfunc::min {*}[dict get $times min]] + [tcl::mathfunc::max {*}[dict get $times max]]) / 2.0}]
}

proc report_group {name pins} {
  if {![llength $pins]} {
    fail "no registers in group $name"
  }
  set values {}
  foreach pin $pins {
    lappend values [arrival $pin]
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts [format "CLOCK %s %d %.3f %.3f %.3f" $name [llength $values] $mean \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  return $mean
}

# The clock pins of a clock's edge-triggered registers, blocks left out
set blocks {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      lappend blocks [$master getName]
    }
  }
}

proc register_pins {clock} {
  global blocks
  set pins {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[[[$pin instance] cell] name] ni $blocks} {
      lappend pins $pin
    }
  }
  return $pins
}

# CLOCKS
# Each mean must equal the one that the constraints count the port budgets from.
# mean_clock_arrival brings the timing up to date, so it comes first.
foreach clock $::env(FACTS_CLOCKS) {
  set reference [mean_clock_arrival $clock]
  puts [format "REFERENCE %s %.2f" $clock $reference]
  set pins [register_pins $clock]
  set mean [report_group $clock $pins]
  if {abs($mean - $reference) > 0.05} {
    fail [format "%s: mean of %d registers %.2f ps, mean_clock_arrival %.2f ps" $clock [llength $pins] $mean $reference]
  }
  set registers($clock) $pins
}

# PORT REGISTERS
# The registers that take a port's data or drive a port, by interface
proc port_registers {ports clock} {
  global registers
  set by_instance {}
  foreach pin $registers($clock) {
    dict set by_instance [get_full_name [$pin instance]] $pin
  }
  set found {}
  foreach port [get_ports $ports] {
    if {[get_property $port direction] eq "input"} {
      set ends [get_fanout -from $port -endpoints_only -flat]
    } else {
      set ends [get_fanin -to $port -startpoints_only -flat]
    }
    foreach end $ends {
      set name [get_full_name [$end instance]]
      if {[dict exists $by_instance $name]} {
        dict set found $name [dict get $by_instance $name]
      }
    }
  }
  return [dict values $found]
}

if {[info exists ::env(FACTS_PORT_GROUPS)]} {
  foreach {name ports} $::env(FACTS_PORT_GROUPS) {
    report_group $name [port_registers $ports clk]
  }
}

# CLUSTER CLOCK PINS
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ne "pea_cluster"} {
    continue
  }
  set pin [get_pins [$inst getName]/clk]
  puts [format "CLUSTER_PIN %s %.3f %.3f" [$inst getName] [arrival $pin] [get_property $pin slew_max_rise]]
}
puts "END"
