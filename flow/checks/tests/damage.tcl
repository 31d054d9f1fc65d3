# Damage a copy of the placed database

read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Move one macro of the south row off the core edge
foreach inst [$block getInsts] {
  if { [regexp {(^|\.)bank_a1\.macro$} [$inst getName]] } {
    lassign [$inst getOrigin] x y
    $inst setPlacementStatus PLACED
    $inst setOrigin $x [expr {$y + 2 * $dbu}]
    puts "moved [$inst getName] up by 2 um"
  }
}

# Turn one macro of the north row upside down
foreach inst [$block getInsts] {
  if { [regexp {(^|\.)bank_a4\.macro$} [$inst getName]] } {
    $inst setPlacementStatus PLACED
    $inst setOrient R180
    puts "turned [$inst getName] to R180"
  }
}

# Grow the die by one row step
set die [$block getDieArea]
set grown [odb::Rect]
$grown init [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + round(2.16 * $dbu)}]
$block setDieArea $grown
puts "grew the die by 2.16 um in height"

write_db $::env(BAD_ODB)
