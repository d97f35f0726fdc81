read_db $::env(FACTS_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "BLOCK_FACTS FAIL no block in $::env(FACTS_DB)"
  exit 1
}

proc um {value} {
  return [format %.4f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

# OUTLINE
set die [$block getDieArea]
puts "DIE [$block getName] [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]"

# PIN SHAPES
# One line per shape: port, signal type, direction, layer, box in um
foreach bterm [$block getBTerms] {
  set shapes 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts [format "PIN %s %s %s %s %s %s %s %s" [$bterm getName] [$bterm getSigType] [$bterm getIoType] \
        [[$box getTechLayer] getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
      incr shapes
    }
  }
  if {!$shapes} {
    puts "BLOCK_FACTS FAIL port [$bterm getName] has no pin shape"
    exit 1
  }
}
puts "END"
