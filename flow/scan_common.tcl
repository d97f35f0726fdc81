# A scan output port leaves its tied-low net behind when it moves to the chain's
# end. That net keeps the port's name, so a netlist written with it would drive
# the port twice. The net goes, with every cell that is left without a load.
proc remove_dead_cone {net} {
  set pending [list $net]
  set removed 0
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[$net isSpecial] || [llength [$net getBTerms]]} {
      continue
    }
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      } else {
        lappend drivers [$iterm getInst]
      }
    }
    if {$loads} {
      continue
    }
    foreach inst [lsort -unique $drivers] {
      foreach iterm [$inst getITerms] {
        set input [$iterm getNet]
        if {[$iterm isInputSignal] && $input ne "NULL"} {
          lappend pending $input
        }
      }
      odb::dbInst_destroy $inst
      incr removed
    }
    odb::dbNet_destroy $net
  }
  return $removed
}
