read_db $::env(IN_DB)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(LIBERTY) {
  read_liberty $lib
}
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE)
set_routing_layers -signal M2-M5 -clock M4-M5

source [file dirname [info script]]/../scan_common.tcl
set block [ord::get_db_block]

# CHAIN MEMBERS
# The cluster has one clock domain and no synchronizers, so every scan flop goes
# on one of the four chains.
set clocked {}
foreach cell [all_registers -clock clk -edge_triggered -cells] {
  dict set clocked [sta::sta_to_db_inst $cell] 1
}
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {![dict exists $clocked $inst]} {
    utl::error FLW 20 "[$inst getName] is not clocked by clk"
  }
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# CHAIN ORDER
# Flops are dealt by x into four strips of equal count, one chain a strip. A chain
# climbs the west half of its strip and returns down the east half, in bands of
# 5.4 um walked alternately east and west, so it starts and ends near the bottom
# edge where the scan ports are.
set chains 4
set band [expr {round(5.4 * [$block getDbUnitsPerMicron])}]
set flops [lsort -integer -index 1 $flops]
set count [llength $flops]
set orders {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set strip [lrange $flops [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
  set half [expr {[llength $strip] / 2}]
  set order {}
  foreach side {up down} part [list [lrange $strip 0 [expr {$half - 1}]] [lrange $strip $half end]] {
    set rows {}
    foreach flop $part {
      dict lappend rows [expr {[lindex $flop 2] / $band}] $flop
    }
    set bands [lsort -integer [dict keys $rows]]
    if {$side eq "down"} {
      set bands [lreverse $bands]
    }
    set east 1
    foreach key $bands {
      set walk [lsort -integer -index 1 [dict get $rows $key]]
      if {!$east} {
        set walk [lreverse $walk]
      }
      lappend order {*}$walk
      set east [expr {!$east}]
    }
  }
  lappend orders $order
}

# STITCHING
# The scan outputs are tied low in the RTL. Each moves onto its chain's last output.
set report [open logs/scan_chains.rpt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach flop [lindex $orders $chain] {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $net
    }
  }
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  $port disconnect
  $port connect $net
  remove_dead_cone $tied
  puts $report "chain $chain: [llength [lindex $orders $chain]] flops, scan_in\[$chain\] to scan_out\[$chain\]"
}
close $report
utl::report "Stitched $count scan flops into $chains chains"

# SCAN ENABLE TREE
# repair_design strings the scan enable's thousands of loads on one chain of
# buffers, far too slow for the enable's budget in the functional mode. The tree is
# built here instead, in three levels. Each buffer drives a group of neighbouring
# loads (columns of equal count, cut by height) from the group's centre.
proc buffer_groups {net loads size master prefix} {
  set block [ord::get_db_block]
  set points {}
  foreach iterm $loads {
    set box [[$iterm getInst] getBBox]
    lappend points [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set points [lsort -integer -index 1 $points]
  set count [llength $points]
  set columns [expr {int(ceil(sqrt(double($count) / $size)))}]
  set inputs {}
  for {set column 0} {$column < $columns} {incr column} {
    set strip [lrange $points [expr {$column * $count / $columns}] [expr {($column + 1) * $count / $columns - 1}]]
    set strip [lsort -integer -index 2 $strip]
    set rows [expr {int(ceil(double([llength $strip]) / $size))}]
    for {set row 0} {$row < $rows} {incr row} {
      set members [lrange $strip [expr {$row * [llength $strip] / $rows}] [expr {($row + 1) * [llength $strip] / $rows - 1}]]
      set name ${prefix}_${column}_$row
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
      set output [odb::dbNet_create $block ${name}_out]
      set x 0
      set y 0
      foreach member $members {
        lassign $member iterm load_x load_y
        $iterm disconnect
        $iterm connect $output
        incr x $load_x
        incr y $load_y
      }
      $buffer setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $output
      lappend inputs [$buffer findITerm A]
    }
  }
  return $inputs
}

# The enable's other loads (clock gates, memory enables) come off the buffers that
# placement gave them, which are removed.
set scan_enable [[$block findBTerm scan_en] getNet]
set enables {}
set stale {}
set pending [list $scan_enable]
while {[llength $pending]} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend stale $inst
      lappend pending [[$inst findITerm Y] getNet]
    } else {
      lappend enables $iterm
    }
  }
}
foreach iterm $enables {
  $iterm disconnect
}
foreach buffer $stale {
  set output [[$buffer findITerm Y] getNet]
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}
foreach flop $flops {
  set enable [[lindex $flop 0] findITerm SE]
  if {[$enable getNet] eq "NULL"} {
    lappend enables $enable
  }
}
set leaves [buffer_groups $scan_enable $enables 24 BUFx6f_ASAP7_75t_L scan_en_leaf]
set branches [buffer_groups $scan_enable $leaves 14 BUFx12f_ASAP7_75t_L scan_en_branch]
buffer_groups $scan_enable $branches 16 BUFx16f_ASAP7_75t_L scan_en_root
global_connect
utl::report "Scan enable tree: [llength $leaves] leaves, [llength $branches] branches"

# REPAIR AND LEGALIZATION
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
repair_tie_fanout -separation 2 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 2 TIEHIx1_ASAP7_75t_L/H
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
check_power_grid -net VDD -error_file logs/placed_vdd_errors.rpt
check_power_grid -net VSS -error_file logs/placed_vss_errors.rpt

write_db placed.odb
