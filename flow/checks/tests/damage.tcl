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

write_db $::env(BAD_ODB)
