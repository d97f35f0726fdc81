# READ
set design $::env(DESIGN_FILE)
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
  puts "SLVT_SHARE FAIL no block in $design"
  exit 1
}

# COUNT
set physical {TAPCELL* FILLER* DECAP*}
set physical_types {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
set cells 0
set slvt 0
set skipped_physical 0
set skipped_macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    incr skipped_macros
    continue
  }
  set is_physical [expr {[$master getType] in $physical_types}]
  foreach pattern $physical {
    if {[string match $pattern $name]} {
      set is_physical 1
    }
  }
  if {$is_physical} {
    incr skipped_physical
    continue
  }
  incr cells
  if {[string match *_SL $name]} {
    incr slvt
  }
}

# RESULT
set limit 35.0
if {$cells == 0} {
  puts "SLVT_SHARE FAIL [$block getName]: no standard cells counted"
  exit 1
}
set share [expr {100.0 * $slvt / $cells}]
puts "[$block getName]: $slvt SLVT of $cells standard cells, [format %.2f $share]% (limit [format %.0f $limit]%)"
puts "  not counted: $skipped_physical physical-only cells (tap, filler, decap), $skipped_macros macros and partitions"
if {$share > $limit} {
  puts "SLVT_SHARE FAIL [$block getName] [format %.2f $share]%"
  exit 1
}
puts "SLVT_SHARE PASS [$block getName] [format %.2f $share]%"
