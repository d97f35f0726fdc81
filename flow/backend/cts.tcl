# CLOCK TREE AND TIMING REPAIR
# In: the placed, scan-stitched database. Out: cts.odb, cts/summary.txt, cts/*.rpt.
# MACRO_CLOCK names how the macros' clock pins join the tree:
#   leaf: each is hung on the register tree's nearest leaf buffer after the tree is
#         built (SRAMs: the tree builder would put them on a tree of their own,
#         clocked well before the flops).
#   keep: the pins stay on the net and the tree builder takes them as sinks.
source [file dirname [info script]]/common.tcl
backend_read 0

set block [ord::get_db_block]
set mode $::env(MACRO_CLOCK)

# MACRO CLOCK PINS
set macro_pins {}
if {$mode eq "leaf"} {
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set iterm [$inst findITerm $::env(MACRO_CLOCK_PIN)]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      utl::error FLW 51 "[$inst getName] has no connected $::env(MACRO_CLOCK_PIN) pin"
    }
    lappend macro_pins [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}

# TREE
# CLOCK_TRUNK_TCL names a level's own trunk: clock_trunk_build lays it and returns
# the nets that the tree builder is to build under, and clock_trunk_balance delays
# its taps once the tree is built.
repair_clock_inverters
set options {}
if {[info exists ::env(CTS_OPTIONS)]} {
  set options $::env(CTS_OPTIONS)
}
if {[info exists ::env(CLOCK_TRUNK_TCL)]} {
  source $::env(CLOCK_TRUNK_TCL)
  lappend options -clk_nets [clock_trunk_build]
}
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUF) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load {*}$options
if {[info exists ::env(CLOCK_TRUNK_TCL)]} {
  backend_sdc 1
  clock_trunk_balance
}

# Each SRAM clock pin goes to the nearest buffer that drives registers directly
# from the ungated tree of the net it came from.
proc tree_leaves {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    set drives_sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match BUF* [$master getName]] && [$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "A"} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[$master isSequential]} {
        set drives_sinks 1
      }
    }
    if {$drives_sinks} {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL"} {
        lappend leaves [list $net [$driver getInst]]
      }
    }
  }
  return $leaves
}

foreach entry $macro_pins {
  lassign $entry iterm net
  set leaves [tree_leaves $net]
  if {![llength $leaves]} {
    utl::error FLW 52 "The tree of [$net getName] has no leaf buffer for [[$iterm getInst] getName]"
  }
  lassign [$iterm getAvgXY] ok x y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf leaf_net buffer
    lassign [$buffer getLocation] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf_net
      set best_distance $distance
    }
  }
  $iterm connect $best
  utl::report "[[$iterm getInst] getName] clock on [$best getName], [expr {$best_distance / 1000.0}] um away"
}

# REPAIR
# The SDC is read again with the tree in place, so that the port budgets count from
# the registers' mean clock arrival (see the SDC).
backend_sdc 1
estimate_parasitics -placement
file mkdir cts
report_clock_skew > cts/skew_before_repair.rpt
backend_repair_design 1
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
report_checks -corner fast -path_delay min -group_path_count 20 -digits 3 > cts/paths_min_fast_before_repair.rpt
hold_endpoints cts/hold_endpoints_before_repair.txt
# Hold repair that runs out of buffers leaves its misses for the reports below.
# REPAIR_HOLD=0 leaves hold alone, for a tree whose skew needs more buffers than
# the fences can take.
if {![info exists ::env(REPAIR_HOLD)] || $::env(REPAIR_HOLD)} {
  lassign [backend_repair_hold] failed message
  if {$failed} {
    utl::warn FLW 57 "Hold repair stopped: $message"
  }
}
backend_legalize
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# REPORTS
report_clock_skew > cts/skew.rpt
report_clock_latency > cts/latency.rpt
report_checks -corner slow -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > cts/paths_max.rpt
report_checks -corner fast -path_delay min -group_path_count 10 -digits 3 > cts/paths_min_fast.rpt
report_checks -corner slow -path_delay min -group_path_count 10 -digits 3 > cts/paths_min_slow.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > cts/drv.rpt
backend_summary cts/summary.txt cts

write_db cts.odb
