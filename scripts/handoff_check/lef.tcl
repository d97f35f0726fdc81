set summary [open $::env(CHECK_OUT).new w]
read_lef $::env(CHECK_TECH_LEF)
foreach {level path} $::env(CHECK_LEFS) {
  utl::teeStringBegin
  set failed [catch {read_lef $path} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    puts $summary "finding $level: read_lef: $message"
    continue
  }
  foreach line [split $log \n] {
    if {[regexp {WARNING|ERROR} $line]} {
      puts $summary "finding $level: [string trim $line]"
    }
  }
  set master [[ord::get_db] findMaster $level]
  if {$master eq "NULL"} {
    puts $summary "finding $level: no macro $level in $path"
    continue
  }
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  puts $summary [format "macro %s %.3f %.3f %s" $level [expr {double([$master getWidth]) / $units}] \
    [expr {double([$master getHeight]) / $units}] [$master getType]]
  foreach mterm [$master getMTerms] {
    set layers {}
    set shapes 0
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend layers [[$box getTechLayer] getName]
        incr shapes
      }
    }
    puts $summary "pin $level [$mterm getName] [$mterm getSigType] [join [lsort -unique $layers] ,] $shapes [llength [$mterm getMPins]]"
  }
  set obstructed {}
  foreach box [$master getObstructions] {
    lappend obstructed [[$box getTechLayer] getName]
  }
  puts $summary "obstructions $level [join [lsort -unique $obstructed] ,]"
}
close $summary
file rename -force $::env(CHECK_OUT).new $::env(CHECK_OUT)
