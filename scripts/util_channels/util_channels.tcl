# READ
set design $::env(DESIGN_FILE)
set level $::env(LEVEL)
if {[file extension $design] eq ".odb"} {
  read_db $design
} else {
  set platform $::env(PLATFORM_DIR)
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef $platform/lef/fakeram*.lef] {
    read_lef $lef
  }
  read_def $design
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "UTIL_CHANNELS FAIL no block in $design"
  exit 1
}
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set faults 0

proc um {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

# UTILIZATION
# Standard cells with taps plus macros over the core area, fillers and decaps left out.
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[string match FILLER* $name] || [string match DECAP* $name] || [$master getType] eq "CORE_SPACER"} {
    continue
  } elseif {[string match TAPCELL* $name] || [$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set square [expr {double($dbu) * $dbu}]
puts "[$block getName]: core [um [$core dx]] x [um [$core dy]] um, standard cells [format %.2f [expr {$cell_area / $square}]] um2,\
  taps [format %.2f [expr {$tap_area / $square}]] um2, macros [format %.2f [expr {$macro_area / $square}]] um2 ([llength $macros])"
if {$level eq "cluster"} {
  set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
  puts "  utilization (standard cells with taps plus macros) / core area = [format %.2f $utilization]% (limits 53.5% to 54.5%)"
  if {$utilization < 53.5 || $utilization > 54.5} {
    puts "  FAIL utilization [format %.2f $utilization]% is outside 53.5% to 54.5%"
    incr faults
  }
}

# CHANNELS
# A channel is the strip between two facing macros (partitions at the top) with no other macro
# in it, when the strip is at least as long as it is wide. Wider gaps are placement areas, and
# the gaps to the core edge are the west column, the east strip and the edge slivers.
set limit [expr {12 * $dbu}]
set channels 0
set widest 0
set count [llength $macros]
for {set i 0} {$i < $count} {incr i} {
  for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    set x_overlap [expr {min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin])}]
    set y_overlap [expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])}]
    if {$y_overlap > 0 && $x_overlap <= 0} {
      set direction vertical
      set width [expr {-$x_overlap}]
      set length $y_overlap
      set strip [list [expr {min([$a xMax], [$b xMax])}] [expr {max([$a yMin], [$b yMin])}] \
                      [expr {max([$a xMin], [$b xMin])}] [expr {min([$a yMax], [$b yMax])}]]
    } elseif {$x_overlap > 0 && $y_overlap <= 0} {
      set direction horizontal
      set width [expr {-$y_overlap}]
      set length $x_overlap
      set strip [list [expr {max([$a xMin], [$b xMin])}] [expr {min([$a yMax], [$b yMax])}] \
                      [expr {min([$a xMax], [$b xMax])}] [expr {max([$a yMin], [$b yMin])}]]
    } else {
      continue
    }
    if {$width == 0 || $length < $width} {
      continue
    }
    lassign $strip x0 y0 x1 y1
    set blocked 0
    foreach other $macros {
      set o [$other getBBox]
      if {$other ne [lindex $macros $i] && $other ne [lindex $macros $j] &&
          [$o xMin] < $x1 && [$o xMax] > $x0 && [$o yMin] < $y1 && [$o yMax] > $y0} {
        set blocked 1
      }
    }
    if {$blocked} {
      continue
    }
    incr channels
    set widest [expr {max($widest, $width)}]
    set names "[[lindex $macros $i] getName] | [[lindex $macros $j] getName]"
    puts "  channel $direction [um $width] um wide, [um $length] um long: $names"
    if {$width > $limit} {
      puts "  FAIL channel [um $width] um is wider than 12 um: $names"
      incr faults
    }
  }
}
if {$channels == 0} {
  puts "  no channel between macros"
  if {$level eq "top"} {
    puts "  FAIL the top has no channel between partitions"
    incr faults
  }
}

# EDGE GAPS
# Gaps from a macro to the core edge with no other macro between, reported only.
foreach inst $macros {
  set box [$inst getBBox]
  set sides [list \
    west [expr {[$box xMin] - [$core xMin]}] [list [$core xMin] [$box yMin] [$box xMin] [$box yMax]] \
    east [expr {[$core xMax] - [$box xMax]}] [list [$box xMax] [$box yMin] [$core xMax] [$box yMax]] \
    south [expr {[$box yMin] - [$core yMin]}] [list [$box xMin] [$core yMin] [$box xMax] [$box yMin]] \
    north [expr {[$core yMax] - [$box yMax]}] [list [$box xMin] [$box yMax] [$box xMax] [$core yMax]]]
  set gaps {}
  foreach {side gap strip} $sides {
    lassign $strip x0 y0 x1 y1
    set open 1
    foreach other $macros {
      set o [$other getBBox]
      if {$other ne $inst && [$o xMin] < $x1 && [$o xMax] > $x0 && [$o yMin] < $y1 && [$o yMax] > $y0} {
        set open 0
      }
    }
    if {$open} {
      lappend gaps "$side [um $gap]"
    }
  }
  puts "  edge gaps of [$inst getName] (not judged): [join $gaps {, }] um"
}

# RESULT
set summary "[$block getName] $channels channels, widest [um $widest] um"
if {$level eq "cluster"} {
  set summary "[$block getName] utilization [format %.2f $utilization]%, $channels channels, widest [um $widest] um"
}
if {$faults} {
  puts "UTIL_CHANNELS FAIL $summary"
  exit 1
}
puts "UTIL_CHANNELS PASS $summary"
