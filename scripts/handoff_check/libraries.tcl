set summary [open $::env(CHECK_OUT).new w]
foreach {level path} $::env(CHECK_LIBERTY) {
  set known [get_libs -quiet *]
  sta::redirect_string_begin
  set failed [catch {read_liberty $path} message]
  set log [sta::redirect_string_end]
  puts -nonewline $log
  if {$failed} {
    puts $summary "finding $path: read_liberty: $message"
    continue
  }
  set library [lindex [lmap lib [get_libs -quiet *] {expr {$lib in $known ? [continue] : $lib}}] 0]
  if {$library eq ""} {
    puts $summary "finding $path: no library read"
    continue
  }
  foreach line [split $log \n] {
    if {[regexp {[Ww]arning|[Ee]rror} $line]} {
      puts $summary "finding $path: [string trim $line]"
    }
  }
  set cell [get_lib_cells -quiet [get_name $library]/$level]
  if {$cell eq ""} {
    puts $summary "finding $path: no cell $level"
    continue
  }
  set pins [get_lib_pins -quiet [get_name $library]/$level/*]
  puts $summary "liberty [file tail $path] $level [llength $pins]"
}
close $summary
file rename -force $::env(CHECK_OUT).new $::env(CHECK_OUT)
