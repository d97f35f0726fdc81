# Read after pea_top.sdc in shift only. The small case has one clock and no test ports, so shift adds nothing here.
if {![info exists ::env(SIGNOFF_MODE)] || $::env(SIGNOFF_MODE) ne "shift"} {
    error "pea_top_shift.sdc: read in mode shift only"
}
