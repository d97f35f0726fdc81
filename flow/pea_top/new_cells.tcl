# NEW CELLS
# Buffers and tie cells made since placement belong to no fence, and repeaters of
# long nets may lie over a cluster, where there are no rows. Each of those is moved
# 1 um past the nearest edge of its cluster that faces a channel or the west
# column. A new cell that lies in a fence then joins it, or legalization would push
# it out.
proc place_new_cells {} {
  set block [ord::get_db_block]
  set clusters {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend clusters $inst
    }
  }
  set clearance [$block getDbUnitsPerMicron]
  set moved 0
  set claimed 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    if {[$inst getPlacementStatus] in {FIRM LOCKED}} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach cluster $clusters {
      set box [$cluster getBBox]
      if {$x < [$box xMin] || $x >= [$box xMax] || $y < [$box yMin] || $y >= [$box yMax]} {
        continue
      }
      set channel_y [expr {[$cluster getOrient] eq "R0" ? [$box yMin] - $clearance : [$box yMax] + $clearance}]
      set exits [list \
        [list [expr {$x - [$box xMin] + $clearance}] [expr {[$box xMin] - $clearance}] $y] \
        [list [expr {[$box xMax] - $x + $clearance}] [expr {[$box xMax] + $clearance}] $y] \
        [list [expr {abs($y - $channel_y)}] $x $channel_y]]
      lassign [lindex [lsort -integer -index 0 $exits] 0] distance x y
      set master [$inst getMaster]
      $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      incr moved
      break
    }
    foreach group [$block getGroups] {
      foreach box [[$group getRegion] getBoundaries] {
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
          $group addInst $inst
          incr claimed
          break
        }
      }
      if {[$inst getGroup] ne "NULL"} {
        break
      }
    }
  }
  utl::report "New cells moved off the clusters: $moved, added to fences: $claimed"
}
