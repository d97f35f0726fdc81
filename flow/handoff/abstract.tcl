read_db $::env(IN_DB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Every layer that the block uses, M1 to M9, is obstructed over the whole outline.
write_abstract_lef -bloat_occupied_layers $::env(OUT_LEF).raw
set in [open $::env(OUT_LEF).raw]
set text [read $in]
close $in
file delete $::env(OUT_LEF).raw

# SUPPLY PINS AT THE BUMPS
# VDD bumps stand at (25 + 50i, 25 + 50j) um and VSS bumps at (50i, 50j), each on a
# pad 16 um square centred on its site (the specification, section Strap pitches).
# A pin is the net's M9 under a pad, taken from the grid's own straps, so that the
# chip reaches the block only where the bumps land.
set pitch 50.0
set pad 16.0
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $units}]
set height [expr {double([$die yMax]) / $units}]

proc pin_block {net use sites} {
  set lines [list "  PIN $net" "    DIRECTION INOUT ;" "    USE $use ;"]
  foreach rects $sites {
    lappend lines "    PORT" "      LAYER M9 ;"
    foreach rect $rects {
      lappend lines [format "        RECT %.3f %.3f %.3f %.3f ;" {*}$rect]
    }
    lappend lines "    END"
  }
  lappend lines "  END $net"
  return [join $lines \n]
}

set pins {}
foreach {net use offset} {VDD POWER 25.0 VSS GROUND 0.0} {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M9"} {
        lappend straps [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
  if {![llength $straps]} {
    utl::error FLW 81 "$net has no M9 strap"
  }
  set sites {}
  for {set x $offset} {$x <= $width} {set x [expr {$x + $pitch}]} {
    for {set y $offset} {$y <= $height} {set y [expr {$y + $pitch}]} {
      set window [list [expr {round(($x - $pad / 2) * $units)}] [expr {round(($y - $pad / 2) * $units)}] \
                       [expr {round(($x + $pad / 2) * $units)}] [expr {round(($y + $pad / 2) * $units)}]]
      set rects {}
      foreach strap $straps {
        set x0 [expr {max([lindex $window 0], [lindex $strap 0])}]
        set y0 [expr {max([lindex $window 1], [lindex $strap 1])}]
        set x1 [expr {min([lindex $window 2], [lindex $strap 2])}]
        set y1 [expr {min([lindex $window 3], [lindex $strap 3])}]
        if {$x1 > $x0 && $y1 > $y0} {
          lappend rects [list [expr {double($x0) / $units}] [expr {double($y0) / $units}] \
                              [expr {double($x1) / $units}] [expr {double($y1) / $units}]]
        }
      }
      # A bump on the die's edge has one strap inside the die.
      if {[llength $rects] < 1 || [llength $rects] > 2} {
        utl::error FLW 82 [format "%s bump at (%.1f, %.1f) covers %d M9 straps" $net $x $y [llength $rects]]
      }
      lappend sites $rects
    }
  }
  utl::report "$net: [llength $sites] bump pins on M9"
  lappend pins [pin_block $net $use $sites]

  # The abstract's own pin for the net, if any, gives way.
  regsub "  PIN $net\n.*?\n  END $net\n" $text "" text
}

# The supply pins go after the signal pins, ahead of the obstructions.
set at [string first "\n  OBS" $text]
if {$at < 0} {
  utl::error FLW 83 "The abstract has no obstruction"
}
set text [string replace $text $at $at "\n[join $pins \n]\n"]
foreach net {VDD VSS} {
  if {[regexp -all "\n  PIN $net\n" $text] != 1} {
    utl::error FLW 84 "The abstract has no single pin for $net"
  }
}
set out [open $::env(OUT_LEF) w]
puts -nonewline $out $text
close $out
