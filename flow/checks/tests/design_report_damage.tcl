# Damage a copy of the database for the design report

read_db $::env(GOOD_ODB)
set block [ord::get_db_block]

# Move two cells in five to their SLVT twins
set swapped 0
set index 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { [$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP} || ![string match *_ASAP7_75t_L $name] } {
    continue
  }
  incr index
  if { $index % 5 >= 2 } {
    continue
  }
  set twin [[ord::get_db] findMaster [regsub {_L$} $name _SL]]
  if { $twin != "NULL" } {
    $inst setDoNotTouch 0
    if { [$inst swapMaster $twin] } {
      incr swapped
    }
  }
}
puts "swapped $swapped cells to SLVT"

# Remove every other M7 band
set removed 0
set band 0
foreach obstruction [$block getObstructions] {
  if { [[[$obstruction getBBox] getTechLayer] getName] != "M7" } {
    continue
  }
  if { [incr band] % 2 == 0 } {
    odb::dbObstruction_destroy $obstruction
    incr removed
  }
}
puts "removed $removed of $band M7 bands"
if { $swapped == 0 || $removed == 0 } {
  exit 1
}

write_db $::env(BAD_ODB)
