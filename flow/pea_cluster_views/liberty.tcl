read_db $::env(IN_DB)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(LIBERTY) {
  read_liberty $lib
}

# The SDC leaves the drivers out when TIMING_VIEWS is set, because the model
# would otherwise carry the clock driver's delay in every arc.
if {![info exists ::env(TIMING_VIEWS)]} {
  utl::error FLW 41 "TIMING_VIEWS is not set"
}

# With the tree built, the SDC propagates the clock and counts the port budgets
# from the registers' mean arrival. The clock pin's insertion delay goes into the
# view as its clock tree path.
# Without parasitics the wires are estimated, for views that let the top start
# early, and the clock is ideal unless the tree is built.
set ::clock_tree_built $::env(CLOCK_TREE)
read_sdc $::env(SDC)
if {$::env(CLOCK_TREE)} {
  set_propagated_clock [all_clocks]
}
if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# The clock pin gets the slew of the top's pin driver (BUFx4f, routed top of
# runs/r15). With an ideal edge the tree's first buffer was 4 to 5 ps faster at FF
# than in flat timing.
set_input_transition [dict get {SS 40 TT 27 FF 20} $::env(CORNER)] [get_ports clk]

write_timing_model -library_name pea_cluster_$::env(CORNER) -cell_name pea_cluster $::env(OUT_LIB)

# Views without a built tree serve only the top's early constraint checks, so they
# keep the model's values.
if {!$::env(CLOCK_TREE)} {
  exit
}

# DERATED CHECKS
# write_timing_model leaves the SDC's derates out of its setup and hold values, and
# the top derates no check, so the cluster's own 5% on its input paths and clock
# tree reached neither level: flat hold on tw_sel was 9.5 ps under the top's at FF
# (runs/r17). Each value is searched again with the derates and written over the
# model's. The same search without derates must give the model's own value, which
# shows that it ends where the model's check does. Uncertainty stays out, because
# the top adds its own.
proc check_values {} {
  set period [get_property [get_clocks clk] period]
  set values {}
  foreach port [all_inputs -no_clocks] {
    foreach {side type} {min hold_rising max setup_rising} {
      foreach edge {rise fall} {
        set ends [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
        if {![llength $ends]} {
          continue
        }
        set end [lindex $ends 0]
        set arrival [get_property [lindex [get_property $end points] 0] arrival]
        set slack [get_property $end slack]
        dict set values [get_name $port] $type $edge [expr {$side eq "min" ? $arrival - $slack : $period - $arrival - $slack}]
      }
    }
  }
  return $values
}

set_clock_uncertainty 0 [all_clocks]
set derated [check_values]
unset_timing_derate
set plain [check_values]

set in [open $::env(OUT_LIB)]
set lines [split [read $in] \n]
close $in
set pin ""
set type ""
set edge ""
set total 0
set changed 0
set out {}
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set type ""
  } elseif {[regexp {timing_type : (\w+);} $line -> type]} {
  } elseif {[regexp {(rise|fall)_constraint\(scalar\)} $line -> edge]} {
  } elseif {$type in {hold_rising setup_rising} && [regexp {^(\s*values\(")([-0-9.]+)("\);)$} $line -> head model tail]} {
    incr total
    if {![dict exists $derated $pin $type $edge] || ![dict exists $plain $pin $type $edge]} {
      utl::error FLW 42 "No $type $edge check found for $pin"
    }
    set value [dict get $plain $pin $type $edge]
    if {abs($value - $model) > 1.0} {
      utl::error FLW 43 [format "%s %s %s: searched %.2f against the model's %.2f" $pin $type $edge $value $model]
    }
    set line [format "%s%.5f%s" $head [dict get $derated $pin $type $edge] $tail]
    incr changed
    set edge ""
  }
  lappend out $line
}
if {$total == 0} {
  utl::error FLW 44 "No setup or hold value found in $::env(OUT_LIB)"
}
utl::report "Setup and hold values derated: $changed of $total"

# MEAN REGISTER ARRIVAL
# The top's clock trunk balances its registers to this figure, which is the mean
# that the port budgets count from. The middle of the clock tree paths, which it
# took before, was 202.1 ps at SS against this mean of 228.5 ps (runs/r17).
lappend out [format "/* mean_register_arrival : %.3f */" [mean_clock_arrival clk]]
set file [open $::env(OUT_LIB) w]
puts $file [join $out \n]
close $file
