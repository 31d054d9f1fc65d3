# Delay one forwarded clock in a copy of the database

read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set slow_master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L]
set slow_inverter [[ord::get_db] findMaster INVxp33_ASAP7_75t_L]
set count 0
foreach inst [$block getInsts] {
  if { ![string match tx_fclk0_chain* [$inst getName]] } {
    continue
  }
  # Keep the output buffer, whose net is the port's
  set drives_port 0
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" && [llength [[$iterm getNet] getBTerms]] > 0 } {
      set drives_port 1
    }
  }
  # Swap buffers and inverters for slow ones of the same sense, and leave gates
  set master [[$inst getMaster] getName]
  if { [string match BUF* $master] } {
    set slow $slow_master
  } elseif { [string match INV* $master] } {
    set slow $slow_inverter
  } else {
    set drives_port 1
  }
  if { !$drives_port } {
    $inst setDoNotTouch 0
    $inst swapMaster $slow
    puts "slowed [$inst getName] to [$slow getName]"
    incr count
  }
}
if { $count == 0 } {
  puts "no forwarded clock chain found"
  exit 1
}
write_db $::env(BAD_ODB)
